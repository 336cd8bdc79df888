// ============================================================================
// scan_shift.sv  Shift of all scan chains through the final netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS    = 8;
    localparam int  COMPARED  = 512;
    localparam real PERIOD_NS = 10.0;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic              clk = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = 'x;
    logic [CHAINS-1:0] scan_out;

    // Every functional input is unknown, because the shift must not depend on it.
    maunder_gemv dut (
        .clk        (clk),
        .rst_n      (1'bx),
        .wgt_tdata  ('x),
        .wgt_tuser  (1'bx),
        .wgt_tvalid (1'bx),
        .wgt_tready (),
        .act_tdata  ('x),
        .act_tuser  (1'bx),
        .act_tlast  (1'bx),
        .act_tvalid (1'bx),
        .act_tready (),
        .res_tdata  (),
        .res_tlast  (),
        .res_tvalid (),
        .res_tready (1'bx),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #(PERIOD_NS / 2) clk = ~clk;

    // ------------------------------------------------------------------------
    // Expected chains
    // ------------------------------------------------------------------------

    int length [CHAINS];
    bit invert [CHAINS];
    int longest = 0;

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", c), length[c])
                || !$value$plusargs($sformatf("chain%0d_invert=%%d", c), invert[c])) begin
                $fatal(1, "SCAN no expected length or inversion for chain %0d", c);
            end
            longest = length[c] > longest ? length[c] : longest;
        end
    end

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    // Flip-flops start unknown, so the first known bit at scan_out also
    // measures the chain's length.
    bit pattern     [CHAINS][$];
    int first_known [CHAINS];
    int errors      [CHAINS];

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            first_known[c] = -1;
            errors[c]      = 0;
        end

        // The expected chains are read first
        #1;

        for (int cycle = 0; cycle <= longest + COMPARED; cycle++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                if (first_known[c] < 0 && !$isunknown(scan_out[c])) begin
                    first_known[c] = cycle;
                end
                if (cycle >= length[c] && scan_out[c] !== (pattern[c][cycle - length[c]] ^ invert[c])) begin
                    if (errors[c] < 5) begin
                        $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c],
                                 pattern[c][cycle - length[c]] ^ invert[c]);
                    end
                    errors[c]++;
                end
                pattern[c].push_back(1'($urandom));
                scan_in[c] = pattern[c][cycle];
            end
        end

        for (int c = 0; c < CHAINS; c++) begin
            $display("SCAN chain %0d  length %4d  inverts %0d  first known bit after %4d shifts  mismatches %0d",
                     c, length[c], invert[c], first_known[c], errors[c]);
            if (errors[c] > 0 || first_known[c] != length[c]) begin
                $error("SCAN chain %0d does not shift as traced", c);
            end
        end
        $display("SCAN DONE");
        $finish;
    end

endmodule
