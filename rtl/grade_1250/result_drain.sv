// ============================================================================
// result_drain.sv  Row-sum buffer and 64-bit result stream
// ============================================================================

module result_drain #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   scan_en,
    input  logic                   reset_first,
    input  logic                   reset_fanout,

    // Row blocks from the lanes
    input  logic [LANES-1:0][31:0] row_sums,
    input  logic                   block_done,
    input  logic                   block_end,
    output logic                   full_next,

    // Result port
    output logic [63:0]            res_tdata,
    output logic                   res_tlast,
    output logic                   res_tvalid,
    input  logic                   res_tready
);

    localparam logic [1:0] LAST_BEAT = 2'(LANES / 2 - 1);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    logic reset_q;
    logic reset_any;

    always_ff @(posedge clk) begin
        reset_q <= reset_fanout;
    end

    assign reset_any = reset_first | reset_fanout | reset_q;

    // ------------------------------------------------------------------------
    // Buffer control
    // ------------------------------------------------------------------------

    // A finished block is written one cycle after the lanes' row-sum
    // registers load, and holds its entry from the cycle it finishes.
    // The full prediction leaves out a head that leaves in this cycle, so
    // res_tready reaches no logic toward the stall.
    logic       write_pending_q;
    logic       write_end_q;
    logic       write_pointer_q;
    logic       read_pointer_q;
    logic [1:0] full_q;
    logic [1:0] beat_q;
    logic       head_full;
    logic       beat_take;
    logic       head_done;
    logic [1:0] reserved_next;

    assign head_full = full_q[read_pointer_q];
    assign beat_take = (~res_tvalid | res_tready) & head_full;
    assign head_done = beat_take & (beat_q == LAST_BEAT);

    assign reserved_next = 2'(full_q[0]) + 2'(full_q[1]) + 2'(write_pending_q) + 2'(block_done);
    assign full_next     = (reserved_next == 2'd2);

    always_ff @(posedge clk) begin
        if (reset_q) begin
            write_pending_q <= 1'b0;
            write_pointer_q <= 1'b0;
            read_pointer_q  <= 1'b0;
            full_q          <= 2'b00;
            beat_q          <= 2'd0;
        end else begin
            write_pending_q <= block_done;
            if (write_pending_q) begin
                full_q[write_pointer_q] <= 1'b1;
                write_pointer_q         <= ~write_pointer_q;
            end
            if (head_done) begin
                full_q[read_pointer_q] <= 1'b0;
                read_pointer_q         <= ~read_pointer_q;
            end
            if (beat_take) begin
                beat_q <= beat_q + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (block_done) begin
            write_end_q <= block_end;
        end
    end

    // ------------------------------------------------------------------------
    // Buffer entries
    // ------------------------------------------------------------------------

    logic [1:0][LANES-1:0][31:0] entry_sums;
    logic [1:0]                  entry_end;

    for (genvar e = 0; e < 2; e++) begin : entry
        logic                   entry_clk;
        logic [LANES-1:0][31:0] sums_q;
        logic                   end_q;

        clock_gate gate (
            .clk       (clk),
            .enable    (write_pending_q & (write_pointer_q == 1'(e))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            sums_q <= row_sums;
            end_q  <= write_end_q;
        end

        assign entry_sums[e] = sums_q;
        assign entry_end[e]  = end_q;
    end

    // ------------------------------------------------------------------------
    // Result registers
    // ------------------------------------------------------------------------

    logic [LANES-1:0][31:0] head_sums;
    logic                   result_clk;

    assign head_sums = entry_sums[read_pointer_q];

    clock_gate result_gate (
        .clk       (clk),
        .enable    (beat_take),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    // Beat i holds rows 2i and 2i+1
    always_ff @(posedge result_clk) begin
        res_tdata <= {head_sums[{beat_q, 1'b1}], head_sums[{beat_q, 1'b0}]};
    end

    always_ff @(posedge clk) begin
        res_tvalid <= ~reset_any & (head_full | (res_tvalid & ~res_tready));
        if (beat_take) begin
            res_tlast <= ~reset_any & entry_end[read_pointer_q] & (beat_q == LAST_BEAT);
        end else begin
            res_tlast <= ~reset_any & res_tvalid & ~res_tready & res_tlast;
        end
    end

endmodule
