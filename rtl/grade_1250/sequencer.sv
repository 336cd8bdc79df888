// ============================================================================
// sequencer.sv  Configuration, read addresses, half control and stall
// ============================================================================

module sequencer (
    input  logic        clk,
    input  logic        reset_fanout,

    // Configuration from the activation buffer
    input  logic        config_valid,
    input  logic [5:0]  config_k_code,
    input  logic [11:0] config_row_code,
    input  logic        config_swap,
    output logic        config_accept,

    // Half control
    output logic        load_half,
    output logic        load_ready,

    // Weight stream
    input  logic        head_valid,
    input  logic        head_first,
    input  logic        weight_empty_next,
    output logic        beat_discard,

    // Result drain
    input  logic        drain_full_next,
    output logic        row_first,
    output logic        row_end_load,
    output logic        gemv_end,

    // Read address and pipeline loads
    output logic [8:0]  read_word,
    output logic        read_half,
    output logic        sram_half,
    output logic        sram_bank,
    output logic [9:1]  stage_load
);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    logic reset_q;

    always_ff @(posedge clk) begin
        reset_q <= reset_fanout;
    end

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------

    // Stage k holds the item that entered the registers of edge k
    logic       stall_q;
    logic       advance;
    logic [8:0] valid_q;
    logic [7:0] first_q;
    logic [8:0] last_q;
    logic [8:0] end_q;

    assign advance = ~stall_q;

    for (genvar k = 1; k <= 9; k++) begin : load
        assign stage_load[k] = advance & valid_q[k - 1];
    end

    assign row_first    = first_q[7];
    assign row_end_load = stage_load[9] & last_q[8];
    assign gemv_end     = end_q[8];

    // ------------------------------------------------------------------------
    // GEMV state
    // ------------------------------------------------------------------------

    logic        configured_q;
    logic        pending_q;
    logic        running_q;
    logic        read_half_q;
    logic [5:0]  k_code_q;
    logic [11:0] blocks_left_q;
    logic        front_empty;
    logic        start;
    logic        issue;

    assign config_accept = config_valid & ~pending_q & ~running_q;

    // A pending GEMV looks at the weight head only once every earlier item
    // has taken its beat
    assign front_empty  = ~|valid_q[3:0];
    assign start        = advance & pending_q & front_empty & head_valid & head_first;
    assign beat_discard = head_valid & (~configured_q | (pending_q & front_empty & ~head_first));

    assign issue = start | (advance & running_q);

    // ------------------------------------------------------------------------
    // Next read address
    // ------------------------------------------------------------------------

    logic [8:0] word_q;
    logic       half_q;
    logic [8:0] next_word;
    logic       next_first;
    logic       next_last;
    logic       next_end;

    // A row block has at least eight words, so word W-1 follows word W-2
    assign next_first = start | last_q[0];
    assign next_word  = next_first ? 9'd0 : word_q + 9'd1;
    assign next_last  = ~next_first & (word_q[2:0] == 3'd6) & (word_q[8:3] + 6'd1 == k_code_q);
    assign next_end   = next_last & (blocks_left_q == 12'd1);

    always_ff @(posedge clk) begin
        if (reset_q) begin
            configured_q <= 1'b0;
            pending_q    <= 1'b0;
            running_q    <= 1'b0;
            read_half_q  <= 1'b1;
        end else begin
            if (config_accept) begin
                configured_q <= 1'b1;
                pending_q    <= 1'b1;
                if (config_swap) begin
                    read_half_q <= ~read_half_q;
                end
            end
            if (start) begin
                pending_q <= 1'b0;
                running_q <= 1'b1;
            end
            if (issue & next_end) begin
                running_q <= 1'b0;
            end
        end
    end

    // Row code 0 stands for 4,096 blocks and counts down through the wrap
    always_ff @(posedge clk) begin
        if (config_accept) begin
            k_code_q      <= config_k_code;
            blocks_left_q <= config_row_code;
        end else if (issue & next_last) begin
            blocks_left_q <= blocks_left_q - 12'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------

    logic sram_half_q;
    logic sram_bank_q;

    always_ff @(posedge clk) begin
        if (reset_q) begin
            valid_q <= 9'd0;
        end else if (advance) begin
            valid_q <= {valid_q[7:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            word_q     <= next_word;
            half_q     <= read_half_q;
            first_q[0] <= next_first;
            last_q[0]  <= next_last;
            end_q[0]   <= next_end;
        end
        if (advance) begin
            first_q[7:1] <= first_q[6:0];
            last_q[8:1]  <= last_q[7:0];
            end_q[8:1]   <= end_q[7:0];
            sram_half_q  <= half_q;
            sram_bank_q  <= word_q[0];
        end
    end

    assign read_word = word_q;
    assign read_half = half_q;
    assign sram_half = sram_half_q;
    assign sram_bank = sram_bank_q;

    // ------------------------------------------------------------------------
    // Half control
    // ------------------------------------------------------------------------

    // The half given up by a swap loads again once its last read word has
    // left the SRAM output. Items of a GEMV follow without gaps, so its last
    // read never waits in edge 0 without the one before it in edge 1.
    assign load_half  = ~read_half_q;
    assign load_ready = ~(valid_q[1] & (sram_half_q == load_half));

    // ------------------------------------------------------------------------
    // Stall, one cycle ahead
    // ------------------------------------------------------------------------

    logic beat_wanted_next;
    logic block_done_next;
    logic stall_next;

    assign beat_wanted_next = stall_q ? valid_q[3] : valid_q[2];
    assign block_done_next  = stall_q ? (valid_q[8] & last_q[8]) : (valid_q[7] & last_q[7]);
    assign stall_next       = (beat_wanted_next & weight_empty_next) | (block_done_next & drain_full_next);

    always_ff @(posedge clk) begin
        if (reset_q) begin
            stall_q <= 1'b0;
        end else begin
            stall_q <= stall_next;
        end
    end

endmodule
