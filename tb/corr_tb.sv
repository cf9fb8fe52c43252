module corr_tb;

    localparam int TAPS = 254;
    localparam int DEPTH = 256;
    localparam int LANES_MAX = 8;
    localparam int SAMPLE_CYCLES = 4480;
    localparam int RESULTS_MAX = 65536;
    localparam int SAMPLES_MAX = 1024;
    localparam logic [63:0] FILL = 64'h5A5A_A5A5_5A5A_A5A5;

    // CLOCK AND RESET
    real  period_ns = 7.142;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;
    int   half_periods = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 7.142;
        end
        // verilator lint_off ZERODLY
        // Edges are placed on an absolute grid, so the period stays exact
        // when the time precision rounds each half period.
        forever begin
            half_periods++;
            #(real'(half_periods) * period_ns / 2.0 - $realtime);
            clk = ~clk;
        end
        // verilator lint_on ZERODLY
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    // DESIGN
    logic         smp_valid = 1'b0;
    logic [1:0]   smp_channel = 2'd0;
    logic [15:0]  smp_i = 16'd0;
    logic [15:0]  smp_q = 16'd0;
    logic         rpl_valid = 1'b0;
    logic [1:0]   rpl_code = 2'd0;
    logic [7:0]   rpl_addr = 8'd0;
    logic [63:0]  rpl_data = 64'd0;
    logic         ctl_run = 1'b0;
    logic         ctl_busy;
    logic         ctl_sweeping;
    logic [3:0]   ctl_loaded;
    logic         ctl_rpl_drop;
    logic         res_valid;
    logic [1:0]   res_code;
    logic [1:0]   res_channel;
    logic [2:0]   res_lane;
    logic [31:0]  res_i;
    logic [31:0]  res_q;
    logic [2:0]   scan_out;

    corr dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (3'd0),
        .scan_out     (scan_out),
        .smp_valid    (smp_valid),
        .smp_channel  (smp_channel),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .rpl_valid    (rpl_valid),
        .rpl_code     (rpl_code),
        .rpl_addr     (rpl_addr),
        .rpl_data     (rpl_data),
        .ctl_run      (ctl_run),
        .ctl_busy     (ctl_busy),
        .ctl_sweeping (ctl_sweeping),
        .ctl_loaded   (ctl_loaded),
        .ctl_rpl_drop (ctl_rpl_drop),
        .res_valid    (res_valid),
        .res_code     (res_code),
        .res_channel  (res_channel),
        .res_lane     (res_lane),
        .res_i        (res_i),
        .res_q        (res_q)
    );

    // CHECK BOOKKEEPING
    int errors = 0;
    int lanes = LANES_MAX;

    task automatic fail(input string text);
        $display("ERROR: %s (cycle %0d)", text, cycle);
        errors++;
    endtask

    // REFERENCE STATE
    // The bench keeps its own copy of histories, replicas and loaded bits and
    // works out every sweep from them.
    logic [31:0] history [0:3][0:DEPTH-1];
    logic [63:0] replica [0:3][0:DEPTH-1];
    logic [3:0]  loaded = 4'd0;
    int          progress [0:3];
    int          pointer = 0;
    logic        sweep_pending = 1'b0;    // sweep started and last result not yet seen
    int          sweep_start = 0;         // cycle of the channel 0 write
    int          sweep_cycles_max = 0;
    int          sweeps = 0;
    int          drops_expected = 0;
    int          drops_seen = 0;

    typedef struct packed {
        logic [1:0]  code;
        logic [1:0]  channel;
        logic [2:0]  lane;
        logic [31:0] i;
        logic [31:0] q;
    } result_t;

    result_t expected [$];
    int      model_results_checked = 0;

    function automatic void reference_clear();
        for (int channel = 0; channel < 4; channel++) begin
            for (int address = 0; address < DEPTH; address++) begin
                history[channel][address] = 32'd0;
                replica[channel][address] = 64'd0;
            end
            progress[channel] = 0;
        end
        loaded = 4'd0;
        pointer = 0;
    endfunction

    function automatic logic signed [3:0] nibble(input logic [63:0] word, input int lane, input bit upper);
        return upper ? word[8 * lane + 7 -: 4] : word[8 * lane + 3 -: 4];
    endfunction

    // Correlation of the newest 254 samples (the write of sample n has
    // already advanced the pointer past it).
    function automatic void reference_sweep();
        for (int code = 0; code < 4; code++) begin
            if (!loaded[code]) begin
                continue;
            end
            for (int channel = 0; channel < 4; channel++) begin
                for (int lane = 0; lane < lanes; lane++) begin
                    int sum_i;
                    int sum_q;
                    result_t result;
                    sum_i = 0;
                    sum_q = 0;
                    for (int tap = 0; tap < TAPS; tap++) begin
                        logic [31:0] sample;
                        int a;
                        int b;
                        int c;
                        int d;
                        sample = history[channel][(pointer - TAPS + tap + 2 * DEPTH) % DEPTH];
                        a = int'($signed(sample[31:16]));
                        b = int'($signed(sample[15:0]));
                        c = int'(nibble(replica[code][tap], lane, 1'b1));
                        d = int'(nibble(replica[code][tap], lane, 1'b0));
                        sum_i = sum_i + a * c - b * d;
                        sum_q = sum_q + a * d + b * c;
                    end
                    result.code = 2'(code);
                    result.channel = 2'(channel);
                    result.lane = 3'(lane);
                    result.i = sum_i;
                    result.q = sum_q;
                    expected.push_back(result);
                end
            end
        end
    endfunction

    // A code is loaded by words 0 to 253 in order with nothing dropped; any
    // other write, or a drop, spoils the load until word 0 comes again.
    function automatic void reference_replica(input int code, input int address, input logic [63:0] word,
                                              input bit dropped);
        if (dropped) begin
            loaded[code] = 1'b0;
            progress[code] = 0;
            return;
        end
        replica[code][address] = word;
        if (address == 0) begin
            progress[code] = 1;
            loaded[code] = 1'b0;
        end else if (progress[code] > 0 && address == progress[code] && !loaded[code]) begin
            progress[code]++;
            if (progress[code] == TAPS) begin
                loaded[code] = 1'b1;
            end
        end else begin
            progress[code] = 0;
            loaded[code] = 1'b0;
        end
    endfunction

    // STIMULUS
    // Inputs change at the falling edge, half a cycle away from the edge that
    // samples them.
    task automatic tick(input int count = 1);
        repeat (count) @(negedge clk);
    endtask

    task automatic reset_pulse(input int length);
        tick();
        rst_n = 1'b0;
        smp_valid = 1'b0;
        rpl_valid = 1'b0;
        expected.delete();
        sweep_pending = 1'b0;
        reference_clear();
        tick(length);
        rst_n = 1'b1;
    endtask

    // Waits for the clear, and checks that it takes the 256 writes it must.
    task automatic wait_clear();
        int waited;
        waited = 0;
        while (ctl_busy !== 1'b1 && waited < 8) begin
            tick();
            waited++;
        end
        waited = 0;
        while (ctl_busy !== 1'b0 && waited < 400) begin
            tick();
            waited++;
        end
        if (ctl_busy !== 1'b0) begin
            fail("ctl_busy still high 400 cycles after reset");
        end else if (waited < DEPTH - 8) begin
            fail($sformatf("clear took %0d cycles", waited));
        end
        if (ctl_loaded !== 4'd0) begin
            fail($sformatf("ctl_loaded %b after the clear", ctl_loaded));
        end
    endtask

    // A write is judged by ctl_busy and ctl_sweeping in its own cycle at the ports.
    task automatic write_replica(input int code, input int address, input logic [63:0] word);
        bit dropped;
        dropped = ctl_busy !== 1'b0 || ctl_sweeping !== 1'b0;
        rpl_valid = 1'b1;
        rpl_code = 2'(code);
        rpl_addr = 8'(address);
        rpl_data = word;
        tick();
        rpl_valid = 1'b0;
        reference_replica(code, address, word, dropped);
        if (dropped) begin
            drops_expected++;
        end
    endtask

    // One sample, channels 0 to 3 in consecutive cycles. A write seen with
    // ctl_busy high is ignored, and an accepted write of channel 3 advances
    // the pointer and, with run high, starts a sweep. The caller may hold
    // back the reference sweep to add replica writes in the first two
    // cycles of the sweep.
    bit sweep_deferred = 1'b0;

    task automatic write_sample(input logic [31:0] channel_value [0:3], input bit run, input bit defer = 1'b0);
        bit accepted;
        if (sweep_pending) begin
            fail("sample written while a sweep is in flight");
        end
        ctl_run = run;
        accepted = 1'b0;
        for (int channel = 0; channel < 4; channel++) begin
            smp_valid = 1'b1;
            smp_channel = 2'(channel);
            smp_i = channel_value[channel][31:16];
            smp_q = channel_value[channel][15:0];
            accepted = ctl_busy === 1'b0 && rst_n === 1'b1;
            if (accepted) begin
                history[channel][pointer] = channel_value[channel];
            end
            if (channel == 0) begin
                sweep_start = cycle;
            end
            tick();
        end
        smp_valid = 1'b0;
        if (accepted) begin
            pointer = (pointer + 1) % DEPTH;
            if (run) begin
                sweep_pending = 1'b1;
                sweeps++;
                if (defer) begin
                    sweep_deferred = 1'b1;
                end else begin
                    reference_sweep();
                end
            end
        end
    endtask

    task automatic release_sweep();
        if (sweep_deferred) begin
            sweep_deferred = 1'b0;
            reference_sweep();
        end
    endtask

    // Waits until every result of the sweep has left and ctl_sweeping fell.
    task automatic wait_sweep();
        int waited;
        waited = 0;
        while (sweep_pending && waited < SAMPLE_CYCLES + 200) begin
            tick();
            waited++;
        end
        if (sweep_pending) begin
            fail($sformatf("sweep not finished, %0d results missing", expected.size()));
            expected.delete();
            sweep_pending = 1'b0;
        end
    endtask

    // RESULT MONITOR
    // Results are sampled between edges, so the cycle counted here is the
    // cycle in which the result is presented.
    result_t model_results [$];
    bit      compare_model = 1'b0;
    int      last_result_cycle = 0;
    int      last_result_seen = 0;

    always @(negedge clk) begin
        if (rst_n !== 1'b1) begin
            if (res_valid !== 1'b0) begin
                fail("res_valid high during reset");
            end
        end else if ($isunknown(res_valid) || $isunknown(ctl_busy) || $isunknown(ctl_sweeping)
                     || $isunknown(ctl_loaded) || $isunknown(ctl_rpl_drop)) begin
            fail("control output unknown after reset");
        end else begin
            if (ctl_rpl_drop === 1'b1) begin
                drops_seen++;
            end
            if (res_valid === 1'b1) begin
                check_result();
            end
        end
    end

    task automatic check_result();
        result_t got;
        result_t want;
        got = {res_code, res_channel, res_lane, res_i, res_q};
        if ($isunknown(got)) begin
            fail("result with unknown bits");
        end
        if (int'(res_lane) >= lanes) begin
            fail($sformatf("result lane %0d with %0d lanes", res_lane, lanes));
        end
        if (res_lane != 3'd0 && cycle != last_result_cycle + 1) begin
            fail($sformatf("lane %0d not in the cycle after lane %0d", res_lane, res_lane - 3'd1));
        end
        if (sweep_pending
            && cycle != sweep_start + 3 + 265 + 256 * (4 * int'(res_code) + int'(res_channel)) + int'(res_lane)) begin
            fail($sformatf("result code %0d channel %0d lane %0d in cycle p + %0d", res_code, res_channel, res_lane,
                           cycle - sweep_start - 3));
        end
        last_result_cycle = cycle;
        if (expected.size() == 0) begin
            fail($sformatf("unexpected result code %0d channel %0d lane %0d", res_code, res_channel, res_lane));
            return;
        end
        want = expected.pop_front();
        if (got !== want) begin
            fail($sformatf("result code %0d channel %0d lane %0d: got %0d %0d, expected code %0d channel %0d lane %0d %0d %0d",
                           res_code, res_channel, res_lane, $signed(res_i), $signed(res_q),
                           want.code, want.channel, want.lane, $signed(want.i), $signed(want.q)));
        end
        if (compare_model) begin
            if (model_results.size() == 0) begin
                fail("more results than the model gives");
            end else begin
                want = model_results.pop_front();
                model_results_checked++;
                if (got !== want) begin
                    fail($sformatf("result code %0d channel %0d lane %0d: got %0d %0d, model %0d %0d",
                                   res_code, res_channel, res_lane, $signed(res_i), $signed(res_q),
                                   $signed(want.i), $signed(want.q)));
                end
            end
        end
        if (expected.size() == 0 && sweep_pending) begin
            int duration;
            duration = cycle - sweep_start;
            if (duration > sweep_cycles_max) begin
                sweep_cycles_max = duration;
            end
            if (duration > SAMPLE_CYCLES) begin
                fail($sformatf("sweep took %0d cycles", duration));
            end
            last_result_seen = cycle;
        end
    endtask

    // The sweep covers every code, loaded or not, and ends when ctl_sweeping
    // falls after its last result.
    always @(negedge clk) begin
        if (rst_n === 1'b1 && sweep_pending) begin
            // channel 3 is on the ports in cycle sweep_start + 3 (p)
            if (cycle == sweep_start + 4 && ctl_sweeping !== 1'b0) begin
                fail("ctl_sweeping high in the cycle after the start");
            end
            if (cycle == sweep_start + 5 && ctl_sweeping !== 1'b1) begin
                fail("ctl_sweeping low two cycles after the start");
            end
            if (cycle > sweep_start + 8 && ctl_sweeping === 1'b0) begin
                if (expected.size() != 0) begin
                    fail($sformatf("ctl_sweeping fell with %0d results still to come", expected.size()));
                    expected.delete();
                end
                if (cycle - sweep_start > SAMPLE_CYCLES) begin
                    fail($sformatf("ctl_sweeping high for %0d cycles", cycle - sweep_start));
                end
                sweep_pending = 1'b0;
            end
        end else if (rst_n === 1'b1 && ctl_sweeping === 1'b1) begin
            fail("ctl_sweeping high with no sweep started");
        end
    end

    // A history write during a sweep would meet a sweep read of the same SRAM.
    always @(negedge clk) begin
        if (rst_n === 1'b1 && smp_valid === 1'b1 && ctl_sweeping === 1'b1) begin
            fail("history write while ctl_sweeping is high");
        end
    end

    // RANDOM DATA
    logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

    function automatic logic [63:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    task automatic random_sample(output logic [31:0] value [0:3]);
        logic [63:0] word;
        for (int channel = 0; channel < 4; channel++) begin
            word = random_word();
            value[channel] = word[31:0];
        end
    endtask

    task automatic load_random_code(input int code);
        for (int tap = 0; tap < TAPS; tap++) begin
            write_replica(code, tap, random_word());
        end
    endtask

    task automatic check_loaded(input string when);
        tick(4);
        if (ctl_loaded !== loaded) begin
            fail($sformatf("ctl_loaded %b, expected %b %s", ctl_loaded, loaded, when));
        end
        if (drops_seen != drops_expected) begin
            fail($sformatf("%0d replica drops seen, %0d expected %s", drops_seen, drops_expected, when));
            drops_seen = drops_expected;
        end
    endtask

    // MODEL VECTORS
    logic [31:0]  model_config [0:3];
    logic [63:0]  model_replicas [0:1023];
    logic [131:0] model_samples [0:SAMPLES_MAX-1];
    logic [63:0]  model_result_words [0:RESULTS_MAX-1];

    task automatic run_model(input string prefix);
        int sample_count;
        int result_count;
        int result_index;
        logic [3:0] mask;
        logic [31:0] value [0:3];

        for (int index = 0; index < 4; index++) begin
            model_config[index] = 32'd0;
        end
        $readmemh({"tests/cases/", prefix, "_cfg.hex"}, model_config);
        lanes = int'(model_config[0]);
        sample_count = int'(model_config[1]);
        result_count = int'(model_config[2]);
        mask = model_config[3][3:0];
        if (lanes < 6 || lanes > LANES_MAX || sample_count > SAMPLES_MAX || result_count > RESULTS_MAX) begin
            fail($sformatf("%s_cfg.hex: lanes %0d, %0d samples, %0d results", prefix, lanes, sample_count, result_count));
            return;
        end
        // A missing or short file leaves the fill pattern in its last line.
        model_replicas[1023] = FILL;
        model_samples[sample_count - 1] = {4'hF, 128'd0};
        model_result_words[result_count - 1] = FILL;
        $readmemh("tests/cases/replicas.hex", model_replicas);
        $readmemh({"tests/cases/", prefix, "_smp.hex"}, model_samples, 0, sample_count - 1);
        $readmemh({"tests/cases/", prefix, "_res.hex"}, model_result_words, 0, result_count - 1);
        if (model_replicas[1023] === FILL || model_samples[sample_count - 1][131:128] === 4'hF
            || model_result_words[result_count - 1] === FILL
            || $isunknown({model_replicas[1023], model_samples[sample_count - 1], model_result_words[result_count - 1]})) begin
            fail($sformatf("replicas.hex, %s_smp.hex or %s_res.hex is short", prefix, prefix));
            return;
        end

        result_index = 0;
        for (int sample = 0; sample < sample_count; sample++) begin
            if (model_samples[sample][131:128] != 4'd0) begin
                result_index += 4 * lanes * $countones(mask);
            end
        end
        if (result_index != result_count) begin
            fail($sformatf("%s: %0d results listed, %0d expected from the samples", prefix, result_count, result_index));
        end

        // results in sweep order, one block of codes per run sample
        result_index = 0;
        model_results.delete();
        for (int sample = 0; sample < sample_count; sample++) begin
            if (model_samples[sample][131:128] == 4'd0) begin
                continue;
            end
            for (int code = 0; code < 4; code++) begin
                if (!mask[code]) begin
                    continue;
                end
                for (int channel = 0; channel < 4; channel++) begin
                    for (int lane = 0; lane < lanes; lane++) begin
                        result_t result;
                        result.code = 2'(code);
                        result.channel = 2'(channel);
                        result.lane = 3'(lane);
                        result.i = model_result_words[result_index][63:32];
                        result.q = model_result_words[result_index][31:0];
                        model_results.push_back(result);
                        result_index++;
                    end
                end
            end
        end
        compare_model = 1'b1;

        for (int code = 0; code < 4; code++) begin
            if (mask[code]) begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    write_replica(code, tap, model_replicas[256 * code + tap]);
                end
            end
        end
        check_loaded("after the model's replica load");

        for (int sample = 0; sample < sample_count; sample++) begin
            for (int channel = 0; channel < 4; channel++) begin
                value[channel] = model_samples[sample][32 * channel + 31 -: 32];
            end
            write_sample(value, model_samples[sample][131:128] != 4'd0);
            wait_sweep();
        end
        tick(16);
        if (model_results.size() != 0) begin
            fail($sformatf("%0d model results never came", model_results.size()));
        end
        compare_model = 1'b0;
        $display("NOTE: %0d results compared with %s_res.hex", model_results_checked, prefix);
    endtask

    // TESTS
    task automatic fill_random(input int count);
        logic [31:0] value [0:3];
        for (int sample = 0; sample < count; sample++) begin
            random_sample(value);
            write_sample(value, 1'b0);
        end
    endtask

    task automatic sweep_random();
        logic [31:0] value [0:3];
        random_sample(value);
        write_sample(value, 1'b1);
        wait_sweep();
    endtask

    // Drop rule and loaded bits
    task automatic test_replica();
        logic [31:0] value [0:3];

        // a write in the clear is dropped
        reset_pulse(14);
        repeat (4) tick();
        write_replica(1, 0, random_word());
        wait_clear();
        check_loaded("after a write during the clear");

        // first cycle after the clear, then a full load
        write_replica(0, 0, random_word());
        for (int tap = 1; tap < TAPS; tap++) begin
            write_replica(0, tap, random_word());
        end
        load_random_code(2);
        check_loaded("after loading codes 0 and 2");

        fill_random(TAPS);
        sweep_random();

        // Drops in the middle of a sweep unload their codes for later sweeps
        // but leave this sweep alone. The first, a word of code 2, comes
        // while code 0 is read and the last, a word of code 0, while code 2
        // is read, so a dropped word that reached an SRAM address or data
        // port shows in the results.
        random_sample(value);
        write_sample(value, 1'b1);
        tick(300);
        write_replica(2, 100, random_word());
        tick(1200);
        write_replica(0, 5, random_word());
        tick(900);
        write_replica(0, 200, random_word());
        wait_sweep();
        check_loaded("after drops during a sweep");
        sweep_random();

        // accepted in the cycle after the last result of a sweep
        load_random_code(3);
        random_sample(value);
        write_sample(value, 1'b1);
        while (expected.size() != 0) begin
            tick();
        end
        if (cycle == last_result_seen) begin
            tick();
        end
        sweep_pending = 1'b0;
        for (int tap = 0; tap < TAPS; tap++) begin
            write_replica(0, tap, random_word());
        end
        check_loaded("after a load that starts right after a sweep");
        sweep_random();

        // A write in the cycle after the start takes part in the sweep, and
        // one a cycle later is dropped but leaves the sweep's codes alone.
        load_random_code(2);
        for (int tap = 0; tap < TAPS - 1; tap++) begin
            write_replica(1, tap, random_word());
        end
        check_loaded("before a load that ends in a sweep's second cycle");
        random_sample(value);
        write_sample(value, 1'b1, 1'b1);
        write_replica(1, TAPS - 1, random_word());
        release_sweep();
        write_replica(2, 17, random_word());
        wait_sweep();
        check_loaded("after writes in the second and third cycles of a sweep");
        sweep_random();

        // loads of all codes interleaved word by word
        for (int tap = 0; tap < TAPS; tap++) begin
            for (int code = 0; code < 4; code++) begin
                write_replica(code, tap, random_word());
            end
        end
        check_loaded("after an interleaved load of every code");
        sweep_random();

        // a jump in address and a second word 0 spoil a load
        for (int tap = 0; tap < 100; tap++) begin
            write_replica(1, tap, random_word());
        end
        write_replica(1, 101, random_word());
        for (int tap = 102; tap < TAPS; tap++) begin
            write_replica(1, tap, random_word());
        end
        check_loaded("after a load with a jump");
        load_random_code(3);
        write_replica(3, 0, random_word());
        check_loaded("after word 0 again");
        sweep_random();

        // code 3 reloaded, code 1 loaded only after a complete pass
        load_random_code(3);
        load_random_code(1);
        check_loaded("after reloading codes 1 and 3");
        sweep_random();
    endtask

    // CLEAR LENGTH
    // ctl_busy falls on the (DEPTH + 2)th rising edge after rst_n rises: two edges of corr's reset
    // synchronizer, then one zero write per history word (interface, order of events in corr).
    int clear_edges = -1;    // rising edges since rst_n rose, while the clear runs

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            clear_edges = 0;
        end else if (clear_edges >= 0) begin
            clear_edges++;
        end
    end

    always @(negedge clk) begin
        if (rst_n === 1'b1 && clear_edges >= 0 && ctl_busy === 1'b0) begin
            if (clear_edges != DEPTH + 2) begin
                fail($sformatf("ctl_busy fell %0d rising edges after rst_n rose, not %0d",
                               clear_edges, DEPTH + 2));
            end
            clear_edges = -1;
        end
    end

    // Clear after reset, reset in the middle of a sweep
    task automatic test_reset();
        logic [31:0] value [0:3];

        // Samples written with run high during the clear, in each of the
        // four phases against its end, are ignored and start no sweep, and
        // replica writes straight after the clear are accepted.
        for (int phase = 0; phase < 4; phase++) begin
            reset_pulse(14);
            tick(phase);
            while (ctl_busy !== 1'b0) begin
                random_sample(value);
                write_sample(value, 1'b1);
            end
            wait_sweep();
            load_random_code(phase);
            check_loaded($sformatf("after samples in the clear, phase %0d", phase));
            fill_random(TAPS);
            sweep_random();
        end

        reset_pulse(14);
        wait_clear();
        load_random_code(1);
        load_random_code(3);
        fill_random(300);
        sweep_random();

        random_sample(value);
        write_sample(value, 1'b1);
        tick(1500);
        reset_pulse(14);
        tick(2);
        wait_clear();
        if (res_valid !== 1'b0 || ctl_sweeping !== 1'b0) begin
            fail("sweep still running after reset");
        end

        // the history must read as zero after the clear
        load_random_code(1);
        check_loaded("after the reload following reset");
        sweep_random();
        sweep_random();

        // a reset held for one cycle clears as well
        reset_pulse(1);
        wait_clear();
        load_random_code(0);
        sweep_random();
    endtask

    // A stopped stream still delivers its last sweep, and ctl_run falling
    // stops nothing in flight.
    task automatic test_stop();
        logic [31:0] value [0:3];
        int quiet;

        reset_pulse(14);
        wait_clear();
        load_random_code(0);
        load_random_code(1);
        load_random_code(2);
        load_random_code(3);
        check_loaded("after loading every code");
        fill_random(TAPS);

        random_sample(value);
        write_sample(value, 1'b1);
        tick(3);
        ctl_run = 1'b0;
        wait_sweep();

        // no sweep without run
        random_sample(value);
        write_sample(value, 1'b0);
        quiet = 0;
        repeat (SAMPLE_CYCLES) begin
            tick();
            if (ctl_sweeping !== 1'b0) begin
                quiet++;
            end
        end
        if (quiet != 0) begin
            fail("a sweep ran with ctl_run low");
        end

        // sweep over a sample after a long pause
        random_sample(value);
        write_sample(value, 1'b1);
        wait_sweep();
        ctl_run = 1'b0;
        tick(2 * SAMPLE_CYCLES);
    endtask

    // RUN SELECTION
    string test_name;
    int    watchdog_cycles = 3000000;

    initial begin
        if ($timeunit != -9) begin
            fail("the bench needs a time unit of 1 ns (--timescale 1ns/1ps)");
            finish();
        end
        reference_clear();

        // The lane count of the design comes from the model's configuration.
        model_config[0] = 32'd0;
        $readmemh("tests/cases/corr_cfg.hex", model_config);
        lanes = int'(model_config[0]);
        if (lanes < 6 || lanes > LANES_MAX) begin
            fail($sformatf("corr_cfg.hex: lanes %0d", lanes));
            finish();
        end

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "model";
        end
        rst_n = 1'b0;
        tick(4);
        rst_n = 1'b1;
        wait_clear();

        case (test_name)
            "model": begin
                run_model("corr");
                $display("FIGURE sweep_cycles %0d", sweep_cycles_max);
            end
            "partial": begin
                run_model("corr_partial");
            end
            "replica": test_replica();
            "reset":   test_reset();
            "stop":    test_stop();
            default:   fail({"unknown test ", test_name});
        endcase

        tick(16);
        if (expected.size() != 0) begin
            fail($sformatf("%0d expected results never came", expected.size()));
        end
        if (drops_seen != drops_expected) begin
            fail($sformatf("%0d replica drops seen, %0d expected", drops_seen, drops_expected));
        end
        $display("NOTE: %0d sweeps, longest %0d cycles", sweeps, sweep_cycles_max);
        finish();
    end

    initial begin
        #1;
        while (cycle < watchdog_cycles) begin
            @(posedge clk);
        end
        fail("watchdog: run did not finish");
        finish();
    end

    task automatic finish();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $error("corr_tb: %0d errors", errors);
        end
        $finish;
    endtask

endmodule
