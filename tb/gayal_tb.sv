// verilator lint_off ZERODLY
module gayal_tb;

    import gayal_tb_pkg::*;

    localparam int RECORDS_MAX = 4096;
    localparam int FIXES_MAX = 64;
    localparam int TAPS = 254;
    localparam int SWEEP_LIMIT = 4480;
    localparam int STATUS_WAIT = 4000;       // cycles from a status request to its packet
    localparam int PROGRAM_WAIT = 75000;     // one sequencer run and its fix packet, with margin
    localparam int RESET_SETTLE = 5000;      // clear and filter initialization after a reset
    localparam logic [63:0] IDENTITY = {16'sd16384, 16'sd0, 16'sd0, 16'sd0};

    // CLOCK
    real  period_ns = 7.142;
    logic clk = 1'b0;
    int   cycle = 0;          // clk rises since the start
    int   half_periods = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 7.142;
        end
        // Edges are placed on an absolute grid, so the period stays exact
        // when the time precision rounds each half period.
        forever begin
            half_periods++;
            #(real'(half_periods) * period_ns / 2.0 - $realtime);
            clk = ~clk;
        end
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    // Time of the clk rise that makes cycle equal to index
    function automatic real edge_ns(input int index);
        return (real'(index) - 0.5) * period_ns;
    endfunction

    // PINS
    logic       rst_n_value = 1'b0;
    logic       pps_value = 1'b0;
    wire        rst_n = rst_n_value;
    wire        pps = pps_value;
    wire        rx_clk;
    wire        rx_valid;
    wire  [7:0] rx_data;
    wire        tx_clk;
    wire        tx_valid;
    wire  [7:0] tx_data;
    wire        adc_sclk;
    wire        adc_cnv;
    wire        adc_cs_n;
    wire        adc_rst_n;
    wire  [3:0] adc_data;
    wire        irq;
    wire  [2:0] scan_out;
    wire        test_mode = 1'b0;
    wire        scan_en = 1'b0;
    wire  [2:0] scan_in = 3'd0;

    gayal dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rx_clk    (rx_clk),
        .rx_valid  (rx_valid),
        .rx_data   (rx_data),
        .tx_clk    (tx_clk),
        .tx_valid  (tx_valid),
        .tx_data   (tx_data),
        .adc_sclk  (adc_sclk),
        .adc_cnv   (adc_cnv),
        .adc_cs_n  (adc_cs_n),
        .adc_rst_n (adc_rst_n),
        .adc_data  (adc_data),
        .pps       (pps),
        .irq       (irq),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    adc_model u_adc (
        .clk        (clk),
        .cycle      (cycle),
        .chip_rst_n (rst_n_value),
        .adc_sclk   (adc_sclk),
        .adc_cnv    (adc_cnv),
        .adc_cs_n   (adc_cs_n),
        .adc_rst_n  (adc_rst_n),
        .adc_data   (adc_data)
    );

    host_driver u_host (
        .rx_clk   (rx_clk),
        .rx_valid (rx_valid),
        .rx_data  (rx_data)
    );

    tx_monitor u_tx (
        .clk        (clk),
        .cycle      (cycle),
        .chip_rst_n (rst_n_value),
        .tx_clk     (tx_clk),
        .tx_valid   (tx_valid),
        .tx_data    (tx_data)
    );

    // ERRORS
    int errors = 0;

    task automatic fail(input string text);
        $display("ERROR: %s (cycle %0d)", text, cycle);
        errors++;
    endtask

    // WAITING
    task automatic wait_cycles(input int count);
        wait_until(cycle + count);
    endtask

    // Returns just after the clk rise that makes cycle equal to target.
    task automatic wait_until(input int target);
        if (target - cycle > 4) begin
            #((real'(target - cycle - 2)) * period_ns);
        end
        while (cycle < target) begin
            @(posedge clk);
        end
    endtask

    task automatic wait_link_idle();
        while (!u_host.idle || u_host.in_packet) begin
            @(posedge clk);
        end
    endtask

    // CONTROL OUTPUTS
    logic output_check = 1'b0;
    int   irq_rise = -1;       // first cycle with irq high since the last chip reset

    always @(negedge clk) begin
        if (output_check) begin
            if ($isunknown({tx_clk, tx_valid, irq, adc_sclk, adc_cnv, adc_cs_n, adc_rst_n, scan_out})) begin
                fail($sformatf("control output unknown: tx_clk %b tx_valid %b irq %b adc %b%b%b%b scan_out %b",
                               tx_clk, tx_valid, irq, adc_sclk, adc_cnv, adc_cs_n, adc_rst_n, scan_out));
            end
            if (rst_n_value !== 1'b1 && (tx_valid !== 1'b0 || irq !== 1'b0 || adc_rst_n !== 1'b0)) begin
                fail($sformatf("tx_valid %b, irq %b, adc_rst_n %b during the chip reset", tx_valid, irq, adc_rst_n));
            end
            if (rst_n_value === 1'b1 && irq === 1'b1 && irq_rise < 0) begin
                irq_rise = cycle;
            end
        end
    end

    // CHIP RESET
    int  origin_cycle = 0;     // scenario cycle 0
    real release_ns = 0.0;

    // Holds rst_n low for the minimum 100 ns from now. A release that would
    // fall within 0.3 ns of a clk edge is moved off it, to keep the bench
    // free of races with the synchronizer.
    task automatic chip_reset_now();
        real release_at;
        real phase;
        rst_n_value = 1'b0;
        output_check = 1'b1;
        release_at = $realtime + 100.0;
        phase = release_at - edge_ns(int'(release_at / period_ns + 0.5));
        if (phase > -0.3 && phase < 0.3) begin
            release_at = release_at + 0.6;
        end
        #(release_at - $realtime);
        rst_n_value = 1'b1;
        release_ns = $realtime;
        @(posedge clk);
        origin_cycle = cycle;
        irq_rise = -1;
        u_tx.checking = 1'b1;
    endtask

    task automatic chip_reset();
        @(posedge clk);
        #(period_ns / 4.0);
        chip_reset_now();
    endtask

    // First rx_clk rise at least four rx_clk cycles after the release
    function automatic real first_rx_access_ns();
        real rise_ns;
        rise_ns = u_host.last_edge_ns;
        while (rise_ns < release_ns + 4.0 * u_host.period_ns) begin
            rise_ns = rise_ns + u_host.period_ns;
        end
        return rise_ns;
    endfunction

    // HOST ACCESS
    logic [63:0] replicas [0:1023];

    task automatic send(input packet_t packet);
        u_host.queue_packet(packet, 0.0);
    endtask

    task automatic send_wait(input packet_t packet);
        send(packet);
        wait_link_idle();
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] value);
        send_wait(register_packet(address, value));
        wait_cycles(40);
    endtask

    task automatic load_replicas(input logic [3:0] mask);
        for (int code = 0; code < 4; code++) begin
            if (mask[code]) begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    send(replica_packet(8'(code), 8'(tap), replicas[256 * code + tap]));
                end
            end
        end
        wait_link_idle();
        wait_cycles(40);
    endtask

    // The rise is placed on the absolute edge grid, because wait_until may
    // return in the scheduling step before cycle counts the edge.
    task automatic pulse_pps(input int target);
        wait_until(target - 1);
        #(edge_ns(target) + 0.3 * period_ns - $realtime);
        pps_value = 1'b1;
        wait_cycles(140);
        pps_value = 1'b0;
    endtask

    // STATUS PACKETS
    task automatic request_status(output status_t status);
        int previous_count;
        int waited;
        previous_count = u_tx.status_total;
        send(status_request());
        waited = 0;
        while (u_tx.status_total == previous_count && waited < STATUS_WAIT) begin
            @(posedge clk);
            waited++;
        end
        if (u_tx.status_total == previous_count) begin
            fail("no status packet after a request");
            status = '0;
        end else begin
            status = decode_status(u_tx.statuses[u_tx.statuses.size() - 1].bytes);
        end
    endtask

    function automatic string status_text(input status_t status);
        return $sformatf("flags %04b rpl_drops %0d rx_errors %0d peak_timeouts %0d attitude %0d loaded %04b fixes %0d sweep_max %0d",
                         status.flags[3:0], status.rpl_drops, status.rx_errors, status.peak_timeouts,
                         status.attitude_count, status.loaded[3:0], status.fix_count, status.sweep_max);
    endfunction

    function automatic status_t status_of(input logic [7:0] flags, input int rpl_drops, input int rx_errors,
                                          input int peak_timeouts, input int attitude_count,
                                          input logic [3:0] loaded, input int fix_count);
        status_t status;
        status.flags = flags;
        status.rpl_drops = 16'(rpl_drops);
        status.rx_errors = 16'(rx_errors);
        status.peak_timeouts = 16'(peak_timeouts);
        status.attitude_count = 16'(attitude_count);
        status.loaded = {4'd0, loaded};
        status.fix_count = 16'(fix_count);
        status.sweep_max = 16'd0;
        return status;
    endfunction

    // Every field but sweep_max must match; flags only in the bits of flag_mask.
    task automatic check_status(input status_t got, input status_t want, input logic [7:0] flag_mask,
                                input string when);
        bit match;
        match = ((got.flags & flag_mask) == (want.flags & flag_mask))
                && got.rpl_drops == want.rpl_drops && got.rx_errors == want.rx_errors
                && got.peak_timeouts == want.peak_timeouts && got.attitude_count == want.attitude_count
                && got.loaded == want.loaded && got.fix_count == want.fix_count;
        if (!match) begin
            fail($sformatf("status %s:\n    got      %s\n    expected %s (flag mask %04b)", when,
                           status_text(got), status_text(want), flag_mask[3:0]));
        end
        if (int'(got.sweep_max) > SWEEP_LIMIT) begin
            fail($sformatf("status %s: sweep_max %0d over %0d", when, got.sweep_max, SWEEP_LIMIT));
        end
        if (got.flags[7:4] !== 4'd0 || got.loaded[7:4] !== 4'd0) begin
            fail($sformatf("status %s: flags 0x%02x, loaded 0x%02x", when, got.flags, got.loaded));
        end
    endtask

    // SCENARIO FILES
    logic [31:0]  config_words [0:31];
    logic [175:0] records [0:RECORDS_MAX-1];
    logic [279:0] expected_fixes [0:FIXES_MAX-1];
    logic [95:0]  peaks [0:FIXES_MAX-1];

    string scenario = "";
    int    record_count = 0;
    int    fix_count = 0;
    int    first_cnv = 0;
    int    end_cycle = 0;
    int    time_tolerance = 0;

    task automatic load_scenario(input string name);
        string prefix;
        scenario = name;
        prefix = {"tests/cases/", name};
        for (int index = 0; index < 32; index++) begin
            config_words[index] = 32'd0;
        end
        $readmemh({prefix, "_cfg.hex"}, config_words, 0, 16);
        record_count = int'(config_words[2]);
        fix_count = int'(config_words[3]);
        first_cnv = int'(config_words[4]);
        end_cycle = int'(config_words[5]);
        time_tolerance = int'(config_words[9]);
        if (config_words[0] < 6 || config_words[0] > 8 || record_count < 1 || record_count > RECORDS_MAX
            || fix_count > FIXES_MAX || end_cycle <= 0) begin
            fail($sformatf("%s_cfg.hex: lanes %0d, %0d records, %0d fixes, end %0d", name,
                           config_words[0], record_count, fix_count, end_cycle));
            finish();
        end
        u_adc.load_frames({prefix, "_adc.hex"}, int'(config_words[1]));
        // a record of kind 0xEE or a fix of type 0 shows a missing or short file
        records[record_count - 1] = {8'hEE, 168'd0};
        $readmemh({prefix, "_rx.hex"}, records, 0, record_count - 1);
        if (records[record_count - 1][175:168] === 8'hEE || $isunknown(records[record_count - 1])) begin
            fail($sformatf("%s_rx.hex has fewer than %0d records", name, record_count));
        end
        if (fix_count > 0) begin
            expected_fixes[fix_count - 1] = 280'd0;
            peaks[fix_count - 1] = '1;
            $readmemh({prefix, "_fix.hex"}, expected_fixes, 0, fix_count - 1);
            $readmemh({prefix, "_peak.hex"}, peaks, 0, fix_count - 1);
            if (expected_fixes[fix_count - 1][279:272] !== TYPE_FIX || peaks[fix_count - 1] === '1
                || $isunknown(peaks[fix_count - 1])) begin
                fail($sformatf("%s_fix.hex or %s_peak.hex has fewer than %0d lines", name, name, fix_count));
            end
        end
        $display("NOTE: scenario %s: %0d frames, %0d records, %0d fixes, end at cycle %0d", name,
                 config_words[1], record_count, fix_count, end_cycle);
    endtask

    // SCENARIO PLAYER
    // Records go to the host driver a little ahead of their time, so that the
    // bench can still put its own packets between them.
    localparam int RECORD_LEAD = 64;

    logic hold_last_record = 1'b0;   // the closing status request waits for every fix
    int   records_sent = 0;
    int   last_record_cycle = 0;
    int   frame_zero = -1;           // scenario cycle of the first adc_cnv rise
    int   sweep_max = 0;
    status_t counter_base = '0;      // counters left by an earlier part of the run

    task automatic feed_records();
        for (int index = 0; index < record_count; index++) begin
            logic [7:0]   kind;
            int           start;
            logic [7:0]   count;
            logic [127:0] data;
            packet_t      packet;
            {kind, start, count, data} = records[index];
            wait_until(origin_cycle + start - RECORD_LEAD);
            if (index == record_count - 1 && hold_last_record) begin
                while (u_tx.fix_total < fix_count && cycle < origin_cycle + end_cycle + 4 * PROGRAM_WAIT) begin
                    wait_cycles(1000);
                end
                wait_link_idle();
                start = cycle - origin_cycle;
            end
            last_record_cycle = cycle;
            if (kind == 8'h00) begin
                packet.count = count;
                packet.data = data;
                u_host.queue_packet(packet, edge_ns(origin_cycle + start));
            end else if (kind == 8'h01) begin
                bit first;
                first = 1'b1;
                for (int code = 0; code < 4; code++) begin
                    if (data[120 + code]) begin
                        for (int tap = 0; tap < TAPS; tap++) begin
                            packet = replica_packet(8'(code), 8'(tap), replicas[256 * code + tap]);
                            u_host.queue_packet(packet, first ? edge_ns(origin_cycle + start) : 0.0);
                            first = 1'b0;
                        end
                    end
                end
            end else begin
                fail($sformatf("record %0d of unknown kind %0d", index, kind));
            end
            records_sent++;
        end
    endtask

    task automatic drive_pps();
        if (config_words[6] >= 1) begin
            pulse_pps(origin_cycle + int'(config_words[7]));
        end
        if (config_words[6] >= 2) begin
            pulse_pps(origin_cycle + int'(config_words[8]));
        end
    endtask

    task automatic find_frame_zero();
        while (u_adc.cnv_cycle(0) < origin_cycle) begin
            @(posedge clk);
        end
        frame_zero = u_adc.cnv_cycle(0) - origin_cycle;
        if (frame_zero != first_cnv) begin
            $display("NOTE: frame 0 at cycle %0d, the model assumes %0d", frame_zero, first_cnv);
        end
    endtask

    // Plays the loaded scenario from origin_cycle and checks all it gives.
    task automatic play_scenario(input bit stamp_probes);
        u_tx.fixes.delete();
        records_sent = 0;
        hold_last_record = stamp_probes;
        fork
            feed_records();
            drive_pps();
        join_none
        if (frame_zero < 0) begin
            fork
                find_frame_zero();
            join_none
        end
        if (stamp_probes) begin
            fork
                probe_stamps();
            join_none
        end
        wait_until(origin_cycle + end_cycle);
        while (records_sent < record_count && cycle < origin_cycle + end_cycle + 5 * PROGRAM_WAIT) begin
            wait_cycles(1000);
        end
        wait_link_idle();
        wait_cycles(STATUS_WAIT);
        if (records_sent < record_count) begin
            fail($sformatf("only %0d of %0d records sent", records_sent, record_count));
        end
        check_fixes();
        check_final_status(stamp_probes);
    endtask

    // FIX CHECK
    function automatic logic [7:0] fix_byte(input logic [279:0] bytes, input int index);
        return bytes[279 - 8 * index -: 8];
    endfunction

    function automatic logic [31:0] fix_word(input logic [279:0] bytes, input int index);
        return bytes[279 - 8 * index -: 32];
    endfunction

    function automatic string fix_text(input logic [279:0] bytes);
        return $sformatf("code %0d lane %0d time 0x%08x magnitude %0d u %0d v %0d north %0.4f east %0.4f down %0.4f range %0.4f bias %0.3e",
                         fix_byte(bytes, 1), fix_byte(bytes, 2), fix_word(bytes, 3), bytes[279 - 56 -: 24],
                         $signed(bytes[279 - 80 -: 16]), $signed(bytes[279 - 96 -: 16]),
                         fp32_to_real(fix_word(bytes, 14)), fp32_to_real(fix_word(bytes, 18)),
                         fp32_to_real(fix_word(bytes, 22)), fp32_to_real(fix_word(bytes, 26)),
                         fp32_to_real(fix_word(bytes, 30)));
    endfunction

    // Names the fields that break the comparison rule, or gives "".
    function automatic string fix_mismatch(input logic [279:0] got, input logic [279:0] want, input int shift);
        int difference;
        string fields;
        fields = "";
        if (got[279:264] !== want[279:264] || fix_byte(got, 2) !== fix_byte(want, 2)) begin
            fields = {fields, " type/code/lane"};
        end
        // The model latches pps at the earliest cycle the interface allows, so
        // the chip's time may only be earlier.
        difference = int'(fix_word(got, 3) - (fix_word(want, 3) + 32'(shift)));
        if (difference > 0 || difference < -time_tolerance) begin
            fields = {fields, $sformatf(" time(%0d)", difference)};
        end
        if (got[279 - 56 -: 24] !== want[279 - 56 -: 24]) begin
            fields = {fields, " magnitude"};
        end
        if (got[279 - 80 -: 32] !== want[279 - 80 -: 32]) begin
            fields = {fields, " u/v"};
        end
        for (int field = 0; field < 3; field++) begin
            if (!fp32_matches(fix_word(got, 14 + 4 * field), fix_word(want, 14 + 4 * field), 1.0e-3)) begin
                fields = {fields, (field == 0) ? " north" : (field == 1) ? " east" : " down"};
            end
        end
        if (fix_word(want, 26) == 32'd0 ? fix_word(got, 26) !== 32'd0
                                         : !fp32_matches(fix_word(got, 26), fix_word(want, 26), 1.0e-3)) begin
            fields = {fields, " range"};
        end
        if (!fp32_matches(fix_word(got, 30), fix_word(want, 30), 1.0e-6)) begin
            fields = {fields, " bias"};
        end
        return fields;
    endfunction

    // Fixes of one code must come in file order; codes may interleave.
    task automatic check_fixes();
        int next_of_code [0:3];
        bit matched [0:FIXES_MAX-1];
        int shift;
        shift = frame_zero - first_cnv;
        for (int index = 0; index < FIXES_MAX; index++) begin
            matched[index] = 1'b0;
        end
        for (int code = 0; code < 4; code++) begin
            next_of_code[code] = 0;
        end
        foreach (u_tx.fixes[received]) begin
            logic [279:0] got;
            string fields;
            int code;
            int index;
            got = u_tx.fixes[received].bytes;
            code = int'(fix_byte(got, 1));
            index = -1;
            if (code < 4) begin
                for (int candidate = next_of_code[code]; candidate < fix_count; candidate++) begin
                    if (int'(fix_byte(expected_fixes[candidate], 1)) == code) begin
                        index = candidate;
                        break;
                    end
                end
            end
            if (index < 0) begin
                fail($sformatf("unexpected fix: %s", fix_text(got)));
                continue;
            end
            next_of_code[code] = index + 1;
            matched[index] = 1'b1;
            fields = fix_mismatch(got, expected_fixes[index], shift);
            if (fields != "") begin
                fail($sformatf("fix %0d differs in%s:\n    got      %s\n    expected %s", index, fields,
                               fix_text(got), fix_text(expected_fixes[index])));
            end else begin
                $display("NOTE: fix %0d matches at cycle %0d: %s", index,
                         int'(u_tx.fixes[received].cycle) - origin_cycle, fix_text(got));
            end
        end
        for (int index = 0; index < fix_count; index++) begin
            if (!matched[index]) begin
                fail($sformatf("fix %0d never came: %s", index, fix_text(expected_fixes[index])));
            end
        end
    endtask

    // The closing status request of the scenario gives the last status packet.
    task automatic check_final_status(input bit ignore_attitude);
        status_t got;
        status_t want;
        if (u_tx.statuses.size() == 0 || int'(u_tx.statuses[u_tx.statuses.size() - 1].cycle) < last_record_cycle) begin
            fail("no status packet for the closing request");
            return;
        end
        got = decode_status(u_tx.statuses[u_tx.statuses.size() - 1].bytes);
        want = status_of(config_words[10][7:0], int'(config_words[11]) + int'(counter_base.rpl_drops),
                         int'(config_words[12]) + int'(counter_base.rx_errors),
                         int'(config_words[13]) + int'(counter_base.peak_timeouts),
                         int'(config_words[14]), config_words[15][3:0],
                         int'(config_words[16]) + int'(counter_base.fix_count));
        if (ignore_attitude) begin
            want.attitude_count = got.attitude_count;
        end
        check_status(got, want, 8'h0F, {"at the end of ", scenario});
        sweep_max = int'(got.sweep_max);
        $display("NOTE: final status: %s", status_text(got));
    endtask

    // ATTITUDE STAMP PROBES
    // An attitude packet is stamped 2 to 3 core cycles after the rx_clk rise
    // that captured its first byte, and a peak is taken only once an entry is
    // stamped at or after its arrival time T. For each peak of the stamp
    // scenario one entry is captured at a chosen phase of a clk cycle before
    // T: the early probe of peaks 1 and 3 must leave the peak waiting for a
    // follow-up entry, the late probe of peaks 0 and 2 must release it.
    localparam real PROBE_PHASE [0:3] = '{0.2, 0.3, 0.7, 0.85};
    localparam int  EARLY_PROBE = 4;         // cycles from the capture cycle to T
    localparam int  LATE_PROBE = 1;

    int probe_checks = 0;

    // Whether the fix that matches expected fix index has come
    function automatic bit fix_seen(input int index);
        int code;
        int earlier;
        code = int'(fix_byte(expected_fixes[index], 1));
        earlier = 0;
        for (int other = 0; other < index; other++) begin
            if (int'(fix_byte(expected_fixes[other], 1)) == code) begin
                earlier++;
            end
        end
        foreach (u_tx.fixes[received]) begin
            if (int'(fix_byte(u_tx.fixes[received].bytes, 1)) == code) begin
                if (earlier == 0) begin
                    return 1'b1;
                end
                earlier--;
            end
        end
        return 1'b0;
    endfunction

    task automatic probe_stamps();
        int frame_zero_cycle;
        int peak_cycle [0:3];
        int ready_cycle [0:3];

        wait_until(origin_cycle + 30000);
        send(attitude_packet(IDENTITY));
        while (frame_zero < 0) begin
            wait_cycles(100);
        end
        frame_zero_cycle = origin_cycle + frame_zero;

        // arrival and hand-over cycles
        for (int index = 0; index < fix_count && index < 4; index++) begin
            int stamp_frame;
            int offset;
            int confirm_frame;
            {stamp_frame, offset, confirm_frame} = peaks[index];
            peak_cycle[index] = frame_zero_cycle + FRAME_CYCLES * stamp_frame - 1 + offset;
            ready_cycle[index] = frame_zero_cycle + FRAME_CYCLES * confirm_frame + 1142 + 4200 + 200;
        end

        for (int index = 0; index < fix_count && index < 4; index++) begin
            bit late;
            int capture_cycle;
            late = (index % 2) == 0;
            capture_cycle = peak_cycle[index] - (late ? LATE_PROBE : EARLY_PROBE);
            wait_until(capture_cycle - 2000);
            wait_link_idle();
            u_host.queue_aligned(attitude_packet(IDENTITY), edge_ns(capture_cycle) + PROBE_PHASE[index] * period_ns);
            $display("NOTE: stamp probe %0d: captured %0.2f cycles into the cycle %0d before T", index,
                     PROBE_PHASE[index], peak_cycle[index] - capture_cycle);

            if (!late) begin
                wait_until(ready_cycle[index] + PROGRAM_WAIT);
                if (fix_seen(index)) begin
                    fail($sformatf("stamp probe %0d: the peak was taken with an entry stamped before T", index));
                end
                wait_link_idle();
                send(attitude_packet(IDENTITY));
                probe_checks++;
            end else if (index + 1 < fix_count) begin
                wait_until(peak_cycle[index + 1] - 3000);
                if (!fix_seen(index)) begin
                    fail($sformatf("stamp probe %0d: the peak waited past an entry stamped after T", index));
                end
                probe_checks++;
            end
        end
    endtask

    // DATAPATH RESET REPLAY
    // A scenario started by a datapath reset must give the model's results.
    // Its clock is set so that frame 0 falls where the model has it.
    task automatic replay_after_datapath_reset();
        string name;
        int    start;
        if (!$value$plusargs("replay=%s", name)) begin
            name = "fullscale";
        end
        request_status(counter_base);
        u_adc.clear_frames();
        write_register(REG_CTRL, CTRL_DP_RESET);
        start = cycle;
        load_scenario(name);
        while (u_adc.cnv_cycle(0) < start) begin
            wait_cycles(10);
        end
        origin_cycle = u_adc.cnv_cycle(0) - first_cnv;
        frame_zero = first_cnv;
        $display("NOTE: %s replayed from cycle %0d", name, origin_cycle);
        play_scenario(1'b0);
    endtask

    // RESET TESTS
    task automatic test_resets();
        status_t status;
        status_t want;
        int accepted_from;

        // chip reset in traffic, first access after it
        chip_reset();
        wait_cycles(3000);
        write_register(REG_CTRL, CTRL_RUN);
        for (int index = 0; index < 12; index++) begin
            send(status_request());
            send(register_packet(REG_SHIFT, 32'd8));
        end
        wait_cycles(150);
        u_host.flush();
        chip_reset_now();
        u_host.queue_aligned(status_request(), first_rx_access_ns());
        begin
            int previous_count;
            previous_count = u_tx.status_total;
            wait_cycles(STATUS_WAIT);
            if (u_tx.status_total != previous_count + 1) begin
                fail($sformatf("%0d status packets for the request right after reset", u_tx.status_total - previous_count));
            end else begin
                status = decode_status(u_tx.statuses[u_tx.statuses.size() - 1].bytes);
                want = status_of(8'b0010, 0, 0, 0, 0, 4'd0, 0);
                check_status(status, want, 8'b0110, "after a chip reset in traffic");
                if (status.sweep_max != 16'd0) begin
                    fail("sweep_max not cleared by the chip reset");
                end
            end
        end

        // A chip reset lands in each half cycle around the checksum byte of
        // an IRQ_ENABLE write. Nothing of the write may act after the release.
        for (int step = -2; step < 12; step++) begin
            real start_ns;
            real checksum_ns;
            wait_cycles(400);
            start_ns = edge_ns(cycle + 20) + 0.13 * real'(step + 2) * period_ns;
            checksum_ns = start_ns + 6.0 * u_host.period_ns;
            u_host.queue_aligned(register_packet(REG_IRQ_ENABLE, 32'h0000_000F), start_ns);
            #(checksum_ns + 0.5 * real'(step) * period_ns - $realtime);
            chip_reset_now();
            wait_link_idle();
            u_host.queue_aligned(make_packet({8'h07, 120'd0}, 2), first_rx_access_ns());
            wait_link_idle();
            request_status(status);
            want = status_of(8'b0010, 0, 1, 0, 0, 4'd0, 0);
            check_status(status, want, 8'b0110, $sformatf("after a reset at step %0d of a byte", step));
            if (irq !== 1'b0) begin
                fail($sformatf("irq high after a reset at step %0d: the cut register write acted", step));
            end
        end

        // Receive reset alone. A probe packet that starts gap rx_clk cycles
        // after the CTRL write is dropped while the link is in reset and
        // accepted from the first start flag after it.
        wait_cycles(3000);
        send(attitude_packet(IDENTITY));
        write_register(REG_CTRL, CTRL_RUN);
        accepted_from = -1;
        for (int gap = 1; gap <= 24; gap++) begin
            real start_ns;
            bit accepted;
            wait_cycles(200);
            start_ns = edge_ns(cycle + 20) + 0.37 * real'(gap % 3) * period_ns;
            u_host.queue_aligned(register_packet(REG_CTRL, CTRL_RUN | CTRL_LINK_RESET), start_ns);
            u_host.queue_aligned(register_packet(REG_IRQ_ENABLE, 32'h0000_0004),
                                 start_ns + real'(7 + gap) * u_host.period_ns);
            wait_link_idle();
            wait_cycles(200);
            accepted = (irq === 1'b1);
            if (accepted && accepted_from < 0) begin
                accepted_from = gap;
            end else if (!accepted && accepted_from >= 0) begin
                fail($sformatf("receive reset: probe %0d rx_clk cycles after the write dropped, %0d accepted",
                               gap, accepted_from));
            end
            write_register(REG_IRQ_ENABLE, 32'd0);
            if (irq !== 1'b0) begin
                fail("irq stays high with IRQ_ENABLE cleared");
            end
        end
        $display("NOTE: receive reset: probes accepted from %0d rx_clk cycles after the write", accepted_from);
        if (accepted_from < 10 || accepted_from > 24) begin
            fail($sformatf("receive reset: first accepted probe at %0d rx_clk cycles, expected 10 to 24", accepted_from));
        end
        request_status(status);
        want = status_of(8'b0000, 0, 1, 0, 1, 4'd0, 0);
        check_status(status, want, 8'b0110, "after the receive resets");

        // datapath reset alone
        write_register(REG_CTRL, 32'd0);
        wait_cycles(2 * SAMPLE_CYCLES);
        load_replicas(4'b0001);
        send(attitude_packet(IDENTITY));
        write_register(REG_CTRL, CTRL_RUN);
        wait_cycles(5 * SAMPLE_CYCLES);
        request_status(status);
        want = status_of(8'b0000, 0, 1, 0, 2, 4'b0001, 0);
        check_status(status, want, 8'b0110, "before the datapath reset");
        if (status.sweep_max == 16'd0) begin
            fail("no sweep before the datapath reset");
        end
        u_tx.abort_allowed = 1'b1;
        send(status_request());
        send(register_packet(REG_CTRL, CTRL_RUN | CTRL_DP_RESET));
        wait_link_idle();
        wait_cycles(200);
        u_tx.abort_allowed = 1'b0;

        // Replica words right after the reset are dropped while it clears,
        // and the code is loaded only if none was.
        load_replicas(4'b0010);
        wait_cycles(100);
        request_status(status);
        if ((status.rpl_drops == 16'd0) != (status.loaded[1] == 1'b1)) begin
            fail($sformatf("after the datapath reset: %s", status_text(status)));
        end
        want = status_of(8'b0000, int'(status.rpl_drops), 1, 0, 0, {2'b00, status.loaded[1], 1'b0}, 0);
        check_status(status, want, 8'b0110, "after the datapath reset");
        if (status.sweep_max != 16'd0) begin
            fail("sweep_max not cleared by the datapath reset");
        end

        // soft resets together
        send(attitude_packet(IDENTITY));
        wait_link_idle();
        write_register(REG_CTRL, CTRL_LINK_RESET | CTRL_DP_RESET);
        wait_cycles(400);
        request_status(status);
        want = status_of(8'b0011, int'(status.rpl_drops), 1, 0, 0, 4'd0, 0);
        check_status(status, want, 8'b0111, "after both soft resets");

        // A status packet taken while corr clears after a datapath reset
        // shows the clear as not done.
        send_wait(register_packet(REG_CTRL, CTRL_DP_RESET));
        wait_cycles(110);
        request_status(status);
        if (status.flags[FLAG_CLEAR_DONE] !== 1'b0) begin
            fail($sformatf("status during the clear after a datapath reset: %s", status_text(status)));
        end
        wait_cycles(400);

        // chip reset inside a datapath reset
        send_wait(register_packet(REG_CTRL, CTRL_DP_RESET));
        wait_cycles(20);
        chip_reset_now();
        wait_cycles(RESET_SETTLE);
        request_status(status);
        want = status_of(8'b1011, 0, 0, 0, 0, 4'd0, 0);
        check_status(status, want, 8'b1111, "after a chip reset inside a datapath reset");

        replay_after_datapath_reset();
    endtask

    // STATUS TESTS
    // Waits until delay cycles after the adc_cnv rise of the next frame whose
    // number is residue modulo 4.
    task automatic wait_frame_phase(input int residue, input int delay);
        int frame;
        frame = u_adc.frame_index;
        while ((frame % 4) != residue) begin
            frame++;
        end
        while (u_adc.frame_index <= frame) begin
            wait_cycles(100);
        end
        wait_until(u_adc.cnv_cycle(frame) + delay);
    endtask

    task automatic test_status();
        status_t status;
        status_t want;
        packet_t packet;
        int previous_count;
        int errors_sent;

        chip_reset();
        wait_cycles(RESET_SETTLE);
        request_status(status);
        want = status_of(8'b1011, 0, 0, 0, 0, 4'd0, 0);
        check_status(status, want, 8'b1111, "after reset");
        if (status.sweep_max != 16'd0) begin
            fail("sweep_max not zero after reset");
        end

        // receive errors
        write_register(REG_IRQ_ENABLE, 32'h0000_0004);
        if (irq !== 1'b0) begin
            fail("irq high before any event");
        end
        // The bad register packets all clear IRQ_ENABLE, which would show as
        // a low irq if one of them acted.
        packet = register_packet(REG_IRQ_ENABLE, 32'd0);
        packet.data[79:72] = packet.data[79:72] + 8'd1;
        send_wait(packet);                                      // checksum
        send_wait(make_packet({8'h07, 120'd0}, 2));               // type
        packet = register_packet(REG_IRQ_ENABLE, 32'd0);
        packet.count = 8'd5;
        send_wait(packet);                                      // short
        packet = register_packet(REG_IRQ_ENABLE, 32'd0);
        packet.count = 8'd8;
        send_wait(packet);                                      // long
        // One payload byte short, with a good checksum. Had it acted, its
        // bytes would have written 0x0000FC00 to IRQ_ENABLE.
        send_wait(make_packet({TYPE_REGISTER, REG_IRQ_ENABLE, 24'h0000FC, 88'd0}, 6));   // short
        send_wait(register_packet(8'h30, 32'h0000_0001));         // no register
        send_wait(register_packet(8'h03, 32'h0000_0001));         // no register
        packet = attitude_packet(IDENTITY);
        packet.data[55:48] = packet.data[55:48] ^ 8'h55;
        send_wait(packet);                                      // checksum
        packet = status_request();
        packet.count = 8'd1;
        send_wait(packet);                                      // type byte alone
        send_wait(replica_packet(8'd4, 8'd0, 64'd0));            // code
        send_wait(make_packet({TYPE_TRANSMIT, 8'd5, 32'h0000_1000, 80'd0}, 7));   // code
        errors_sent = 11;
        wait_cycles(100);
        if (irq !== 1'b1) begin
            fail("irq low after receive errors with the event enabled");
        end
        request_status(status);
        want = status_of(8'b1011, 0, errors_sent, 0, 0, 4'd0, 0);
        check_status(status, want, 8'b1111, "after receive errors");

        // event, enable and clear
        write_register(REG_IRQ_CLEAR, 32'h0000_0004);
        if (irq !== 1'b0) begin
            fail("irq high after IRQ_CLEAR");
        end
        write_register(REG_IRQ_ENABLE, 32'd0);
        send_wait(make_packet({8'h07, 120'd0}, 2));
        errors_sent++;
        wait_cycles(100);
        if (irq !== 1'b0) begin
            fail("irq high with the event disabled");
        end
        write_register(REG_IRQ_ENABLE, 32'h0000_0004);
        if (irq !== 1'b1) begin
            fail("irq low when a pending event is enabled");
        end
        write_register(REG_IRQ_CLEAR, 32'h0000_0004);
        write_register(REG_IRQ_ENABLE, 32'h0000_0002);
        if (irq !== 1'b0) begin
            fail("irq high after clear, with only replica drops enabled");
        end

        // Of three requests back to back, the third comes while the packet of
        // the first is on the link, so it merges with the second, or the
        // second has merged with the first already.
        previous_count = u_tx.status_total;
        for (int index = 0; index < 3; index++) begin
            send(status_request());
        end
        wait_link_idle();
        wait_cycles(STATUS_WAIT);
        if (u_tx.status_total - previous_count < 1 || u_tx.status_total - previous_count > 2) begin
            fail($sformatf("%0d status packets for three requests back to back", u_tx.status_total - previous_count));
        end

        // replica drop during a sweep, loaded bit, stopped flag
        load_replicas(4'b0100);
        request_status(status);
        want = status_of(8'b1011, 0, errors_sent, 0, 0, 4'b0100, 0);
        check_status(status, want, 8'b1111, "after loading code 2");
        write_register(REG_CTRL, CTRL_RUN);
        wait_frame_phase(3, 2500);
        send_wait(replica_packet(8'd2, 8'd5, 64'h1111_2222_3333_4444));
        wait_cycles(200);
        if (irq !== 1'b1) begin
            fail("irq low after a replica drop with the event enabled");
        end
        request_status(status);
        want = status_of(8'b1001, 1, errors_sent, 0, 0, 4'b0000, 0);
        check_status(status, want, 8'b1111, "after a replica drop");
        write_register(REG_CTRL, 32'd0);
        wait_cycles(2 * SAMPLE_CYCLES);
        load_replicas(4'b0100);
        request_status(status);
        want = status_of(8'b1011, 1, errors_sent, 0, 0, 4'b0100, 0);
        check_status(status, want, 8'b1111, "after stopping and reloading");
        if (status.sweep_max == 16'd0) begin
            fail("sweep_max zero after sweeps");
        end

        // attitude count saturates at 256
        for (int index = 0; index < 3; index++) begin
            send(attitude_packet(IDENTITY));
        end
        wait_link_idle();
        wait_cycles(100);
        request_status(status);
        if (status.attitude_count != 16'd3) begin
            fail($sformatf("attitude count %0d after three entries", status.attitude_count));
        end
        for (int index = 0; index < 260; index++) begin
            send(attitude_packet(IDENTITY));
        end
        wait_link_idle();
        wait_cycles(100);
        request_status(status);
        if (status.attitude_count != 16'd256) begin
            fail($sformatf("attitude count %0d after 263 entries", status.attitude_count));
        end

        // time-sync pair valid from the next pps edge
        send_wait(time_sync_packet(32'h1234_5678));
        wait_cycles(200);
        request_status(status);
        if (status.flags[FLAG_SYNC_VALID] !== 1'b0) begin
            fail("time-sync pair valid before the pps edge");
        end
        pulse_pps(cycle + 10);
        wait_cycles(100);
        request_status(status);
        if (status.flags[FLAG_SYNC_VALID] !== 1'b1) begin
            fail("time-sync pair not valid after the pps edge");
        end
    endtask

    // RUN SELECTION
    string test_name;
    int    watchdog_cycles = 6000000;

    initial begin
        if ($timeunit != -9) begin
            fail("the bench needs a time unit of 1 ns (--timescale 1ns/1ps)");
            finish();
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        u_tx.period_ns = period_ns;
        u_adc.period_ns = period_ns;
        replicas[1023] = 64'h5A5A_A5A5_5A5A_A5A5;
        $readmemh("tests/cases/replicas.hex", replicas);
        if (replicas[1023] === 64'h5A5A_A5A5_5A5A_A5A5 || $isunknown(replicas[1023])) begin
            fail("tests/cases/replicas.hex has fewer than 1,024 words");
        end
        rst_n_value = 1'b0;
        wait_cycles(20);

        case (test_name)
            "resets": test_resets();
            "status": test_status();
            "workload": begin
                chip_reset();
                load_scenario("workload");
                fork
                    begin
                        wait_cycles(50);
                        send(register_packet(REG_IRQ_ENABLE, 32'h0000_0001));
                    end
                join_none
                play_scenario(1'b0);
                // the fix event comes with the checksum byte of the first fix
                if (irq !== 1'b1 || u_tx.fix_total == 0 || irq_rise < int'(u_tx.fixes[0].cycle) + 2 * (FIX_BYTES - 1)
                    || irq_rise > int'(u_tx.fixes[0].cycle) + 2 * FIX_BYTES + 20) begin
                    fail($sformatf("irq rose at cycle %0d with the fix event enabled", irq_rise));
                end
                $display("FIGURE sweep_cycles %0d", sweep_max);
            end
            "attitude_timeout": begin
                chip_reset();
                load_scenario("attitude_timeout");
                fork
                    begin
                        wait_cycles(50);
                        send(register_packet(REG_IRQ_ENABLE, 32'h0000_0008));
                    end
                join_none
                play_scenario(1'b0);
                if (irq !== 1'b1) begin
                    fail("irq low after peak timeouts with the event enabled");
                end
            end
            "stamp": begin
                chip_reset();
                load_scenario("stamp");
                play_scenario(1'b1);
                if (probe_checks != 4) begin
                    fail($sformatf("%0d of 4 stamp probes checked", probe_checks));
                end
            end
            default: begin
                chip_reset();
                load_scenario(test_name);
                play_scenario(1'b0);
                if (irq_rise >= 0) begin
                    fail("irq rose with IRQ_ENABLE clear");
                end
            end
        endcase

        if (u_adc.errors != 0 || u_tx.errors != 0 || u_host.alignment_misses != 0) begin
            fail($sformatf("%0d ADC schedule errors, %0d transmit errors, %0d missed alignments",
                           u_adc.errors, u_tx.errors, u_host.alignment_misses));
        end
        $display("NOTE: %0d cycles, %0d fixes, %0d status packets, %0d cut packets", cycle,
                 u_tx.fix_total, u_tx.status_total, u_tx.aborted);
        finish();
    end

    initial begin
        if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
            watchdog_cycles = 6000000;
        end
        wait_until(watchdog_cycles);
        fail("watchdog: run did not finish");
        finish();
    end

    task automatic finish();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $error("gayal_tb: %0d errors", errors);
        end
        $finish;
    endtask

endmodule
