// ============================================================================
// gemv_model.sv  Bit-exact reference model of the GEMV block
// ============================================================================

package gemv_model;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int HALF_WORDS      = 512;
    localparam int SEGMENTS        = 8;
    localparam int NONZEROS        = 8;
    localparam int BEATS_PER_BLOCK = 4;

    // ------------------------------------------------------------------------
    // Field decode
    // ------------------------------------------------------------------------

    typedef struct {
        int words;
        int row_blocks;
        bit swap;
    } configuration_t;

    function automatic configuration_t decode_configuration(bit [127:0] word);
        configuration_t fields;
        int k_code;
        int row_code;

        k_code   = int'(word[5:0]);
        row_code = int'(word[27:16]);

        fields.words      = ((k_code == 0) ? 64 : k_code) * 8;
        fields.row_blocks = (row_code == 0) ? 4096 : row_code;
        fields.swap       = word[32];
        return fields;
    endfunction

    function automatic bit [127:0] encode_configuration(int k_code, int row_code, bit swap,
                                                        bit [127:0] reserved = '0);
        bit [127:0] word;

        word        = reserved;
        word[5:0]   = k_code[5:0];
        word[27:16] = row_code[11:0];
        word[32]    = swap;
        return word;
    endfunction

    function automatic bit [63:0] encode_segment(bit [3:0] weight [NONZEROS],
                                                 bit [1:0] position [NONZEROS],
                                                 bit [7:0] scale,
                                                 bit [7:0] reserved = '0);
        bit [63:0] segment;

        for (int j = 0; j < NONZEROS; j++) begin
            segment[4*j +: 4]      = weight[j];
            segment[32 + 2*j +: 2] = position[j];
        end
        segment[55:48] = scale;
        segment[63:56] = reserved;
        return segment;
    endfunction

    // ------------------------------------------------------------------------
    // Row sum arithmetic
    // ------------------------------------------------------------------------

    function automatic int activation_at(bit [127:0] word, int index);
        bit signed [7:0] value;

        value = word[8*index +: 8];
        return int'(value);
    endfunction

    function automatic int segment_sum(bit [63:0] segment, bit [127:0] activations);
        int sum;
        int index;
        bit signed [3:0] weight;

        sum = 0;
        for (int j = 0; j < NONZEROS; j++) begin
            weight = segment[4*j +: 4];
            index  = 4 * (j / 2) + int'(segment[32 + 2*j +: 2]);
            sum   += int'(weight) * activation_at(activations, index);
        end
        return sum;
    endfunction

    function automatic longint scaled_segment_sum(bit [63:0] segment, bit [127:0] activations);
        return longint'(segment_sum(segment, activations)) * longint'(segment[55:48]);
    endfunction

    // Row sum of one row over the segments of its W beats, in slice order
    function automatic longint row_sum(bit [63:0] segments [$], bit [127:0] vector [$]);
        longint sum;

        sum = 0;
        for (int t = 0; t < segments.size(); t++) begin
            sum += scaled_segment_sum(segments[t], vector[t]);
        end
        return sum;
    endfunction

    // ------------------------------------------------------------------------
    // One GEMV as the block runs it
    // ------------------------------------------------------------------------

    class gemv_job;
        int         number;
        int         words;
        int         row_blocks;
        bit         swap;
        int         read_half;
        bit [127:0] vector [];
        bit         vector_known;
        longint     configured_stamp;
        bit         results_done;
        bit         unchecked;
    endclass

    typedef struct {
        bit [63:0] data;
        bit        last;
        bit        known;
        int        gemv;
        int        row_block;
        int        beat;
        gemv_job   job;
    } result_beat_t;

    // ------------------------------------------------------------------------
    // Transaction-level model of the ports
    // ------------------------------------------------------------------------

    class gemv_block;

        // Activation halves, with a written flag and the stamp of the last write
        bit [127:0] memory [2][HALF_WORDS];
        bit         written [2][HALF_WORDS];
        longint     write_stamp [2][HALF_WORDS];
        int         load_half;
        int         load_pointer;

        // Configurations not yet started, and every GEMV since the last reset
        gemv_job    pending [$];
        gemv_job    jobs [$];
        int         gemv_count;

        // Weight stream state
        bit         configured;
        bit [512:0] held [$];
        gemv_job    current;
        bit         started;
        int         beat_count;
        longint     accumulator [SEGMENTS];

        // Expected result beats, oldest first
        result_beat_t expected [$];

        // Statistics
        int         discarded_weights;
        int         dropped_words;

        function new();
            for (int half = 0; half < 2; half++) begin
                for (int word = 0; word < HALF_WORDS; word++) begin
                    memory[half][word]      = '0;
                    written[half][word]     = 1'b0;
                    write_stamp[half][word] = 0;
                end
            end
            gemv_count        = 0;
            discarded_weights = 0;
            dropped_words     = 0;
            reset(0, 0);
        endfunction

        // --------------------------------------------------------------------
        // Reset
        // --------------------------------------------------------------------

        // Clears every GEMV, buffered beat and untransferred result. Words
        // written by data beats that may still have been buffered become
        // unknown: those accepted within the window before the reset, and
        // those behind a configuration whose previous GEMV had not finished.
        function void reset(longint stamp, longint window);
            longint uncertain_from;

            uncertain_from = stamp - window;
            for (int n = 1; n < jobs.size(); n++) begin
                if (!jobs[n-1].results_done && jobs[n].configured_stamp < uncertain_from) begin
                    uncertain_from = jobs[n].configured_stamp;
                end
            end

            if (window > 0) begin
                for (int half = 0; half < 2; half++) begin
                    for (int word = 0; word < HALF_WORDS; word++) begin
                        if (written[half][word] && write_stamp[half][word] >= uncertain_from) begin
                            written[half][word] = 1'b0;
                        end
                    end
                end
            end

            pending.delete();
            jobs.delete();
            held.delete();
            expected.delete();
            current      = null;
            started      = 1'b0;
            beat_count   = 0;
            configured   = 1'b0;
            load_half    = 0;
            load_pointer = 0;
            for (int s = 0; s < SEGMENTS; s++) begin
                accumulator[s] = 0;
            end
        endfunction

        // --------------------------------------------------------------------
        // Activation port
        // --------------------------------------------------------------------

        function void activation_beat(bit [127:0] data, bit user, bit last, longint stamp);
            configuration_t fields;
            gemv_job        job;

            if (user) begin
                fields = decode_configuration(data);
                if (fields.swap) begin
                    load_half    = 1 - load_half;
                    load_pointer = 0;
                end

                job                  = new();
                job.number           = gemv_count;
                job.words            = fields.words;
                job.row_blocks       = fields.row_blocks;
                job.swap             = fields.swap;
                job.read_half        = 1 - load_half;
                job.configured_stamp = stamp;
                job.results_done     = 1'b0;
                job.unchecked        = 1'b0;
                job.vector           = new[fields.words];
                job.vector_known     = 1'b1;
                for (int word = 0; word < fields.words; word++) begin
                    job.vector[word] = memory[job.read_half][word];
                    if (!written[job.read_half][word]) begin
                        job.vector_known = 1'b0;
                    end
                end

                gemv_count++;
                configured = 1'b1;
                pending.push_back(job);
                jobs.push_back(job);
                advance();
                return;
            end

            if (load_pointer < HALF_WORDS) begin
                memory[load_half][load_pointer]      = data;
                written[load_half][load_pointer]     = 1'b1;
                write_stamp[load_half][load_pointer] = stamp;
            end else begin
                dropped_words++;
            end
            load_pointer++;
            if (last) begin
                load_pointer = 0;
            end
        endfunction

        // --------------------------------------------------------------------
        // Weight port
        // --------------------------------------------------------------------

        function void weight_beat(bit [511:0] data, bit user);
            if (!configured) begin
                discarded_weights++;
                return;
            end
            held.push_back({user, data});
            advance();
        endfunction

        // Runs held beats through the GEMVs in configuration order
        function void advance();
            bit [512:0] beat;
            int         slice;
            int         block;
            bit [63:0]  segment;

            forever begin
                if (current == null) begin
                    if (pending.size() == 0) begin
                        return;
                    end
                    current    = pending.pop_front();
                    started    = 1'b0;
                    beat_count = 0;
                    for (int s = 0; s < SEGMENTS; s++) begin
                        accumulator[s] = 0;
                    end
                end

                if (held.size() == 0) begin
                    return;
                end
                beat = held.pop_front();

                // First beat expected
                if (!started) begin
                    if (!beat[512]) begin
                        discarded_weights++;
                        continue;
                    end
                    started = 1'b1;
                end

                // Next beat of the GEMV, whatever its flag
                slice = beat_count % current.words;
                block = beat_count / current.words;
                for (int s = 0; s < SEGMENTS; s++) begin
                    segment         = beat[64*s +: 64];
                    accumulator[s] += scaled_segment_sum(segment, current.vector[slice]);
                end
                beat_count++;

                if (slice == current.words - 1) begin
                    finish_row_block(block);
                end

                if (beat_count == current.words * current.row_blocks) begin
                    current = null;
                end
            end
        endfunction

        function void finish_row_block(int block);
            result_beat_t result;

            for (int i = 0; i < BEATS_PER_BLOCK; i++) begin
                result.data[31:0]  = accumulator[2*i][31:0];
                result.data[63:32] = accumulator[2*i+1][31:0];
                result.last        = (block == current.row_blocks - 1) && (i == BEATS_PER_BLOCK - 1);
                result.known       = current.vector_known;
                result.gemv        = current.number;
                result.row_block   = block;
                result.beat        = i;
                result.job         = current;
                expected.push_back(result);
            end

            for (int s = 0; s < SEGMENTS; s++) begin
                if (accumulator[s] > longint'(32'sh7fffffff) || accumulator[s] < -longint'(32'sh7fffffff) - 1) begin
                    $error("row sum %0d of GEMV %0d leaves INT32", accumulator[s], current.number);
                end
                accumulator[s] = 0;
            end
        endfunction

        // --------------------------------------------------------------------
        // Result port
        // --------------------------------------------------------------------

        function bit result_pending();
            return expected.size() > 0;
        endfunction

        function result_beat_t next_result();
            result_beat_t result;

            result = expected.pop_front();
            if (result.last) begin
                result.job.results_done = 1'b1;
            end
            return result;
        endfunction

        // --------------------------------------------------------------------
        // Queries
        // --------------------------------------------------------------------

        // True when every configured GEMV has taken all its beats
        function bit idle();
            return current == null && pending.size() == 0;
        endfunction

        function int known_words(int half);
            int count;

            count = 0;
            while (count < HALF_WORDS && written[half][count]) begin
                count++;
            end
            return count;
        endfunction

        function void mark_last_unchecked();
            if (jobs.size() > 0) begin
                jobs[jobs.size()-1].unchecked = 1'b1;
            end
        endfunction

    endclass

endpackage
