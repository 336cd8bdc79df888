// ============================================================================
// maunder_gemv.sv  Sparse INT4 GEMV block top level
// ============================================================================

module maunder_gemv #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    // Weight port, west edge (reserved segment bits are not read)
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [511:0] wgt_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         wgt_tuser,
    input  logic         wgt_tvalid,
    output logic         wgt_tready,

    // Activation and configuration port
    input  logic [127:0] act_tdata,
    input  logic         act_tuser,
    input  logic         act_tlast,
    input  logic         act_tvalid,
    output logic         act_tready,

    // Result port
    output logic [63:0]  res_tdata,
    output logic         res_tlast,
    output logic         res_tvalid,
    input  logic         res_tready,

    // Scan, stitched after placement
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Reset pipeline
    // ------------------------------------------------------------------------

    // First level at the pin, then one copy for each unit, which registers
    // it once more before its control logic
    logic reset_first_q;
    logic reset_weight_q;
    logic reset_activation_q;
    logic reset_sequencer_q;
    logic reset_drain_q;

    always_ff @(posedge clk) begin
        reset_first_q      <= ~rst_n;
        reset_weight_q     <= reset_first_q;
        reset_activation_q <= reset_first_q;
        reset_sequencer_q  <= reset_first_q;
        reset_drain_q      <= reset_first_q;
    end

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    logic [7:0][55:0]                    wgt_segments;
    logic [7:0][55:0]                    segments;
    logic                                head_valid;
    logic                                head_first;
    logic                                weight_empty_next;
    logic                                beat_discard;

    logic                                config_valid;
    logic [5:0]                          config_k_code;
    logic [11:0]                         config_row_code;
    logic                                config_swap;
    logic                                config_accept;
    logic                                load_half;
    logic                                load_ready;

    logic [8:0]                          read_word;
    logic                                read_half;
    logic                                sram_half;
    logic                                sram_bank;
    logic [9:1]                          stage_load;
    logic [127:0]                        read_data;
    logic [(LANES + 1) / 2 - 1:0][127:0] pair_data;

    logic                                row_first;
    logic                                row_end_load;
    logic                                gemv_end;
    logic                                drain_full_next;
    logic [LANES-1:0][31:0]              row_sums;

    // Segment fields without the reserved bits
    for (genvar s = 0; s < 8; s++) begin : segment
        assign wgt_segments[s] = wgt_tdata[64 * s +: 56];
    end

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    weight_unpacker weights (
        .clk          (clk),
        .scan_en      (scan_en),
        .reset_first  (reset_first_q),
        .reset_fanout (reset_weight_q),
        .wgt_segments (wgt_segments),
        .wgt_tuser    (wgt_tuser),
        .wgt_tvalid   (wgt_tvalid),
        .wgt_tready   (wgt_tready),
        .beat_load    (stage_load[4]),
        .beat_discard (beat_discard),
        .head_valid   (head_valid),
        .head_first   (head_first),
        .empty_next   (weight_empty_next),
        .segments     (segments)
    );

    act_buffer activations (
        .clk             (clk),
        .scan_en         (scan_en),
        .reset_first     (reset_first_q),
        .reset_fanout    (reset_activation_q),
        .act_tdata       (act_tdata),
        .act_tuser       (act_tuser),
        .act_tlast       (act_tlast),
        .act_tvalid      (act_tvalid),
        .act_tready      (act_tready),
        .config_valid    (config_valid),
        .config_k_code   (config_k_code),
        .config_row_code (config_row_code),
        .config_swap     (config_swap),
        .config_accept   (config_accept),
        .load_half       (load_half),
        .load_ready      (load_ready),
        .read_load       (stage_load[1]),
        .read_half       (read_half),
        .read_word       (read_word),
        .data_load       (stage_load[2]),
        .sram_half       (sram_half),
        .sram_bank       (sram_bank),
        .read_data       (read_data)
    );

    sequencer control (
        .clk               (clk),
        .reset_fanout      (reset_sequencer_q),
        .config_valid      (config_valid),
        .config_k_code     (config_k_code),
        .config_row_code   (config_row_code),
        .config_swap       (config_swap),
        .config_accept     (config_accept),
        .load_half         (load_half),
        .load_ready        (load_ready),
        .head_valid        (head_valid),
        .head_first        (head_first),
        .weight_empty_next (weight_empty_next),
        .beat_discard      (beat_discard),
        .drain_full_next   (drain_full_next),
        .row_first         (row_first),
        .row_end_load      (row_end_load),
        .gemv_end          (gemv_end),
        .read_word         (read_word),
        .read_half         (read_half),
        .sram_half         (sram_half),
        .sram_bank         (sram_bank),
        .stage_load        (stage_load)
    );

    act_broadcast #(
        .LANES (LANES)
    ) broadcast (
        .clk            (clk),
        .scan_en        (scan_en),
        .level_one_load (stage_load[3]),
        .level_two_load (stage_load[4]),
        .read_data      (read_data),
        .pair_data      (pair_data)
    );

    for (genvar i = 0; i < LANES; i++) begin : lane
        row_lane row (
            .clk             (clk),
            .scan_en         (scan_en),
            .operand_load    (stage_load[5]),
            .select_load     (stage_load[6]),
            .sum_load        (stage_load[7]),
            .scale_load      (stage_load[8]),
            .accumulate_load (stage_load[9]),
            .row_end_load    (row_end_load),
            .row_first       (row_first),
            .activations     (pair_data[i / 2]),
            .segment         (segments[i]),
            .row_sum         (row_sums[i])
        );
    end

    result_drain #(
        .LANES (LANES)
    ) drain (
        .clk          (clk),
        .scan_en      (scan_en),
        .reset_first  (reset_first_q),
        .reset_fanout (reset_drain_q),
        .row_sums     (row_sums),
        .block_done   (row_end_load),
        .block_end    (gemv_end),
        .full_next    (drain_full_next),
        .res_tdata    (res_tdata),
        .res_tlast    (res_tlast),
        .res_tvalid   (res_tvalid),
        .res_tready   (res_tready)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The chains replace this tie when they are stitched
    assign scan_out = 8'd0;

endmodule
