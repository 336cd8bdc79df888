// ============================================================================
// act_buffer.sv  Activation input, vector SRAMs and read-data register
// ============================================================================

module act_buffer (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         reset_first,
    input  logic         reset_fanout,

    // Activation port
    input  logic [127:0] act_tdata,
    input  logic         act_tuser,
    input  logic         act_tlast,
    input  logic         act_tvalid,
    output logic         act_tready,

    // Configuration to the sequencer
    output logic         config_valid,
    output logic [5:0]   config_k_code,
    output logic [11:0]  config_row_code,
    output logic         config_swap,
    input  logic         config_accept,

    // Half control
    input  logic         load_half,
    input  logic         load_ready,

    // Read side
    input  logic         read_load,
    input  logic         read_half,
    input  logic [8:0]   read_word,
    input  logic         data_load,
    input  logic         sram_half,
    input  logic         sram_bank,
    output logic [127:0] read_data
);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    logic reset_q;
    logic reset_any;

    always_ff @(posedge clk) begin
        reset_q <= reset_fanout;
    end

    // The load path stops from the first reset level, so no beat accepted
    // from then on reaches an SRAM
    assign reset_any = reset_first | reset_fanout | reset_q;

    // ------------------------------------------------------------------------
    // Input skid buffer control
    // ------------------------------------------------------------------------

    // The handshake is registered at the pin, and a beat transferred at one
    // edge is counted at the next. Only the entries' clock gate sees the port.
    logic         valid_q;
    logic         ready_q;
    logic         push;
    logic         pop;
    logic [1:0]   count_q;
    logic [2:0]   write_pointer_q;
    logic [2:0]   read_pointer_q;
    logic [2:0]   write_slot;
    logic [1:0]   count_next;
    logic [2:0]   occupancy_next;
    logic         head_valid;
    logic         head_config;
    logic         head_last;
    logic [127:0] head_data;
    logic         data_take;
    logic         word_write;

    always_ff @(posedge clk) begin
        valid_q <= act_tvalid;
        ready_q <= act_tready;
    end

    assign push       = valid_q & ready_q;
    assign head_valid = (count_q != 2'd0);

    assign data_take  = ~reset_any & head_valid & ~head_config & load_ready;
    assign pop        = data_take | config_accept;

    assign count_next = count_q + 2'(push) - 2'(pop);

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
    assign occupancy_next = 3'(count_next) + 3'(act_tready);

    always_ff @(posedge clk) begin
        act_tready <= ~reset_any & (occupancy_next < 3'd3);
    end

    // ------------------------------------------------------------------------
    // Input skid buffer entries
    // ------------------------------------------------------------------------

    logic [2:0][127:0] entry_data;
    logic [2:0]        entry_config;
    logic [2:0]        entry_last;

    for (genvar e = 0; e < 3; e++) begin : entry
        logic         write;
        logic         entry_clk;
        logic [127:0] data_q;
        logic         config_q;
        logic         last_q;

        assign write = act_tvalid & act_tready & write_slot[e];

        clock_gate gate (
            .clk       (clk),
            .enable    (write),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data_q   <= act_tdata;
            config_q <= act_tuser;
            last_q   <= act_tlast;
        end

        assign entry_data[e]   = data_q;
        assign entry_config[e] = config_q;
        assign entry_last[e]   = last_q;
    end

    always_comb begin
        head_data   = '0;
        head_config = 1'b0;
        head_last   = 1'b0;
        for (int e = 0; e < 3; e++) begin
            if (read_pointer_q[e]) begin
                head_data   = entry_data[e];
                head_config = entry_config[e];
                head_last   = entry_last[e];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration fields
    // ------------------------------------------------------------------------

    assign config_valid    = ~reset_any & head_valid & head_config;
    assign config_k_code   = head_data[5:0];
    assign config_row_code = head_data[27:16];
    assign config_swap     = head_data[32];

    // ------------------------------------------------------------------------
    // Load pointer
    // ------------------------------------------------------------------------

    // Word 512 and up are taken and dropped until the vector ends
    logic [9:0] load_pointer_q;

    assign word_write = data_take & ~load_pointer_q[9];

    always_ff @(posedge clk) begin
        if (reset_q) begin
            load_pointer_q <= 10'd0;
        end else if (config_accept & config_swap) begin
            load_pointer_q <= 10'd0;
        end else if (data_take) begin
            if (head_last) begin
                load_pointer_q <= 10'd0;
            end else if (word_write) begin
                load_pointer_q <= load_pointer_q + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------------

    logic         write_valid_q;
    logic         write_clk;
    logic [127:0] write_data_q;
    logic [8:0]   write_word_q;
    logic         write_half_q;

    always_ff @(posedge clk) begin
        if (reset_q) begin
            write_valid_q <= 1'b0;
        end else begin
            write_valid_q <= word_write;
        end
    end

    clock_gate write_gate (
        .clk       (clk),
        .enable    (word_write),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data_q <= head_data;
        write_word_q <= load_pointer_q[8:0];
        write_half_q <= load_half;
    end

    // ------------------------------------------------------------------------
    // SRAMs: number 4h + 2b + m holds half h, bank b, part m
    // ------------------------------------------------------------------------

    logic [1:0][1:0][127:0] sram_data;

    for (genvar h = 0; h < 2; h++) begin : half
        for (genvar b = 0; b < 2; b++) begin : bank
            logic       write_select;
            logic       read_select;
            logic [7:0] address;

            assign write_select = write_valid_q & (write_half_q == 1'(h)) & (write_word_q[0] == 1'(b));
            assign read_select  = read_load & (read_half == 1'(h)) & (read_word[0] == 1'(b));
            assign address      = write_select ? write_word_q[8:1] : read_word[8:1];

            for (genvar m = 0; m < 2; m++) begin : part
                sram_256x64 sram (
                    .clk          (clk),
                    .scan_en      (scan_en),
                    .enable       (write_select | read_select),
                    .write_enable (write_select),
                    .address      (address),
                    .write_data   (write_data_q[64*m +: 64]),
                    .read_data    (sram_data[h][b][64*m +: 64])
                );
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read-data register
    // ------------------------------------------------------------------------

    logic read_data_clk;

    clock_gate read_data_gate (
        .clk       (clk),
        .enable    (data_load),
        .scan_en   (scan_en),
        .gated_clk (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        read_data <= sram_data[sram_half][sram_bank];
    end

endmodule
