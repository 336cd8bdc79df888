// ============================================================================
// four_state.sv  Known control outputs after reset from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

    localparam real PERIOD_NS    = 0.941;
    localparam int  RESET_CYCLES = 3;
    localparam int  CHECKED      = 200;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    // Every input but the clock and the reset starts unknown. The handshake
    // inputs and scan_en go idle when ready may rise, and data stays unknown.
    logic         clk = 1'b0;
    logic         rst_n = 1'bx;
    logic [511:0] wgt_tdata = 'x;
    logic         wgt_tuser = 1'bx;
    logic         wgt_tvalid = 1'bx;
    logic         wgt_tready;
    logic [127:0] act_tdata = 'x;
    logic         act_tuser = 1'bx;
    logic         act_tlast = 1'bx;
    logic         act_tvalid = 1'bx;
    logic         act_tready;
    logic [63:0]  res_tdata;
    logic         res_tlast;
    logic         res_tvalid;
    logic         res_tready = 1'bx;
    logic         scan_en = 1'bx;
    logic [7:0]   scan_in = 'x;
    logic [7:0]   scan_out;

    maunder_gemv dut (.*);

    always #(PERIOD_NS / 2) clk = ~clk;

    // Once the chains are stitched, scan_out shows the last flip-flop of each
    // chain and is undefined in functional mode, so it is left out. scan_en is
    // then 0 from the start, because a scan flip-flop whose SE is unknown
    // takes an unknown value whatever its D, and no reset could act.
    bit          stitched;
    logic [11:0] control;

    initial begin
        stitched = $test$plusargs("stitched");
        if (stitched) begin
            scan_en = 1'b0;
        end
    end

    assign control = {wgt_tready, act_tready, res_tvalid, res_tlast, stitched ? 8'd0 : scan_out};

    // ------------------------------------------------------------------------
    // Reset and check
    // ------------------------------------------------------------------------

    // Edges are counted as in the interface specification: R is the first
    // edge that samples rst_n high again. Inputs move on falling edges.
    int unknown_cycles = 0;

    initial begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;

        for (int edge_after = 0; edge_after < CHECKED; edge_after++) begin
            @(negedge clk);
            if ($isunknown(control)) begin
                if (unknown_cycles < 5) begin
                    $display("FOUR_STATE after edge R+%0d: wgt_tready %b act_tready %b res_tvalid %b res_tlast %b scan_out %b",
                             edge_after, wgt_tready, act_tready, res_tvalid, res_tlast, scan_out);
                end
                unknown_cycles++;
            end

            // Ready may rise at edge R+3, so from then on the inputs are idle
            if (edge_after == 3) begin
                scan_en    = 1'b0;
                wgt_tvalid = 1'b0;
                act_tvalid = 1'b0;
                res_tready = 1'b1;
            end
        end

        $display("FOUR_STATE %0d of %0d cycles after reset with an unknown control output", unknown_cycles, CHECKED);
        if (unknown_cycles > 0) begin
            $error("FOUR_STATE a control output is unknown after reset");
        end
        $display("FOUR_STATE DONE");
        $finish;
    end

endmodule
