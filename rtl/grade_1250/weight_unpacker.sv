// ============================================================================
// weight_unpacker.sv  Weight skid buffer and segment distribution
// ============================================================================

module weight_unpacker (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             reset_first,
    input  logic             reset_fanout,

    // Weight port
    input  logic [7:0][55:0] wgt_segments,
    input  logic             wgt_tuser,
    input  logic             wgt_tvalid,
    output logic             wgt_tready,

    // Sequencer
    input  logic             beat_load,
    input  logic             beat_discard,
    output logic             head_valid,
    output logic             head_first,
    output logic             empty_next,

    // Lanes
    output logic [7:0][55:0] segments
);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    logic reset_q;

    always_ff @(posedge clk) begin
        reset_q <= reset_fanout;
    end

    // ------------------------------------------------------------------------
    // Skid buffer control
    // ------------------------------------------------------------------------

    // The handshake is registered at the pin, and a beat transferred at one
    // edge is counted at the next. Only the entries' clock gates see the port.
    logic       valid_q;
    logic       ready_q;
    logic       push;
    logic       pop;
    logic [1:0] count_q;
    logic [2:0] write_pointer_q;
    logic [2:0] read_pointer_q;
    logic [2:0] write_slot;
    logic [1:0] count_next;
    logic [2:0] occupancy_next;

    always_ff @(posedge clk) begin
        valid_q <= wgt_tvalid;
        ready_q <= wgt_tready;
    end

    assign push = valid_q & ready_q;
    assign pop  = beat_load | beat_discard;

    assign count_next = count_q + 2'(push) - 2'(pop);
    assign empty_next = (count_next == 2'd0);
    assign head_valid = (count_q != 2'd0);

    // Pointers are one-hot over three entries
    assign write_slot = push ? {write_pointer_q[1:0], write_pointer_q[2]} : write_pointer_q;

    always_ff @(posedge clk) begin
        if (reset_q) begin
            count_q         <= 2'd0;
            write_pointer_q <= 3'b001;
            read_pointer_q  <= 3'b001;
        end else begin
            count_q         <= count_next;
            write_pointer_q <= write_slot;
            if (pop) begin
                read_pointer_q <= {read_pointer_q[1:0], read_pointer_q[2]};
            end
        end
    end

    // Room for the beat of this edge and the next one
    assign occupancy_next = 3'(count_next) + 3'(wgt_tready);

    always_ff @(posedge clk) begin
        wgt_tready <= ~(reset_first | reset_fanout | reset_q) & (occupancy_next < 3'd3);
    end

    // ------------------------------------------------------------------------
    // Skid buffer entries
    // ------------------------------------------------------------------------

    logic [2:0][3:0][55:0] entry_low;
    logic [2:0][3:0][55:0] entry_high;
    logic [2:0]            entry_first;

    for (genvar e = 0; e < 3; e++) begin : entry
        logic             write;
        logic             low_clk;
        logic             high_clk;
        logic [3:0][55:0] low_q;
        logic [3:0][55:0] high_q;
        logic             first_q;

        assign write = wgt_tvalid & wgt_tready & write_slot[e];

        clock_gate low_gate (
            .clk       (clk),
            .enable    (write),
            .scan_en   (scan_en),
            .gated_clk (low_clk)
        );

        clock_gate high_gate (
            .clk       (clk),
            .enable    (write),
            .scan_en   (scan_en),
            .gated_clk (high_clk)
        );

        always_ff @(posedge low_clk) begin
            low_q <= wgt_segments[3:0];
        end

        always_ff @(posedge high_clk) begin
            high_q  <= wgt_segments[7:4];
            first_q <= wgt_tuser;
        end

        assign entry_low[e]   = low_q;
        assign entry_high[e]  = high_q;
        assign entry_first[e] = first_q;
    end

    logic [3:0][55:0] head_low;
    logic [3:0][55:0] head_high;

    always_comb begin
        head_low   = '0;
        head_high  = '0;
        head_first = 1'b0;
        for (int e = 0; e < 3; e++) begin
            if (read_pointer_q[e]) begin
                head_low   = entry_low[e];
                head_high  = entry_high[e];
                head_first = entry_first[e];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Distribution register
    // ------------------------------------------------------------------------

    logic             distribution_low_clk;
    logic             distribution_high_clk;
    logic [3:0][55:0] distribution_low_q;
    logic [3:0][55:0] distribution_high_q;

    clock_gate distribution_low_gate (
        .clk       (clk),
        .enable    (beat_load),
        .scan_en   (scan_en),
        .gated_clk (distribution_low_clk)
    );

    clock_gate distribution_high_gate (
        .clk       (clk),
        .enable    (beat_load),
        .scan_en   (scan_en),
        .gated_clk (distribution_high_clk)
    );

    always_ff @(posedge distribution_low_clk) begin
        distribution_low_q <= head_low;
    end

    always_ff @(posedge distribution_high_clk) begin
        distribution_high_q <= head_high;
    end

    assign segments = {distribution_high_q, distribution_low_q};

endmodule
