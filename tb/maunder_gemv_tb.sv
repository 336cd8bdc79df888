// ============================================================================
// maunder_gemv_tb.sv  Self-checking testbench of the GEMV block
// ============================================================================

`timescale 1ns / 1ps

module maunder_gemv_tb;

    import gemv_model::*;

    // ========================================================================
    // Run settings
    // ========================================================================

    localparam int CONFIG_MARGIN  = 16;
    localparam int RESET_MARGIN   = 32;
    localparam int RESET_WINDOW   = 32;
    localparam int PROGRESS_LIMIT = 4000;
    localparam int ERROR_PRINTS   = 40;

    real    period_ns   = 0.941;
    string  test_name   = "workload";
    int     seed        = 1;
    longint cycle_limit = 300000;
    bit     verbose     = 1'b0;
    bit     trace       = 1'b0;

    // ========================================================================
    // Clock and ports
    // ========================================================================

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

    // Period split into whole picoseconds, so the two phases add up exactly
    real high_ns = 0.470;
    real low_ns  = 0.471;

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

    // ========================================================================
    // Scoreboard state
    // ========================================================================

    gemv_block model = new();

    longint  cycle                          = 0;
    int      error_count                    = 0;
    bit      armed                          = 1'b0;
    bit      reset_history [8];
    longint  last_release                   = 0;
    longint  last_progress                  = 0;

    int      weights_transferred            = 0;
    int      activations_transferred        = 0;
    int      configurations_transferred     = 0;
    int      results_checked                = 0;
    int      results_unchecked              = 0;
    int      last_flags_seen                = 0;
    int      weights_in_reset               = 0;
    int      activations_in_reset           = 0;
    int      first_cycle_transfers          = 0;
    int      resets_seen                    = 0;
    int      weight_waits                   = 0;
    longint  first_weight_wait              = 0;
    longint  last_weight_wait               = 0;

    longint  first_weight_cycle             = 0;
    realtime first_weight_time              = 0.0;
    longint  last_weight_cycle              = 0;
    realtime last_weight_time               = 0.0;
    longint  last_result_cycle              = 0;
    realtime last_result_time               = 0.0;
    longint  first_weight_after_release     = -1;
    longint  first_activation_after_release = -1;

    function automatic void report_error(string port, string rule, string message);
        error_count++;
        if (error_count <= ERROR_PRINTS) begin
            $display("ERROR cycle %0d time %0.3f ns port %s (%s): %s", cycle, $realtime, port, rule, message);
        end
    endfunction

    // ========================================================================
    // Beat generators
    // ========================================================================

    localparam int PATTERN_RANDOM  = 0;
    localparam int PATTERN_LOW     = 1;
    localparam int PATTERN_HIGH    = 2;
    localparam int PATTERN_EXTREME = 3;

    // Static methods, so each generator is compiled once and not at every call
    class beat_source;

        static function bit chance(int percent);
            if (percent >= 100) begin
                return 1'b1;
            end
            return $urandom_range(99) < percent;
        endfunction

        static function int phase_percent();
            case ($urandom_range(3))
                0:       return 100;
                1:       return 0;
                default: return 10 + $urandom_range(80);
            endcase
        endfunction

        static function bit [127:0] random_word();
            return {$urandom, $urandom, $urandom, $urandom};
        endfunction

        static function bit [511:0] random_beat();
            bit [511:0] beat;

            for (int i = 0; i < 16; i++) begin
                beat[32*i +: 32] = $urandom;
            end
            return beat;
        endfunction

        static function bit [127:0] pattern_word(int pattern);
            bit [127:0] word;

            case (pattern)
                PATTERN_LOW:  word = {16{8'h0F}};
                PATTERN_HIGH: word = {16{8'hF0}};
                PATTERN_EXTREME: begin
                    word = random_word();
                    for (int group = 0; group < 4; group++) begin
                        word[8*(4*group)     +: 8] = 8'h80;
                        word[8*(4*group + 1) +: 8] = 8'h7F;
                    end
                end
                default: word = random_word();
            endcase
            return word;
        endfunction

        static function bit [511:0] extreme_beat();
            bit [511:0] beat;
            bit [3:0]   weight [NONZEROS];
            bit [1:0]   position [NONZEROS];
            bit [7:0]   scale;

            for (int s = 0; s < SEGMENTS; s++) begin
                scale = 8'd255;
                for (int j = 0; j < NONZEROS; j++) begin
                    case (s)
                        0: begin weight[j] = 4'h8; position[j] = 2'd0; end
                        1: begin weight[j] = 4'h8; position[j] = 2'd1; end
                        2: begin weight[j] = 4'h7; position[j] = 2'd0; end
                        3: begin weight[j] = 4'h7; position[j] = 2'd1; end
                        4: begin weight[j] = 4'h8; position[j] = 2'd0; scale = 8'd0; end
                        5: begin weight[j] = 4'($urandom); position[j] = 2'($urandom); end
                        6: begin weight[j] = (j % 2 == 0) ? 4'h8 : 4'h7; position[j] = (j % 2 == 0) ? 2'd0 : 2'd1; end
                        default: begin weight[j] = 4'hF; position[j] = 2'd0; scale = 8'd1; end
                    endcase
                end
                beat[64*s +: 64] = encode_segment(weight, position, scale, 8'($urandom));
            end
            return beat;
        endfunction

    endclass

    // ========================================================================
    // Stream drivers
    // ========================================================================

    typedef struct {
        bit [511:0] data;
        bit         user;
    } weight_item_t;

    typedef struct {
        bit [127:0] data;
        bit         user;
        bit         last;
        bit         unchecked;
    } activation_item_t;

    weight_item_t     weight_queue [$];
    activation_item_t activation_queue [$];

    int weight_valid_percent      = 100;
    int activation_valid_percent  = 100;
    int result_ready_percent      = 100;
    bit result_hold               = 1'b1;
    int result_allowance          = 0;
    bit weight_pause              = 1'b0;
    bit activation_pins_unchecked = 1'b0;

    // Fabric model: a beat, once offered, stays until it is taken
    always @(posedge clk) begin : weight_driver
        weight_item_t item;

        if (!(wgt_tvalid && !wgt_tready)) begin
            if (weight_queue.size() > 0 && !weight_pause && beat_source::chance(weight_valid_percent)) begin
                item = weight_queue.pop_front();
                wgt_tdata  <= item.data;
                wgt_tuser  <= item.user;
                wgt_tvalid <= 1'b1;
            end else begin
                wgt_tdata  <= beat_source::random_beat();
                wgt_tuser  <= 1'($urandom);
                wgt_tvalid <= 1'b0;
            end
        end
    end

    // Vector unit model
    always @(posedge clk) begin : activation_driver
        activation_item_t item;

        if (!(act_tvalid && !act_tready)) begin
            if (activation_queue.size() > 0 && beat_source::chance(activation_valid_percent)) begin
                item = activation_queue.pop_front();
                act_tdata  <= item.data;
                act_tuser  <= item.user;
                act_tlast  <= item.last;
                act_tvalid <= 1'b1;
                activation_pins_unchecked <= item.unchecked;
            end else begin
                act_tdata  <= beat_source::random_word();
                act_tuser  <= 1'($urandom);
                act_tlast  <= 1'($urandom);
                act_tvalid <= 1'b0;
            end
        end
    end

    // Result sink, never waiting on the activation port. An allowance takes
    // exactly that many beats, even while results are held back.
    always @(posedge clk) begin : result_driver
        if (res_tvalid === 1'b1 && res_tready === 1'b1 && result_allowance > 0) begin
            result_allowance--;
        end
        res_tready <= result_allowance > 0 || (!result_hold && beat_source::chance(result_ready_percent));
    end

    // ========================================================================
    // SRAM access check
    // ========================================================================

    localparam int MACROS = sram_access::MACROS;

    // The first reset reaches the control registers at edge 3, and the SRAMs
    // may be clocked at random before that
    localparam longint ACCESS_START_CYCLE = 5;

    typedef struct {
        int         half;
        int         word;
        bit [127:0] data;
        int         configurations;
    } sram_write_t;

    sram_write_t sram_writes [$];
    gemv_job     sram_reads [$];
    int          items_read              = 0;
    longint      clocks_seen [MACROS];
    bit          access_armed            = 1'b0;
    int          sram_writes_checked     = 0;
    int          sram_reads_checked      = 0;
    int          sram_reads_in_reset     = 0;

    function automatic void expect_sram_write(bit [127:0] data);
        sram_write_t write;

        write.half           = model.load_half;
        write.word           = model.load_pointer;
        write.data           = data;
        write.configurations = model.gemv_count;
        sram_writes.push_back(write);
    endfunction

    function automatic int weight_beats_taken(gemv_job job);
        if (model.current == job) begin
            return model.started ? model.beat_count : 0;
        end
        foreach (model.pending[i]) begin
            if (model.pending[i] == job) begin
                return 0;
            end
        end
        return job.words * job.row_blocks;
    endfunction

    function automatic void arm_access_check();
        for (int n = 0; n < MACROS; n++) begin
            clocks_seen[n] = sram_access::clock_count[n];
            if (sram_access::instance_name[n] == "") begin
                report_error("sram", "spec 6.2", $sformatf("no SRAM model stands in the place of SRAM %0d", n));
            end
        end
        if (sram_access::unplaced_name != "") begin
            report_error("sram", "spec 6.2", {"no half, bank and part in the name of SRAM ", sram_access::unplaced_name});
        end
        access_armed = 1'b1;
    endfunction

    function automatic void check_sram_write(int bank);
        int           half;
        int           row;
        logic [127:0] data;
        sram_write_t  expected;

        half = bank / 2;
        row  = int'(sram_access::address[2 * bank]);
        data = {sram_access::write_data[2 * bank + 1], sram_access::write_data[2 * bank]};

        if (sram_writes.size() == 0) begin
            report_error("sram", "spec 6.2", $sformatf("half %0d bank %0d row %0d written with no accepted data beat to write",
                         half, bank % 2, row));
            return;
        end

        expected = sram_writes.pop_front();
        sram_writes_checked++;
        if (expected.half != half || expected.word % 2 != bank % 2 || expected.word / 2 != row) begin
            report_error("sram", "spec 6.2", $sformatf("word %0d of half %0d to write, seen half %0d bank %0d row %0d",
                         expected.word, expected.half, half, bank % 2, row));
        end else if ($isunknown(data) || data != expected.data) begin
            report_error("sram", "spec 6.2", $sformatf("word %0d of half %0d written as 0x%032h, beat 0x%032h",
                         expected.word, half, data, expected.data));
        end

        foreach (sram_reads[i]) begin
            if (sram_reads[i].number < expected.configurations && sram_reads[i].read_half == half) begin
                report_error("sram", "spec 6.2", $sformatf("half %0d written while GEMV %0d still reads it",
                             half, sram_reads[i].number));
            end
        end
    endfunction

    function automatic void check_sram_read(int bank);
        int      half;
        int      row;
        int      word;
        int      taken;
        gemv_job job;

        half = bank / 2;
        row  = int'(sram_access::address[2 * bank]);

        if (sram_reads.size() == 0) begin
            report_error("sram", "spec 6.2", $sformatf("half %0d bank %0d row %0d read with no GEMV reading",
                         half, bank % 2, row));
            return;
        end

        job  = sram_reads[0];
        word = items_read % job.words;
        sram_reads_checked++;
        if (!reset_history[1] || !reset_history[2] || !reset_history[3]) begin
            sram_reads_in_reset++;
        end

        if (job.read_half != half || word % 2 != bank % 2 || word / 2 != row) begin
            report_error("sram", "spec 6.2", $sformatf("GEMV %0d item %0d: word %0d of half %0d to read, seen half %0d bank %0d row %0d",
                         job.number, items_read, word, job.read_half, half, bank % 2, row));
        end
        if (sram_writes.size() > 0 && sram_writes[0].configurations <= job.number) begin
            report_error("sram", "spec 6.2", $sformatf("GEMV %0d read while a word loaded ahead of its configuration waits",
                         job.number));
        end

        // An item meets its weight beat three edges after its read
        items_read++;
        taken = weight_beats_taken(job);
        if (items_read > ((taken == 0) ? 0 : taken + 3)) begin
            report_error("sram", "spec 6.2", $sformatf("GEMV %0d read item %0d with %0d of its weight beats in",
                         job.number, items_read - 1, taken));
        end

        if (items_read == job.words * job.row_blocks) begin
            void'(sram_reads.pop_front());
            items_read = 0;
        end
    endfunction

    // Every clock edge of every SRAM since the last falling edge of clk
    function automatic void check_sram_edge();
        bit     clocked [MACROS];
        longint count;
        int     first;
        int     reads [$];
        int     writes [$];

        // Writes stop after edge 1 of a reset and reads after edge 3
        if (!reset_history[2]) begin
            sram_writes.delete();
        end
        if (!reset_history[4]) begin
            sram_reads.delete();
            items_read = 0;
        end

        for (int n = 0; n < MACROS; n++) begin
            count          = sram_access::clock_count[n] - clocks_seen[n];
            clocks_seen[n] = sram_access::clock_count[n];
            clocked[n]     = count != 0;
            if (count > 1) begin
                report_error("sram", "spec 6.2", $sformatf("SRAM %0d clocked %0d times in one cycle", n, count));
            end
            if (clocked[n] && sram_access::chip_enable[n] !== 1'b1) begin
                report_error("sram", "spec 6.2", $sformatf("SRAM %0d clocked with chip enable %b", n, sram_access::chip_enable[n]));
            end else if (clocked[n] && $isunknown({sram_access::write_enable[n], sram_access::address[n]})) begin
                report_error("sram", "spec 6.2", $sformatf("SRAM %0d clocked with write enable %b, address %b",
                             n, sram_access::write_enable[n], sram_access::address[n]));
            end
        end

        // Both SRAMs of a bank, or neither
        for (int bank = 0; bank < MACROS / 2; bank++) begin
            first = 2 * bank;
            if (!clocked[first] && !clocked[first + 1]) begin
                continue;
            end
            if (clocked[first] != clocked[first + 1]
                    || sram_access::write_enable[first] !== sram_access::write_enable[first + 1]
                    || sram_access::address[first] !== sram_access::address[first + 1]) begin
                report_error("sram", "spec 6.2", $sformatf("SRAMs %0d and %0d of half %0d bank %0d not clocked as a pair",
                             first, first + 1, bank / 2, bank % 2));
            end else if (sram_access::chip_enable[first] === 1'b1 && sram_access::write_enable[first] === 1'b1) begin
                writes.push_back(bank);
            end else if (sram_access::chip_enable[first] === 1'b1 && sram_access::write_enable[first] === 1'b0) begin
                reads.push_back(bank);
            end
        end

        if (reads.size() > 1 || writes.size() > 1) begin
            report_error("sram", "spec 6.2", $sformatf("%0d banks read and %0d written at one edge", reads.size(), writes.size()));
        end else if (reads.size() == 1 && writes.size() == 1 && reads[0] / 2 == writes[0] / 2) begin
            report_error("sram", "spec 6.2", $sformatf("half %0d read and written at one edge", reads[0] / 2));
        end

        foreach (writes[i]) begin
            check_sram_write(writes[i]);
        end
        foreach (reads[i]) begin
            check_sram_read(reads[i]);
        end
    endfunction

    always @(negedge clk) begin : sram_monitor
        if (access_armed) begin
            check_sram_edge();
        end else if (cycle >= ACCESS_START_CYCLE - 1) begin
            arm_access_check();
        end
    end

    // Every accepted data beat is written and every GEMV read in full
    function automatic void check_sram_totals();
        if (sram_writes.size() > 0) begin
            report_error("sram", "spec 6.2", $sformatf("%0d accepted data beats were never written, the first word %0d of half %0d",
                         sram_writes.size(), sram_writes[0].word, sram_writes[0].half));
        end
        if (sram_reads.size() > 0) begin
            report_error("sram", "spec 6.2", $sformatf("GEMV %0d read %0d of its %0d items, and %0d more GEMVs not read",
                         sram_reads[0].number, items_read, sram_reads[0].words * sram_reads[0].row_blocks, sram_reads.size() - 1));
        end
        if (sram_writes_checked == 0 || sram_reads_checked == 0) begin
            report_error("sram", "spec 6.2", "the SRAM access check saw no write or no read");
        end
    endfunction

    // ========================================================================
    // Monitor and checks
    // ========================================================================

    bit [511:0] previous_wgt_tdata = '0;
    bit         previous_wgt_tuser = 1'b0;
    bit         previous_wgt_stuck = 1'b0;
    bit [127:0] previous_act_tdata = '0;
    bit [1:0]   previous_act_flags = '0;
    bit         previous_act_stuck = 1'b0;
    bit [63:0]  previous_res_tdata = '0;
    bit         previous_res_tlast = 1'b0;
    bit         previous_res_stuck = 1'b0;

    initial begin
        for (int i = 0; i < 8; i++) begin
            reset_history[i] = 1'b0;
        end
    end

    task automatic check_result_beat();
        result_beat_t expected;
        string        message;

        if (!model.result_pending()) begin
            report_error("res", "interface 3.4", $sformatf("result beat 0x%016h last %0b with no finished row block", res_tdata, res_tlast));
            return;
        end

        expected = model.next_result();
        if (verbose && expected.last) begin
            $display("NOTE cycle %0d GEMV %0d done: %0d words, %0d row blocks, half %0d, vector known %0b, checked %0b",
                     cycle, expected.gemv, expected.job.words, expected.job.row_blocks, expected.job.read_half,
                     expected.known, !expected.job.unchecked);
        end
        if (res_tlast !== expected.last) begin
            report_error("res", "interface 3.4", $sformatf("GEMV %0d row block %0d beat %0d: res_tlast expected %0b, seen %0b",
                         expected.gemv, expected.row_block, expected.beat, expected.last, res_tlast));
        end

        if (!expected.known || expected.job.unchecked) begin
            results_unchecked++;
            return;
        end

        results_checked++;
        if (res_tdata !== expected.data) begin
            message = $sformatf("GEMV %0d row block %0d beat %0d (rows %0d, %0d): expected %0d, %0d; seen 0x%016h",
                                expected.gemv, expected.row_block, expected.beat,
                                8 * expected.row_block + 2 * expected.beat,
                                8 * expected.row_block + 2 * expected.beat + 1,
                                $signed(expected.data[31:0]), $signed(expected.data[63:32]), res_tdata);
            report_error("res", "interface 4", message);
        end
    endtask

    always @(posedge clk) begin : monitor
        bit quiet;
        bit rising;
        bit in_reset;
        bit first_edge;
        bit weight_transfer;
        bit activation_transfer;
        bit result_transfer;

        cycle++;
        if (cycle > cycle_limit) begin
            report_error("all", "watchdog", $sformatf("cycle limit %0d reached", cycle_limit));
            finish_run();
        end

        // Reset samples: history[k] is rst_n as sampled k edges ago
        for (int i = 7; i > 0; i--) begin
            reset_history[i] = reset_history[i-1];
        end
        reset_history[0] = rst_n;

        // Values seen now were set at the previous edge
        quiet      = !reset_history[1] || !reset_history[2] || !reset_history[3] || !reset_history[4];
        rising     = reset_history[1] && reset_history[2] && reset_history[3] && reset_history[4] && !reset_history[5];
        in_reset   = !reset_history[1];
        first_edge = !reset_history[1] && reset_history[2];
        if (cycle >= 3) begin
            armed = 1'b1;
        end

        if (reset_history[0] && !reset_history[1]) begin
            last_release = cycle;
            first_weight_after_release     = -1;
            first_activation_after_release = -1;
        end

        // Reset behaviour at the ports
        if (armed) begin
            if ($isunknown({wgt_tready, act_tready, res_tvalid})) begin
                report_error("ready", "interface 8", $sformatf("unknown handshake output: wgt_tready %b act_tready %b res_tvalid %b",
                             wgt_tready, act_tready, res_tvalid));
            end
            if (quiet) begin
                if (wgt_tready !== 1'b0) report_error("wgt", "interface 8", "wgt_tready must be 0 after edge 0 until edge R+3");
                if (act_tready !== 1'b0) report_error("act", "interface 8", "act_tready must be 0 after edge 0 until edge R+3");
                if (res_tvalid !== 1'b0) report_error("res", "interface 8", "res_tvalid must be 0 after edge 0 until at least edge R+3");
            end
            if (rising) begin
                if (wgt_tready !== 1'b1) report_error("wgt", "interface 8", "wgt_tready must be 1 again from edge R+3 with an empty buffer");
                if (act_tready !== 1'b1) report_error("act", "interface 8", "act_tready must be 1 again from edge R+3 with an empty buffer");
            end
            if (res_tvalid === 1'b0 && res_tlast !== 1'b0) begin
                report_error("res", "interface 8", "res_tlast must be 0 whenever res_tvalid is 0");
            end
        end

        // Stream rule: a beat stays unchanged while valid and not ready
        if (armed) begin
            if (previous_wgt_stuck && (wgt_tvalid !== 1'b1 || wgt_tdata !== previous_wgt_tdata || wgt_tuser !== previous_wgt_tuser)) begin
                report_error("wgt", "interface 1", "weight beat changed while valid and not ready");
            end
            if (previous_act_stuck && (act_tvalid !== 1'b1 || act_tdata !== previous_act_tdata || {act_tuser, act_tlast} !== previous_act_flags)) begin
                report_error("act", "interface 1", "activation beat changed while valid and not ready");
            end
            if (previous_res_stuck && reset_history[2] && (res_tvalid !== 1'b1 || res_tdata !== previous_res_tdata || res_tlast !== previous_res_tlast)) begin
                report_error("res", "interface 1", "result beat changed or withdrawn while valid and not ready");
            end
        end
        previous_wgt_stuck = wgt_tvalid === 1'b1 && wgt_tready !== 1'b1;
        previous_wgt_tdata = wgt_tdata;
        previous_wgt_tuser = wgt_tuser;
        previous_act_stuck = act_tvalid === 1'b1 && act_tready !== 1'b1;
        previous_act_tdata = act_tdata;
        previous_act_flags = {act_tuser, act_tlast};
        previous_res_stuck = res_tvalid === 1'b1 && res_tready !== 1'b1;
        previous_res_tdata = res_tdata;
        previous_res_tlast = res_tlast;

        // Transfers at this edge
        weight_transfer     = armed && wgt_tvalid === 1'b1 && wgt_tready === 1'b1;
        activation_transfer = armed && act_tvalid === 1'b1 && act_tready === 1'b1;
        result_transfer     = armed && res_tvalid === 1'b1 && res_tready === 1'b1;

        if (weight_transfer || activation_transfer || result_transfer) begin
            last_progress = cycle;
        end

        // Weight stalls of a valid stream, for the throughput runs
        if (armed && !in_reset && wgt_tvalid === 1'b1 && wgt_tready !== 1'b1) begin
            if (weight_waits == 0) begin
                first_weight_wait = cycle;
            end
            weight_waits++;
            last_weight_wait = cycle;
        end

        if (cycle == last_release + 4 && reset_history[1] && reset_history[2] && reset_history[3] && reset_history[4]) begin
            if (weight_transfer && activation_transfer) begin
                first_cycle_transfers++;
            end
        end
        if (weight_transfer && first_weight_after_release < 0) begin
            first_weight_after_release = cycle;
        end
        if (activation_transfer && first_activation_after_release < 0) begin
            first_activation_after_release = cycle;
        end

        if (trace && (weight_transfer || activation_transfer || result_transfer || in_reset)) begin
            $display("TRACE cycle %0d rst_n %0b wgt %0b%s act %0b%s res %0b%s ready %0b%0b%0b", cycle, reset_history[0],
                     weight_transfer, (weight_transfer && wgt_tuser) ? "F" : " ",
                     activation_transfer, !activation_transfer ? " " : act_tuser ? "C" : act_tlast ? "L" : "D",
                     result_transfer, (result_transfer && res_tlast) ? "L" : " ",
                     wgt_tready, act_tready, res_tready);
        end

        // Results leave in order, also at edge 0 of a reset, and never after it
        if (result_transfer) begin
            if (in_reset) begin
                report_error("res", "interface 8", "result transferred while in reset");
            end else begin
                check_result_beat();
                if (res_tlast === 1'b1) begin
                    last_flags_seen++;
                end
                last_result_cycle = cycle;
                last_result_time  = $realtime;
            end
        end

        // No beat is accepted once rst_n has been sampled low
        if (in_reset) begin
            if (weight_transfer) report_error("wgt", "interface 8", "weight beat accepted while in reset");
            if (activation_transfer) report_error("act", "interface 8", "activation beat accepted while in reset");
            if (weight_transfer) weights_in_reset++;
            if (activation_transfer) activations_in_reset++;
            if (first_edge) begin
                resets_seen++;
            end
            model.reset(cycle, RESET_WINDOW);
        end else begin
            if (activation_transfer) begin
                activations_transferred++;
                if (act_tuser === 1'b1) begin
                    configurations_transferred++;
                end

                // A beat transferred at edge 0 of a reset is never written or read
                if (act_tuser !== 1'b1 && reset_history[0] && model.load_pointer < HALF_WORDS) begin
                    expect_sram_write(act_tdata);
                end
                model.activation_beat(act_tdata, act_tuser, act_tlast, cycle);
                if (act_tuser === 1'b1 && reset_history[0]) begin
                    sram_reads.push_back(model.jobs[model.jobs.size() - 1]);
                end
                if (act_tuser === 1'b1 && activation_pins_unchecked) begin
                    model.mark_last_unchecked();
                end
            end
            if (weight_transfer) begin
                if (weights_transferred == 0) begin
                    first_weight_cycle = cycle;
                    first_weight_time  = $realtime;
                end
                weights_transferred++;
                last_weight_cycle = cycle;
                last_weight_time  = $realtime;
                model.weight_beat(wgt_tdata, wgt_tuser);
            end
        end

        // Progress watchdog
        if (weight_queue.size() > 0 || activation_queue.size() > 0 || wgt_tvalid || act_tvalid || model.result_pending()) begin
            if (cycle - last_progress > PROGRESS_LIMIT) begin
                report_error("all", "watchdog", $sformatf("no transfer for %0d cycles with work outstanding", PROGRESS_LIMIT));
                finish_run();
            end
        end else begin
            last_progress = cycle;
        end
    end

    // ========================================================================
    // Summary
    // ========================================================================

    function automatic void finish_run();
        check_sram_totals();
        $display("SUMMARY test %s seed %0d cycles %0d", test_name, seed, cycle);
        $display("SUMMARY weight beats %0d, activation beats %0d, configurations %0d, GEMVs configured %0d",
                 weights_transferred, activations_transferred, configurations_transferred, model.gemv_count);
        $display("SUMMARY result beats checked %0d, not checked %0d, last flags %0d, weight beats discarded %0d",
                 results_checked, results_unchecked, last_flags_seen, model.discarded_weights);
        $display("SUMMARY activation words past word 511 %0d, resets %0d, beats taken in reset (weight, activation) %0d, %0d",
                 model.dropped_words, resets_seen, weights_in_reset, activations_in_reset);
        $display("SUMMARY SRAM writes checked %0d, reads checked %0d, of which in a reset %0d",
                 sram_writes_checked, sram_reads_checked, sram_reads_in_reset);
        $display("SUMMARY errors %0d", error_count);
        $display("FIGURE cycles %0d", cycle);
        if (error_count == 0 && results_checked > 0) begin
            $display("BENCH PASS");
        end else begin
            if (results_checked == 0) begin
                $display("ERROR no result beat was checked");
            end
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    // ========================================================================
    // Stimulus tasks
    // ========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    function automatic void push_vector(int words, int pattern = PATTERN_RANDOM, bit last = 1'b1);
        activation_item_t item;

        for (int word = 0; word < words; word++) begin
            item.data      = beat_source::pattern_word(pattern);
            item.user      = 1'b0;
            item.last      = last && (word == words - 1);
            item.unchecked = 1'b0;
            activation_queue.push_back(item);
        end
    endfunction

    // Reserved bits and act_tlast are random, because the block ignores them
    function automatic void push_configuration(int k_code, int row_code, bit swap, bit unchecked = 1'b0);
        activation_item_t item;

        item.data      = encode_configuration(k_code, row_code, swap, beat_source::random_word());
        item.user      = 1'b1;
        item.last      = 1'($urandom);
        item.unchecked = unchecked;
        activation_queue.push_back(item);
    endfunction

    function automatic void push_weight(bit [511:0] data, bit user);
        weight_item_t item;

        item.data = data;
        item.user = user;
        weight_queue.push_back(item);
    endfunction

    function automatic void push_weights(int words, int row_blocks);
        for (int beat = 0; beat < words * row_blocks; beat++) begin
            push_weight(beat_source::random_beat(), beat == 0);
        end
    endfunction

    // The first configuration after a reset must be in the block before the
    // first flagged beat arrives, because earlier beats are discarded.
    task automatic await_configurations(int count);
        while (configurations_transferred < count) begin
            @(posedge clk);
        end
        wait_cycles(CONFIG_MARGIN);
    endtask

    task automatic await_weights_sent();
        while (weight_queue.size() > 0 || wgt_tvalid) begin
            @(posedge clk);
        end
    endtask

    task automatic await_activations_sent();
        while (activation_queue.size() > 0 || act_tvalid) begin
            @(posedge clk);
        end
    endtask

    task automatic await_weight_count(int count);
        while (weights_transferred < count) begin
            @(posedge clk);
        end
    endtask

    task automatic await_weight_quiet(int cycles);
        int previous_count;

        do begin
            previous_count = weights_transferred;
            wait_cycles(cycles);
        end while (weights_transferred != previous_count);
    endtask

    task automatic await_all_done();
        await_activations_sent();
        await_weights_sent();
        while (model.result_pending() || !model.idle()) begin
            @(posedge clk);
        end
        wait_cycles(20);
    endtask

    // Reset moves on falling edges, so exactly this many rising edges see it low
    task automatic pulse_reset(int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic hold_high(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    // ------------------------------------------------------------------------
    // workload: one long GEMV with no bubble on any stream
    // ------------------------------------------------------------------------

    task automatic test_workload();
        localparam int K_CODE   = 32;
        localparam int ROW_CODE = 8;
        int     words;
        int     beats;
        longint cycles;
        real    rate;

        words = 8 * K_CODE;
        beats = words * ROW_CODE;

        push_vector(words);
        push_configuration(K_CODE, ROW_CODE, 1'b1);
        await_configurations(1);

        push_weights(words, ROW_CODE);
        await_all_done();

        cycles = last_result_cycle - first_weight_cycle + 1;
        rate   = real'(beats) * 64.0 / real'(cycles);
        $display("FIGURE nonzeros_per_cycle %0.2f", rate);
        $display("FIGURE full_start_ns %0.3f", first_weight_time + 32 * period_ns);
        $display("FIGURE full_end_ns %0.3f", last_weight_time);
        $display("NOTE %0d weight beats in %0d cycles, weights accepted over %0d cycles",
                 beats, cycles, last_weight_cycle - first_weight_cycle + 1);
        $display("NOTE %0d cycles with a weight beat waiting, from beat edge %0d to %0d",
                 weight_waits, first_weight_wait - first_weight_cycle, last_weight_wait - first_weight_cycle);

        if (rate < 60.0) begin
            report_error("all", "interface 10", $sformatf("throughput %0.2f nonzeros a cycle, below 60", rate));
        end
        // Only the read path fill at the start of the GEMV may hold the stream
        if (weight_waits > 0 && last_weight_wait - first_weight_cycle > 16) begin
            report_error("wgt", "spec 5", $sformatf("a continuously valid stream waited %0d cycles, the last %0d cycles after its first beat",
                         weight_waits, last_weight_wait - first_weight_cycle));
        end
    endtask

    // ------------------------------------------------------------------------
    // stalled: a GEMV held by the fabric for 1,200 cycles
    // ------------------------------------------------------------------------

    task automatic test_stalled();
        localparam int WORDS  = 64;
        localparam int BLOCKS = 16;
        localparam int HOLD   = 1200;
        int      first_part;
        realtime start_time;

        first_part = WORDS * 8 + 8;

        push_vector(WORDS);
        push_configuration(WORDS / 8, BLOCKS, 1'b1);
        await_configurations(1);

        for (int beat = 0; beat < first_part; beat++) begin
            push_weight(beat_source::random_beat(), beat == 0);
        end
        await_weights_sent();

        start_time = $realtime;
        wait_cycles(100);
        if (model.result_pending()) begin
            report_error("res", "spec 5", "the drain still holds results 100 cycles into the stall");
        end
        $display("FIGURE stall_start_ns %0.3f", $realtime);
        wait_cycles(HOLD - 100);
        $display("FIGURE stall_end_ns %0.3f", $realtime);
        $display("NOTE weights held low from %0.3f ns for %0d cycles", start_time, HOLD);

        for (int beat = first_part; beat < WORDS * BLOCKS; beat++) begin
            push_weight(beat_source::random_beat(), 1'b0);
        end
    endtask

    // ------------------------------------------------------------------------
    // bubble: no weights for 1,200 cycles between two GEMVs
    // ------------------------------------------------------------------------

    task automatic test_bubble();
        localparam int WORDS  = 32;
        localparam int BLOCKS = 8;
        localparam int HOLD   = 1200;

        push_vector(WORDS);
        push_configuration(WORDS / 8, BLOCKS, 1'b1);
        await_configurations(1);
        push_weights(WORDS, BLOCKS);
        await_all_done();

        push_vector(WORDS);
        push_configuration(WORDS / 8, BLOCKS, 1'b1);
        await_configurations(2);
        wait_cycles(50);
        $display("FIGURE bubble_start_ns %0.3f", $realtime);
        wait_cycles(HOLD - 50);
        $display("FIGURE bubble_end_ns %0.3f", $realtime);

        push_weights(WORDS, BLOCKS);
    endtask

    // ------------------------------------------------------------------------
    // random: random traffic, sizes and swaps
    // ------------------------------------------------------------------------

    bit random_running = 1'b0;

    task automatic test_random();
        localparam int GEMVS = 60;
        int known [2];
        int load;
        int k_code;
        int row_code;
        int words;
        int choice;
        int length;
        bit swap;
        int blocks [$];
        int sizes [$];

        known[0] = model.known_words(0);
        known[1] = model.known_words(1);
        load     = 0;

        for (int gemv = 0; gemv < GEMVS; gemv++) begin
            k_code   = 1 + $urandom_range(7);
            row_code = 1 + $urandom_range(11);
            words    = 8 * k_code;
            swap     = (gemv == 0) || ($urandom_range(3) != 0) || (known[1 - load] < words);

            // New vector: full, shorter than K over known words, one over another, or none
            if (swap) begin
                choice = $urandom_range(7);
                if (choice == 5 && known[load] >= words) begin
                    length = 1 + $urandom_range(words - 1);
                    push_vector(length);
                end else if (choice == 6) begin
                    length = words + $urandom_range(8);
                    push_vector(length);
                    push_vector(1 + $urandom_range(words - 1));
                end else if (choice == 7 && known[load] >= words) begin
                    length = 0;
                end else begin
                    length = words + $urandom_range(8);
                    push_vector(length);
                end
                if (length > known[load]) known[load] = length;
                push_configuration(k_code, row_code, 1'b1);
                load = 1 - load;
            end else begin
                if ($urandom_range(1) == 1) begin
                    length = 1 + $urandom_range(19);
                    push_vector(length);
                    if (length > known[load]) known[load] = length;
                end
                push_configuration(k_code, row_code, 1'b0);
            end
            sizes.push_back(words);
            blocks.push_back(row_code);
        end

        // Each port has its own phases: always, never or at random
        random_running = 1'b1;
        fork
            while (random_running) begin
                weight_valid_percent = beat_source::phase_percent();
                wait_cycles(5 + $urandom_range(200));
            end
            while (random_running) begin
                activation_valid_percent = beat_source::phase_percent();
                wait_cycles(5 + $urandom_range(200));
            end
            while (random_running) begin
                result_ready_percent = beat_source::phase_percent();
                wait_cycles(5 + $urandom_range(200));
            end
        join_none

        await_configurations(1);
        foreach (sizes[gemv]) begin
            push_weights(sizes[gemv], blocks[gemv]);
        end
        await_all_done();
        random_running = 1'b0;
        wait_cycles(210);
        weight_valid_percent     = 100;
        activation_valid_percent = 100;
        result_ready_percent     = 100;
    endtask

    // ------------------------------------------------------------------------
    // swap: reloads, swaps and uncommon loading sequences
    // ------------------------------------------------------------------------

    task automatic test_swap();
        int     short_codes [5] = '{1, 2, 3, 5, 8};
        int     base;
        longint start;
        int     lost;

        result_ready_percent = 70;

        // Half 0 holds 0x0F, half 1 holds 0x0F
        push_vector(32, PATTERN_LOW);
        push_configuration(2, 2, 1'b1);
        push_vector(32, PATTERN_LOW);
        push_configuration(2, 2, 1'b1);

        // Half 0 reloaded with 0xF0, then read twice back to back
        push_vector(32, PATTERN_HIGH);
        push_configuration(2, 2, 1'b1);
        push_configuration(2, 2, 1'b0);

        // Half 1 gets a vector shorter than K over the older 0x0F words
        push_vector(8, PATTERN_HIGH);
        push_configuration(2, 2, 1'b1);

        // Half 0 gets 520 words before act_tlast and is read in full
        push_vector(520);
        push_configuration(0, 1, 1'b1);

        // Half 1 gets a vector and then a shorter one over it
        push_vector(16);
        push_vector(8);
        push_configuration(2, 2, 1'b1);

        // Swap with no new vector reads the 520-word vector again
        push_configuration(2, 2, 1'b1);

        // A vector being loaded is not affected by a configuration without swap
        push_vector(5, PATTERN_RANDOM, 1'b0);
        push_configuration(2, 2, 1'b0);
        push_vector(11);
        push_configuration(2, 2, 1'b1);

        // A swap in the middle of a vector restarts the pointer
        push_vector(4, PATTERN_RANDOM, 1'b0);
        push_configuration(2, 2, 1'b1);
        push_vector(16);
        push_configuration(2, 2, 1'b1);

        // Short GEMVs back to back, each vector loaded just before its swap
        for (int gemv = 0; gemv < 20; gemv++) begin
            push_vector(8 * short_codes[gemv % 5]);
            push_configuration(short_codes[gemv % 5], 1, 1'b1);
        end

        await_configurations(1);
        for (int gemv = 0; gemv < 12; gemv++) begin
            if (gemv == 5) begin
                push_weights(512, 1);
            end else begin
                push_weights(16, 2);
            end
        end
        for (int gemv = 0; gemv < 20; gemv++) begin
            push_weights(8 * short_codes[gemv % 5], 1);
        end
        await_all_done();

        // Back-to-back GEMVs, each with a vector loaded while the previous one
        // runs, lose only a few cycles between them
        result_ready_percent = 100;
        base = configurations_transferred;
        for (int gemv = 0; gemv < 6; gemv++) begin
            push_vector(64);
            push_configuration(8, 4, 1'b1);
        end
        await_configurations(base + 1);
        base = weights_transferred;
        for (int gemv = 0; gemv < 6; gemv++) begin
            push_weights(64, 4);
        end
        while (weights_transferred == base) begin
            @(posedge clk);
        end
        start = cycle;
        await_weight_count(base + 6 * 256);
        lost = int'(cycle - start) + 1 - 6 * 256;
        $display("NOTE six back-to-back GEMVs of 256 beats took %0d cycles more than their beats", lost);
        if (lost > 6 * 10) begin
            report_error("wgt", "interface 10", $sformatf("six back-to-back GEMVs lost %0d cycles, more than about five each", lost));
        end
    endtask

    // ------------------------------------------------------------------------
    // pause: the previous GEMV drains while the next one waits for weights
    // ------------------------------------------------------------------------

    task automatic test_pause();
        localparam int WORDS  = 32;
        localparam int BLOCKS = 4;
        localparam int HOLD   = 400;
        int lasts_before;
        int withheld;
        int sent;

        push_vector(WORDS);
        push_configuration(WORDS / 8, BLOCKS, 1'b1);
        push_vector(WORDS);
        push_configuration(WORDS / 8, BLOCKS, 1'b1);
        await_configurations(1);

        lasts_before = last_flags_seen;
        push_weights(WORDS, BLOCKS);
        await_weights_sent();
        wait_cycles(HOLD);

        if (model.result_pending()) begin
            report_error("res", "interface 7", $sformatf("%0d result beats of the first GEMV still held after a %0d-cycle pause",
                         model.expected.size(), HOLD));
        end
        if (last_flags_seen != lasts_before + 1) begin
            report_error("res", "interface 7", "res_tlast of the first GEMV did not leave during the pause");
        end
        if (configurations_transferred != 2) begin
            report_error("act", "interface 7", "the second configuration was not taken during the pause");
        end

        push_weights(WORDS, BLOCKS);
        await_all_done();

        // The fabric pauses just before the last beats of each GEMV, while the
        // next configuration swaps and a vector waits to reload the half that
        // the paused GEMV still reads. Its last row block must not see the writes.
        // Each count of withheld beats is tried on both halves.
        for (int gemv = 0; gemv < 16; gemv++) begin
            push_vector(16);
            push_configuration(2, 2, 1'b1);
        end
        for (int gemv = 0; gemv < 16; gemv++) begin
            withheld = 1 + gemv / 2;
            for (int beat = 0; beat < 32 - withheld; beat++) begin
                push_weight(beat_source::random_beat(), beat == 0);
            end
            await_weights_sent();
            wait_cycles(60);
            for (int beat = 32 - withheld; beat < 32; beat++) begin
                push_weight(beat_source::random_beat(), 1'b0);
            end
        end
        await_all_done();

        // The vector unit runs ahead: every vector and swap is queued before
        // each GEMV's weights arrive, slowly, after a pause.
        for (int gemv = 0; gemv < 6; gemv++) begin
            push_vector(40);
            push_configuration(5, 1 + gemv % 2, 1'b1);
        end
        weight_valid_percent = 50;
        for (int gemv = 0; gemv < 6; gemv++) begin
            wait_cycles(100);
            push_weights(40, 1 + gemv % 2);
            await_weights_sent();
        end
        await_all_done();

        // Pauses after every count of beats from 1 to 17, so the pipeline
        // stops at every position in a row block, in both halves
        weight_valid_percent = 100;
        result_ready_percent = 60;
        for (int gemv = 0; gemv < 2; gemv++) begin
            push_vector(16);
            push_configuration(2, 12, 1'b1);
            await_configurations(configurations_transferred + 1);
            sent = 0;
            for (int run = 1; sent < 16 * 12; run = run % 17 + 1) begin
                for (int beat = 0; beat < run && sent < 16 * 12; beat++) begin
                    push_weight(beat_source::random_beat(), sent == 0);
                    sent++;
                end
                await_weights_sent();
                wait_cycles(12);
            end
            await_all_done();
        end
        result_ready_percent = 100;
    endtask

    // ------------------------------------------------------------------------
    // res_hold: results held back while the next vector and configuration go in
    // ------------------------------------------------------------------------

    task automatic test_res_hold();
        localparam int WORDS = 16;
        int activations_before;
        int base;
        int accepted;
        int target;
        bit sink_running;

        result_hold = 1'b1;

        push_vector(WORDS);
        push_configuration(WORDS / 8, 8, 1'b1);
        await_configurations(1);
        push_weights(WORDS, 8);

        activations_before = activations_transferred;
        push_vector(WORDS);
        push_configuration(WORDS / 8, 2, 1'b1);
        push_vector(WORDS);
        push_weights(WORDS, 2);
        wait_cycles(800);

        $display("NOTE %0d activation beats of %0d taken while res_tready was held low",
                 activations_transferred - activations_before, 2 * WORDS + 1);
        result_hold = 1'b0;
        result_ready_percent = 100;
        await_all_done();

        // A full drain stops the pipeline only where a row block would complete,
        // so a fabric pause in the middle of a row block must not keep the block
        // from taking the rest of that row block.
        result_hold = 1'b1;
        push_vector(64);
        push_configuration(8, 16, 1'b1);
        base = weights_transferred;
        push_weights(64, 16);
        await_weight_quiet(100);
        accepted = weights_transferred - base;

        weight_pause     = 1'b1;
        result_allowance = 4;
        while (result_allowance > 0) begin
            @(posedge clk);
        end
        wait_cycles(100);
        weight_pause = 1'b0;
        await_weight_quiet(100);

        target = (accepted / 64 + 1) * 64;
        $display("NOTE drain full: %0d weight beats taken, %0d after one row block left and the fabric paused and resumed",
                 accepted, weights_transferred - base);
        if (weights_transferred - base < target) begin
            report_error("wgt", "spec 5", $sformatf("with the drain full the block took %0d weight beats, short of the end of row block %0d at %0d",
                         weights_transferred - base, target / 64 - 1, target));
        end
        result_hold = 1'b0;
        await_all_done();

        // Short row blocks against a sink that takes a few beats now and then
        push_vector(8);
        push_configuration(1, 48, 1'b1);
        push_weights(8, 48);
        while (weights_transferred - base < 64 * 16 + 8 * 48) begin
            result_hold = 1'b1;
            wait_cycles(6 + $urandom_range(14));
            result_allowance = 1 + $urandom_range(5);
            wait_cycles(1 + $urandom_range(4));
        end
        result_hold = 1'b0;
        await_all_done();

        // One-block GEMVs against a full drain, each stream starting a little
        // later than the last, so the next GEMV's reads are caught by the
        // drain's stall at every offset, in both halves
        result_hold = 1'b1;
        for (int half = 0; half < 2; half++) begin
            push_vector(8);
            push_configuration(1, 1, 1'b1);
            for (int gemv = 1; gemv < 12; gemv++) begin
                push_configuration(1, 1, 1'b0);
            end
        end
        sink_running = 1'b1;
        fork
            while (sink_running) begin
                wait_cycles(40);
                result_allowance = 4;
            end
        join_none
        for (int gemv = 0; gemv < 24; gemv++) begin
            push_weights(8, 1);
            await_weights_sent();
            wait_cycles(gemv % 12);
        end
        sink_running = 1'b0;
        result_hold  = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // reset_mid: reset with traffic on every port
    // ------------------------------------------------------------------------

    task automatic test_reset_mid();
        localparam int WORDS = 32;

        weight_valid_percent = 100;
        result_ready_percent = 60;

        // Half 1 is the load half at the reset, so the reset flips the roles
        push_vector(WORDS);
        push_configuration(WORDS / 8, 8, 1'b1);
        push_vector(WORDS, PATTERN_RANDOM, 1'b0);
        push_configuration(WORDS / 8, 8, 1'b0);
        await_configurations(1);

        // The fabric streams two GEMVs and the first beats of a third
        push_weights(WORDS, 8);
        push_weights(WORDS, 8);
        push_weights(WORDS, 2);

        // Results wait in the drain and the vector goes on loading as the reset hits
        await_weight_count(WORDS * 8 + 100);
        result_hold = 1'b1;
        push_vector(64);
        wait_cycles(30);
        result_hold = 1'b0;
        result_ready_percent = 100;
        @(posedge clk);
        if (res_tvalid !== 1'b1) begin
            report_error("res", "bench", "no result waiting when the reset starts");
        end
        pulse_reset(3);

        // Old requests finish before the first configuration after the reset
        await_weights_sent();
        wait_cycles(RESET_MARGIN);
        await_activations_sent();

        if (first_activation_after_release != last_release + 4) begin
            report_error("act", "interface 8", $sformatf("first activation transfer after the reset at edge R+%0d, expected R+4",
                         first_activation_after_release - last_release));
        end
        if (first_weight_after_release != last_release + 4) begin
            report_error("wgt", "interface 8", $sformatf("first weight transfer after the reset at edge R+%0d, expected R+4",
                         first_weight_after_release - last_release));
        end
        if (model.known_words(0) < WORDS || model.known_words(1) < WORDS) begin
            report_error("all", "bench", "the halves do not hold known vectors after the reset");
        end

        // Half 1 kept its words through the reset; half 0 loaded from R+4
        push_configuration(WORDS / 8, 2, 1'b0);
        push_configuration(WORDS / 8, 2, 1'b1);
        await_configurations(configurations_transferred + 1);
        push_weights(WORDS, 2);
        push_weights(WORDS, 2);
    endtask

    // ------------------------------------------------------------------------
    // tuser: flags that disagree with the configured count
    // ------------------------------------------------------------------------

    task automatic test_tuser();
        push_vector(8);
        push_configuration(1, 2, 1'b1);
        await_configurations(1);

        // Flag missing on the first beats: discarded until a flagged beat
        for (int beat = 0; beat < 5; beat++) begin
            push_weight(beat_source::random_beat(), 1'b0);
        end
        push_weights(8, 2);

        // Flags in the middle of a GEMV are ordinary beats
        push_configuration(1, 2, 1'b0);
        for (int beat = 0; beat < 16; beat++) begin
            push_weight(beat_source::random_beat(), beat == 0 || beat == 5 || beat == 8);
        end

        // A stream shorter than configured borrows the next GEMV's beats
        push_configuration(1, 2, 1'b0, 1'b1);
        push_configuration(1, 1, 1'b0);
        for (int beat = 0; beat < 12; beat++) begin
            push_weight(beat_source::random_beat(), beat == 0);
        end
        push_weights(8, 1);
        push_weights(8, 1);
        await_all_done();

        // Beats sent before their configuration are held, junk first
        for (int beat = 0; beat < 3; beat++) begin
            push_weight(beat_source::random_beat(), 1'b0);
        end
        push_weights(8, 2);
        wait_cycles(200);
        push_configuration(1, 2, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // reset_min: minimum-length resets with beats offered throughout
    // ------------------------------------------------------------------------

    task automatic test_reset_min();
        int gaps [8]    = '{6, 1, 2, 3, 4, 5, 8, 12};
        int lengths [8] = '{3, 3, 3, 3, 3, 5, 3, 3};
        int expected_first;
        int before_reset;

        result_ready_percent = 100;

        push_vector(8);
        push_configuration(1, 8, 1'b1);
        await_configurations(1);
        push_weights(8, 8);
        for (int beat = 0; beat < 400; beat++) begin
            push_weight(beat_source::random_beat(), beat % 50 == 0);
        end
        push_vector(300);

        await_weight_count(30);
        result_hold = 1'b1;
        wait_cycles(20);
        result_hold = 1'b0;
        @(posedge clk);
        foreach (gaps[pulse]) begin
            pulse_reset(lengths[pulse]);
            hold_high(gaps[pulse] - 1);
        end

        // Every pulse with at least four high edges after it saw both transfers at R+4
        expected_first = 0;
        foreach (gaps[pulse]) begin
            if (gaps[pulse] >= 4) expected_first++;
        end
        wait_cycles(10);
        if (first_cycle_transfers != expected_first) begin
            report_error("all", "interface 8", $sformatf("transfers at edge R+4 on both ports after %0d of %0d resets",
                         first_cycle_transfers, expected_first));
        end

        await_weights_sent();
        wait_cycles(RESET_MARGIN);
        await_activations_sent();
        if (model.known_words(0) < 8) begin
            report_error("all", "bench", "half 0 holds no known vector after the resets");
        end

        push_configuration(1, 4, 1'b1);
        await_configurations(configurations_transferred + 1);
        push_weights(8, 4);

        // Half 1, the load half, holds a known vector and the port is idle
        push_vector(8);
        await_all_done();
        wait_cycles(RESET_WINDOW + 8);

        // A data beat offered from edge 1 must wait through the reset and
        // transfer at edge R+4, as word 0 of half 0
        before_reset = activations_in_reset;
        @(negedge clk);
        push_vector(1, PATTERN_RANDOM, 1'b0);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(8);
        if (activations_in_reset != before_reset) begin
            report_error("act", "interface 8", "the data beat offered from edge 1 was taken in the reset");
        end
        if (first_activation_after_release < 0) begin
            report_error("act", "interface 8", "the data beat offered from edge 1 did not move after the reset");
        end else if (first_activation_after_release != last_release + 4) begin
            report_error("act", "interface 8", $sformatf("the data beat offered from edge 1 moved at edge R+%0d, expected R+4",
                         first_activation_after_release - last_release));
        end

        // Half 1 is read after the reset, and half 0 holds what it held
        // before the reset but for that word
        push_configuration(1, 2, 1'b0);
        push_configuration(1, 2, 1'b1);
        await_configurations(configurations_transferred + 1);
        push_weights(8, 2);
        push_weights(8, 2);
        await_all_done();
        wait_cycles(RESET_WINDOW + 8);

        // A configuration offered from edge 1 must wait through the reset and
        // transfer at edge R+4, as the first configuration after it
        before_reset = activations_in_reset;
        @(negedge clk);
        push_configuration(1, 1, 1'b1);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(8);
        if (activations_in_reset != before_reset) begin
            report_error("act", "interface 8", "the configuration offered from edge 1 was taken in the reset");
        end
        if (first_activation_after_release < 0) begin
            report_error("act", "interface 8", "the configuration offered from edge 1 did not move after the reset");
        end else if (first_activation_after_release != last_release + 4) begin
            report_error("act", "interface 8", $sformatf("the configuration offered from edge 1 moved at edge R+%0d, expected R+4",
                         first_activation_after_release - last_release));
        end
        push_weights(8, 1);
        await_weights_sent();
        wait_cycles(100);

        push_configuration(1, 2, 1'b0);
        await_configurations(configurations_transferred + 1);
        push_weights(8, 2);
        await_all_done();
        wait_cycles(RESET_WINDOW + 8);

        // A configuration transferred at edge 0 is cleared by the reset. The
        // block is idle and its flagged first beat already waits, yet it must
        // start no GEMV and read no SRAM.
        push_weight(beat_source::random_beat(), 1'b1);
        await_weights_sent();
        wait_cycles(4);
        before_reset = configurations_transferred;
        @(negedge clk);
        push_configuration(1, 1, 1'b1);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(8);
        if (configurations_transferred != before_reset + 1) begin
            report_error("act", "bench", "the configuration offered before the reset was not transferred at edge 0");
        end

        push_vector(8);
        push_configuration(1, 2, 1'b1);
        await_configurations(configurations_transferred + 1);
        push_weights(8, 2);
    endtask

    // ------------------------------------------------------------------------
    // extremes: largest and smallest codes and values
    // ------------------------------------------------------------------------

    // The model must reach the bounds that the specification derives
    function automatic void check_model_bounds();
        bit [3:0]   weight [NONZEROS];
        bit [1:0]   position [NONZEROS];
        bit [63:0]  segments_top [$];
        bit [63:0]  segments_bottom [$];
        bit [127:0] vector [$];

        for (int j = 0; j < NONZEROS; j++) begin
            weight[j]   = 4'h8;
            position[j] = 2'd0;
        end
        for (int t = 0; t < 512; t++) begin
            vector.push_back(beat_source::pattern_word(PATTERN_EXTREME));
            segments_top.push_back(encode_segment(weight, position, 8'd255));
        end
        for (int j = 0; j < NONZEROS; j++) begin
            position[j] = 2'd1;
        end
        for (int t = 0; t < 512; t++) begin
            segments_bottom.push_back(encode_segment(weight, position, 8'd255));
        end

        if (scaled_segment_sum(segments_top[0], vector[0]) != 2088960 ||
            scaled_segment_sum(segments_bottom[0], vector[0]) != -2072640 ||
            row_sum(segments_top, vector) != 1069547520 ||
            row_sum(segments_bottom, vector) != -1061191680) begin
            report_error("all", "interface 4", "the model misses the bounds of the scaled segment sum or the row sum");
        end
    endfunction

    task automatic test_extremes();
        result_ready_percent = 100;
        check_model_bounds();

        // K = 8,192, one row block, rows at both INT32 limits
        push_vector(512, PATTERN_EXTREME);
        push_configuration(0, 1, 1'b1);
        await_configurations(1);
        for (int beat = 0; beat < 512; beat++) begin
            push_weight(beat_source::extreme_beat(), beat == 0);
        end

        // K = 128 and one row block, reading the same half
        push_configuration(1, 1, 1'b0);
        for (int beat = 0; beat < 8; beat++) begin
            push_weight(beat_source::extreme_beat(), beat == 0);
        end

        // Sizes that use the upper code bits
        push_vector(264);
        push_configuration(33, 3, 1'b1);
        push_weights(264, 3);
        push_configuration(1, 320, 1'b0);
        push_weights(8, 320);

        // row_code 0 is 32,768 rows, run at K = 128
        push_vector(8, PATTERN_EXTREME);
        push_configuration(1, 0, 1'b1);
        for (int beat = 0; beat < 8 * 4096; beat++) begin
            push_weight((beat % 64 < 8) ? beat_source::extreme_beat() : beat_source::random_beat(), beat == 0);
        end
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycle_limit=%d", cycle_limit));
        verbose = $test$plusargs("verbose");
        trace   = $test$plusargs("trace");
        void'($urandom(seed));
        $display("RUN test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

        // Reset at its minimum length from the first edge
        result_hold = 1'b1;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        result_hold = 1'b0;

        case (test_name)
            "workload":  test_workload();
            "stalled":   test_stalled();
            "bubble":    test_bubble();
            "random":    test_random();
            "swap":      test_swap();
            "pause":     test_pause();
            "res_hold":  test_res_hold();
            "reset_mid": test_reset_mid();
            "tuser":     test_tuser();
            "reset_min": test_reset_min();
            "extremes":  test_extremes();
            default: begin
                report_error("all", "bench", {"unknown test ", test_name});
                finish_run();
            end
        endcase

        await_all_done();
        finish_run();
    end

endmodule
