// ============================================================================
// row_lane.sv  One output row: select, multiply, scale, accumulate
// ============================================================================

module row_lane (
    input  logic         clk,
    input  logic         scan_en,

    // Stage loads
    input  logic         operand_load,
    input  logic         product_load,
    input  logic         sum_load,
    input  logic         scale_load,
    input  logic         accumulate_load,
    input  logic         row_end_load,
    input  logic         row_first,

    // Operands
    input  logic [127:0] activations,
    input  logic [55:0]  segment,

    output logic [31:0]  row_sum
);

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    logic             operand_clk;
    logic [15:0][7:0] activation_q;
    logic [55:0]      segment_q;

    clock_gate operand_gate (
        .clk       (clk),
        .enable    (operand_load),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        activation_q <= activations;
        segment_q    <= segment;
    end

    // ------------------------------------------------------------------------
    // Select and multiply
    // ------------------------------------------------------------------------

    logic [7:0][11:0] products;

    for (genvar j = 0; j < 8; j++) begin : nonzero
        logic [3:0]        index;
        logic signed [3:0] weight;
        logic signed [7:0] activation;

        // Nonzero j sits in group j/2 at its own position within the group
        assign index       = {2'(j / 2), segment_q[32 + 2 * j +: 2]};
        assign weight      = segment_q[4 * j +: 4];
        assign activation  = activation_q[index];
        assign products[j] = 12'(weight) * 12'(activation);
    end

    logic             product_clk;
    logic [7:0][11:0] product_q;
    logic [7:0]       product_scale_q;

    clock_gate product_gate (
        .clk       (clk),
        .enable    (product_load),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_q       <= products;
        product_scale_q <= segment_q[55:48];
    end

    // ------------------------------------------------------------------------
    // Segment sum
    // ------------------------------------------------------------------------

    logic signed [14:0] segment_sum;

    always_comb begin
        segment_sum = 15'sd0;
        for (int j = 0; j < 8; j++) begin
            segment_sum = segment_sum + 15'(signed'(product_q[j]));
        end
    end

    logic               sum_clk;
    logic signed [14:0] sum_q;
    logic [7:0]         sum_scale_q;

    clock_gate sum_gate (
        .clk       (clk),
        .enable    (sum_load),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_q       <= segment_sum;
        sum_scale_q <= product_scale_q;
    end

    // ------------------------------------------------------------------------
    // Group scale
    // ------------------------------------------------------------------------

    logic signed [22:0] scaled;
    logic               scale_clk;
    logic signed [22:0] scaled_q;

    assign scaled = 23'(sum_q) * 23'(signed'({1'b0, sum_scale_q}));

    clock_gate scale_gate (
        .clk       (clk),
        .enable    (scale_load),
        .scan_en   (scan_en),
        .gated_clk (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
        scaled_q <= scaled;
    end

    // ------------------------------------------------------------------------
    // Accumulator and row sum
    // ------------------------------------------------------------------------

    logic signed [31:0] scaled_wide;
    logic signed [31:0] total;
    logic               accumulate_clk;
    logic               row_sum_clk;
    logic signed [31:0] accumulator_q;

    assign scaled_wide = 32'(scaled_q);
    assign total       = row_first ? scaled_wide : accumulator_q + scaled_wide;

    clock_gate accumulate_gate (
        .clk       (clk),
        .enable    (accumulate_load),
        .scan_en   (scan_en),
        .gated_clk (accumulate_clk)
    );

    clock_gate row_sum_gate (
        .clk       (clk),
        .enable    (row_end_load),
        .scan_en   (scan_en),
        .gated_clk (row_sum_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        accumulator_q <= total;
    end

    always_ff @(posedge row_sum_clk) begin
        row_sum <= total;
    end

endmodule
