// ============================================================================
// act_broadcast.sv  Two-level activation register tree to the lanes
// ============================================================================

module act_broadcast #(
    parameter int LANES = 8
) (
    input  logic                                clk,
    input  logic                                scan_en,
    input  logic                                level_one_load,
    input  logic                                level_two_load,
    input  logic [127:0]                        read_data,
    output logic [(LANES + 1) / 2 - 1:0][127:0] pair_data
);

    localparam int PAIRS = (LANES + 1) / 2;

    // ------------------------------------------------------------------------
    // Level 1: one copy for each side of the SRAM band
    // ------------------------------------------------------------------------

    logic [1:0][127:0] level_one;

    for (genvar c = 0; c < 2; c++) begin : copy
        logic         copy_clk;
        logic [127:0] data_q;

        clock_gate gate (
            .clk       (clk),
            .enable    (level_one_load),
            .scan_en   (scan_en),
            .gated_clk (copy_clk)
        );

        always_ff @(posedge copy_clk) begin
            data_q <= read_data;
        end

        assign level_one[c] = data_q;
    end

    // ------------------------------------------------------------------------
    // Level 2: one copy for each lane pair
    // ------------------------------------------------------------------------

    for (genvar p = 0; p < PAIRS; p++) begin : pair
        logic         pair_clk;
        logic [127:0] data_q;

        clock_gate gate (
            .clk       (clk),
            .enable    (level_two_load),
            .scan_en   (scan_en),
            .gated_clk (pair_clk)
        );

        always_ff @(posedge pair_clk) begin
            data_q <= level_one[2 * p / PAIRS];
        end

        assign pair_data[p] = data_q;
    end

endmodule
