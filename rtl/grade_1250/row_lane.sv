// ============================================================================
// row_lane.sv  One output row: select, multiply, scale, accumulate
// ============================================================================

module row_lane (
    input  logic         clk,
    input  logic         scan_en,

    // Stage loads
    input  logic         operand_load,
    input  logic         select_load,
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

    typedef struct packed {
        logic [31:0] sum;
        logic [31:0] carry;
    } carry_save_t;

    // One row of 3:2 compressors on whole words
    function automatic carry_save_t compress(logic [31:0] a, logic [31:0] b, logic [31:0] c);
        carry_save_t result;

        result.sum   = a ^ b ^ c;
        result.carry = ((a & b) | (a & c) | (b & c)) << 1;
        return result;
    endfunction

    // Kogge-Stone adder. Written out, because synthesis builds a written + as
    // a ripple of majority gates, which the accumulator loop cannot afford.
    function automatic logic [31:0] add(logic [31:0] a, logic [31:0] b);
        logic [31:0] carry_generate;
        logic [31:0] carry_propagate;

        carry_generate  = a & b;
        carry_propagate = a ^ b;
        for (int span = 1; span < 32; span = 2 * span) begin
            for (int i = 31; i >= span; i--) begin
                carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
                carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
            end
        end
        return a ^ b ^ {carry_generate[30:0], 1'b0};
    endfunction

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
    // Select
    // ------------------------------------------------------------------------

    logic [7:0][7:0] selected;

    // Nonzero j sits in group j/2 at its own position within the group
    for (genvar j = 0; j < 8; j++) begin : nonzero
        logic [3:0] index;

        assign index       = {2'(j / 2), segment_q[32 + 2 * j +: 2]};
        assign selected[j] = activation_q[index];
    end

    logic            select_clk;
    logic [7:0][7:0] operand_q;
    logic [7:0][3:0] weight_q;
    logic [7:0]      select_scale_q;

    clock_gate select_gate (
        .clk       (clk),
        .enable    (select_load),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
        operand_q      <= selected;
        weight_q       <= segment_q[31:0];
        select_scale_q <= segment_q[55:48];
    end

    // ------------------------------------------------------------------------
    // Segment sum
    // ------------------------------------------------------------------------

    // Each INT4 x INT8 product gives four rows of eight bits, the top row
    // negated. Every row's sign bit is inverted in place of extending it, and
    // the constant below cancels that: -1,912 a product, 8 x -1,912 modulo
    // 2^15. The tree keeps only bits 14..0, so the pair adds up to the segment
    // sum modulo 2^15.
    localparam logic [31:0] PRODUCT_BIAS = 32'h4440;

    logic [32:0][31:0] product_rows;

    for (genvar j = 0; j < 8; j++) begin : product
        logic [3:0][7:0] partial;

        for (genvar i = 0; i < 4; i++) begin : bit_row
            assign partial[i] = operand_q[j] & {8{weight_q[j][i]}};
        end

        assign product_rows[4 * j]     = 32'({~partial[0][7], partial[0][6:0]});
        assign product_rows[4 * j + 1] = 32'({~partial[1][7], partial[1][6:0]}) << 1;
        assign product_rows[4 * j + 2] = 32'({~partial[2][7], partial[2][6:0]}) << 2;
        assign product_rows[4 * j + 3] = 32'({partial[3][7], ~partial[3][6:0]}) << 3;
    end

    assign product_rows[32] = PRODUCT_BIAS;

    // Wallace tree, 33 rows in eight levels: 22, 15, 10, 7, 5, 4, 3, 2
    logic [21:0][31:0] sum_level_1;
    logic [14:0][31:0] sum_level_2;
    logic [9:0][31:0]  sum_level_3;
    logic [6:0][31:0]  sum_level_4;
    logic [4:0][31:0]  sum_level_5;
    logic [3:0][31:0]  sum_level_6;
    logic [2:0][31:0]  sum_level_7;
    logic [1:0][31:0]  sum_level_8;

    for (genvar k = 0; k < 11; k++) begin : sum_tree_1
        assign {sum_level_1[2 * k + 1], sum_level_1[2 * k]} = compress(product_rows[3 * k], product_rows[3 * k + 1], product_rows[3 * k + 2]);
    end

    for (genvar k = 0; k < 7; k++) begin : sum_tree_2
        assign {sum_level_2[2 * k + 1], sum_level_2[2 * k]} = compress(sum_level_1[3 * k], sum_level_1[3 * k + 1], sum_level_1[3 * k + 2]);
    end

    assign sum_level_2[14] = sum_level_1[21];

    for (genvar k = 0; k < 5; k++) begin : sum_tree_3
        assign {sum_level_3[2 * k + 1], sum_level_3[2 * k]} = compress(sum_level_2[3 * k], sum_level_2[3 * k + 1], sum_level_2[3 * k + 2]);
    end

    for (genvar k = 0; k < 3; k++) begin : sum_tree_4
        assign {sum_level_4[2 * k + 1], sum_level_4[2 * k]} = compress(sum_level_3[3 * k], sum_level_3[3 * k + 1], sum_level_3[3 * k + 2]);
    end

    assign sum_level_4[6] = sum_level_3[9];

    for (genvar k = 0; k < 2; k++) begin : sum_tree_5
        assign {sum_level_5[2 * k + 1], sum_level_5[2 * k]} = compress(sum_level_4[3 * k], sum_level_4[3 * k + 1], sum_level_4[3 * k + 2]);
    end

    assign sum_level_5[4] = sum_level_4[6];

    assign {sum_level_6[1], sum_level_6[0]} = compress(sum_level_5[0], sum_level_5[1], sum_level_5[2]);
    assign sum_level_6[3:2]                 = sum_level_5[4:3];

    assign {sum_level_7[1], sum_level_7[0]} = compress(sum_level_6[0], sum_level_6[1], sum_level_6[2]);
    assign sum_level_7[2]                   = sum_level_6[3];

    assign {sum_level_8[1], sum_level_8[0]} = compress(sum_level_7[0], sum_level_7[1], sum_level_7[2]);

    logic        sum_clk;
    logic [14:0] sum_low_q;
    logic [14:0] sum_high_q;
    logic [7:0]  sum_scale_q;

    clock_gate sum_gate (
        .clk       (clk),
        .enable    (sum_load),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_low_q   <= sum_level_8[0][14:0];
        sum_high_q  <= sum_level_8[1][14:0];
        sum_scale_q <= select_scale_q;
    end

    // ------------------------------------------------------------------------
    // Group scale
    // ------------------------------------------------------------------------

    // The pair is resolved in 15 bits before it is extended, because its
    // words wrap on their own and only their sum modulo 2^15 is the segment sum
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] segment_total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [14:0] segment_sum;

    assign segment_total = add(32'(sum_low_q), 32'(sum_high_q));
    assign segment_sum   = segment_total[14:0];

    // Eight rows of the signed sum, one for each scale bit. Each row's sign
    // bit is inverted, which leaves -2^14 x 255 modulo 2^32 to add.
    localparam logic [31:0] SCALE_BIAS = 32'hFFC0_4000;

    logic [8:0][31:0] scale_rows;

    for (genvar i = 0; i < 8; i++) begin : scale_row
        logic [14:0] partial;

        assign partial       = segment_sum & {15{sum_scale_q[i]}};
        assign scale_rows[i] = 32'({~partial[14], partial[13:0]}) << i;
    end

    assign scale_rows[8] = SCALE_BIAS;

    // Wallace tree, 9 rows in four levels: 6, 4, 3, 2
    logic [5:0][31:0] scale_level_1;
    logic [3:0][31:0] scale_level_2;
    logic [2:0][31:0] scale_level_3;
    logic [1:0][31:0] scale_level_4;

    for (genvar k = 0; k < 3; k++) begin : scale_tree_1
        assign {scale_level_1[2 * k + 1], scale_level_1[2 * k]} = compress(scale_rows[3 * k], scale_rows[3 * k + 1], scale_rows[3 * k + 2]);
    end

    for (genvar k = 0; k < 2; k++) begin : scale_tree_2
        assign {scale_level_2[2 * k + 1], scale_level_2[2 * k]} = compress(scale_level_1[3 * k], scale_level_1[3 * k + 1], scale_level_1[3 * k + 2]);
    end

    assign {scale_level_3[1], scale_level_3[0]} = compress(scale_level_2[0], scale_level_2[1], scale_level_2[2]);
    assign scale_level_3[2]                     = scale_level_2[3];

    assign {scale_level_4[1], scale_level_4[0]} = compress(scale_level_3[0], scale_level_3[1], scale_level_3[2]);

    logic        scale_clk;
    logic [31:0] scaled_low_q;
    logic [31:0] scaled_high_q;
    logic        first_q;

    clock_gate scale_gate (
        .clk       (clk),
        .enable    (scale_load),
        .scan_en   (scan_en),
        .gated_clk (scale_clk)
    );

    // The block's first-slice flag travels with its item from here
    always_ff @(posedge scale_clk) begin
        scaled_low_q  <= scale_level_4[0];
        scaled_high_q <= scale_level_4[1];
        first_q       <= row_first;
    end

    // ------------------------------------------------------------------------
    // Accumulator and row sum
    // ------------------------------------------------------------------------

    logic [31:0] base;
    carry_save_t total_pair;
    logic [31:0] total;
    logic        accumulate_clk;
    logic        row_sum_clk;
    logic [31:0] accumulator_q;

    assign base       = first_q ? 32'd0 : accumulator_q;
    assign total_pair = compress(base, scaled_low_q, scaled_high_q);
    assign total      = add(total_pair.sum, total_pair.carry);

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
