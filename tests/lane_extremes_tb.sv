// ============================================================================
// lane_extremes_tb.sv  Extreme operands rotated over every row lane
// ============================================================================

`timescale 1ns / 1ps

module lane_extremes_tb;

    import gemv_model::*;

    // Run settings

    localparam longint CYCLE_LIMIT    = 400000;
    localparam longint PROGRESS_LIMIT = 2000;
    localparam longint PHASE_CYCLES   = 250;
    localparam int     CONFIG_MARGIN  = 8;
    localparam int     DRAIN_CYCLES   = 64;
    localparam int     CASE_ENTRIES   = 48;
    localparam string  CASE_FILE      = "tests/cases/g1_pairs.mem";
    localparam int     WALK_CHUNKS    = 32;
    localparam int     MIXED_GEMVS    = 24;
    localparam int     HELD_BLOCKS    = 16;
    localparam int     HELD_QUIET     = 200;
    localparam int     START_GAP      = 4;
    localparam longint HELD_LIMIT     = 2000;
    localparam int     RESET_CYCLES   = 3;
    localparam longint RESET_WINDOW   = 3;
    localparam longint PENDING_LIMIT  = 2000;

    real   period_ns  = 0.8;
    int    seed       = 1;
    string test_name  = "";
    int    held_beats = -1;

    // Clock and ports

    logic         clk        = 1'b0;
    logic         rst_n      = 1'b0;

    logic [511:0] wgt_tdata  = '0;
    logic         wgt_tuser  = 1'b0;
    logic         wgt_tvalid = 1'b0;
    logic         wgt_tready;

    logic [127:0] act_tdata  = '0;
    logic         act_tuser  = 1'b0;
    logic         act_tlast  = 1'b0;
    logic         act_tvalid = 1'b0;
    logic         act_tready;

    logic [63:0]  res_tdata;
    logic         res_tlast;
    logic         res_tvalid;
    logic         res_tready = 1'b0;

    logic         scan_en    = 1'b0;
    logic [7:0]   scan_in    = '0;
    logic [7:0]   scan_out;

    maunder_gemv dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .wgt_tdata  (wgt_tdata),
        .wgt_tuser  (wgt_tuser),
        .wgt_tvalid (wgt_tvalid),
        .wgt_tready (wgt_tready),
        .act_tdata  (act_tdata),
        .act_tuser  (act_tuser),
        .act_tlast  (act_tlast),
        .act_tvalid (act_tvalid),
        .act_tready (act_tready),
        .res_tdata  (res_tdata),
        .res_tlast  (res_tlast),
        .res_tvalid (res_tvalid),
        .res_tready (res_tready),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Clock from the period
    real high_ns = 0.4;
    real low_ns  = 0.4;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        low_ns  = period_ns - high_ns;
        forever begin
            #(low_ns);
            clk = 1'b1;
            #(high_ns);
            clk = 1'b0;
        end
    end

    // Stimulus

    typedef struct {
        bit [511:0] data;
        bit         user;
    } weight_item_t;

    typedef struct {
        bit [127:0] data;
        bit         user;
        bit         last;
    } activation_item_t;

    // Bit j of a pattern number picks the set or the clear operand of nonzero j
    typedef struct {
        bit [3:0] weight_clear;
        bit [3:0] weight_set;
        bit [7:0] value_clear;
        bit [7:0] value_set;
    } walk_t;

    // Static methods, so each generator is compiled once and not at every call
    class stimulus;

        static weight_item_t     weight_queue [$];
        static activation_item_t activation_queue [$];
        static int               gemvs;
        static int               result_beats;
        static string            problem = "";

        // Random choices
        static function bit chance(int percent);
            if (percent >= 100) begin
                return 1'b1;
            end
            return $urandom_range(99) < percent;
        endfunction

        static function int draw_percent(bit may_stop);
            case ($urandom_range(4))
                0:       return 100;
                1:       return may_stop ? 0 : 100;
                2:       return 10 + $urandom_range(30);
                default: return 40 + $urandom_range(60);
            endcase
        endfunction

        static function bit [511:0] random_beat();
            bit [511:0] beat;

            for (int i = 0; i < 16; i++) begin
                beat[32*i +: 32] = $urandom;
            end
            return beat;
        endfunction

        static function bit [127:0] random_word();
            return {$urandom, $urandom, $urandom, $urandom};
        endfunction

        // Queue entries
        static function void push_vector(bit [127:0] words [$]);
            activation_item_t item;

            foreach (words[i]) begin
                item.data = words[i];
                item.user = 1'b0;
                item.last = (i == words.size() - 1);
                activation_queue.push_back(item);
            end
        endfunction

        static function void push_repeated_vector(bit [127:0] word, int count);
            bit [127:0] words [$];

            for (int i = 0; i < count; i++) begin
                words.push_back(word);
            end
            push_vector(words);
        endfunction

        // Reserved bits at random
        static function void push_configuration(int k_code, int row_code, bit swap);
            activation_item_t item;

            item.data = encode_configuration(k_code, row_code, swap, random_word());
            item.user = 1'b1;
            item.last = 1'($urandom);
            activation_queue.push_back(item);

            gemvs++;
            result_beats += BEATS_PER_BLOCK * row_code;
        endfunction

        static function void push_weight(bit [511:0] data, bit user);
            weight_item_t item;

            item.data = data;
            item.user = user;
            weight_queue.push_back(item);
        endfunction

        // Each row takes the same segment in every slice, so a row sum is the
        // scaled segment sum times the words of the row, and cannot cancel out
        static function void push_uniform_block(bit [511:0] beat, int words, bit first);
            for (int t = 0; t < words; t++) begin
                push_weight(beat, first && t == 0);
            end
        endfunction

        // Segment fields
        static function bit [1:0] find_position(bit [127:0] word, int group, bit [7:0] value);
            for (int i = 0; i < 4; i++) begin
                if (word[8*(4*group + i) +: 8] == value) begin
                    return 2'(i);
                end
            end
            problem = $sformatf("value %0d is not in group %0d of word 0x%032h", $signed(value), group, word);
            return 2'd0;
        endfunction

        static function bit [63:0] place_segment(bit [3:0] weight [NONZEROS], bit [7:0] value [NONZEROS],
                                                 bit [127:0] word, bit [7:0] scale);
            bit [1:0] position [NONZEROS];

            for (int j = 0; j < NONZEROS; j++) begin
                position[j] = find_position(word, j / 2, value[j]);
            end
            return encode_segment(weight, position, scale, 8'($urandom));
        endfunction

        // Scale by row block
        static function bit [7:0] block_scale(int block);
            case (block % 4)
                0:       return 8'd1;
                1:       return 8'd255;
                default: return 8'(1 + $urandom_range(254));
            endcase
        endfunction

        // G1 case at two sizes
        static function void push_case(bit [63:0] segment, bit [127:0] word);
            push_repeated_vector(word, 8);
            push_configuration(1, 1, 1'b1);
            push_uniform_block({SEGMENTS{segment}}, 8, 1'b1);

            push_repeated_vector(word, 32);
            push_configuration(4, 2, 1'b1);
            push_uniform_block({SEGMENTS{segment}}, 32, 1'b1);
            push_uniform_block({SEGMENTS{segment}}, 32, 1'b0);
        endfunction

        // Groups of -128, 127, -1 and 1
        static function bit [127:0] corner_word(int turn);
            bit [7:0]   values [4] = '{8'h80, 8'h7F, 8'hFF, 8'h01};
            bit [127:0] word;

            for (int group = 0; group < 4; group++) begin
                for (int i = 0; i < 4; i++) begin
                    word[8*(4*group + i) +: 8] = values[(i + group + turn) % 4];
                end
            end
            return word;
        endfunction

        static function bit [511:0] walk_beat(walk_t walk, bit [127:0] word, int chunk, int block);
            bit [3:0]   weight [NONZEROS];
            bit [7:0]   value [NONZEROS];
            bit [511:0] beat;
            int         pattern;

            for (int s = 0; s < SEGMENTS; s++) begin
                pattern = 8 * chunk + (block + s) % 8;
                for (int j = 0; j < NONZEROS; j++) begin
                    weight[j] = pattern[j] ? walk.weight_set : walk.weight_clear;
                    value[j]  = pattern[j] ? walk.value_set : walk.value_clear;
                end
                beat[64*s +: 64] = place_segment(weight, value, word, block_scale(block));
            end
            return beat;
        endfunction

        // Eight patterns a GEMV of eight row blocks. Lane s of row block b takes
        // pattern (b + s) mod 8, so each lane meets every pattern once.
        static function void push_walk(walk_t walk, int turn, int chunks);
            bit [127:0] word;

            word = corner_word(turn);
            push_repeated_vector(word, 8);
            for (int chunk = 0; chunk < chunks; chunk++) begin
                push_configuration(1, 8, chunk == 0);
                for (int block = 0; block < 8; block++) begin
                    push_uniform_block(walk_beat(walk, word, chunk, block), 8, block == 0);
                end
            end
        endfunction

        // Mixed extreme GEMVs
        static function bit [127:0] extreme_word();
            bit [7:0]   values [7] = '{8'h80, 8'h7F, 8'hFF, 8'h01, 8'h00, 8'hC0, 8'h40};
            bit [127:0] word;

            for (int i = 0; i < 16; i++) begin
                word[8*i +: 8] = values[$urandom_range(6)];
            end
            return word;
        endfunction

        static function bit [511:0] extreme_beat(bit [7:0] scales [SEGMENTS]);
            bit [3:0]   weights [5] = '{4'h8, 4'h7, 4'hF, 4'h1, 4'h0};
            bit [3:0]   weight [NONZEROS];
            bit [1:0]   position [NONZEROS];
            bit [511:0] beat;

            for (int s = 0; s < SEGMENTS; s++) begin
                for (int j = 0; j < NONZEROS; j++) begin
                    weight[j]   = weights[$urandom_range(4)];
                    position[j] = 2'($urandom);
                end
                beat[64*s +: 64] = encode_segment(weight, position, scales[s], 8'($urandom));
            end
            return beat;
        endfunction

        // One scale per group
        static function void push_extreme_gemv(int k_code, int row_code);
            int         words;
            bit [127:0] vector [$];
            bit [7:0]   scales [SEGMENTS];

            words = 8 * k_code;

            for (int t = 0; t < words; t++) begin
                vector.push_back(extreme_word());
            end
            push_vector(vector);
            push_configuration(k_code, row_code, 1'b1);

            for (int block = 0; block < row_code; block++) begin
                for (int t = 0; t < words; t++) begin
                    if (t % 8 == 0) begin
                        foreach (scales[s]) begin
                            scales[s] = block_scale(block + s);
                        end
                    end
                    push_weight(extreme_beat(scales), block == 0 && t == 0);
                end
            end
        endfunction

        static function void push_mixed();
            int k_code;
            int row_code;

            k_code   = 1 + $urandom_range(2);
            row_code = 1 + $urandom_range(3);
            push_extreme_gemv(k_code, row_code);
        endfunction

    endclass

    // Walk operands, clear then set
    localparam int WALKS = 10;

    walk_t walks [WALKS] = '{
        '{4'h7, 4'h8, 8'h7F, 8'h7F},
        '{4'h7, 4'h8, 8'h80, 8'h80},
        '{4'h7, 4'h7, 8'h7F, 8'h80},
        '{4'h8, 4'h8, 8'h7F, 8'h80},
        '{4'h7, 4'h7, 8'h01, 8'hFF},
        '{4'h7, 4'h8, 8'h7F, 8'h80},
        '{4'h7, 4'h8, 8'h80, 8'h7F},
        '{4'h1, 4'hF, 8'h7F, 8'h7F},
        '{4'h1, 4'h7, 8'h7F, 8'h7F},
        '{4'h7, 4'hF, 8'h7F, 8'hFF}
    };

    // Scoreboard state

    gemv_block model = new();

    longint cycle                      = 0;
    longint last_progress              = 0;
    bit     started                    = 1'b0;
    bit     weights_open               = 1'b0;
    int     configurations_transferred = 0;
    int     weights_transferred        = 0;
    int     results_checked            = 0;
    int     weight_waits               = 0;
    int     activation_waits           = 0;
    int     result_waits               = 0;
    int     last_flags_seen            = 0;
    int     weight_ready_low           = 0;
    int     weight_gaps                = 0;
    int     longest_weight_gap         = 0;
    int     results_dropped            = 0;
    int     lasts_dropped              = 0;

    // Reset samples: index k is rst_n as sampled k edges ago
    bit     reset_samples [5]          = '{default: 1'b1};

    bit     failed                     = 1'b0;

    // Only the first failure is reported, since $finish ends the run only
    // at the end of the time step
    function automatic void fail(string message);
        if (!failed) begin
            $display("BENCH FAIL cycle %0d: %s", cycle, message);
        end
        failed = 1'b1;
        $finish;
    endfunction

    // Stream sources and result sink

    int     weight_percent     = 100;
    int     activation_percent = 100;
    int     result_percent     = 100;
    longint phase_cycle        = 0;
    bit     weights_free       = 1'b0;
    bit     sink_stopped       = 1'b0;
    bit     results_free       = 1'b0;
    int     result_limit       = -1;
    int     results_taken      = 0;
    int     pending_beat       = 0;

    // Phases of gaps and back-pressure
    always @(posedge clk) begin : phase_control
        if (phase_cycle == 0) begin
            weight_percent     <= stimulus::draw_percent(1'b0);
            activation_percent <= stimulus::draw_percent(1'b0);
            result_percent     <= stimulus::draw_percent(1'b1);
        end
        phase_cycle <= (phase_cycle + 1) % PHASE_CYCLES;
    end

    // Sources hold offered beats
    always @(posedge clk) begin : weight_source
        weight_item_t item;

        if (!(wgt_tvalid && !wgt_tready)) begin
            if (started && weights_open && stimulus::weight_queue.size() > 0
                && (weights_free || stimulus::chance(weight_percent))) begin
                item = stimulus::weight_queue.pop_front();
                wgt_tdata  <= item.data;
                wgt_tuser  <= item.user;
                wgt_tvalid <= 1'b1;
            end else begin
                wgt_tdata  <= stimulus::random_beat();
                wgt_tuser  <= 1'($urandom);
                wgt_tvalid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin : activation_source
        activation_item_t item;

        if (!(act_tvalid && !act_tready)) begin
            if (started && stimulus::activation_queue.size() > 0 && stimulus::chance(activation_percent)) begin
                item = stimulus::activation_queue.pop_front();
                act_tdata  <= item.data;
                act_tuser  <= item.user;
                act_tlast  <= item.last;
                act_tvalid <= 1'b1;
            end else begin
                act_tdata  <= stimulus::random_word();
                act_tuser  <= 1'($urandom);
                act_tlast  <= 1'($urandom);
                act_tvalid <= 1'b0;
            end
        end
    end

    // Never waits on the activation port (interface 7, rule 1). A limit of
    // -1 lets the sink take any number of beats.
    always @(posedge clk) begin : result_sink
        results_taken += int'(started && res_tvalid === 1'b1 && res_tready === 1'b1);
        res_tready <= started && !sink_stopped
                      && (result_limit < 0 || results_taken < result_limit)
                      && (results_free || stimulus::chance(result_percent));
    end

    // Port monitor

    bit        result_held      = 1'b0;
    bit [63:0] held_result_data = '0;
    bit        held_result_last = 1'b0;

    function automatic void check_result();
        result_beat_t expected;

        if (!model.result_pending()) begin
            fail($sformatf("result beat 0x%016h last %0b with no finished row block", res_tdata, res_tlast));
            return;
        end

        expected = model.next_result();
        if (!expected.known) begin
            fail($sformatf("GEMV %0d reads a word never loaded", expected.gemv));
            return;
        end
        if (res_tlast !== expected.last) begin
            fail($sformatf("GEMV %0d row block %0d beat %0d: res_tlast %b, expected %b",
                           expected.gemv, expected.row_block, expected.beat, res_tlast, expected.last));
            return;
        end
        if (res_tdata !== expected.data) begin
            fail($sformatf("GEMV %0d row block %0d beat %0d (rows %0d, %0d): seen %0d, %0d; expected %0d, %0d",
                           expected.gemv, expected.row_block, expected.beat,
                           8 * expected.row_block + 2 * expected.beat,
                           8 * expected.row_block + 2 * expected.beat + 1,
                           $signed(res_tdata[31:0]), $signed(res_tdata[63:32]),
                           $signed(expected.data[31:0]), $signed(expected.data[63:32])));
            return;
        end

        results_checked++;
        if (expected.last) begin
            last_flags_seen++;
        end
    endfunction

    always @(posedge clk) begin : monitor
        bit weight_transfer;
        bit activation_transfer;
        bit result_transfer;
        bit in_reset;
        bit quiet;

        cycle++;
        if (cycle > CYCLE_LIMIT) begin
            fail($sformatf("watchdog: cycle limit %0d reached", CYCLE_LIMIT));
        end

        weight_transfer     = started && wgt_tvalid === 1'b1 && wgt_tready === 1'b1;
        activation_transfer = started && act_tvalid === 1'b1 && act_tready === 1'b1;
        result_transfer     = started && res_tvalid === 1'b1 && res_tready === 1'b1;

        // Reset edges
        for (int k = 4; k > 0; k--) begin
            reset_samples[k] = reset_samples[k-1];
        end
        reset_samples[0] = rst_n;

        // Values seen now were set at the previous edge, so edges 1 to R+3
        // of a reset see the quiet ports of interface 8
        in_reset = !reset_samples[1];
        quiet    = in_reset || !reset_samples[2] || !reset_samples[3] || !reset_samples[4];

        // Port rules
        if (started) begin
            if ($isunknown({wgt_tready, act_tready, res_tvalid})) begin
                fail("handshake output unknown");
            end
            if (quiet && res_tvalid !== 1'b0) begin
                fail("res_tvalid 1 between edge 1 and edge R+3 of a reset, expected 0 until at least edge R+3 (interface 8)");
            end
            if (quiet && (wgt_tready !== 1'b0 || act_tready !== 1'b0)) begin
                fail($sformatf("wgt_tready %b act_tready %b between edge 1 and edge R+3 of a reset, expected 0 (interface 8)",
                               wgt_tready, act_tready));
            end
            if (quiet && (weight_transfer || activation_transfer || result_transfer)) begin
                fail($sformatf("transfer between edge 1 and edge R+3 of a reset: weight %0b activation %0b result %0b (interface 8)",
                               weight_transfer, activation_transfer, result_transfer));
            end

            // A reset sampled at the previous edge may withdraw a held beat
            if (result_held && reset_samples[1] && (res_tvalid !== 1'b1 || res_tdata !== held_result_data || res_tlast !== held_result_last)) begin
                fail("result beat changed or withdrawn while valid and not ready");
            end
            if (res_tvalid === 1'b0 && res_tlast !== 1'b0) begin
                fail($sformatf("res_tlast %b while res_tvalid is 0, expected 0 (interface 8)", res_tlast));
            end
        end
        result_held      = started && res_tvalid === 1'b1 && res_tready !== 1'b1;
        held_result_data = res_tdata;
        held_result_last = res_tlast;

        // Runs of wgt_tready low
        if (started && wgt_tready !== 1'b1) begin
            weight_ready_low++;
        end else begin
            if (weights_open && weight_ready_low > 0) begin
                weight_gaps++;
                longest_weight_gap = (weight_ready_low > longest_weight_gap) ? weight_ready_low : longest_weight_gap;
            end
            weight_ready_low = 0;
        end

        // Held cycles
        weight_waits     += int'(started && wgt_tvalid === 1'b1 && wgt_tready !== 1'b1);
        activation_waits += int'(started && act_tvalid === 1'b1 && act_tready !== 1'b1);
        result_waits     += int'(result_held);

        // Results in order
        if (result_transfer) begin
            check_result();
        end

        // Transfers into the model
        if (activation_transfer) begin
            if (act_tuser) begin
                configurations_transferred++;
            end
            model.activation_beat(act_tdata, act_tuser, act_tlast, cycle);
        end
        if (weight_transfer) begin
            weights_transferred++;
            model.weight_beat(wgt_tdata, wgt_tuser);
        end

        // Reset clears the model at edges 1 to R
        if (started && in_reset) begin
            model.reset(cycle, RESET_WINDOW);
        end

        // Progress watchdog
        if (weight_transfer || activation_transfer || result_transfer) begin
            last_progress = cycle;
        end else if (stimulus::weight_queue.size() == 0 && stimulus::activation_queue.size() == 0 && !model.result_pending()) begin
            last_progress = cycle;
        end else if (cycle - last_progress > PROGRESS_LIMIT) begin
            fail($sformatf("watchdog: no transfer for %0d cycles with work outstanding", PROGRESS_LIMIT));
        end
    end

    // Design review G1 cases

    // Case entries: segment, word, sum
    bit [127:0] case_entries [CASE_ENTRIES];

    function automatic int read_cases();
        int     count;
        int     stated_sum;
        longint model_sum;

        foreach (case_entries[i]) begin
            case_entries[i] = '0;
        end
        $readmemh(CASE_FILE, case_entries);

        count = 0;
        while (3 * count + 2 < CASE_ENTRIES && case_entries[3 * count] != '0) begin
            count++;
        end
        if (count == 0) begin
            fail({"no case read from ", CASE_FILE});
        end

        for (int number = 0; number < count; number++) begin
            stated_sum = int'(case_entries[3 * number + 2][31:0]);
            model_sum  = scaled_segment_sum(case_entries[3 * number][63:0], case_entries[3 * number + 1]);
            if (case_entries[3 * number][55:48] == 8'd0) begin
                fail($sformatf("case %0d of %s has a scale of 0", number, CASE_FILE));
            end
            if (model_sum != longint'(stated_sum)) begin
                fail($sformatf("case %0d of %s states %0d, the model gives %0d", number, CASE_FILE, stated_sum, model_sum));
            end
        end
        return count;
    endfunction

    // Main sequence

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    // Weight beats taken against a full drain (interface 11.3 and 12)
    task automatic check_held_stall();
        longint first_cycle;

        first_cycle = cycle;
        while (weight_ready_low < HELD_QUIET) begin
            if (cycle - first_cycle > HELD_LIMIT) begin
                fail($sformatf("held: wgt_tready did not stay 0 for %0d cycles within %0d cycles, %0d weight beats taken",
                               HELD_QUIET, HELD_LIMIT, weights_transferred));
                return;
            end
            @(posedge clk);
        end

        $display("NOTE held: %0d weight beats taken before wgt_tready stayed 0 for %0d cycles, %0d expected",
                 weights_transferred, HELD_QUIET, held_beats);
        $display("NOTE held: gaps in wgt_tready before the stall %0d, the longest %0d cycles",
                 weight_gaps, longest_weight_gap);
        if (weights_transferred != held_beats) begin
            fail($sformatf("held: %0d weight beats taken while res_tready held a full drain, expected %0d",
                           weights_transferred, held_beats));
        end

        // A full drain holds the stream only where a row block would complete
        // (spec 5), so until then beats pass at one a cycle, apart from the
        // fill at the start of the GEMV (interface 6 and 11.1)
        if (weight_gaps > 1 || longest_weight_gap > START_GAP) begin
            fail($sformatf("held: %0d gaps in wgt_tready before the stall, the longest %0d cycles; expected one of at most %0d at the start",
                           weight_gaps, longest_weight_gap, START_GAP));
        end
    endtask

    // Beat of the final row block held at the port into a reset (interface 8)
    task automatic reset_under_final_block();
        longint first_cycle;
        longint held_from;
        int     wait_before;
        int     configurations_before;

        // Beats before it taken, then res_tready held at 0
        first_cycle = cycle;
        do begin
            @(negedge clk);
            if (cycle - first_cycle > PENDING_LIMIT) begin
                fail($sformatf("reset_last: beat %0d of the final row block not held at the port within %0d cycles, %0d of %0d beats taken",
                               pending_beat, PENDING_LIMIT, results_taken, stimulus::result_beats));
                return;
            end
        end while (!(results_taken == result_limit && res_tvalid === 1'b1 && res_tready === 1'b0));

        if (res_tlast !== (pending_beat == BEATS_PER_BLOCK - 1)) begin
            fail($sformatf("reset_last: res_tlast %b on beat %0d of the final row block", res_tlast, pending_beat));
            return;
        end
        if (!model.idle() || model.expected.size() != BEATS_PER_BLOCK - pending_beat) begin
            fail($sformatf("reset_last: %0d beats left in the model at the reset, expected %0d",
                           model.expected.size(), BEATS_PER_BLOCK - pending_beat));
            return;
        end

        held_from   = cycle + 1;
        wait_before = $urandom_range(3);
        repeat (wait_before) @(negedge clk);
        $display("NOTE reset_last: beat %0d of the final row block held at the port from cycle %0d, edge 0 at cycle %0d",
                 pending_beat, held_from, cycle + 1);

        // Held and later beats lost to the reset
        results_dropped = stimulus::result_beats - results_checked;
        lasts_dropped   = stimulus::gemvs - last_flags_seen;

        // Sink free and next GEMV offered from edge 1
        weights_open          = 1'b0;
        results_free          = 1'b1;
        result_limit          = -1;
        configurations_before = configurations_transferred;
        stimulus::push_mixed();

        // Minimum reset
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;

        // First flagged beat only after the configuration (interface 8)
        while (configurations_transferred == configurations_before) begin
            @(posedge clk);
        end
        wait_cycles(CONFIG_MARGIN);
        weights_open = 1'b1;
    endtask

    initial begin
        int cases;
        int gemvs_before;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("held_beats=%d", held_beats));
        void'($urandom(seed));
        $display("RUN lane_extremes seed %0d period %0.3f ns", seed, period_ns);

        // Stimulus queues
        if (test_name == "held") begin
            if (held_beats < 0) begin
                fail("+test=held needs +held_beats=N");
            end
            stimulus::push_extreme_gemv(1, HELD_BLOCKS);
            weights_free = 1'b1;
            sink_stopped = 1'b1;
            $display("NOTE held: one GEMV of K = 128 and %0d row blocks, %0d weight beats, res_tready 0 until the stall",
                     HELD_BLOCKS, stimulus::weight_queue.size());
        end else if (test_name == "reset_last") begin
            gemvs_before = 1 + $urandom_range(1);
            for (int number = 0; number < gemvs_before; number++) begin
                stimulus::push_mixed();
            end

            // The held beat follows the seed, not a draw, so that a seed holds
            // the same beat in every simulator. Below beat 3 the drain moves on
            // to the last beat behind the reset, where res_tlast must stay 0.
            pending_beat = int'(unsigned'(seed + 1) % BEATS_PER_BLOCK);
            result_limit = stimulus::result_beats - BEATS_PER_BLOCK + pending_beat;
            $display("NOTE reset_last: %0d GEMVs, %0d result beats, beat %0d of the final row block held into a reset, then one GEMV",
                     stimulus::gemvs, stimulus::result_beats, pending_beat);
        end else if (test_name == "") begin
            cases = read_cases();
            for (int number = 0; number < cases; number++) begin
                stimulus::push_case(case_entries[3 * number][63:0], case_entries[3 * number + 1]);
            end
            foreach (walks[number]) begin
                stimulus::push_walk(walks[number], number, WALK_CHUNKS);
            end
            for (int number = 0; number < MIXED_GEMVS; number++) begin
                stimulus::push_mixed();
            end
            if (stimulus::problem != "") begin
                fail(stimulus::problem);
            end
            if (!failed) begin
                $display("NOTE %0d G1 cases, %0d GEMVs, %0d weight beats, %0d result beats to check",
                         cases, stimulus::gemvs, stimulus::weight_queue.size(), stimulus::result_beats);
            end
        end else begin
            fail({"unknown test ", test_name});
        end

        // Reset pulse
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        started = 1'b1;

        // First flagged beat only after the first configuration (interface 8)
        while (configurations_transferred == 0) begin
            @(posedge clk);
        end
        wait_cycles(CONFIG_MARGIN);
        weights_open = 1'b1;

        // Stall, then release
        if (test_name == "held") begin
            check_held_stall();
            sink_stopped = 1'b0;
        end

        // Reset under the final row block
        if (test_name == "reset_last") begin
            reset_under_final_block();
        end

        // Run to the end
        while (stimulus::weight_queue.size() > 0 || stimulus::activation_queue.size() > 0
               || wgt_tvalid || act_tvalid || results_checked + results_dropped < stimulus::result_beats) begin
            @(posedge clk);
        end
        wait_cycles(DRAIN_CYCLES);

        $display("SUMMARY seed %0d cycles %0d weight beats %0d configurations %0d result beats %0d",
                 seed, cycle, weights_transferred, configurations_transferred, results_checked);
        $display("SUMMARY cycles held by the block: weight %0d, activation %0d; by the sink: result %0d",
                 weight_waits, activation_waits, result_waits);
        if (results_dropped > 0) begin
            $display("SUMMARY result beats dropped by the reset %0d", results_dropped);
        end
        if (model.result_pending() || !model.idle()) begin
            fail("the model still holds work at the end");
        end else if (results_checked + results_dropped != stimulus::result_beats
                     || last_flags_seen + lasts_dropped != stimulus::gemvs) begin
            fail($sformatf("%0d result beats and %0d last flags, expected %0d and %0d",
                           results_checked, last_flags_seen,
                           stimulus::result_beats - results_dropped, stimulus::gemvs - lasts_dropped));
        end else if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
