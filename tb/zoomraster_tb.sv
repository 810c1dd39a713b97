// -----------------------------------------------------------------------------
// zoomraster_tb.sv : self-checking top-level testbench of ZoomRaster
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Runs, one +test=NAME each
//   workload        workload case, sustained with rec_tvalid held high, both planes
//                   compared, FIGURE spectrum_interval_cycles and record_stall_cycles
//   cases           unequal_r, mid_record, random, zoom_off and one_row chained:
//                   readout in the cycle after TLAST, a record 10 cycles after a
//                   readout request, readout during a record, plane_tready held low
//                   with a record waiting, readout of a disabled view, valid gaps,
//                   random back-pressure, 4 ns high phase of clk_core
//   commands        pslverr while the core is not ready, commands pending together
//                   (order, repeat), clears, a record with both views disabled, a
//                   main readout written while a zoom clear runs, STATUS[2]
//   registers       reset values, masks, strobes, unlisted addresses, W1C, irq,
//                   an access in the first pclk cycle after presetn, setting and
//                   command writes set up during presetn and in its last cycles
//   settings_sweep  main and zoom planes compared at an R of every bit length,
//                   back-to-back setting writes around a fetch, clk_core phase
//                   swept in 1 ns steps, a mid-record decimation write, STATUS[1],
//                   a setting write ending its setup phase at each pclk edge
//                   around the fetch answer
//   reset_core      rst_core_n alone: either view disabled, mid-record after one and
//                   two writes, during a readout, a clear and pending commands, the
//                   first cycle after release, swept over a fetch and a command
//   reset_apb       presetn alone: mid-record after one and two writes, during a
//                   readout and pending commands, a lost record-done event, a fetch
//                   hit by presetn, swept over a fetch and a command, swept over the
//                   hand-over of a main clear, a zoom readout and a zoom clear
//   reset_min       80 ns resets alone and together from random traffic states
//   reset_record    rst_core_n between a prefix and a case that the source sends on,
//                   after an odd sample count at a pause and an even one in full flow;
//                   the case then runs as new records, compared with the model
// Every run checks the stream protocols, the framing of readouts, the pause rule
// of the record port and the quiet ports during and after rst_core_n.

module zoomraster_tb;

    // -------------------------------------------------------------------------
    // Constants
    // -------------------------------------------------------------------------

    localparam bit [11:0] ADDRESS_CONTROL         = 12'h000;
    localparam bit [11:0] ADDRESS_MAIN_DECIMATION = 12'h004;
    localparam bit [11:0] ADDRESS_ZOOM_DECIMATION = 12'h008;
    localparam bit [11:0] ADDRESS_ZOOM_FREQUENCY  = 12'h00C;
    localparam bit [11:0] ADDRESS_MAIN_LEVEL      = 12'h010;
    localparam bit [11:0] ADDRESS_ZOOM_LEVEL      = 12'h014;
    localparam bit [11:0] ADDRESS_COMMAND         = 12'h018;
    localparam bit [11:0] ADDRESS_STATUS          = 12'h01C;
    localparam bit [11:0] ADDRESS_IRQ_ENABLE      = 12'h020;
    localparam bit [11:0] ADDRESS_IRQ_STATUS      = 12'h024;

    localparam bit [31:0] SETTING_MASK  [6] = '{32'h3, 32'h3FF, 32'h3FF, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF};
    localparam bit [31:0] SETTING_RESET [6] = '{32'h3, 32'h0, 32'h0, 32'h0, 32'h0010_0000, 32'h0010_0000};

    localparam int EVENT_RECORD      = 0;
    localparam int EVENT_MAIN_READ   = 1;
    localparam int EVENT_ZOOM_READ   = 2;
    localparam int EVENT_MAIN_CLEAR  = 3;
    localparam int EVENT_ZOOM_CLEAR  = 4;

    localparam int PLANE_BEATS       = 2048;
    localparam int CLEAR_CYCLES      = 512;
    localparam int SPECTRUM_CYCLES   = 257;
    localparam int MAX_JOBS          = 4096;
    localparam int APB_WAIT_LIMIT    = 200;
    localparam real PCLK_PERIOD_NS   = 20.0;
    localparam real RESET_MINIMUM_NS = 80.0;

    // readiness after rst_core_n: bank clear, reset synchronizer and one fetch
    localparam int READY_BOUND       = CLEAR_CYCLES + 3 + 64;

    localparam int STREAM_TEST       = 0;
    localparam int STREAM_SOURCE     = 1;
    localparam int STREAM_SINK       = 2;
    localparam int STREAM_BUS        = 3;

    localparam int EXPECT_OK         = 0;
    localparam int EXPECT_ERROR      = 1;
    localparam int EXPECT_ANY        = 2;

    localparam int PLANE_EXPECTED    = 0;
    localparam int PLANE_GOLDEN      = 1;
    localparam int PLANE_ZERO        = 2;

    localparam int FAULT_READY_IN_RESET = 0;
    localparam int FAULT_VALID_IN_RESET = 1;
    localparam int FAULT_VALID_DROPPED  = 2;
    localparam int FAULT_BEAT_CHANGED   = 3;
    localparam int FAULT_FRAMING        = 4;
    localparam int FAULT_STRAY_ACCEPT   = 5;
    localparam int FAULT_WAIT_STATES    = 6;
    localparam int FAULT_IRQ_STRAY      = 7;
    localparam int FAULT_MONITOR_ERROR  = 8;

    localparam int CASE_COUNT        = 7;
    localparam int CASE_WORKLOAD     = 0;
    localparam int CASE_ONE_ROW      = 1;
    localparam int CASE_UNEQUAL_R    = 2;
    localparam int CASE_ZOOM_OFF     = 3;
    localparam int CASE_MID_RECORD   = 4;
    localparam int CASE_RANDOM       = 5;
    localparam int CASE_EDGE_BINS    = 6;

    // -------------------------------------------------------------------------
    // Design under test
    // -------------------------------------------------------------------------

    logic        clk_core;
    logic        rst_core_n;
    logic [15:0] rec_tdata;
    logic        rec_tvalid;
    logic        rec_tlast;
    logic        rec_tready;
    logic [31:0] plane_tdata;
    logic        plane_tvalid;
    logic        plane_tready;
    logic        plane_tlast;
    logic        plane_tuser;
    logic        pclk;
    logic        presetn;
    logic [11:0] paddr;
    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [31:0] pwdata;
    logic [3:0]  pstrb;
    logic [2:0]  pprot;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        irq;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    zoomraster dut (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .rec_tdata    (rec_tdata),
        .rec_tvalid   (rec_tvalid),
        .rec_tlast    (rec_tlast),
        .rec_tready   (rec_tready),
        .plane_tdata  (plane_tdata),
        .plane_tvalid (plane_tvalid),
        .plane_tready (plane_tready),
        .plane_tlast  (plane_tlast),
        .plane_tuser  (plane_tuser),
        .pclk         (pclk),
        .presetn      (presetn),
        .paddr        (paddr),
        .psel         (psel),
        .penable      (penable),
        .pwrite       (pwrite),
        .pwdata       (pwdata),
        .pstrb        (pstrb),
        .pprot        (pprot),
        .prdata       (prdata),
        .pready       (pready),
        .pslverr      (pslverr),
        .irq          (irq),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // -------------------------------------------------------------------------
    // Run settings and reporting
    // -------------------------------------------------------------------------

    string       test_name;
    string       case_folder;
    string       phase_name = "start";
    int          seed;
    int          duty_percent;
    int          watchdog_us;
    real         core_period_ns;
    real         core_high_ns;
    real         core_low_ns;
    real         core_phase_ns;
    real         core_stretch_ns = 0.0;
    bit          arguments_ready = 1'b0;
    int          pclk_count = 0;
    int          fetch_sweep_cycles = 48;
    int          apb_fetch_sweep_cycles = 28;
    int          command_sweep_cycles = 24;
    int          handover_steps = 20;
    int          answer_phases = 12;
    int          sweep_offsets = 4;
    int          reset_iterations = 8;
    int          gap_override = -1;
    int          failures = 0;
    bit          fault_reported [16] = '{default: 1'b0};
    int unsigned random_state [4];

    function automatic void fail(string reason);
        failures++;
        if (failures <= 80)
            $display("BENCH FAIL at %0.1f ns [%s] %s", $realtime, phase_name, reason);
    endfunction

    function automatic void fail_once(int kind, string reason);
        if (!fault_reported[kind])
            fail(reason);
        fault_reported[kind] = 1'b1;
    endfunction

    function automatic void set_phase(string name);
        phase_name = name;
        for (int kind = 0; kind < 16; kind++)
            fault_reported[kind] = 1'b0;
        $display("-- %0.1f ns %s", $realtime, name);
    endfunction

    function automatic void finish_run();
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failed checks in run %s", failures, test_name);
        $finish;
    endfunction

    function automatic void abort_run(string reason);
        fail(reason);
        finish_run();
    endfunction

    function automatic int unsigned random_word(int stream);
        int unsigned value;
        value = random_state[stream];
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        random_state[stream] = value;
        return value;
    endfunction

    function automatic int random_below(int stream, int limit);
        return int'(random_word(stream) % $unsigned(limit));
    endfunction

    // -------------------------------------------------------------------------
    // Clocks and watchdog
    // -------------------------------------------------------------------------

    initial begin : core_clock
        real stretch;
        clk_core = 1'b0;
        wait (arguments_ready);
        #(core_phase_ns);
        forever begin
            clk_core = 1'b1;
            #(core_high_ns);
            clk_core = 1'b0;
            stretch = core_stretch_ns;
            core_stretch_ns = 0.0;
            #(core_low_ns + stretch);
        end
    end

    // pclk_count already holds an edge when processes waiting on it resume
    initial begin : register_clock
        pclk = 1'b0;
        wait (arguments_ready);
        forever begin
            #(PCLK_PERIOD_NS / 2.0);
            pclk = 1'b1;
            pclk_count++;
            #(PCLK_PERIOD_NS / 2.0);
            pclk = 1'b0;
        end
    end

    initial begin : watchdog
        wait (arguments_ready);
        #(real'(watchdog_us) * 1000.0);
        abort_run($sformatf("watchdog: run still busy after %0d us", watchdog_us));
    end

    // Each call delays one low phase of clk_core, so the clock moves later
    // against pclk by that amount.
    task automatic shift_core_phase(real shift_ns);
        core_stretch_ns = shift_ns;
        @(posedge clk_core);
        @(posedge clk_core);
    endtask

    // the next readout beat stamps beat_marked_cycle
    function automatic void mark_next_beat();
        beat_mark = 1'b1;
        beat_marked_cycle = -1;
    endfunction

    task automatic wait_core_cycles(int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic wait_pclk_cycles(int count);
        repeat (count) @(posedge pclk);
    endtask

    // -------------------------------------------------------------------------
    // Record and case store
    // -------------------------------------------------------------------------

    string      case_name [CASE_COUNT] = '{"workload", "one_row", "unequal_r", "zoom_off", "mid_record", "random", "edge_bins"};
    int         case_first_record [CASE_COUNT];
    int         case_record_count [CASE_COUNT];
    bit [31:0]  record_settings [$];
    int         record_sample_base [$];
    bit [15:0]  sample_store [$];
    bit [31:0]  expected_store [$];
    bit [31:0]  golden_store [$];
    bit [31:0]  file_words [$];

    function automatic bit [31:0] record_setting(int record, int index);
        return record_settings[7 * record + index];
    endfunction

    function automatic int record_length(int record);
        return int'(record_settings[7 * record + 6]);
    endfunction

    function automatic int span_of(bit [31:0] decimation);
        return 2 * (int'(decimation[9:0]) + 1);
    endfunction

    function automatic bit [31:0] level_word(int reference, int step);
        return {8'h00, 8'(step), 16'(reference)};
    endfunction

    task automatic read_hex(string path, output bit ok);
        int        descriptor;
        int        status;
        string     line;
        bit [31:0] value;
        file_words.delete();
        ok = 1'b0;
        descriptor = $fopen(path, "r");
        if (descriptor == 0)
            return;
        while (!$feof(descriptor)) begin
            status = $fgets(line, descriptor);
            if (status == 0)
                break;
            if (line.len() >= 2 && line.substr(0, 1) == "//")
                continue;
            if ($sscanf(line, "%h", value) == 1)
                file_words.push_back(value);
        end
        $fclose(descriptor);
        ok = 1'b1;
    endtask

    task automatic load_cases();
        bit    ok;
        int    count;
        int    base;
        int    total;
        string folder;
        for (int c = 0; c < CASE_COUNT; c++) begin
            folder = {case_folder, "/", case_name[c]};

            // records
            read_hex({folder, "/records.hex"}, ok);
            if (!ok || file_words.size() < 1)
                abort_run({"cannot read ", folder, "/records.hex"});
            count = int'(file_words[0]);
            if (file_words.size() != 1 + 7 * count)
                abort_run($sformatf("%s/records.hex holds %0d words for %0d records", folder, file_words.size(), count));
            case_first_record[c] = record_sample_base.size();
            case_record_count[c] = count;
            base = sample_store.size();
            total = 0;
            for (int k = 0; k < count; k++) begin
                for (int i = 0; i < 7; i++)
                    record_settings.push_back(file_words[1 + 7 * k + i]);
                record_sample_base.push_back(base + total);
                total += int'(file_words[7 + 7 * k]);
            end

            // samples
            read_hex({folder, "/samples.hex"}, ok);
            if (!ok || file_words.size() != total)
                abort_run($sformatf("%s/samples.hex does not hold the %0d samples of its records", folder, total));
            foreach (file_words[i])
                sample_store.push_back(file_words[i][15:0]);

            // expected readout
            read_hex({folder, "/expected.hex"}, ok);
            if (!ok || file_words.size() != 2 * PLANE_BEATS)
                abort_run($sformatf("%s/expected.hex does not hold two planes", folder));
            foreach (file_words[i])
                expected_store.push_back(file_words[i]);
        end
    endtask

    // Directed records carry full-scale noise, with junk in bits [15:12] of
    // some samples.
    function automatic int add_record(bit [31:0] control, bit [31:0] main_decimation,
                                      bit [31:0] zoom_decimation, bit [31:0] frequency,
                                      bit [31:0] main_level, bit [31:0] zoom_level, int count);
        int        record;
        bit [15:0] sample;
        record = record_sample_base.size();
        record_settings.push_back(control);
        record_settings.push_back(main_decimation);
        record_settings.push_back(zoom_decimation);
        record_settings.push_back(frequency);
        record_settings.push_back(main_level);
        record_settings.push_back(zoom_level);
        record_settings.push_back(32'(count));
        record_sample_base.push_back(sample_store.size());
        for (int n = 0; n < count; n++) begin
            sample = 16'(random_word(STREAM_TEST));
            if (random_below(STREAM_TEST, 4) != 0)
                sample[15:12] = 4'h0;
            sample_store.push_back(sample);
        end
        return record;
    endfunction

    // Both mixers give the same output for this input, so the two planes must
    // agree. On the I path x is nonzero only at even n (negative at n = 4k,
    // positive at 4k + 2) and F is an odd multiple of 2^30, so the zoom phase
    // index is 0 or 512 there. On the Q path x is nonzero only at odd n
    // (positive at 4k + 1, negative at 4k + 3) and F is 2^30 - 1, so the index
    // is 255 or 767. One factor is then S[255] = 32767 and the other S[0] = 101,
    // both with signs that make the floor of each product, for |x| up to 40,
    // exactly the main mixer's 8x, -8x or 0.
    function automatic int add_alike_record(bit quadrature, int decimation, bit [31:0] level, int count);
        int        record;
        int        phase;
        bit [15:0] sample;
        record = record_sample_base.size();
        record_settings.push_back(32'h3);
        record_settings.push_back(32'(decimation - 1));
        record_settings.push_back(32'(decimation - 1));
        if (quadrature)
            record_settings.push_back(32'h3FFF_FFFF);
        else
            record_settings.push_back(random_below(STREAM_TEST, 2) == 0 ? 32'h4000_0000 : 32'hC000_0000);
        record_settings.push_back(level);
        record_settings.push_back(level);
        record_settings.push_back(32'(count));
        record_sample_base.push_back(sample_store.size());
        for (int n = 0; n < count; n++) begin
            sample = 16'h0;
            phase = (n + int'(quadrature)) % 4;
            if (phase == 0)
                sample[11:0] = 12'(-1 - random_below(STREAM_TEST, 40));
            if (phase == 2)
                sample[11:0] = 12'(1 + random_below(STREAM_TEST, 40));
            if (random_below(STREAM_TEST, 4) == 0)
                sample[15:12] = 4'(random_word(STREAM_TEST));
            sample_store.push_back(sample);
        end
        return record;
    endfunction

    function automatic longint record_bound(int record);
        int count;
        int spectra;
        count = record_length(record);
        spectra = 2 * (count / 2);
        if (record_setting(record, 0)[0])
            spectra = count / span_of(record_setting(record, 1));
        if (record_setting(record, 0)[1])
            spectra += count / span_of(record_setting(record, 2));
        return longint'(4 * count + (spectra + 6) * 300 + 4000);
    endfunction

    // -------------------------------------------------------------------------
    // Record source
    // -------------------------------------------------------------------------

    int      job_record        [MAX_JOBS];
    bit      job_gate          [MAX_JOBS];
    longint  job_not_before    [MAX_JOBS];
    bit      job_known         [MAX_JOBS];
    int      job_main_span     [MAX_JOBS];
    int      job_zoom_span     [MAX_JOBS];
    longint  job_presented     [MAX_JOBS];
    longint  job_first_accept  [MAX_JOBS];
    longint  job_last_accept   [MAX_JOBS];
    int      job_stalls        [MAX_JOBS];
    int      job_bad_pauses    [MAX_JOBS];
    int      job_main_interval [MAX_JOBS];
    int      job_zoom_interval [MAX_JOBS];
    bit      job_done          [MAX_JOBS];
    bit      job_aborted       [MAX_JOBS];
    bit      job_chained       [MAX_JOBS];
    int      jobs_queued = 0;
    int      job_next = 0;
    int      source_job = -1;
    int      source_index = 0;
    longint  source_last_main = -1;
    longint  source_last_zoom = -1;
    bit      source_accepted_now = 1'b0;
    int      source_gap_percent = 0;
    bit      source_abort_request = 1'b0;
    int      source_abort_below = 0;
    bit      source_keeps_sending = 1'b0;

    function automatic int make_job(int record, longint not_before, bit known);
        int        job;
        bit [31:0] control;
        job = jobs_queued;
        if (job >= MAX_JOBS)
            abort_run("job table full");
        control = record_setting(record, 0);
        job_record[job]        = record;
        job_gate[job]          = 1'b1;
        job_not_before[job]    = not_before;
        job_known[job]         = known;
        job_main_span[job]     = control[0] ? span_of(record_setting(record, 1)) : 0;
        job_zoom_span[job]     = control[1] ? span_of(record_setting(record, 2)) : 0;
        job_presented[job]     = -1;
        job_first_accept[job]  = -1;
        job_last_accept[job]   = -1;
        job_stalls[job]        = 0;
        job_bad_pauses[job]    = 0;
        job_main_interval[job] = 0;
        job_zoom_interval[job] = 0;
        job_done[job]          = 1'b0;
        job_aborted[job]       = 1'b0;
        job_chained[job]       = 1'b0;
        jobs_queued = job + 1;
        return job;
    endfunction

    function automatic bit source_idle();
        return source_job < 0 && job_next >= jobs_queued;
    endfunction

    // drops every record not yet started
    function automatic void flush_jobs();
        for (int job = job_next; job < jobs_queued; job++)
            job_aborted[job] = 1'b1;
        job_next = jobs_queued;
    endfunction

    // A view may pause the port only at a sample that completes one of its
    // decimated samples, and only when its 2R is below 257.
    function automatic bit pause_allowed(int job, int index);
        int span;
        span = job_main_span[job];
        if (span > 0 && span < SPECTRUM_CYCLES && (index % span) == span - 1)
            return 1'b1;
        span = job_zoom_span[job];
        if (span > 0 && span < SPECTRUM_CYCLES && (index % span) == span - 1)
            return 1'b1;
        return 1'b0;
    endfunction

    function automatic void note_completing(int job, int index);
        int span;
        span = job_main_span[job];
        if (span > 0 && (index % span) == span - 1) begin
            if (source_last_main >= 0 && int'(core_cycle - source_last_main) > job_main_interval[job])
                job_main_interval[job] = int'(core_cycle - source_last_main);
            source_last_main = core_cycle;
        end
        span = job_zoom_span[job];
        if (span > 0 && (index % span) == span - 1) begin
            if (source_last_zoom >= 0 && int'(core_cycle - source_last_zoom) > job_zoom_interval[job])
                job_zoom_interval[job] = int'(core_cycle - source_last_zoom);
            source_last_zoom = core_cycle;
        end
    endfunction

    function automatic void sample_record_port();
        int job;
        job = source_job;
        source_accepted_now = 1'b0;
        if (core_cycle > 2 && (!rst_core_n || core_quiet_cycles <= CLEAR_CYCLES) && rec_tready)
            fail_once(FAULT_READY_IN_RESET, "rec_tready high during rst_core_n or the bank clear after it");
        if (rec_tvalid && rec_tready) begin
            source_accepted_now = 1'b1;
            if (job < 0) begin
                fail_once(FAULT_STRAY_ACCEPT, "record port took a sample that no record presented");
            end else begin
                if (source_index == 0)
                    job_first_accept[job] = core_cycle;
                note_completing(job, source_index);
                source_index++;
                if (rec_tlast || (job_chained[job] && source_index == record_length(job_record[job]))) begin
                    job_last_accept[job] = core_cycle;
                    job_done[job] = 1'b1;
                    source_job = -1;
                end
            end
        end else if (rec_tvalid && job >= 0 && source_index > 0 && rst_core_n && !source_abort_request) begin
            job_stalls[job]++;
            if (job_known[job] && !pause_allowed(job, source_index)) begin
                if (job_bad_pauses[job] == 0)
                    fail($sformatf("record port paused at sample %0d of a record (2R %0d and %0d), which completes no decimated sample of a paced view",
                                   source_index, job_main_span[job], job_zoom_span[job]));
                job_bad_pauses[job]++;
            end
        end
    endfunction

    function automatic void drive_record_port();
        int record;
        int gaps;
        if (source_abort_request) begin
            source_abort_request = 1'b0;
            for (int job = 0; job < source_abort_below; job++)
                if (!job_done[job])
                    job_aborted[job] = 1'b1;
            if (source_job >= 0 && source_job < source_abort_below)
                source_job = -1;
            if (job_next < source_abort_below)
                job_next = source_abort_below;
            rec_tvalid = 1'b0;
        end

        // hold the sample until it is taken
        if (rec_tvalid && !source_accepted_now && source_job >= 0)
            return;

        if (source_job < 0 && job_next < jobs_queued && job_gate[job_next] && core_cycle >= job_not_before[job_next]) begin
            source_job = job_next;
            job_next++;
            source_index = 0;
            source_last_main = -1;
            source_last_zoom = -1;
        end

        gaps = gap_override >= 0 ? gap_override : source_gap_percent;
        if (source_job >= 0 && (gaps == 0 || random_below(STREAM_SOURCE, 100) >= gaps)) begin
            record = job_record[source_job];
            rec_tdata  = sample_store[record_sample_base[record] + source_index];
            rec_tlast  = !job_chained[source_job] && (source_index == record_length(record) - 1);
            rec_tvalid = 1'b1;
            if (job_presented[source_job] < 0)
                job_presented[source_job] = core_cycle;
        end else begin
            rec_tvalid = 1'b0;
            rec_tlast  = 1'(random_word(STREAM_SOURCE));
            rec_tdata  = 16'(random_word(STREAM_SOURCE));
        end
    endfunction

    // -------------------------------------------------------------------------
    // Readout sink
    // -------------------------------------------------------------------------

    bit [31:0] beat_queue [$];
    bit [31:0] plane_buffer [PLANE_BEATS];
    int        sink_position = 0;
    int        sink_ready_percent = 100;
    bit        sink_hold = 1'b0;
    bit        sink_previous_valid = 1'b0;
    bit        sink_previous_ready = 1'b0;
    bit        sink_previous_user = 1'b0;
    bit        sink_previous_last = 1'b0;
    bit        sink_previous_reset = 1'b0;
    bit [31:0] sink_previous_data = 32'h0;
    longint    beat_last_cycle = -1;
    bit        beat_mark = 1'b0;
    longint    beat_marked_cycle = -1;

    function automatic void sample_plane_port();
        if (core_cycle > 2 && (!rst_core_n || core_quiet_cycles <= CLEAR_CYCLES) && plane_tvalid)
            fail_once(FAULT_VALID_IN_RESET, "plane_tvalid high during rst_core_n or the bank clear after it");
        if (core_cycle > 2 && rst_core_n && sink_previous_reset && sink_previous_valid && !sink_previous_ready) begin
            if (!plane_tvalid)
                fail_once(FAULT_VALID_DROPPED, "plane_tvalid fell before its beat was taken");
            else if (plane_tdata !== sink_previous_data || plane_tuser !== sink_previous_user || plane_tlast !== sink_previous_last)
                fail_once(FAULT_BEAT_CHANGED, "readout beat changed while plane_tready was low");
        end
        if (plane_tvalid && plane_tready && rst_core_n) begin
            if (plane_tuser !== (sink_position == 0) || plane_tlast !== (sink_position % 32 == 31))
                fail_once(FAULT_FRAMING, $sformatf("readout beat %0d of a plane carries tuser %b and tlast %b",
                                                   sink_position, plane_tuser, plane_tlast));
            beat_last_cycle = core_cycle;
            if (beat_mark) begin
                beat_marked_cycle = core_cycle;
                beat_mark = 1'b0;
            end
            beat_queue.push_back(plane_tdata);
            sink_position = (sink_position + 1) % PLANE_BEATS;
        end
        if (!rst_core_n)
            sink_position = 0;
        sink_previous_valid = plane_tvalid;
        sink_previous_ready = plane_tready;
        sink_previous_user  = plane_tuser;
        sink_previous_last  = plane_tlast;
        sink_previous_data  = plane_tdata;
        sink_previous_reset = rst_core_n;
    endfunction

    function automatic void drive_plane_port();
        plane_tready = !sink_hold && (sink_ready_percent >= 100 || random_below(STREAM_SINK, 100) < sink_ready_percent);
    endfunction

    // -------------------------------------------------------------------------
    // clk_core port process
    // -------------------------------------------------------------------------

    longint core_cycle = 0;
    int     core_quiet_cycles = 0;
    longint core_release_cycle = 0;

    // Outputs are sampled at the edge and inputs change 1 ns after it, so no
    // input moves in the delta cycles of a gated clock.
    initial begin : core_port_process
        wait (arguments_ready);
        forever begin
            @(posedge clk_core);
            core_cycle++;
            if (!rst_core_n) begin
                core_quiet_cycles = 0;
            end else begin
                if (core_quiet_cycles == 0)
                    core_release_cycle = core_cycle;
                core_quiet_cycles++;
            end
            sample_record_port();
            sample_plane_port();
            #1;
            drive_record_port();
            drive_plane_port();
        end
    end

    // A source that keeps sending holds its sample over the reset, and the
    // core takes it after the bank clear as the first of a new record.
    always @(negedge rst_core_n) begin
        if (!source_keeps_sending) begin
            source_abort_below = jobs_queued;
            source_abort_request = 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // APB master
    // -------------------------------------------------------------------------

    bit        apb_lock = 1'b0;
    bit        apb_aborted = 1'b0;
    int        burst_completed = 0;
    bit        burst_write   [16];
    bit [11:0] burst_address [16];
    bit [31:0] burst_data    [16];
    bit [3:0]  burst_strobe  [16];
    bit [31:0] burst_read    [16];
    bit        burst_error   [16];
    int        burst_waits   [16];
    int        burst_end_edge [16];
    real       burst_end_time [16];
    bit        burst_through_reset = 1'b0;
    bit [31:0] apb_last_read;
    bit        burst_after_reset = 1'b0;
    int        apb_reset_pulses = 0;
    bit [31:0] setting_shadow [6] = '{32'h3, 32'h0, 32'h0, 32'h0, 32'h0010_0000, 32'h0010_0000};
    bit [31:0] irq_enable_shadow = 32'h0;

    // A record that has not taken its first sample may see its fetch discarded
    // and repeated with the reset values, so its pacing is no longer known.
    always @(negedge presetn) begin
        apb_reset_pulses++;
        for (int job = job_next > 0 ? job_next - 1 : 0; job < jobs_queued; job++)
            if (job_first_accept[job] < 0)
                job_known[job] = 1'b0;
        for (int index = 0; index < 6; index++)
            setting_shadow[index] = SETTING_RESET[index];
        irq_enable_shadow = 32'h0;
    end

    task automatic apb_acquire();
        while (apb_lock)
            @(posedge pclk);
        apb_lock = 1'b1;
    endtask

    function automatic void apb_release();
        apb_lock = 1'b0;
    endfunction

    function automatic void update_shadow(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
        bit [31:0] byte_mask;
        int        index;
        byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        index = int'(address[11:2]);
        if (index <= 5)
            setting_shadow[index] = ((setting_shadow[index] & ~byte_mask) | (data & byte_mask)) & SETTING_MASK[index];
        else if (index == 8)
            irq_enable_shadow = ((irq_enable_shadow & ~byte_mask) | (data & byte_mask)) & 32'h1F;
    endfunction

    // Only a setting write may wait, and only while a fetch is in flight. The
    // first transfer after presetn may wait while the register domain leaves
    // its reset synchronizer, since no port takes a transfer in reset.
    function automatic void check_wait_states(int i);
        if (burst_waits[i] == 0 || burst_through_reset)
            return;
        if (burst_after_reset && i == 0) begin
            if (burst_waits[i] > 3)
                fail($sformatf("transfer in the first pclk cycle after presetn took %0d wait states", burst_waits[i]));
            return;
        end
        if (!burst_write[i] || burst_address[i][11:2] > 10'd5)
            fail_once(FAULT_WAIT_STATES, $sformatf("%s of 0x%03h took %0d wait states",
                                                   burst_write[i] ? "write" : "read", burst_address[i], burst_waits[i]));
    endfunction

    // A burst runs burst_* entries 0 to count - 1 back to back. The caller holds
    // the lock. With immediate set the setup phase starts now, else 1 ns after
    // the next pclk edge. A presetn seen at any edge abandons the burst, unless
    // burst_through_reset is set.
    bit apb_request = 1'b0;
    int apb_request_count = 0;
    bit apb_request_immediate = 1'b0;
    int apb_request_expect = 0;

    // One process runs every burst, so the bus sequence is compiled once.
    task automatic apb_burst(input int count, input bit immediate, input int expect_code);
        apb_request_count = count;
        apb_request_immediate = immediate;
        apb_request_expect = expect_code;
        apb_request = 1'b1;
        wait (!apb_request);
    endtask

    initial begin : apb_server
        wait (arguments_ready);
        forever begin
            wait (apb_request);
            run_burst(apb_request_count, apb_request_immediate);
            for (int i = 0; i < apb_request_count; i++)
                finish_transfer(i, apb_request_expect);
            apb_request = 1'b0;
        end
    end

    task automatic run_burst(input int count, input bit immediate);
        int waits;
        int pulses;
        apb_aborted = 1'b0;
        burst_completed = 0;
        if (!immediate) begin
            while (!presetn)
                @(posedge pclk);
            @(posedge pclk);
            #1;
        end
        pulses = apb_reset_pulses;
        for (int i = 0; i < count; i++) begin
            psel    = 1'b1;
            penable = 1'b0;
            pwrite  = burst_write[i];
            paddr   = burst_address[i];
            pwdata  = burst_write[i] ? burst_data[i] : random_word(STREAM_BUS);
            pstrb   = burst_write[i] ? burst_strobe[i] : 4'h0;
            pprot   = 3'(random_word(STREAM_BUS));
            @(posedge pclk);
            if (!burst_through_reset && (!presetn || apb_reset_pulses != pulses)) begin
                apb_aborted = 1'b1;
                break;
            end
            #1;
            penable = 1'b1;
            waits = 0;
            forever begin
                @(posedge pclk);
                if (!burst_through_reset && (!presetn || apb_reset_pulses != pulses)) begin
                    apb_aborted = 1'b1;
                    break;
                end
                if (pready)
                    break;
                waits++;
                if (waits > APB_WAIT_LIMIT) begin
                    fail($sformatf("pready stayed low for %0d cycles at 0x%03h", waits, burst_address[i]));
                    break;
                end
            end
            if (apb_aborted)
                break;
            burst_read[i]  = prdata;
            burst_error[i] = pslverr;
            burst_waits[i] = waits;
            burst_end_edge[i] = pclk_count;
            burst_end_time[i] = $realtime;
            burst_completed = i + 1;
            check_wait_states(i);
            #1;
        end
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'b0;
    endtask

    function automatic void finish_transfer(int i, int expect_code);
        if (i >= burst_completed)
            return;
        apb_last_read  = burst_read[i];
        if (expect_code == EXPECT_OK && burst_error[i])
            fail($sformatf("%s of 0x%03h completed with pslverr", burst_write[i] ? "write" : "read", burst_address[i]));
        if (expect_code == EXPECT_ERROR && !burst_error[i])
            fail($sformatf("%s of 0x%03h completed without pslverr", burst_write[i] ? "write" : "read", burst_address[i]));
        if (burst_write[i] && !burst_error[i])
            update_shadow(burst_address[i], burst_data[i], burst_strobe[i]);
    endfunction

    task automatic apb_write(input bit [11:0] address, input bit [31:0] data,
                             input int expect_code = EXPECT_OK, input bit [3:0] strobe = 4'hF);
        apb_acquire();
        burst_write[0]   = 1'b1;
        burst_address[0] = address;
        burst_data[0]    = data;
        burst_strobe[0]  = strobe;
        apb_burst(1, 1'b0, expect_code);
        apb_release();
    endtask

    task automatic apb_read(input bit [11:0] address, output bit [31:0] data, input int expect_code = EXPECT_OK);
        apb_acquire();
        burst_write[0]   = 1'b0;
        burst_address[0] = address;
        apb_burst(1, 1'b0, expect_code);
        data = apb_aborted ? 32'h0 : burst_read[0];
        apb_release();
    endtask

    task automatic check_register(bit [11:0] address, bit [31:0] expected, string what);
        bit [31:0] value;
        apb_read(address, value);
        if (!apb_aborted && value !== expected)
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    endtask

    task automatic check_settings(string what);
        for (int index = 0; index < 6; index++)
            check_register(12'(4 * index), setting_shadow[index], what);
    endtask

    // core ready and record running, no command or fetch answer
    task automatic check_record_status(string what);
        bit [31:0] value;
        apb_read(ADDRESS_STATUS, value);
        if (value[3:0] !== 4'b0011)
            fail($sformatf("%s: STATUS reads 0x%08h during a record, expected bits [3:0] 0011", what, value));
    endtask

    task automatic write_record_settings(int record);
        apb_acquire();
        for (int i = 0; i < 6; i++) begin
            burst_write[i]   = 1'b1;
            burst_address[i] = 12'(4 * i);
            burst_data[i]    = record_setting(record, i);
            burst_strobe[i]  = 4'hF;
        end
        apb_burst(6, 1'b0, EXPECT_OK);
        apb_release();
    endtask

    // -------------------------------------------------------------------------
    // Interrupt service
    // -------------------------------------------------------------------------

    int     event_count [5] = '{0, 0, 0, 0, 0};
    int     event_log_bit [$];
    longint event_log_cycle [$];
    bit     monitor_enabled = 1'b0;
    bit     irq_previous = 1'b0;
    longint irq_rise_cycle = -1;

    always @(posedge pclk) begin
        if (irq && !irq_previous)
            irq_rise_cycle = core_cycle;
        irq_previous = irq;
    end
    int     monitor_strays = 0;

    // Counts every IRQ_STATUS bit when it is read, then clears it.
    initial begin : interrupt_service
        bit [31:0] status;
        wait (arguments_ready);
        forever begin
            @(posedge pclk);
            if (monitor_enabled && presetn && irq && !apb_lock) begin
                apb_acquire();
                burst_write[0]   = 1'b0;
                burst_address[0] = ADDRESS_IRQ_STATUS;
                apb_burst(1, 1'b0, EXPECT_ANY);
                if (!apb_aborted) begin
                    status = burst_read[0];
                    if (burst_error[0])
                        fail_once(FAULT_MONITOR_ERROR, "IRQ_STATUS read completed with pslverr");
                    if ((status & irq_enable_shadow) == 0) begin
                        monitor_strays++;
                        if (monitor_strays == 4)
                            fail_once(FAULT_IRQ_STRAY, "irq stays high while no enabled IRQ_STATUS bit is set");
                    end else begin
                        monitor_strays = 0;
                        for (int b = 0; b < 5; b++) begin
                            if (status[b]) begin
                                event_count[b]++;
                                event_log_bit.push_back(b);
                                event_log_cycle.push_back(core_cycle);
                            end
                        end
                        burst_write[0]   = 1'b1;
                        burst_address[0] = ADDRESS_IRQ_STATUS;
                        burst_data[0]    = status;
                        burst_strobe[0]  = 4'hF;
                        apb_burst(1, 1'b0, EXPECT_ANY);
                    end
                end
                apb_release();
            end
        end
    end

    // -------------------------------------------------------------------------
    // Waits
    // -------------------------------------------------------------------------

    localparam int WAIT_FIRST_ACCEPT = 0;
    localparam int WAIT_RECORD_DONE  = 1;
    localparam int WAIT_EVENT        = 2;
    localparam int WAIT_BEATS        = 3;
    localparam int WAIT_STREAM_IDLE  = 4;

    bit     wait_request = 1'b0;
    int     wait_kind = 0;
    int     wait_index = 0;
    int     wait_target = 0;
    longint wait_limit = 0;
    string  wait_what = "";

    // Every wait runs in one process, so the loop is compiled once and not at
    // each call.
    task automatic wait_for(int kind, int index, int target, longint limit, string what);
        wait_kind   = kind;
        wait_index  = index;
        wait_target = target;
        wait_limit  = limit;
        wait_what   = what;
        wait_request = 1'b1;
        wait (!wait_request);
    endtask

    function automatic bit wait_met(longint start);
        case (wait_kind)
            WAIT_FIRST_ACCEPT: return job_first_accept[wait_index] >= 0;
            WAIT_RECORD_DONE:  return job_done[wait_index];
            WAIT_EVENT:        return event_count[wait_index] >= wait_target;
            WAIT_BEATS:        return beat_queue.size() >= wait_target;
            default:           return core_cycle - (beat_last_cycle > start ? beat_last_cycle : start) >= longint'(wait_target);
        endcase
    endfunction

    function automatic string wait_failure();
        case (wait_kind)
            WAIT_FIRST_ACCEPT: return $sformatf("%s: first sample not taken in %0d cycles", wait_what, wait_limit);
            WAIT_RECORD_DONE:  return $sformatf("%s: record not taken in %0d cycles (%0d samples in)", wait_what, wait_limit, source_index);
            WAIT_EVENT:        return $sformatf("%s: IRQ_STATUS[%0d] event %0d of %0d missing after %0d cycles",
                                                wait_what, wait_index, event_count[wait_index], wait_target, wait_limit);
            WAIT_BEATS:        return $sformatf("%s: %0d of %0d readout beats after %0d cycles",
                                                wait_what, beat_queue.size(), wait_target, wait_limit);
            default:           return {wait_what, ": readout port never fell silent"};
        endcase
    endfunction

    initial begin : wait_server
        longint start;
        wait (arguments_ready);
        forever begin
            wait (wait_request);
            start = core_cycle;
            while (!wait_met(start)) begin
                @(posedge clk_core);
                if (wait_kind <= WAIT_RECORD_DONE && job_aborted[wait_index])
                    abort_run({wait_what, ": record dropped by a reset"});
                if (core_cycle - start > wait_limit)
                    abort_run(wait_failure());
            end
            wait_request = 1'b0;
        end
    end

    task automatic wait_job_first_accept(int job, longint limit, string what);
        wait_for(WAIT_FIRST_ACCEPT, job, 0, limit, what);
    endtask

    task automatic wait_job_done(int job, longint limit, string what);
        wait_for(WAIT_RECORD_DONE, job, 0, limit, what);
    endtask

    task automatic wait_events(int index, int target, longint limit, string what);
        wait_for(WAIT_EVENT, index, target, limit, what);
    endtask

    task automatic wait_beats(int count, longint limit, string what);
        wait_for(WAIT_BEATS, 0, count, limit, what);
    endtask

    // waits until the readout port has been silent for the given cycles
    task automatic wait_stream_idle(int silent, longint limit, string what);
        wait_for(WAIT_STREAM_IDLE, 0, silent, limit, what);
    endtask

    task automatic wait_core_ready(string what);
        bit [31:0] status;
        longint    start;
        start = core_cycle;
        forever begin
            apb_read(ADDRESS_STATUS, status, EXPECT_ANY);
            if (!apb_aborted && status[0])
                break;
            if (core_cycle - start > longint'(READY_BOUND) + 2000)
                abort_run({what, ": STATUS[0] (core ready) never rose"});
        end
    endtask

    function automatic longint readout_limit(int planes);
        int percent;
        percent = sink_ready_percent < 10 ? 10 : sink_ready_percent;
        return longint'(planes * PLANE_BEATS * 200 / percent + 4 * CLEAR_CYCLES + 4000);
    endfunction

    // -------------------------------------------------------------------------
    // Plane checks
    // -------------------------------------------------------------------------

    bit    plane_request = 1'b0;
    bit    plane_checking = 1'b0;
    string plane_label = "";
    int    plane_kind = 0;
    int    plane_base = 0;

    task automatic take_plane(string label);
        plane_checking = 1'b0;
        plane_label = label;
        plane_request = 1'b1;
        wait (!plane_request);
    endtask

    task automatic check_plane(string label, int kind, int base);
        plane_checking = 1'b1;
        plane_label = label;
        plane_kind = kind;
        plane_base = base;
        plane_request = 1'b1;
        wait (!plane_request);
    endtask

    initial begin : plane_server
        wait (arguments_ready);
        forever begin
            wait (plane_request);
            if (plane_checking)
                compare_plane_buffer(plane_label, plane_kind, plane_base);
            else
                fill_plane_buffer(plane_label);
            plane_request = 1'b0;
        end
    end

    function automatic void fill_plane_buffer(string label);
        if (beat_queue.size() < PLANE_BEATS) begin
            fail($sformatf("%s: only %0d readout beats", label, beat_queue.size()));
            for (int i = 0; i < PLANE_BEATS; i++)
                plane_buffer[i] = (i < beat_queue.size()) ? beat_queue[i] : 32'h0;
            beat_queue.delete();
            return;
        end
        for (int i = 0; i < PLANE_BEATS; i++)
            plane_buffer[i] = beat_queue.pop_front();
    endfunction

    function automatic bit [31:0] reference_beat(int kind, int base, int i);
        if (kind == PLANE_EXPECTED)
            return expected_store[base + i];
        if (kind == PLANE_GOLDEN)
            return golden_store[base + i];
        return 32'h0;
    endfunction

    function automatic int plane_mismatches(int kind, int base);
        int count;
        count = 0;
        for (int i = 0; i < PLANE_BEATS; i++)
            if (plane_buffer[i] !== reference_beat(kind, base, i))
                count++;
        return count;
    endfunction

    function automatic void compare_plane_buffer(string label, int kind, int base);
        int        count;
        bit [31:0] expected;
        count = 0;
        for (int i = 0; i < PLANE_BEATS; i++) begin
            expected = reference_beat(kind, base, i);
            if (plane_buffer[i] !== expected) begin
                count++;
                if (count <= 6)
                    $display("  %s beat %0d (row %0d, columns %0d to %0d): expected %08h, read %08h",
                             label, i, 63 - i / 32, 4 * (i % 32), 4 * (i % 32) + 3, expected, plane_buffer[i]);
            end
        end
        if (count > 0)
            fail($sformatf("%s: %0d of %0d readout beats differ", label, count, PLANE_BEATS));
    endfunction

    function automatic int plane_hits();
        int total;
        total = 0;
        for (int i = 0; i < PLANE_BEATS; i++)
            total += int'(plane_buffer[i][7:0]) + int'(plane_buffer[i][15:8]) + int'(plane_buffer[i][23:16]) + int'(plane_buffer[i][31:24]);
        return total;
    endfunction

    function automatic int plane_rows_used();
        int  total;
        bit  used [64];
        for (int row = 0; row < 64; row++)
            used[row] = 1'b0;
        for (int i = 0; i < PLANE_BEATS; i++)
            if (plane_buffer[i] != 0)
                used[63 - i / 32] = 1'b1;
        total = 0;
        for (int row = 0; row < 64; row++)
            total += int'(used[row]);
        return total;
    endfunction

    function automatic int save_golden();
        int base;
        base = golden_store.size();
        for (int i = 0; i < PLANE_BEATS; i++)
            golden_store.push_back(plane_buffer[i]);
        return base;
    endfunction

    // Requests the readout of the planes in mask ([0] main, [1] zoom) and waits
    // for their beats and done events.
    task automatic readout(bit [1:0] mask, string what);
        int main_events;
        int zoom_events;
        int planes;
        if (beat_queue.size() != 0) begin
            fail($sformatf("%s: %0d readout beats arrived that no command asked for", what, beat_queue.size()));
            beat_queue.delete();
        end
        main_events = event_count[EVENT_MAIN_READ];
        zoom_events = event_count[EVENT_ZOOM_READ];
        planes = int'(mask[0]) + int'(mask[1]);
        apb_write(ADDRESS_COMMAND, 32'(mask));
        wait_beats(planes * PLANE_BEATS, readout_limit(planes), what);
        if (mask[0])
            wait_events(EVENT_MAIN_READ, main_events + 1, 4000, {what, ", main readout done"});
        if (mask[1])
            wait_events(EVENT_ZOOM_READ, zoom_events + 1, 4000, {what, ", zoom readout done"});
    endtask

    task automatic compare_case(int c, string what);
        take_plane({what, " main plane"});
        check_plane({what, " main plane"}, PLANE_EXPECTED, c * 2 * PLANE_BEATS);
        take_plane({what, " zoom plane"});
        check_plane({what, " zoom plane"}, PLANE_EXPECTED, c * 2 * PLANE_BEATS + PLANE_BEATS);
    endtask

    task automatic readout_zero(bit [1:0] mask, string what);
        readout(mask, what);
        for (int view = 0; view < 2; view++) begin
            if (mask[view]) begin
                take_plane({what, view == 0 ? " main plane" : " zoom plane"});
                check_plane({what, view == 0 ? " main plane" : " zoom plane"}, PLANE_ZERO, 0);
            end
        end
    endtask

    task automatic clear_planes(string what);
        int main_events;
        int zoom_events;
        main_events = event_count[EVENT_MAIN_CLEAR];
        zoom_events = event_count[EVENT_ZOOM_CLEAR];
        apb_write(ADDRESS_COMMAND, 32'hC);
        wait_events(EVENT_MAIN_CLEAR, main_events + 1, 8000, {what, ", main clear done"});
        wait_events(EVENT_ZOOM_CLEAR, zoom_events + 1, 8000, {what, ", zoom clear done"});
    endtask

    // -------------------------------------------------------------------------
    // Records of a case
    // -------------------------------------------------------------------------

    task automatic start_case(int c, longint not_before, output int job);
        write_record_settings(case_first_record[c]);
        job = make_job(case_first_record[c], not_before, 1'b1);
    endtask

    // Sends the rest of a case. Each record's settings are written once its
    // predecessor has taken its first sample, so they land in mid-record. After
    // the last record the settings of next_record, if any, are written the same way.
    task automatic continue_case(input int c, input int first_index, input int first_job, input int next_record, output int last_job);
        int first;
        int count;
        first = case_first_record[c];
        count = case_record_count[c];
        last_job = first_job;
        for (int k = first_index + 1; k <= count; k++) begin
            wait_job_first_accept(last_job, longint'(READY_BOUND) + 40000, $sformatf("%s record %0d", case_name[c], k));
            if (k < count) begin
                write_record_settings(first + k);
                last_job = make_job(first + k, 0, 1'b1);
            end else if (next_record >= 0) begin
                write_record_settings(next_record);
            end
        end
    endtask

    task automatic finish_case(int c, int last_job, int record_events);
        longint bound;
        bound = 0;
        for (int k = 0; k < case_record_count[c]; k++)
            bound += record_bound(case_first_record[c] + k);
        wait_job_done(last_job, bound, {case_name[c], " records"});
        wait_events(EVENT_RECORD, record_events + case_record_count[c], 4000, {case_name[c], " record done"});
    endtask

    task automatic run_case(int c, string what);
        int first_job;
        int last_job;
        int record_events;
        record_events = event_count[EVENT_RECORD];
        start_case(c, 0, first_job);
        continue_case(c, 0, first_job, -1, last_job);
        finish_case(c, last_job, record_events);
        readout(2'b11, what);
        if (event_count[EVENT_RECORD] != record_events + case_record_count[c])
            fail($sformatf("%s: %0d record-done events for %0d records", what,
                           event_count[EVENT_RECORD] - record_events, case_record_count[c]));
        compare_case(c, what);
        check_pacing(first_job, last_job, what);
    endtask

    // The view with the smaller 2R paces the port at unequal R and must finish
    // a spectrum every 257 cycles.
    function automatic void check_pacing(int first_job, int last_job, string what);
        int main_span;
        int zoom_span;
        int interval;
        for (int job = first_job; job <= last_job; job++) begin
            main_span = job_main_span[job];
            zoom_span = job_zoom_span[job];
            if (!job_known[job] || main_span == zoom_span)
                continue;
            interval = 0;
            if (main_span > 0 && main_span < SPECTRUM_CYCLES && (zoom_span == 0 || main_span < zoom_span))
                interval = job_main_interval[job];
            if (zoom_span > 0 && zoom_span < SPECTRUM_CYCLES && (main_span == 0 || zoom_span < main_span))
                interval = job_zoom_interval[job];
            if (interval > SPECTRUM_CYCLES)
                fail($sformatf("%s: pacing view at 2R %0d and %0d finished spectra %0d cycles apart",
                               what, main_span, zoom_span, interval));
        end
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    task automatic pulse_core_reset(real length_ns);
        rst_core_n = 1'b0;
        #(length_ns);
        rst_core_n = 1'b1;
    endtask

    task automatic wait_until(real time_ns);
        if ($realtime < time_ns)
            #(time_ns - $realtime);
    endtask

    // Starts one transfer now, in the first pclk cycle after a presetn release.
    // The caller holds the lock.
    task automatic first_access(input bit write, input bit [11:0] address, input bit [31:0] data, input int expect_code);
        burst_write[0]   = write;
        burst_address[0] = address;
        burst_data[0]    = data;
        burst_strobe[0]  = 4'hF;
        burst_after_reset = 1'b1;
        apb_burst(1, 1'b1, expect_code);
        burst_after_reset = 1'b0;
        if (apb_aborted)
            fail("transfer in the first pclk cycle after presetn was abandoned");
        else
            check_reset_transfer(0, "transfer in the first pclk cycle after presetn");
    endtask

    // Pulses presetn and runs one transfer in the first pclk cycle after the
    // release. The lock is taken during the pulse, since presetn abandons any
    // transfer in flight.
    task automatic pulse_apb_reset(input real length_ns, input bit write, input bit [11:0] address,
                                   input bit [31:0] data, input int expect_code);
        real start;
        start = $realtime;
        presetn = 1'b0;
        apb_acquire();
        wait_until(start + length_ns);
        presetn = 1'b1;
        first_access(write, address, data, expect_code);
        apb_release();
    endtask

    // Raises presetn at release_ns without blocking the caller, which can
    // then run transfers through the release.
    task automatic release_presetn_at(real release_ns);
        fork
            begin
                wait_until(release_ns);
                presetn = 1'b1;
            end
        join_none
    endtask

    // A transfer set up while presetn is low or in the first two pclk cycles
    // after it rises waits until the register domain has left reset, at the
    // second pclk edge, and completes at the fourth.
    int presetn_rise_edge = 0;

    always @(posedge presetn)
        presetn_rise_edge = pclk_count;

    function automatic void check_reset_transfer(int i, string what);
        int edges;
        if (i >= burst_completed) begin
            fail({what, " never completed"});
            return;
        end
        edges = burst_end_edge[i] - presetn_rise_edge;
        if (edges <= 0)
            fail($sformatf("%s completed at %0.1f ns with pready high while presetn was low", what, burst_end_time[i]));
        else if (edges <= 2)
            fail($sformatf("%s completed at pclk edge %0d after presetn rose, before the register domain left reset", what, edges));
        else if (edges != 4)
            fail($sformatf("%s completed at pclk edge %0d after presetn rose, not at the fourth", what, edges));
    endfunction

    // presetn pulse whose first access restores the interrupt enables
    task automatic apb_reset_restore(real length_ns);
        pulse_apb_reset(length_ns, 1'b1, ADDRESS_IRQ_ENABLE, 32'h1F, EXPECT_OK);
    endtask

    // -------------------------------------------------------------------------
    // Power-up
    // -------------------------------------------------------------------------

    task automatic power_up();
        rst_core_n = 1'b0;
        presetn = 1'b0;
        #(200.0 + core_phase_ns);
        presetn = 1'b1;
        #(31.7);
        rst_core_n = 1'b1;
        wait_core_ready("power-up");
        apb_write(ADDRESS_IRQ_ENABLE, 32'h1F);
        monitor_enabled = 1'b1;
    endtask

    // =========================================================================
    // Workload
    // =========================================================================

    task automatic test_workload();
        int first_job;
        int last_job;
        int record_events;
        int interval;
        int stalls;
        int interval_records;
        int stall_records;
        bit stall_qualified;

        set_phase("workload");
        source_gap_percent = 0;
        sink_ready_percent = 100;
        record_events = event_count[EVENT_RECORD];
        start_case(CASE_WORKLOAD, 0, first_job);
        continue_case(CASE_WORKLOAD, 0, first_job, -1, last_job);
        finish_case(CASE_WORKLOAD, last_job, record_events);
        readout(2'b11, "workload");
        compare_case(CASE_WORKLOAD, "workload");

        // figures
        interval = 0;
        stalls = 0;
        interval_records = 0;
        stall_records = 0;
        for (int job = first_job; job <= last_job; job++) begin
            if (job_main_span[job] > 0 && job_main_span[job] == job_zoom_span[job] && job_main_span[job] < SPECTRUM_CYCLES) begin
                interval_records++;
                if (job_main_interval[job] > interval)
                    interval = job_main_interval[job];
                if (job_zoom_interval[job] > interval)
                    interval = job_zoom_interval[job];
            end
            stall_qualified = (job_main_span[job] == 0 || job_main_span[job] >= SPECTRUM_CYCLES)
                           && (job_zoom_span[job] == 0 || job_zoom_span[job] >= SPECTRUM_CYCLES);
            if (stall_qualified) begin
                stall_records++;
                stalls += job_stalls[job];
            end
        end
        if (interval_records == 0 || interval == 0)
            fail("workload has no record with both views at one R with 2R below 257, so spectrum_interval_cycles was not measured");
        if (stall_records == 0)
            fail("workload has no record with every view at 2R of 257 or more, so record_stall_cycles was not measured");
        $display("FIGURE spectrum_interval_cycles %0d", interval);
        $display("FIGURE record_stall_cycles %0d", stalls);
    endtask

    // =========================================================================
    // Chained cases
    // =========================================================================

    task automatic test_cases();
        int     first_job;
        int     last_job;
        int     next_job;
        int     record_events;
        int     main_events;
        int     zoom_events;
        longint readout_end;

        source_gap_percent = 15;
        sink_ready_percent = 70;

        // unequal R, readout asked in the cycle after TLAST
        set_phase("unequal_r, readout in the cycle after TLAST");
        record_events = event_count[EVENT_RECORD];
        main_events = event_count[EVENT_MAIN_READ];
        zoom_events = event_count[EVENT_ZOOM_READ];
        start_case(CASE_UNEQUAL_R, 0, first_job);
        continue_case(CASE_UNEQUAL_R, 0, first_job, case_first_record[CASE_MID_RECORD], last_job);
        apb_acquire();
        wait_job_done(last_job, record_bound(case_first_record[CASE_UNEQUAL_R] + 1), "unequal_r");
        mark_next_beat();
        burst_write[0]   = 1'b1;
        burst_address[0] = ADDRESS_COMMAND;
        burst_data[0]    = 32'h3;
        burst_strobe[0]  = 4'hF;
        apb_burst(1, 1'b0, EXPECT_OK);
        apb_release();

        // next record 10 cycles after the request
        next_job = make_job(case_first_record[CASE_MID_RECORD], core_cycle + 10, 1'b1);
        wait_events(EVENT_RECORD, record_events + 2, 4000, "unequal_r record done");
        wait_beats(2 * PLANE_BEATS, readout_limit(2), "unequal_r readout");
        readout_end = beat_last_cycle;
        wait_events(EVENT_MAIN_READ, main_events + 1, 4000, "unequal_r main readout");
        wait_events(EVENT_ZOOM_READ, zoom_events + 1, 4000, "unequal_r zoom readout");
        compare_case(CASE_UNEQUAL_R, "unequal_r");
        check_pacing(first_job, last_job, "unequal_r");

        // mid_record, readout asked during its last record
        set_phase("mid_record, record waiting for a readout, readout during a record");
        record_events = event_count[EVENT_RECORD];
        first_job = next_job;
        continue_case(CASE_MID_RECORD, 0, first_job, case_first_record[CASE_RANDOM], last_job);
        if (job_first_accept[first_job] <= readout_end)
            fail($sformatf("record presented 10 cycles after a readout request took its first sample at cycle %0d, before the readout ended at cycle %0d",
                           job_first_accept[first_job], readout_end));
        mark_next_beat();
        apb_write(ADDRESS_COMMAND, 32'h3);
        next_job = make_job(case_first_record[CASE_RANDOM], 0, 1'b1);
        finish_case(CASE_MID_RECORD, last_job, record_events);
        wait_beats(2 * PLANE_BEATS, readout_limit(2), "mid_record readout");
        if (beat_marked_cycle <= job_last_accept[last_job])
            fail("readout asked during a record started before the record's TLAST");
        readout_end = beat_last_cycle;
        compare_case(CASE_MID_RECORD, "mid_record");

        // random, plane_tready held low with a record waiting
        set_phase("random, plane_tready held low with a record waiting");
        record_events = event_count[EVENT_RECORD];
        first_job = next_job;
        continue_case(CASE_RANDOM, 0, first_job, case_first_record[CASE_ZOOM_OFF], last_job);
        if (job_first_accept[first_job] <= readout_end)
            fail("record took its first sample during a readout");
        finish_case(CASE_RANDOM, last_job, record_events);
        sink_hold = 1'b1;
        apb_write(ADDRESS_COMMAND, 32'h3);
        next_job = make_job(case_first_record[CASE_ZOOM_OFF], core_cycle + 5, 1'b1);
        wait_core_cycles(3000);
        if (job_first_accept[next_job] >= 0)
            fail("record took a sample while a readout was held by plane_tready");
        if (beat_queue.size() != 0)
            fail("readout beat taken while plane_tready was low");
        sink_hold = 1'b0;
        wait_beats(2 * PLANE_BEATS, readout_limit(2), "random readout");
        readout_end = beat_last_cycle;
        compare_case(CASE_RANDOM, "random");
        check_pacing(first_job, last_job, "random");

        // zoom_off, readout of a disabled view
        set_phase("zoom_off, R_main 512 without stalls, readout of a disabled view");
        record_events = event_count[EVENT_RECORD];
        first_job = next_job;
        continue_case(CASE_ZOOM_OFF, 0, first_job, case_first_record[CASE_ONE_ROW], last_job);
        if (job_first_accept[first_job] <= readout_end)
            fail("record took its first sample before the held readout ended");
        finish_case(CASE_ZOOM_OFF, last_job, record_events);
        if (job_stalls[first_job] != 0)
            fail($sformatf("record at R_main 512 with zoom disabled stalled for %0d cycles", job_stalls[first_job]));
        readout(2'b11, "zoom_off");
        compare_case(CASE_ZOOM_OFF, "zoom_off");

        // one_row, saturation; its settings went in during zoom_off
        set_phase("one_row, every bin in one row");
        record_events = event_count[EVENT_RECORD];
        first_job = make_job(case_first_record[CASE_ONE_ROW], 0, 1'b1);
        finish_case(CASE_ONE_ROW, first_job, record_events);
        readout(2'b11, "one_row");
        compare_case(CASE_ONE_ROW, "one_row");

        // edge_bins, band-edge tones at R 1 to 1,024
        set_phase("edge_bins, band-edge tones at R 1 to 1,024");
        run_case(CASE_EDGE_BINS, "edge_bins");
    endtask

    // =========================================================================
    // Commands
    // =========================================================================

    task automatic test_commands();
        bit [31:0] value;
        int        first_job;
        int        last_job;
        int        record_events;
        int        events_before [5];
        int        order [4];
        int        found;
        int        record;
        int        job;

        source_gap_percent = 5;
        sink_ready_percent = 85;

        // command while the core is not ready
        set_phase("command while the core is not ready");
        rst_core_n = 1'b0;
        wait_pclk_cycles(8);
        apb_read(ADDRESS_STATUS, value);
        if (value[0])
            fail("STATUS[0] high while rst_core_n is asserted");
        apb_write(ADDRESS_COMMAND, 32'hF, EXPECT_ERROR);
        check_register(ADDRESS_COMMAND, 32'h0, "command refused during rst_core_n");
        #(37.0);
        rst_core_n = 1'b1;
        wait_core_cycles(150);
        apb_read(ADDRESS_STATUS, value);
        if (value[0])
            fail("STATUS[0] high 150 cycles after rst_core_n, before the bank clear can have ended");
        apb_write(ADDRESS_COMMAND, 32'h3, EXPECT_ERROR);
        check_register(ADDRESS_COMMAND, 32'h0, "command refused during the bank clear");
        wait_core_ready("after rst_core_n");
        for (int b = 0; b < 5; b++)
            events_before[b] = event_count[b];
        wait_core_cycles(3000);
        if (beat_queue.size() != 0)
            fail("a refused readout command streamed a plane");
        for (int b = 1; b < 5; b++)
            if (event_count[b] != events_before[b])
                fail($sformatf("a refused command raised IRQ_STATUS[%0d]", b));

        // commands pending together, a repeat, order of execution
        set_phase("commands pending together");
        for (int b = 0; b < 5; b++)
            events_before[b] = event_count[b];
        record_events = event_count[EVENT_RECORD];
        event_log_bit.delete();
        event_log_cycle.delete();
        start_case(CASE_MID_RECORD, 0, first_job);
        continue_case(CASE_MID_RECORD, 0, first_job, -1, last_job);
        mark_next_beat();
        apb_write(ADDRESS_COMMAND, 32'hF);
        check_register(ADDRESS_COMMAND, 32'hF, "four commands pending during a record");
        apb_write(ADDRESS_COMMAND, 32'h1);
        apb_write(ADDRESS_COMMAND, 32'h4);
        check_register(ADDRESS_COMMAND, 32'hF, "commands written again while pending");
        finish_case(CASE_MID_RECORD, last_job, record_events);
        wait_beats(2 * PLANE_BEATS, readout_limit(2), "pending readouts");
        if (beat_marked_cycle <= job_last_accept[last_job])
            fail("pending readout started before the record's TLAST");
        for (int b = 1; b < 5; b++)
            wait_events(b, events_before[b] + 1, 8000, $sformatf("pending command %0d", b));
        compare_case(CASE_MID_RECORD, "pending readouts");
        wait_core_cycles(3000);
        for (int b = 1; b < 5; b++)
            if (event_count[b] != events_before[b] + 1)
                fail($sformatf("IRQ_STATUS[%0d] raised %0d times for one pending command written twice", b, event_count[b] - events_before[b]));
        if (beat_queue.size() != 0)
            fail($sformatf("%0d extra readout beats after the pending commands", beat_queue.size()));
        check_register(ADDRESS_COMMAND, 32'h0, "pending bits after every command finished");
        found = 0;
        foreach (event_log_bit[i]) begin
            if (event_log_bit[i] >= 1 && found < 4) begin
                order[found] = event_log_bit[i];
                found++;
            end
        end
        if (found != 4 || order[0] != 1 || order[1] != 2 || order[2] != 3 || order[3] != 4)
            fail($sformatf("pending commands finished in the order %0d %0d %0d %0d, expected 1 2 3 4 (main readout, zoom readout, main clear, zoom clear)",
                           order[0], order[1], order[2], order[3]));
        readout_zero(2'b11, "planes after readout and clear");

        // main clear alone
        set_phase("main clear alone");
        run_case_without_readout(CASE_RANDOM);
        events_before[EVENT_MAIN_CLEAR] = event_count[EVENT_MAIN_CLEAR];
        apb_write(ADDRESS_COMMAND, 32'h4);
        wait_events(EVENT_MAIN_CLEAR, events_before[EVENT_MAIN_CLEAR] + 1, 4000, "main clear");
        readout(2'b11, "after main clear");
        take_plane("main plane after its clear");
        check_plane("main plane after its clear", PLANE_ZERO, 0);
        take_plane("zoom plane after a main clear");
        check_plane("zoom plane after a main clear", PLANE_EXPECTED, CASE_RANDOM * 2 * PLANE_BEATS + PLANE_BEATS);

        // zoom clear behind a main readout
        set_phase("zoom clear behind a main readout");
        run_case_without_readout(CASE_UNEQUAL_R);
        events_before[EVENT_MAIN_READ] = event_count[EVENT_MAIN_READ];
        events_before[EVENT_ZOOM_CLEAR] = event_count[EVENT_ZOOM_CLEAR];
        apb_write(ADDRESS_COMMAND, 32'h9);
        wait_events(EVENT_MAIN_READ, events_before[EVENT_MAIN_READ] + 1, readout_limit(1), "main readout");
        wait_events(EVENT_ZOOM_CLEAR, events_before[EVENT_ZOOM_CLEAR] + 1, 4000, "zoom clear");
        wait_core_cycles(200);
        if (beat_queue.size() != PLANE_BEATS)
            fail($sformatf("main readout and zoom clear streamed %0d beats", beat_queue.size()));
        take_plane("main plane before a zoom clear");
        check_plane("main plane before a zoom clear", PLANE_EXPECTED, CASE_UNEQUAL_R * 2 * PLANE_BEATS);
        beat_queue.delete();
        readout_zero(2'b10, "zoom plane after its clear");

        // both views disabled, then a readout of both
        set_phase("record with both views disabled, readout of disabled views");
        run_case_without_readout(CASE_ZOOM_OFF);
        record_events = event_count[EVENT_RECORD];
        record = add_record(32'h0, 32'h0, 32'h0, 32'h0, SETTING_RESET[4], SETTING_RESET[5], 300);
        write_record_settings(record);
        job = make_job(record, 0, 1'b1);
        wait_job_done(job, record_bound(record), "record with both views disabled");
        wait_events(EVENT_RECORD, record_events + 1, 4000, "record with both views disabled");
        if (job_stalls[job] != 0)
            fail($sformatf("record with both views disabled stalled for %0d cycles", job_stalls[job]));
        readout(2'b11, "disabled views");
        compare_case(CASE_ZOOM_OFF, "disabled views");

        // main readout written while a zoom clear runs
        set_phase("main readout written while a zoom clear runs");
        run_case_without_readout(CASE_MID_RECORD);
        for (int b = 0; b < 5; b++)
            events_before[b] = event_count[b];
        event_log_bit.delete();
        event_log_cycle.delete();
        apb_write(ADDRESS_COMMAND, 32'h8);
        found = 0;
        for (int poll = 0; poll < 40 && found == 0; poll++) begin
            apb_read(ADDRESS_STATUS, value);
            if (value[2])
                found = 1;
        end
        if (found == 0)
            fail("STATUS[2] (command running) never rose during a zoom clear");
        else if (value[3:0] !== 4'b0101)
            fail($sformatf("STATUS reads 0x%08h during a zoom clear, expected bits [3:0] 0101", value));
        apb_write(ADDRESS_COMMAND, 32'h1);
        check_register(ADDRESS_COMMAND, 32'h9, "main readout written while a zoom clear runs");
        wait_events(EVENT_ZOOM_CLEAR, events_before[EVENT_ZOOM_CLEAR] + 1, 4000, "zoom clear with a main readout written during it");
        wait_beats(PLANE_BEATS, readout_limit(1), "main readout written during a zoom clear");
        wait_events(EVENT_MAIN_READ, events_before[EVENT_MAIN_READ] + 1, 4000, "main readout written during a zoom clear");
        wait_core_cycles(1500);
        for (int b = 1; b < 5; b++)
            if (event_count[b] != events_before[b] + int'(b == EVENT_MAIN_READ || b == EVENT_ZOOM_CLEAR))
                fail($sformatf("IRQ_STATUS[%0d] raised %0d times for a zoom clear and a main readout written during it",
                               b, event_count[b] - events_before[b]));
        found = 0;
        foreach (event_log_bit[i]) begin
            if (event_log_bit[i] >= 1 && found < 2) begin
                order[found] = event_log_bit[i];
                found++;
            end
        end
        if (found != 2 || order[0] != EVENT_ZOOM_CLEAR || order[1] != EVENT_MAIN_READ)
            fail("a main readout written while a zoom clear ran did not finish after the clear");
        if (beat_queue.size() != PLANE_BEATS)
            fail($sformatf("zoom clear and main readout streamed %0d beats", beat_queue.size()));
        check_register(ADDRESS_COMMAND, 32'h0, "pending bits after the clear and the readout");
        take_plane("main plane read behind a zoom clear");
        check_plane("main plane read behind a zoom clear", PLANE_EXPECTED, CASE_MID_RECORD * 2 * PLANE_BEATS);
        readout_zero(2'b10, "zoom plane after its clear");
    endtask

    task automatic run_case_without_readout(int c);
        int first_job;
        int last_job;
        int record_events;
        record_events = event_count[EVENT_RECORD];
        start_case(c, 0, first_job);
        continue_case(c, 0, first_job, -1, last_job);
        finish_case(c, last_job, record_events);
    endtask

    // =========================================================================
    // Registers
    // =========================================================================

    task automatic test_registers();
        bit [31:0] value;
        bit [31:0] pattern;
        bit [11:0] address;
        bit [11:0] unlisted [8] = '{12'h028, 12'h02C, 12'h030, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
        int        record;
        int        job;
        int        record_events;
        real       release_ns;
        string     what;

        source_gap_percent = 0;
        sink_ready_percent = 100;

        // reset values after a presetn whose first access is a read
        set_phase("reset values");
        apb_write(ADDRESS_CONTROL, 32'h0);
        apb_write(ADDRESS_MAIN_LEVEL, 32'h0);
        monitor_enabled = 1'b0;
        pulse_apb_reset(RESET_MINIMUM_NS, 1'b0, ADDRESS_CONTROL, 32'h0, EXPECT_OK);
        if (apb_last_read !== 32'h3)
            fail($sformatf("CONTROL read in the first cycle after presetn gives 0x%08h", apb_last_read));
        for (int index = 0; index < 6; index++)
            check_register(12'(4 * index), SETTING_RESET[index], "reset value");
        check_register(ADDRESS_COMMAND, 32'h0, "reset value");
        check_register(ADDRESS_IRQ_ENABLE, 32'h0, "reset value");
        check_register(ADDRESS_IRQ_STATUS, 32'h0, "reset value");
        apb_read(ADDRESS_STATUS, value);
        if (value[3:0] !== 4'b0001)
            fail($sformatf("STATUS reads 0x%08h when idle and ready", value));
        if (value[7:4] < 4'd3 || value[7:4] > 4'd5)
            fail($sformatf("STATUS[7:4] gives CIC_STAGES %0d, outside 3 to 5", value[7:4]));
        if (value[31:8] != 0)
            fail($sformatf("STATUS reads 0x%08h, with unnamed bits set", value));

        // masks and read-back
        set_phase("read-write fields");
        for (int index = 0; index < 9; index++) begin
            if (index == 6 || index == 7)
                continue;
            address = 12'(4 * index);
            apb_write(address, 32'hFFFF_FFFF);
            check_register(address, index < 6 ? SETTING_MASK[index] : 32'h1F, "all ones written");
            apb_write(address, 32'h0);
            check_register(address, 32'h0, "zero written");
            pattern = random_word(STREAM_TEST);
            apb_write(address, pattern);
            check_register(address, pattern & (index < 6 ? SETTING_MASK[index] : 32'h1F), "pattern written");
        end

        // byte strobes
        set_phase("byte strobes");
        apb_write(ADDRESS_ZOOM_FREQUENCY, 32'h0);
        for (int b = 0; b < 4; b++) begin
            apb_write(ADDRESS_ZOOM_FREQUENCY, 32'hA5C3_9618, EXPECT_OK, 4'(1 << b));
            check_register(ADDRESS_ZOOM_FREQUENCY, setting_shadow[3], $sformatf("strobe of byte %0d", b));
        end
        apb_write(ADDRESS_MAIN_LEVEL, 32'h1234_5678, EXPECT_OK, 4'b0101);
        check_register(ADDRESS_MAIN_LEVEL, setting_shadow[4], "strobes 0101");
        apb_write(ADDRESS_MAIN_DECIMATION, 32'h0);
        apb_write(ADDRESS_MAIN_DECIMATION, 32'hFFFF_FFFF, EXPECT_OK, 4'b0010);
        check_register(ADDRESS_MAIN_DECIMATION, 32'h300, "strobe 0010");

        // paddr[1:0] ignored
        set_phase("paddr[1:0] ignored");
        apb_write(12'h00F, 32'h0BAD_F00D);
        check_register(12'h00C, 32'h0BAD_F00D, "write to 0x00F");
        check_register(12'h00E, 32'h0BAD_F00D, "read of 0x00E");

        // unlisted addresses
        set_phase("unlisted addresses");
        foreach (unlisted[i]) begin
            apb_read(unlisted[i], value, EXPECT_ERROR);
            if (value != 0)
                fail($sformatf("unlisted address 0x%03h reads 0x%08h", unlisted[i], value));
            apb_acquire();
            burst_write[0]   = 1'b1;
            burst_address[0] = unlisted[i];
            burst_data[0]    = 32'hFFFF_FFFF;
            burst_strobe[0]  = 4'hF;
            apb_burst(1, 1'b0, EXPECT_ANY);
            if (!burst_error[0])
                fail($sformatf("write of unlisted address 0x%03h completed without pslverr", unlisted[i]));
            apb_release();
        end
        check_settings("after writes to unlisted addresses");
        check_register(ADDRESS_IRQ_ENABLE, irq_enable_shadow, "after writes to unlisted addresses");
        check_register(ADDRESS_COMMAND, 32'h0, "after writes to unlisted addresses");
        wait_core_cycles(100);
        if (beat_queue.size() != 0)
            fail("a write to an unlisted address started a readout");

        // read-only registers
        set_phase("read-only fields");
        apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
        apb_read(ADDRESS_STATUS, value);
        if (value[3:0] !== 4'b0001)
            fail($sformatf("STATUS reads 0x%08h after a write to it", value));
        apb_write(ADDRESS_IRQ_STATUS, 32'h1F);
        check_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after ones written while clear");

        // interrupt enables and W1C
        set_phase("interrupt");
        apb_write(ADDRESS_IRQ_ENABLE, 32'h0);
        record = add_record(32'h0, 32'h0, 32'h0, 32'h0, SETTING_RESET[4], SETTING_RESET[5], 32);
        write_record_settings(record);
        job = make_job(record, 0, 1'b1);
        wait_job_done(job, record_bound(record), "record for IRQ_STATUS");
        wait_core_cycles(100);
        check_register(ADDRESS_IRQ_STATUS, 32'h1, "record done with the interrupt disabled");
        if (irq !== 1'b0)
            fail("irq high with IRQ_ENABLE clear");
        apb_write(ADDRESS_IRQ_ENABLE, 32'h1E);
        wait_pclk_cycles(3);
        if (irq !== 1'b0)
            fail("irq high with only other enables set");
        apb_write(ADDRESS_IRQ_ENABLE, 32'h01);
        wait_pclk_cycles(3);
        if (irq !== 1'b1)
            fail("irq low with IRQ_STATUS[0] and its enable set");
        apb_write(ADDRESS_IRQ_STATUS, 32'h1E);
        check_register(ADDRESS_IRQ_STATUS, 32'h1, "W1C of other bits");
        wait_pclk_cycles(3);
        if (irq !== 1'b1)
            fail("irq fell after a W1C of other bits");
        apb_write(ADDRESS_IRQ_STATUS, 32'h1);
        check_register(ADDRESS_IRQ_STATUS, 32'h0, "W1C of bit 0");
        wait_pclk_cycles(3);
        if (irq !== 1'b0)
            fail("irq high after IRQ_STATUS was cleared");
        apb_write(ADDRESS_IRQ_ENABLE, 32'h1F);
        monitor_enabled = 1'b1;
        record_events = event_count[EVENT_RECORD];
        job = make_job(record, 0, 1'b1);
        wait_job_done(job, record_bound(record), "record for the interrupt");
        wait_events(EVENT_RECORD, record_events + 1, 4000, "record done through irq");
        readout_zero(2'b01, "readout done through irq");

        // first access after presetn, release swept over the pclk period
        set_phase("first access after presetn");
        for (int step = 0; step < 10; step++) begin
            apb_write(ADDRESS_CONTROL, 32'h1);
            apb_write(ADDRESS_ZOOM_LEVEL, 32'h0);
            @(posedge pclk);
            #(0.3 + 2.0 * step);
            pulse_apb_reset(RESET_MINIMUM_NS + 0.5 * step, step[0], step[0] ? ADDRESS_MAIN_DECIMATION : ADDRESS_CONTROL,
                            32'(step + 16'h100), EXPECT_OK);
            if (!step[0] && apb_last_read !== 32'h3)
                fail($sformatf("CONTROL read in the first cycle after presetn gives 0x%08h", apb_last_read));
            check_settings($sformatf("after presetn with a first access, step %0d", step));
        end

        // transfers set up while presetn is low
        set_phase("transfers set up during presetn");
        monitor_enabled = 1'b0;
        for (int group = 0; group < 2; group++) begin
            apb_acquire();
            @(posedge pclk);
            #(3.0);
            presetn = 1'b0;
            release_ns = $realtime + 200.0;
            release_presetn_at(release_ns);
            @(posedge pclk);
            #1;
            if (group == 0) begin
                burst_write[0]   = 1'b1;
                burst_address[0] = ADDRESS_ZOOM_FREQUENCY;
                burst_data[0]    = 32'h1234_5678;
                burst_strobe[0]  = 4'hF;
                burst_write[1]   = 1'b1;
                burst_address[1] = ADDRESS_MAIN_DECIMATION;
                burst_data[1]    = 32'h100;
                burst_strobe[1]  = 4'hF;
                burst_write[2]   = 1'b0;
                burst_address[2] = ADDRESS_ZOOM_FREQUENCY;
            end else begin
                burst_write[0]   = 1'b1;
                burst_address[0] = ADDRESS_COMMAND;
                burst_data[0]    = 32'h4;
                burst_strobe[0]  = 4'hF;
            end
            burst_through_reset = 1'b1;
            apb_burst(group == 0 ? 3 : 1, 1'b1, EXPECT_OK);
            burst_through_reset = 1'b0;
            apb_release();
            wait_until(release_ns + 0.1);
            if (group == 0)
                what = "ZOOM_FREQUENCY write set up during presetn";
            else
                what = "COMMAND write set up during presetn";
            check_reset_transfer(0, what);
            for (int i = 1; i < burst_completed; i++)
                if (burst_waits[i] != 0)
                    fail($sformatf("transfer %0d behind one held by presetn took %0d wait states", i, burst_waits[i]));
            if (group == 0 && burst_completed == 3 && burst_read[2] !== 32'h1234_5678)
                fail($sformatf("ZOOM_FREQUENCY read right behind its write through presetn gives 0x%08h", burst_read[2]));
            check_settings(what);
            if (group == 1) begin
                wait_core_cycles(CLEAR_CYCLES + 100);
                check_register(ADDRESS_IRQ_STATUS, 32'h8, what);
                check_register(ADDRESS_COMMAND, 32'h0, what);
                apb_write(ADDRESS_IRQ_STATUS, 32'h1F);
            end
        end

        // setup phase in the last pclk cycles of presetn, release 2 to 37 ns after it began
        set_phase("transfers set up in the last cycle of presetn");
        for (int step = 0; step < 8; step++) begin
            apb_acquire();
            @(posedge pclk);
            #(1.0);
            presetn = 1'b0;
            wait_pclk_cycles(4);
            #1;
            release_ns = $realtime + 2.0 + 5.0 * step;
            release_presetn_at(release_ns);
            burst_write[0]  = 1'b1;
            burst_strobe[0] = 4'h2;
            case (step % 4)
                0: begin
                    burst_address[0] = ADDRESS_MAIN_DECIMATION;
                    burst_data[0]    = step < 4 ? 32'hFFFF_FFFF : 32'h0000_0200;
                end
                1: begin
                    burst_address[0] = ADDRESS_ZOOM_FREQUENCY;
                    burst_data[0]    = 32'h5AA5_C33C;
                end
                2: begin
                    burst_address[0] = ADDRESS_ZOOM_LEVEL;
                    burst_data[0]    = 32'h0000_7E00;
                end
                default: begin
                    burst_address[0] = ADDRESS_COMMAND;
                    burst_data[0]    = step < 4 ? 32'h8 : 32'h4;
                    burst_strobe[0]  = 4'h1;
                end
            endcase
            burst_through_reset = 1'b1;
            apb_burst(1, 1'b1, EXPECT_OK);
            burst_through_reset = 1'b0;
            apb_release();
            wait_until(release_ns + 0.1);
            what = $sformatf("write of 0x%03h with its setup phase begun %0.0f ns before presetn rose", burst_address[0], 2.0 + 5.0 * step);
            check_reset_transfer(0, what);
            check_settings(what);
            if (burst_address[0] == ADDRESS_COMMAND) begin
                wait_core_cycles(CLEAR_CYCLES + 100);
                check_register(ADDRESS_IRQ_STATUS, step < 4 ? 32'h10 : 32'h8, what);
                check_register(ADDRESS_COMMAND, 32'h0, what);
                apb_write(ADDRESS_IRQ_STATUS, 32'h1F);
            end
        end
        monitor_enabled = 1'b1;
        apb_write(ADDRESS_IRQ_ENABLE, 32'h1F);
    endtask

    // =========================================================================
    // Settings sweep
    // =========================================================================

    task automatic test_settings_sweep();
        int        record;
        int        probe;
        int        job;
        int        record_events;
        int        main_spectra;
        int        zoom_spectra;
        bit        main_held;
        bit        zoom_held;
        int        held_points;
        int        old_points;
        int        new_points;
        int        decimation;
        int        half;
        int        hits;
        int        golden;
        bit [31:0] value;
        int        base;
        int        rise;
        int        fall;
        int        finished;
        bit        answer_high [32];
        bit        answer_after;
        bit        held;
        bit        took_new;
        bit [11:0] target;
        bit [31:0] old_value;
        bit [31:0] new_value;
        string     what;

        source_gap_percent = 0;
        sink_ready_percent = 100;

        // main and zoom views alike, one record for each bit length of R - 1
        // The CIC output window is selected by that length, so every selection
        // of both views is compared, on the I path and then on the Q path. Ten
        // spectra a record fill the halfband.
        for (int path = 0; path < 2; path++) begin
            set_phase(path == 0 ? "main and zoom planes alike on the I path, R of every bit length"
                                : "main and zoom planes alike on the Q path, R of every bit length");
            record_events = event_count[EVENT_RECORD];
            for (int length = 0; length <= 10; length++) begin
                half = length == 0 ? 0 : 1 << (length - 1);
                decimation = length == 0 ? 1 : half + 1 + random_below(STREAM_TEST, half);
                record = add_alike_record(path == 1, decimation,
                                          level_word(-50 + random_below(STREAM_TEST, 300), 8 + random_below(STREAM_TEST, 16)),
                                          20 * decimation + random_below(STREAM_TEST, 2 * decimation));
                write_record_settings(record);
                job = make_job(record, 0, 1'b1);
                wait_job_first_accept(job, longint'(READY_BOUND) + 4000, $sformatf("alike record at R %0d", decimation));
                wait_core_cycles(8);
                check_record_status($sformatf("alike record at R %0d", decimation));
                wait_job_done(job, record_bound(record), $sformatf("alike record at R %0d", decimation));
                wait_events(EVENT_RECORD, record_events + length + 1, 4000, $sformatf("alike record at R %0d", decimation));
            end
            readout(2'b11, "alike records");
            take_plane("main plane of the alike records");
            hits = plane_hits();
            if (hits != 11 * 10 * 256)
                fail($sformatf("main plane holds %0d hits after 11 records of ten spectra, expected %0d", hits, 11 * 10 * 256));
            if (plane_rows_used() < 16)
                fail($sformatf("alike records reached only %0d rows, too few for the plane comparison", plane_rows_used()));
            golden = save_golden();
            take_plane("zoom plane of the alike records");
            check_plane("zoom plane against the main plane", PLANE_GOLDEN, golden);
        end

        // R written in mid-record, both views at R 1024
        set_phase("decimation written in mid-record");
        record = add_record(32'h3, 32'h3FF, 32'h3FF, 32'h2468_ACE1, level_word(-400, 8), level_word(-400, 8), 3000);
        probe  = add_record(32'h3, 32'h0, 32'h0, 32'h2468_ACE1, level_word(-400, 8), level_word(-400, 8), 8);
        record_events = event_count[EVENT_RECORD];
        write_record_settings(record);
        job = make_job(record, 0, 1'b1);
        while (job_first_accept[job] < 0 || source_index < 500)
            @(posedge clk_core);
        apb_write(ADDRESS_MAIN_DECIMATION, 32'h0);
        apb_write(ADDRESS_ZOOM_DECIMATION, 32'h0);
        check_record_status("record at R 1024");
        wait_job_done(job, record_bound(record), "record at R 1024");
        wait_events(EVENT_RECORD, record_events + 1, 4000, "record at R 1024");
        apb_read(ADDRESS_STATUS, value);
        if (value[3:0] !== 4'b0001)
            fail($sformatf("STATUS reads 0x%08h after the record-done event, expected bits [3:0] 0001", value));
        if (job_stalls[job] != 0)
            fail($sformatf("record at R 1024 stalled for %0d cycles after R 1 was written in mid-record", job_stalls[job]));
        readout(2'b11, "record at R 1024");
        take_plane("main plane at R 1024");
        if (plane_hits() != 256)
            fail($sformatf("main plane holds %0d hits after 3000 samples at R 1024, expected 256", plane_hits()));
        take_plane("zoom plane at R 1024");
        if (plane_hits() != 256)
            fail($sformatf("zoom plane holds %0d hits after 3000 samples at R 1024, expected 256", plane_hits()));
        job = make_job(probe, 0, 1'b1);
        wait_job_done(job, record_bound(probe), "next record at R 1");
        wait_events(EVENT_RECORD, record_events + 2, 4000, "next record at R 1");
        readout(2'b11, "next record at R 1");
        take_plane("main plane at R 1");
        if (plane_hits() != 1024)
            fail($sformatf("main plane holds %0d hits after 8 samples at R 1, expected 1024", plane_hits()));
        take_plane("zoom plane at R 1");
        if (plane_hits() != 1024)
            fail($sformatf("zoom plane holds %0d hits after 8 samples at R 1, expected 1024", plane_hits()));

        // back-to-back writes around the fetch, clk_core phase in 1 ns steps
        record = add_record(32'h3, 32'h0FF, 32'h0FF, 32'h1357_9BDF, level_word(-300, 6), level_word(-300, 6), 1536);
        held_points = 0;
        old_points = 0;
        new_points = 0;
        for (int step = 0; step < 12; step++) begin
            set_phase($sformatf("back-to-back writes, clk_core phase step %0d ns", step));
            if (step > 0)
                shift_core_phase(1.0);
            for (int offset = 0; offset < sweep_offsets; offset++) begin
                record_events = event_count[EVENT_RECORD];
                write_record_settings(record);
                apb_acquire();
                @(posedge pclk);
                job = make_job(record, 0, 1'b0);
                repeat (offset)
                    @(posedge pclk);
                burst_write[0]   = 1'b1;
                burst_address[0] = ADDRESS_MAIN_DECIMATION;
                burst_data[0]    = 32'h100;
                burst_strobe[0]  = 4'hF;
                burst_write[1]   = 1'b1;
                burst_address[1] = ADDRESS_ZOOM_DECIMATION;
                burst_data[1]    = 32'h100;
                burst_strobe[1]  = 4'hF;
                apb_burst(2, 1'b0, EXPECT_OK);
                main_held = burst_waits[0] > 0;
                zoom_held = burst_waits[1] > 0;
                apb_release();
                wait_job_done(job, 12000, "record around back-to-back writes");
                if (job_stalls[job] != 0)
                    fail($sformatf("record at R 256 or 257 stalled for %0d cycles", job_stalls[job]));
                wait_events(EVENT_RECORD, record_events + 1, 4000, "record around back-to-back writes");
                readout(2'b11, "back-to-back writes");
                take_plane("main plane");
                main_spectra = plane_hits();
                take_plane("zoom plane");
                zoom_spectra = plane_hits();
                if (main_spectra % 256 != 0 || (main_spectra / 256 != 3 && main_spectra / 256 != 2))
                    fail($sformatf("offset %0d: main view took a decimation that was never written (%0d hits, expected 768 for 0x0FF or 512 for 0x100)",
                                   offset, main_spectra));
                if (zoom_spectra % 256 != 0 || (zoom_spectra / 256 != 3 && zoom_spectra / 256 != 2))
                    fail($sformatf("offset %0d: zoom view took a decimation that was never written (%0d hits, expected 768 for 0x0FF or 512 for 0x100)",
                                   offset, zoom_spectra));
                if (main_held && main_spectra != 768)
                    fail($sformatf("offset %0d: MAIN_DECIMATION write held by a fetch reached that fetch", offset));
                if (zoom_held && zoom_spectra != 768)
                    fail($sformatf("offset %0d: ZOOM_DECIMATION write held by a fetch reached that fetch", offset));
                if (main_held || zoom_held)
                    held_points++;
                if (main_spectra == 768 && zoom_spectra == 768)
                    old_points++;
                if (main_spectra == 512 && zoom_spectra == 512)
                    new_points++;
            end
        end
        $display("   back-to-back sweep: %0d points with a held write, %0d with both old, %0d with both new",
                 held_points, old_points, new_points);
        if (held_points == 0)
            fail("no back-to-back write met a settings fetch, so the sweep did not cover one");
        if (old_points == 0 || new_points == 0)
            fail("the sweep did not reach both sides of the settings fetch");

        // setting write swept over the fetch answer
        // Two records per clk_core phase poll STATUS at alternate pclk edges to
        // find the edges at which STATUS[3] rises and falls. The same record is
        // then presented at the same point of the 60 ns pattern of the two
        // clocks, and one setting write ends its setup phase at each edge
        // around the answer. The old and the new value differ in pacing, so the
        // record port shows which one the fetch copied.
        held_points = 0;
        old_points = 0;
        new_points = 0;
        for (int phase = 0; phase < answer_phases; phase++) begin
            if (phase > 0)
                shift_core_phase(1.0);
            if (phase % 2 == 0) begin
                record = add_record(32'h1, 32'h0C7, 32'h0C7, 32'h1357_9BDF, level_word(-300, 6), level_word(-300, 6), 12);
                target = ADDRESS_MAIN_DECIMATION;
                old_value = 32'h0C7;
                new_value = 32'h0;
            end else begin
                record = add_record(32'h0, 32'h0, 32'h0, 32'h1357_9BDF, level_word(-300, 6), level_word(-300, 6), 12);
                target = ADDRESS_CONTROL;
                old_value = 32'h0;
                new_value = 32'h1;
            end
            set_phase($sformatf("setting write of 0x%03h swept over the fetch answer, clk_core phase step %0d", target, phase));
            write_record_settings(record);

            // answer edges
            for (int pass = 0; pass < 2; pass++) begin
                record_events = event_count[EVENT_RECORD];
                apb_acquire();
                align_pclk_pattern(base);
                job = make_job(record, 0, 1'b0);
                if (pass == 1) begin
                    @(posedge pclk);
                    #1;
                end
                for (int i = 0; i < 16; i++) begin
                    burst_write[i]   = 1'b0;
                    burst_address[i] = ADDRESS_STATUS;
                end
                apb_burst(16, 1'b1, EXPECT_OK);
                apb_release();
                for (int i = 0; i < 16; i++)
                    answer_high[pass + 2 * i] = burst_read[i][3];
                wait_job_done(job, 4000, "record polling STATUS");
                wait_events(EVENT_RECORD, record_events + 1, 4000, "record polling STATUS");
                if (job_stalls[job] != 0)
                    fail("record with the old setting paused the port, so the outcomes cannot be told apart");
            end
            rise = -1;
            fall = -1;
            for (int m = 0; m < 32; m++) begin
                if (rise < 0 && answer_high[m])
                    rise = m;
                else if (rise >= 0 && fall < 0 && !answer_high[m])
                    fall = m;
            end
            if (rise < 3 || fall < 0 || fall > 30) begin
                fail($sformatf("STATUS[3] rose at pclk edge %0d and fell at edge %0d after the record was presented, outside the sweep", rise, fall));
                continue;
            end
            $display("   STATUS[3] high after pclk edges %0d to %0d from the record's presentation", rise, fall - 1);

            // one write per edge, from two edges before the answer to one after its fall
            for (int m = rise - 2; m <= fall + 1; m++) begin
                what = $sformatf("write of 0x%03h ending its setup phase at the answer's edge %s", target, signed_text(m - rise));
                record_events = event_count[EVENT_RECORD];
                apb_acquire();
                align_pclk_pattern(base);
                job = make_job(record, 0, 1'b0);
                repeat (m - 1)
                    @(posedge pclk);
                if (m > 1)
                    #1;
                burst_write[0]   = 1'b1;
                burst_address[0] = target;
                burst_data[0]    = new_value;
                burst_strobe[0]  = 4'hF;
                burst_write[1]   = 1'b0;
                burst_address[1] = ADDRESS_STATUS;
                apb_burst(2, 1'b1, EXPECT_OK);
                apb_release();
                held = burst_waits[0] > 0;
                finished = burst_end_edge[0] - base;
                answer_after = burst_read[1][3];
                wait_job_done(job, 8000, what);
                wait_events(EVENT_RECORD, record_events + 1, 4000, what);
                took_new = job_stalls[job] != 0;

                // held exactly while the answer is high on either side of the edge
                if (!held && (answer_high[m - 1] || answer_high[m]))
                    fail($sformatf("%s completed with no wait state while STATUS[3] was high", what));
                if (held && !answer_high[m - 1] && !answer_high[m])
                    fail($sformatf("%s was held with STATUS[3] low", what));
                if (held && (answer_after || finished <= fall))
                    fail($sformatf("%s completed at edge %s, before the answer fell at edge %s", what, signed_text(finished - rise), signed_text(fall - rise)));
                if (took_new != (!held && m < rise))
                    fail($sformatf("%s (%0d wait states, taken at edge %s): the record ran with the %s value", what,
                                   burst_waits[0], signed_text(finished - rise), took_new ? "new" : "old"));
                check_register(target, new_value, what);
                apb_write(target, old_value);
                if (held)
                    held_points++;
                if (took_new)
                    new_points++;
                else
                    old_points++;
            end
        end
        $display("   answer sweep: %0d held writes, %0d records with the new value, %0d with the old", held_points, new_points, old_points);
        if (answer_phases > 0 && (held_points == 0 || new_points == 0))
            fail("the answer sweep did not reach both sides of the answer");
        clear_planes("after the answer sweep");
    endtask

    function automatic string signed_text(int value);
        return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
    endfunction

    // Waits for a pclk edge at a fixed point of the 60 ns pattern of pclk and
    // clk_core, and returns 1 ns after it.
    task automatic align_pclk_pattern(output int base);
        @(posedge pclk);
        while (pclk_count % 3 != 0)
            @(posedge pclk);
        base = pclk_count;
        #1;
    endtask

    // =========================================================================
    // Core reset
    // =========================================================================

    task automatic test_reset_core();
        int        record;
        int        probe;
        int        job;
        int        last_job;
        int        record_events;
        int        events_before [5];
        int        done_delay;
        int        before_side;
        int        after_side;
        longint    start;
        bit [31:0] junk [6];

        source_gap_percent = 0;
        sink_ready_percent = 100;

        // either view disabled, record presented in the first cycle after release
        for (int view = 0; view < 2; view++) begin
            set_phase(view == 0 ? "rst_core_n with the zoom view disabled" : "rst_core_n with the main view disabled");
            record = add_record(view == 0 ? 32'h1 : 32'h2, 32'h1FF, 32'h1FF, 32'h3C3C_3C3C,
                                level_word(100, 4), level_word(100, 4), 1100);
            write_record_settings(record);
            record_events = event_count[EVENT_RECORD];
            #(3.1);
            rst_core_n = 1'b0;
            #(RESET_MINIMUM_NS + 5.0 * view);
            rst_core_n = 1'b1;
            job = make_job(record, 0, 1'b1);
            wait_job_done(job, longint'(READY_BOUND) + record_bound(record), "record after rst_core_n");
            $display("   first sample taken %0d cycles after rst_core_n", job_first_accept[job] - core_release_cycle);
            if (job_first_accept[job] - core_release_cycle > longint'(READY_BOUND))
                fail($sformatf("rec_tready rose %0d cycles after rst_core_n, expected within %0d",
                               job_first_accept[job] - core_release_cycle, READY_BOUND));
            if (job_stalls[job] != 0)
                fail($sformatf("record at R 512 with one view stalled for %0d cycles", job_stalls[job]));
            wait_events(EVENT_RECORD, record_events + 1, 4000, "record after rst_core_n");
        end
        clear_planes("after the records with one view");

        // first cycle after release with a case record
        set_phase("rst_core_n, zoom_off presented in the first cycle after release");
        write_record_settings(case_first_record[CASE_ZOOM_OFF]);
        record_events = event_count[EVENT_RECORD];
        rst_core_n = 1'b0;
        #(RESET_MINIMUM_NS);
        rst_core_n = 1'b1;
        job = make_job(case_first_record[CASE_ZOOM_OFF], 0, 1'b1);
        finish_case(CASE_ZOOM_OFF, job, record_events);
        readout(2'b11, "zoom_off after rst_core_n");
        compare_case(CASE_ZOOM_OFF, "zoom_off after rst_core_n");

        // mid-record after one and after two setting writes
        for (int writes = 1; writes <= 2; writes++) begin
            set_phase($sformatf("rst_core_n in mid-record after %0d setting writes", writes));
            for (int i = 0; i < 6; i++)
                junk[i] = record_setting(case_first_record[CASE_MID_RECORD], i);
            if (writes == 1) begin
                junk[4] = level_word(-1000, 3);
            end else begin
                junk[1] = 32'h005;
                junk[3] = 32'h7777_1111;
            end
            record = add_record(junk[0], junk[1], junk[2], junk[3], junk[4], junk[5], 800);
            write_record_settings(record);
            record_events = event_count[EVENT_RECORD];
            job = make_job(record, 0, 1'b1);
            wait_job_first_accept(job, 2000, "record before rst_core_n");
            wait_core_cycles(50);
            if (writes == 1) begin
                apb_write(ADDRESS_MAIN_LEVEL, record_setting(case_first_record[CASE_MID_RECORD], 4));
            end else begin
                apb_write(ADDRESS_MAIN_DECIMATION, record_setting(case_first_record[CASE_MID_RECORD], 1));
                apb_write(ADDRESS_ZOOM_FREQUENCY, record_setting(case_first_record[CASE_MID_RECORD], 3));
            end
            wait_core_cycles(20);
            if (job_done[job])
                fail("record ended before the reset could hit it");
            pulse_core_reset(RESET_MINIMUM_NS + 20.0);
            if (!job_aborted[job])
                fail("source did not drop the record at rst_core_n");
            wait_core_ready("after rst_core_n in mid-record");
            wait_core_cycles(1500);
            if (event_count[EVENT_RECORD] != record_events)
                fail("record abandoned by rst_core_n raised its record-done event");
            check_settings("settings kept over rst_core_n");
            check_register(ADDRESS_COMMAND, 32'h0, "after rst_core_n");
            job = make_job(case_first_record[CASE_MID_RECORD], 0, 1'b1);
            continue_case(CASE_MID_RECORD, 0, job, -1, last_job);
            finish_case(CASE_MID_RECORD, last_job, record_events);
            readout(2'b11, "mid_record after rst_core_n");
            if (event_count[EVENT_RECORD] != record_events + 3)
                fail($sformatf("%0d record-done events for 3 records after rst_core_n", event_count[EVENT_RECORD] - record_events));
            compare_case(CASE_MID_RECORD, "mid_record after rst_core_n");
        end

        // during a readout
        set_phase("rst_core_n during a readout");
        run_case_without_readout(CASE_RANDOM);
        for (int b = 0; b < 5; b++)
            events_before[b] = event_count[b];
        apb_write(ADDRESS_COMMAND, 32'h3);
        wait_beats(700, readout_limit(1), "readout before rst_core_n");
        pulse_core_reset(RESET_MINIMUM_NS + 10.0);
        beat_queue.delete();
        wait_core_ready("after rst_core_n during a readout");
        wait_core_cycles(3000);
        if (event_count[EVENT_MAIN_READ] != events_before[EVENT_MAIN_READ] || event_count[EVENT_ZOOM_READ] != events_before[EVENT_ZOOM_READ])
            fail("readout cancelled by rst_core_n raised a done event");
        if (beat_queue.size() != 0)
            fail($sformatf("%0d readout beats after rst_core_n cancelled the readout", beat_queue.size()));
        check_register(ADDRESS_COMMAND, 32'h0, "readouts cancelled by rst_core_n");
        readout_zero(2'b11, "planes after rst_core_n");

        // with commands pending during a record
        set_phase("rst_core_n with commands pending");
        record = add_record(32'h1, 32'h1FF, 32'h0, 32'h0, level_word(0, 8), level_word(0, 8), 3000);
        write_record_settings(record);
        for (int b = 0; b < 5; b++)
            events_before[b] = event_count[b];
        job = make_job(record, 0, 1'b1);
        wait_job_first_accept(job, 2000, "record with commands pending");
        apb_write(ADDRESS_COMMAND, 32'hF);
        check_register(ADDRESS_COMMAND, 32'hF, "commands pending during a record");
        pulse_core_reset(RESET_MINIMUM_NS);
        wait_core_ready("after rst_core_n with commands pending");
        check_register(ADDRESS_COMMAND, 32'h0, "commands cancelled by rst_core_n");
        wait_core_cycles(4000);
        for (int b = 0; b < 5; b++)
            if (event_count[b] != events_before[b])
                fail($sformatf("IRQ_STATUS[%0d] raised after rst_core_n cancelled the record and the commands", b));
        if (beat_queue.size() != 0)
            fail("a cancelled readout streamed after rst_core_n");

        // during a clear
        set_phase("rst_core_n during a clear");
        events_before[EVENT_MAIN_CLEAR] = event_count[EVENT_MAIN_CLEAR];
        apb_write(ADDRESS_COMMAND, 32'h4);
        wait_core_cycles(200);
        pulse_core_reset(RESET_MINIMUM_NS);
        wait_core_ready("after rst_core_n during a clear");
        wait_core_cycles(1500);
        if (event_count[EVENT_MAIN_CLEAR] != events_before[EVENT_MAIN_CLEAR])
            fail("clear cancelled by rst_core_n raised its done event");
        check_register(ADDRESS_COMMAND, 32'h0, "clear cancelled by rst_core_n");

        // swept over a settings fetch
        set_phase("rst_core_n swept over a settings fetch");
        record = add_record(32'h1, 32'h3FF, 32'h3FF, 32'h0BAD_F00D, level_word(0, 8), level_word(0, 8), 4096);
        probe  = add_record(32'h1, 32'h3FF, 32'h3FF, 32'h0BAD_F00D, level_word(0, 8), level_word(0, 8), 64);
        write_record_settings(record);
        before_side = 0;
        after_side = 0;
        for (int delay = 0; delay < fetch_sweep_cycles; delay++) begin
            record_events = event_count[EVENT_RECORD];
            job = make_job(record, 0, 1'b1);
            while (job_presented[job] < 0)
                @(posedge clk_core);
            repeat (delay)
                @(posedge clk_core);
            #(2.3);
            pulse_core_reset(RESET_MINIMUM_NS);
            if (job_done[job])
                fail($sformatf("delay %0d: record ended before the reset", delay));
            if (job_first_accept[job] >= 0)
                after_side++;
            else
                before_side++;
            wait_core_ready($sformatf("fetch sweep delay %0d", delay));
            job = make_job(probe, 0, 1'b1);
            wait_job_done(job, longint'(READY_BOUND) + 2000, $sformatf("probe record after fetch sweep delay %0d", delay));
            if (job_stalls[job] != 0)
                fail($sformatf("delay %0d: record after the reset stalled, so it did not run with the kept settings", delay));
            wait_events(EVENT_RECORD, record_events + 1, 4000, $sformatf("probe record after fetch sweep delay %0d", delay));
            wait_core_cycles(40);
            if (event_count[EVENT_RECORD] != record_events + 1)
                fail($sformatf("delay %0d: the abandoned record raised a record-done event", delay));
        end
        check_register(ADDRESS_COMMAND, 32'h0, "after the fetch sweep");
        $display("   fetch sweep: %0d resets before the first sample was taken, %0d after", before_side, after_side);
        if (before_side == 0 || after_side == 0)
            fail("rst_core_n fetch sweep did not reach both sides of the fetch");

        // swept over a command request
        set_phase("rst_core_n swept over a command request");
        for (int delay = 0; delay < command_sweep_cycles; delay++) begin
            events_before[EVENT_MAIN_CLEAR] = event_count[EVENT_MAIN_CLEAR];
            apb_write(ADDRESS_COMMAND, 32'h4);
            repeat (delay)
                @(posedge clk_core);
            #(1.7);
            pulse_core_reset(RESET_MINIMUM_NS);
            wait_core_ready($sformatf("command sweep delay %0d", delay));
            wait_core_cycles(CLEAR_CYCLES + 100);
            if (event_count[EVENT_MAIN_CLEAR] != events_before[EVENT_MAIN_CLEAR])
                fail($sformatf("delay %0d: clear cancelled by rst_core_n raised its done event", delay));
            check_register(ADDRESS_COMMAND, 32'h0, $sformatf("command sweep delay %0d", delay));
        end

        // swept over a done event
        set_phase("rst_core_n swept over a done event");
        monitor_enabled = 1'b0;
        apb_write(ADDRESS_COMMAND, 32'h4);
        start = core_cycle;
        while (!irq)
            @(posedge clk_core);
        done_delay = int'(core_cycle - start);
        $display("   main clear done %0d cycles after its command", done_delay);
        monitor_enabled = 1'b1;
        wait_events(EVENT_MAIN_CLEAR, event_count[EVENT_MAIN_CLEAR] + 1, 1000, "calibration clear");
        before_side = 0;
        after_side = 0;
        for (int delay = done_delay - 16; delay < done_delay + 4; delay++) begin
            events_before[EVENT_MAIN_CLEAR] = event_count[EVENT_MAIN_CLEAR];
            apb_write(ADDRESS_COMMAND, 32'h4);
            repeat (delay)
                @(posedge clk_core);
            #(4.1);
            pulse_core_reset(RESET_MINIMUM_NS);
            wait_core_ready($sformatf("done sweep delay %0d", delay));
            wait_core_cycles(200);
            if (event_count[EVENT_MAIN_CLEAR] == events_before[EVENT_MAIN_CLEAR])
                before_side++;
            else
                after_side++;
            if (event_count[EVENT_MAIN_CLEAR] > events_before[EVENT_MAIN_CLEAR] + 1)
                fail($sformatf("delay %0d: one clear raised %0d done events", delay, event_count[EVENT_MAIN_CLEAR] - events_before[EVENT_MAIN_CLEAR]));
            check_register(ADDRESS_COMMAND, 32'h0, $sformatf("done sweep delay %0d", delay));
            events_before[EVENT_MAIN_CLEAR] = event_count[EVENT_MAIN_CLEAR];
            apb_write(ADDRESS_COMMAND, 32'h4);
            wait_events(EVENT_MAIN_CLEAR, events_before[EVENT_MAIN_CLEAR] + 1, 2000, $sformatf("clear after done sweep delay %0d", delay));
            wait_core_cycles(100);
            if (event_count[EVENT_MAIN_CLEAR] != events_before[EVENT_MAIN_CLEAR] + 1)
                fail($sformatf("delay %0d: a later clear raised %0d done events", delay, event_count[EVENT_MAIN_CLEAR] - events_before[EVENT_MAIN_CLEAR]));
        end
        $display("   done sweep: %0d clears cancelled, %0d finished", before_side, after_side);
        if (before_side == 0 || after_side == 0)
            fail("rst_core_n done sweep did not reach both sides of the done event");

        set_phase("mid_record after the core reset sweeps");
        run_case(CASE_MID_RECORD, "mid_record after the sweeps");
    endtask

    // =========================================================================
    // Register reset
    // =========================================================================

    task automatic test_reset_apb();
        int        record;
        int        job;
        int        first_job;
        int        last_job;
        int        record_events;
        int        events_before [5];
        int        golden_fetched;
        int        golden_reset;
        int        outcome;
        int        reset_outcomes;
        int        fetched_outcomes;
        bit        fetched_seen;
        int        done_delay;
        int        before_side;
        int        after_side;
        int        streamed;
        longint    start;
        longint    reset_cycle;
        int        first;
        int        fill;
        int        golden_main;
        int        golden_zoom;
        int        ran;
        int        lost;
        int        main_state;
        int        zoom_state;
        bit        done;
        real       offset;
        string     what;
        bit [31:0] handover_command [3] = '{32'h4, 32'h2, 32'h8};

        source_gap_percent = 0;
        sink_ready_percent = 100;
        first = case_first_record[CASE_MID_RECORD];

        // mid-record after one and after two setting writes
        for (int writes = 1; writes <= 2; writes++) begin
            set_phase($sformatf("presetn in mid-record after %0d setting writes", writes));
            record_events = event_count[EVENT_RECORD];
            start_case(CASE_MID_RECORD, 0, first_job);
            wait_job_first_accept(first_job, 2000, "mid_record record 1");
            wait_core_cycles(40);
            apb_write(ADDRESS_CONTROL, record_setting(first + 1, 0));
            if (writes == 2)
                apb_write(ADDRESS_MAIN_DECIMATION, record_setting(first + 1, 1));
            apb_reset_restore(RESET_MINIMUM_NS + 20.0);
            for (int index = 0; index < 6; index++)
                check_register(12'(4 * index), SETTING_RESET[index], "setting after presetn");
            check_register(ADDRESS_COMMAND, 32'h0, "after presetn");
            if (job_done[first_job])
                fail("record ended before the presetn checks");
            write_record_settings(first + 1);
            job = make_job(first + 1, 0, 1'b1);
            continue_case(CASE_MID_RECORD, 1, job, -1, last_job);
            wait_job_done(last_job, 20000, "mid_record after presetn");
            wait_events(EVENT_RECORD, record_events + 3, 4000, "mid_record after presetn");
            readout(2'b11, "mid_record after presetn");
            if (event_count[EVENT_RECORD] != record_events + 3)
                fail($sformatf("%0d record-done events for 3 records", event_count[EVENT_RECORD] - record_events));
            compare_case(CASE_MID_RECORD, "mid_record with presetn in record 1");
        end

        // during a readout, with the zoom readout still pending
        set_phase("presetn during a readout");
        run_case_without_readout(CASE_RANDOM);
        for (int b = 0; b < 5; b++)
            events_before[b] = event_count[b];
        apb_write(ADDRESS_COMMAND, 32'h3);
        wait_beats(500, readout_limit(1), "readout before presetn");
        apb_reset_restore(RESET_MINIMUM_NS);
        wait_stream_idle(600, readout_limit(2), "readout after presetn");
        if (beat_queue.size() != PLANE_BEATS)
            fail($sformatf("readout running at presetn streamed %0d beats, expected one whole plane", beat_queue.size()));
        take_plane("main plane read through presetn");
        check_plane("main plane read through presetn", PLANE_EXPECTED, CASE_RANDOM * 2 * PLANE_BEATS);
        beat_queue.delete();
        if (event_count[EVENT_MAIN_READ] != events_before[EVENT_MAIN_READ] || event_count[EVENT_ZOOM_READ] != events_before[EVENT_ZOOM_READ])
            fail("readout finished after presetn raised a done event");
        check_register(ADDRESS_COMMAND, 32'h0, "commands after presetn");
        readout(2'b11, "planes after the presetn readout");
        take_plane("main plane after its readout");
        check_plane("main plane after its readout", PLANE_ZERO, 0);
        take_plane("zoom plane kept over presetn");
        check_plane("zoom plane kept over presetn", PLANE_EXPECTED, CASE_RANDOM * 2 * PLANE_BEATS + PLANE_BEATS);

        // with commands pending during a record
        set_phase("presetn with commands pending");
        record = add_record(32'h1, 32'h1FF, 32'h0, 32'h0, level_word(0, 8), level_word(0, 8), 2500);
        write_record_settings(record);
        for (int b = 0; b < 5; b++)
            events_before[b] = event_count[b];
        job = make_job(record, 0, 1'b1);
        wait_job_first_accept(job, 2000, "record with commands pending");
        apb_write(ADDRESS_COMMAND, 32'h3);
        apb_reset_restore(RESET_MINIMUM_NS);
        check_register(ADDRESS_COMMAND, 32'h0, "commands lost at presetn");
        wait_job_done(job, record_bound(record), "record through presetn");
        wait_events(EVENT_RECORD, events_before[EVENT_RECORD] + 1, 4000, "record through presetn");
        wait_core_cycles(5000);
        if (beat_queue.size() != 0)
            fail("a readout lost at presetn streamed after the record");
        for (int b = 1; b < 5; b++)
            if (event_count[b] != events_before[b])
                fail($sformatf("IRQ_STATUS[%0d] raised for a command lost at presetn", b));
        clear_planes("after the record through presetn");

        // record-done raised while presetn is held
        set_phase("record done during presetn");
        record = add_record(32'h0, 32'h0, 32'h0, 32'h0, SETTING_RESET[4], SETTING_RESET[5], 400);
        write_record_settings(record);
        events_before[EVENT_RECORD] = event_count[EVENT_RECORD];
        job = make_job(record, 0, 1'b1);
        while (job_first_accept[job] < 0 || source_index < 100)
            @(posedge clk_core);
        presetn = 1'b0;
        wait_core_cycles(700);
        if (!job_done[job])
            fail("record with both views disabled did not end during presetn");
        pulse_apb_reset(0.0, 1'b1, ADDRESS_IRQ_ENABLE, 32'h1F, EXPECT_OK);
        wait_core_cycles(200);
        check_register(ADDRESS_IRQ_STATUS, 32'h0, "record done raised during presetn");
        if (event_count[EVENT_RECORD] != events_before[EVENT_RECORD])
            fail("record-done event raised during presetn reached IRQ_STATUS");

        // golden planes for the presetn fetch sweep
        set_phase("presetn during a settings fetch");
        record = add_record(32'h1, 32'h1, 32'h2, 32'h1234_5678, level_word(300, 10), level_word(200, 12), 12);
        write_record_settings(record);
        record_events = event_count[EVENT_RECORD];
        job = make_job(record, 0, 1'b1);
        wait_job_done(job, record_bound(record), "golden record");
        wait_events(EVENT_RECORD, record_events + 1, 4000, "golden record");
        readout(2'b11, "golden with the written settings");
        take_plane("golden main");
        golden_fetched = save_golden();
        take_plane("golden zoom");
        void'(save_golden());
        apb_reset_restore(RESET_MINIMUM_NS);
        record_events = event_count[EVENT_RECORD];
        job = make_job(record, 0, 1'b1);
        job_main_span[job] = 2;
        job_zoom_span[job] = 2;
        wait_job_done(job, 8000, "golden record at reset values");
        wait_events(EVENT_RECORD, record_events + 1, 4000, "golden record at reset values");
        readout(2'b11, "golden with the reset values");
        take_plane("golden main at reset values");
        golden_reset = save_golden();
        take_plane("golden zoom at reset values");
        void'(save_golden());
        if (plane_mismatches(PLANE_GOLDEN, golden_fetched) == 0)
            fail("written settings and reset values give the same plane, so the fetch sweep cannot tell them apart");

        // presetn swept over a settings fetch
        reset_outcomes = 0;
        fetched_outcomes = 0;
        fetched_seen = 1'b0;
        for (int delay = 0; delay < apb_fetch_sweep_cycles; delay++) begin
            write_record_settings(record);
            record_events = event_count[EVENT_RECORD];
            job = make_job(record, 0, 1'b0);
            while (job_presented[job] < 0)
                @(posedge clk_core);
            repeat (delay)
                @(posedge clk_core);
            #(2.9);
            apb_reset_restore(RESET_MINIMUM_NS);
            wait_job_done(job, 8000, $sformatf("record in presetn fetch sweep delay %0d", delay));
            wait_events(EVENT_RECORD, record_events + 1, 4000, $sformatf("presetn fetch sweep delay %0d", delay));
            readout(2'b11, $sformatf("presetn fetch sweep delay %0d", delay));
            take_plane("main");
            outcome = 0;
            if (plane_mismatches(PLANE_GOLDEN, golden_fetched) == 0)
                outcome = 1;
            else if (plane_mismatches(PLANE_GOLDEN, golden_reset) == 0)
                outcome = 2;
            take_plane("zoom");
            if (outcome == 1 && plane_mismatches(PLANE_GOLDEN, golden_fetched + PLANE_BEATS) != 0)
                outcome = 0;
            if (outcome == 2 && plane_mismatches(PLANE_GOLDEN, golden_reset + PLANE_BEATS) != 0)
                outcome = 0;
            if (outcome == 0)
                fail($sformatf("delay %0d: record hit by presetn at its fetch ran with neither the written settings nor the reset values", delay));
            if (outcome == 1) begin
                fetched_outcomes++;
                fetched_seen = 1'b1;
            end
            if (outcome == 2) begin
                reset_outcomes++;
                if (fetched_seen)
                    fail($sformatf("delay %0d: a later presetn undid a fetch that an earlier one had left in effect", delay));
            end
        end
        $display("   presetn fetch sweep: %0d records at reset values, %0d with the written settings", reset_outcomes, fetched_outcomes);
        if (reset_outcomes == 0 || fetched_outcomes == 0)
            fail("presetn fetch sweep did not reach both sides of the fetch");

        // presetn swept over a readout request
        set_phase("presetn swept over a readout request");
        before_side = 0;
        after_side = 0;
        for (int delay = 0; delay < command_sweep_cycles; delay++) begin
            events_before[EVENT_MAIN_READ] = event_count[EVENT_MAIN_READ];
            beat_queue.delete();
            apb_write(ADDRESS_COMMAND, 32'h1);
            repeat (delay)
                @(posedge pclk);
            #(3.3);
            apb_reset_restore(RESET_MINIMUM_NS);
            wait_stream_idle(400, readout_limit(1), $sformatf("readout sweep delay %0d", delay));
            streamed = beat_queue.size();
            if (streamed == 0)
                before_side++;
            if (streamed == PLANE_BEATS)
                after_side++;
            if (streamed != 0 && streamed != PLANE_BEATS)
                fail($sformatf("delay %0d: readout hit by presetn streamed %0d beats", delay, streamed));
            if (event_count[EVENT_MAIN_READ] != events_before[EVENT_MAIN_READ])
                fail($sformatf("delay %0d: readout raised its done event after presetn", delay));
            check_register(ADDRESS_COMMAND, 32'h0, $sformatf("readout sweep delay %0d", delay));
            beat_queue.delete();
        end
        $display("   readout request sweep: %0d readouts lost, %0d streamed", before_side, after_side);
        if (before_side == 0 || after_side == 0)
            fail("presetn readout sweep did not reach both sides of the command crossing");

        // presetn swept over a readout done event
        set_phase("presetn swept over a readout done event");
        monitor_enabled = 1'b0;
        apb_write(ADDRESS_COMMAND, 32'h1);
        done_delay = 0;
        while (!irq) begin
            @(posedge pclk);
            done_delay++;
        end
        $display("   main readout done about %0d pclk cycles after its command", done_delay);
        monitor_enabled = 1'b1;
        wait_events(EVENT_MAIN_READ, event_count[EVENT_MAIN_READ] + 1, 1000, "calibration readout");
        beat_queue.delete();
        before_side = 0;
        after_side = 0;
        for (int delay = done_delay - 12; delay < done_delay + 3; delay++) begin
            events_before[EVENT_MAIN_READ] = event_count[EVENT_MAIN_READ];
            apb_write(ADDRESS_COMMAND, 32'h1);
            start = core_cycle;
            repeat (delay)
                @(posedge pclk);
            #(3.3);
            reset_cycle = core_cycle;
            if (irq_rise_cycle > start)
                after_side++;
            else
                before_side++;
            apb_reset_restore(RESET_MINIMUM_NS);
            wait_stream_idle(400, readout_limit(1), $sformatf("done sweep delay %0d", delay));
            if (beat_queue.size() != PLANE_BEATS)
                fail($sformatf("delay %0d: readout streamed %0d beats", delay, beat_queue.size()));
            beat_queue.delete();
            wait_core_cycles(100);
            if (event_count[EVENT_MAIN_READ] > events_before[EVENT_MAIN_READ] + 1)
                fail($sformatf("delay %0d: one readout raised %0d done events", delay, event_count[EVENT_MAIN_READ] - events_before[EVENT_MAIN_READ]));
            if (event_count[EVENT_MAIN_READ] == events_before[EVENT_MAIN_READ] + 1 && event_log_cycle[event_log_cycle.size() - 1] > reset_cycle)
                fail($sformatf("delay %0d: readout done event appeared after presetn", delay));
            check_register(ADDRESS_IRQ_STATUS, 32'h0, $sformatf("done sweep delay %0d", delay));
            check_register(ADDRESS_COMMAND, 32'h0, $sformatf("done sweep delay %0d", delay));
        end
        $display("   done sweep: presetn %0d times before irq rose, %0d times after", before_side, after_side);
        if (before_side == 0 || after_side == 0)
            fail("presetn done sweep did not reach both sides of the done event");

        // golden planes for the hand-over sweep
        set_phase("presetn swept over a command hand-over");
        clear_planes("before the hand-over sweep");
        fill = add_record(32'h3, 32'h0, 32'h0, 32'h2A5A_1C3F, level_word(250, 10), level_word(150, 12), 8);
        fill_planes(fill, "golden planes for the hand-over sweep");
        readout(2'b11, "golden planes for the hand-over sweep");
        take_plane("golden main");
        if (plane_hits() == 0)
            fail("hand-over record left the main plane empty");
        golden_main = save_golden();
        take_plane("golden zoom");
        if (plane_hits() == 0 || plane_mismatches(PLANE_GOLDEN, golden_main) == 0)
            fail("hand-over record left the zoom plane empty or equal to the main plane");
        golden_zoom = save_golden();

        // A command is lost or runs as written. A clear streams nothing, and
        // the plane it names is the only one that may change.
        foreach (handover_command[c]) begin
            ran = 0;
            lost = 0;
            for (int step = 0; step < handover_steps; step++) begin
                offset = 1.0 + (real'(step) + real'(c) / 3.0) * 78.0 / real'(handover_steps);

                // The write ends at a pclk edge. An offset on a multiple of the
                // pclk period moves by 0.5 ns, since presetn asserted or released
                // on a pclk edge has no defined outcome.
                if (offset - PCLK_PERIOD_NS * $floor(offset / PCLK_PERIOD_NS) < 0.25)
                    offset += 0.5;
                what = $sformatf("COMMAND 0x%0h, presetn %0.1f ns after the write", handover_command[c], offset);
                fill_planes(fill, what);
                for (int b = 0; b < 5; b++)
                    events_before[b] = event_count[b];
                apb_write(ADDRESS_COMMAND, handover_command[c]);
                wait_until(burst_end_time[0] + offset);
                apb_reset_restore(RESET_MINIMUM_NS);
                wait_stream_idle(CLEAR_CYCLES + 100, readout_limit(1), what);
                wait_core_cycles(50);

                // stream
                streamed = beat_queue.size();
                if (streamed == PLANE_BEATS) begin
                    take_plane({what, ", stream"});
                    if (plane_mismatches(PLANE_GOLDEN, golden_main) == 0)
                        fail($sformatf("%s: the command streamed the main plane", what));
                    else if (handover_command[c] != 32'h2)
                        fail($sformatf("%s: a clear streamed a plane", what));
                    else if (plane_mismatches(PLANE_GOLDEN, golden_zoom) != 0)
                        fail($sformatf("%s: the zoom readout streamed neither plane", what));
                end else if (streamed != 0) begin
                    fail($sformatf("%s: %0d beats streamed", what, streamed));
                    beat_queue.delete();
                end
                for (int b = 1; b < 5; b++)
                    if (event_count[b] != events_before[b])
                        fail($sformatf("%s: IRQ_STATUS[%0d] raised", what, b));
                check_register(ADDRESS_COMMAND, 32'h0, what);

                // planes kept or cleared
                readout(2'b11, what);
                take_plane({what, ", main plane"});
                main_state = plane_mismatches(PLANE_GOLDEN, golden_main) == 0 ? 1 : plane_mismatches(PLANE_ZERO, 0) == 0 ? 0 : 2;
                take_plane({what, ", zoom plane"});
                zoom_state = plane_mismatches(PLANE_GOLDEN, golden_zoom) == 0 ? 1 : plane_mismatches(PLANE_ZERO, 0) == 0 ? 0 : 2;
                case (handover_command[c])
                    32'h4:   done = main_state == 0;
                    32'h8:   done = zoom_state == 0;
                    default: done = streamed == PLANE_BEATS;
                endcase
                if (main_state != int'(!(handover_command[c] == 32'h4 && done)))
                    fail($sformatf("%s: main plane %s afterwards", what, plane_state_name(main_state)));
                if (zoom_state != int'(!(handover_command[c] != 32'h4 && done)))
                    fail($sformatf("%s: zoom plane %s afterwards", what, plane_state_name(zoom_state)));
                if (done)
                    ran++;
                else
                    lost++;
            end
            $display("   hand-over sweep of COMMAND 0x%0h: %0d lost, %0d run", handover_command[c], lost, ran);
            if (ran == 0 || lost == 0)
                fail($sformatf("presetn sweep over COMMAND 0x%0h did not reach both sides of the hand-over", handover_command[c]));
        end

        set_phase("mid_record after the register reset sweeps");
        run_case(CASE_MID_RECORD, "mid_record after the sweeps");
    endtask

    function automatic string plane_state_name(int state);
        case (state)
            0:       return "cleared";
            1:       return "kept";
            default: return "changed";
        endcase
    endfunction

    // Runs a short record over empty planes and waits for its record-done event.
    task automatic fill_planes(int record, string what);
        int job;
        int record_events;
        write_record_settings(record);
        record_events = event_count[EVENT_RECORD];
        job = make_job(record, 0, 1'b1);
        wait_job_done(job, record_bound(record), {what, ", filling record"});
        wait_events(EVENT_RECORD, record_events + 1, 4000, {what, ", filling record"});
    endtask

    // =========================================================================
    // Minimum resets from random states
    // =========================================================================

    bit traffic_stop = 1'b0;
    bit traffic_running = 1'b0;

    task automatic traffic();
        int        source_records [$];
        int        record;
        bit [31:0] status;
        traffic_running = 1'b1;
        for (int c = CASE_UNEQUAL_R; c < CASE_COUNT; c++)
            for (int k = 0; k < case_record_count[c]; k++)
                if (c != CASE_ZOOM_OFF && c != CASE_EDGE_BINS)
                    source_records.push_back(case_first_record[c] + k);
        while (!traffic_stop) begin
            case (random_below(STREAM_TEST, 6))
                0, 1: begin
                    if (source_idle()) begin
                        record = source_records[random_below(STREAM_TEST, source_records.size())];
                        apb_acquire();
                        for (int i = 0; i < 6; i++) begin
                            burst_write[i]   = 1'b1;
                            burst_address[i] = 12'(4 * i);
                            burst_data[i]    = record_setting(record, i);
                            burst_strobe[i]  = 4'hF;
                        end
                        apb_burst(6, 1'b0, EXPECT_ANY);
                        apb_release();
                        if (!traffic_stop && !apb_aborted)
                            void'(make_job(record, 0, 1'b1));
                    end
                end
                2: apb_write(ADDRESS_COMMAND, 32'(1 + random_below(STREAM_TEST, 15)), EXPECT_ANY);
                3: apb_read(ADDRESS_STATUS, status, EXPECT_ANY);
                4: sink_ready_percent = 30 + random_below(STREAM_TEST, 71);
                default: wait_pclk_cycles(1 + random_below(STREAM_TEST, 60));
            endcase
        end
        traffic_running = 1'b0;
    endtask

    task automatic test_reset_min();
        int        kind;
        int        record;
        int        job;
        int        record_events;
        real       start_delay;
        real       start;
        bit        core_hit;
        bit        apb_hit;
        bit        early_record;
        bit [31:0] value;
        longint    wait_start;
        string     kind_name [4] = '{"rst_core_n alone", "presetn alone", "both together", "both overlapping"};

        source_gap_percent = 10;
        sink_ready_percent = 80;
        record = add_record(32'h0, 32'h0, 32'h0, 32'h0, SETTING_RESET[4], SETTING_RESET[5], 32);

        for (int iteration = 0; iteration < reset_iterations; iteration++) begin
            kind = iteration % 4;
            core_hit = kind != 1;
            apb_hit = kind != 0;
            early_record = core_hit && (iteration / 4) % 2 == 0;
            set_phase($sformatf("80 ns reset %0d, %s", iteration, kind_name[kind]));

            // random traffic, then the reset at a random time
            traffic_stop = 1'b0;
            fork
                traffic();
            join_none
            start_delay = 2000.0 + real'(random_below(STREAM_TEST, 24000)) + real'(random_below(STREAM_TEST, 1000)) / 1000.0;
            #(start_delay);
            traffic_stop = 1'b1;
            flush_jobs();

            // A command written while rst_core_n is crossing to pclk has no
            // defined outcome, so the core alone is reset between transfers.
            if (!apb_hit)
                while (traffic_running)
                    @(posedge pclk);

            start = $realtime;
            case (kind)
                0: pulse_core_reset(RESET_MINIMUM_NS);
                1: begin
                    presetn = 1'b0;
                    apb_acquire();
                    wait_until(start + RESET_MINIMUM_NS);
                    presetn = 1'b1;
                end
                2: begin
                    presetn = 1'b0;
                    rst_core_n = 1'b0;
                    apb_acquire();
                    wait_until(start + RESET_MINIMUM_NS);
                    presetn = 1'b1;
                    rst_core_n = 1'b1;
                end
                default: begin
                    presetn = 1'b0;
                    apb_acquire();
                    wait_until(start + 30.0);
                    rst_core_n = 1'b0;
                    wait_until(start + RESET_MINIMUM_NS);
                    presetn = 1'b1;
                    fork
                        begin
                            wait_until(start + RESET_MINIMUM_NS + 30.0);
                            rst_core_n = 1'b1;
                        end
                    join_none
                end
            endcase

            // first accesses after the release
            if (apb_hit) begin
                first_access(1'b0, ADDRESS_CONTROL, 32'h0, EXPECT_OK);
                if (apb_last_read !== 32'h3)
                    fail($sformatf("CONTROL read in the first cycle after presetn gives 0x%08h", apb_last_read));
                apb_release();
            end
            if (early_record) begin
                if (kind == 3)
                    wait (rst_core_n);
                job = make_job(record, 0, 1'b1);
                job_main_span[job] = setting_shadow[0][0] ? span_of(setting_shadow[1]) : 0;
                job_zoom_span[job] = setting_shadow[0][1] ? span_of(setting_shadow[2]) : 0;
            end

            // recovery
            wait_start = core_cycle;
            while (traffic_running) begin
                @(posedge clk_core);
                if (core_cycle - wait_start > 20000)
                    abort_run("traffic did not stop after the reset");
            end
            if (apb_hit) begin
                for (int index = 0; index < 6; index++)
                    check_register(12'(4 * index), SETTING_RESET[index], "setting after presetn");
                apb_write(ADDRESS_IRQ_ENABLE, 32'h1F);
            end
            wait_start = core_cycle;
            while (source_job >= 0 || (early_record && !job_done[job])) begin
                @(posedge clk_core);
                if (core_cycle - wait_start > 30000)
                    abort_run("record port never finished after the reset");
            end
            wait_core_ready("after the reset");
            wait_start = core_cycle;
            forever begin
                apb_read(ADDRESS_STATUS, value);
                if (value[3:1] == 3'b000) begin
                    apb_read(ADDRESS_COMMAND, value);
                    if (value == 0)
                        break;
                end
                if (core_cycle - wait_start > 30000)
                    abort_run($sformatf("core stays busy after the reset (STATUS or COMMAND 0x%08h)", value));
                wait_pclk_cycles(20);
            end
            sink_ready_percent = 80;
            wait_stream_idle(400, readout_limit(2), "after the reset");
            beat_queue.delete();
            if (core_hit && !early_record)
                readout_zero(2'b11, "planes after rst_core_n");
            else
                clear_planes("after the reset");

            // the next record
            write_record_settings(record);
            record_events = event_count[EVENT_RECORD];
            job = make_job(record, 0, 1'b1);
            wait_job_done(job, longint'(READY_BOUND) + 2000, "record after the reset");
            wait_events(EVENT_RECORD, record_events + 1, 4000, "record after the reset");
        end

        set_phase("mid_record after the minimum resets");
        source_gap_percent = 0;
        run_case(CASE_MID_RECORD, "mid_record after the resets");
    endtask

    // =========================================================================
    // Core reset between a prefix and a case
    // =========================================================================

    // The prefix runs straight into the first record of the case, with no
    // TLAST between them, so the core sees one record. rst_core_n is asserted
    // while the case's first sample waits at the port, and the source keeps it
    // presented. After the bank clear the case must arrive as new records
    // whose planes match the model's, the abandoned record raising no event.
    task automatic reset_into_case(input int c, input int prefix, input bit at_pause, input string what);
        int     prefix_job;
        int     first_job;
        int     last_job;
        int     record_events;
        int     paused;
        longint start;

        record_events = event_count[EVENT_RECORD];
        write_record_settings(prefix);
        prefix_job = make_job(prefix, 0, 1'b1);
        job_chained[prefix_job] = 1'b1;
        first_job = make_job(case_first_record[c], 0, 1'b1);
        wait_job_first_accept(prefix_job, longint'(READY_BOUND) + 4000, {what, ", prefix"});
        write_record_settings(case_first_record[c]);

        // reset point
        source_keeps_sending = 1'b1;
        paused = 0;
        start = core_cycle;
        forever begin
            @(posedge clk_core);
            #3;
            if (job_first_accept[first_job] >= 0)
                abort_run($sformatf("%s: the sample after %0d prefix samples was taken after %0d cycles, before the reset", what,
                                    record_length(prefix), paused));
            if (core_cycle - start > record_bound(prefix))
                abort_run({what, ": prefix not taken"});
            if (job_done[prefix_job])
                paused++;
            if (job_done[prefix_job] && (!at_pause || paused >= 40))
                break;
        end
        if (!at_pause && job_stalls[prefix_job] != 0)
            fail($sformatf("%s: prefix at 2R %0d and %0d stalled for %0d cycles", what,
                           job_main_span[prefix_job], job_zoom_span[prefix_job], job_stalls[prefix_job]));
        $display("   %s: rst_core_n after %0d samples at 2R %0d and %0d, next sample waiting %0d cycles", what,
                 record_length(prefix), job_main_span[prefix_job], job_zoom_span[prefix_job], paused);
        pulse_core_reset(RESET_MINIMUM_NS);
        source_keeps_sending = 1'b0;
        job_aborted[prefix_job] = 1'b1;

        // samples sent on form a new record
        wait_job_first_accept(first_job, longint'(READY_BOUND), {what, ", held sample after the bank clear"});
        $display("   %s: held sample taken %0d cycles after rst_core_n", what, job_first_accept[first_job] - core_release_cycle);
        wait_core_cycles(8);
        check_record_status({what, ", new record"});
        continue_case(c, 0, first_job, -1, last_job);
        finish_case(c, last_job, record_events);
        readout(2'b11, what);
        if (event_count[EVENT_RECORD] != record_events + case_record_count[c])
            fail($sformatf("%s: %0d record-done events for the abandoned record and %0d new ones", what,
                           event_count[EVENT_RECORD] - record_events, case_record_count[c]));
        compare_case(c, what);
        check_pacing(first_job, last_job, what);
    endtask

    // Each view's halfband takes every second CIC output, so its phase is one
    // when the record has given it an odd number of CIC outputs, floor(n / R).
    task automatic test_reset_record();
        int first;
        int prefix;

        source_gap_percent = 0;
        sink_ready_percent = 100;

        // 41 samples at R 1 and 8 give 41 and 5 CIC outputs. The 42nd sample
        // completes a main decimated sample after the credit has run out, so it
        // waits at the port.
        set_phase("rst_core_n after an odd sample count at a pause, unequal_r sent on");
        first = case_first_record[CASE_UNEQUAL_R];
        prefix = add_record(record_setting(first, 0), record_setting(first, 1), record_setting(first, 2),
                            record_setting(first, 3), record_setting(first, 4), record_setting(first, 5), 41);
        reset_into_case(CASE_UNEQUAL_R, prefix, 1'b1, "unequal_r after rst_core_n");

        // 290 samples at R 150 and 200 give one CIC output in each view, while
        // the port takes a sample every cycle. The case's settings are written
        // during the prefix and fetched after the reset.
        set_phase("rst_core_n after an even sample count in full flow, mid_record sent on");
        prefix = add_record(32'h3, 32'd149, 32'd199, 32'h1F2E_3D4C, level_word(-200, 10), level_word(-150, 12), 290);
        reset_into_case(CASE_MID_RECORD, prefix, 1'b0, "mid_record after rst_core_n");
    endtask

    // =========================================================================
    // Main
    // =========================================================================

    initial begin : main
        int hash;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        hash = 17;
        for (int i = 0; i < test_name.len(); i++)
            hash = hash * 31 + int'(test_name[i]);
        if (!$value$plusargs("seed=%d", seed))
            seed = hash & 32'hFFFF;
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 12.0;
        if (!$value$plusargs("cases=%s", case_folder))
            case_folder = "tests/cases";
        case (test_name)
            "cases":    duty_percent = 33;
            "commands": duty_percent = 67;
            default:    duty_percent = 50;
        endcase
        void'($value$plusargs("duty=%d", duty_percent));
        case (test_name)
            "workload":       watchdog_us = 1500;
            "cases":          watchdog_us = 6000;
            "settings_sweep": watchdog_us = 8000;
            "reset_apb":      watchdog_us = 12000;
            default:          watchdog_us = 5000;
        endcase
        void'($value$plusargs("watchdog_us=%d", watchdog_us));
        void'($value$plusargs("fetch_sweep=%d", fetch_sweep_cycles));
        void'($value$plusargs("apb_fetch_sweep=%d", apb_fetch_sweep_cycles));
        void'($value$plusargs("command_sweep=%d", command_sweep_cycles));
        void'($value$plusargs("handover_steps=%d", handover_steps));
        void'($value$plusargs("answer_phases=%d", answer_phases));
        void'($value$plusargs("sweep_offsets=%d", sweep_offsets));
        void'($value$plusargs("reset_iterations=%d", reset_iterations));
        void'($value$plusargs("gap_percent=%d", gap_override));

        for (int stream = 0; stream < 4; stream++)
            random_state[stream] = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101 + 32'(stream) * 32'h2545_F491) | 32'h1;
        core_high_ns  = core_period_ns * real'(duty_percent) / 100.0;
        core_low_ns   = core_period_ns - core_high_ns;
        core_phase_ns = 0.7 + real'(seed % 97) * 0.113;

        rst_core_n   = 1'b0;
        presetn      = 1'b0;
        rec_tdata    = 16'h0;
        rec_tvalid   = 1'b0;
        rec_tlast    = 1'b0;
        plane_tready = 1'b0;
        paddr        = 12'h0;
        psel         = 1'b0;
        penable      = 1'b0;
        pwrite       = 1'b0;
        pwdata       = 32'h0;
        pstrb        = 4'h0;
        pprot        = 3'h0;
        scan_en      = 1'b0;
        test_mode    = 1'b0;
        scan_in      = 8'h0;
        $display("-- run %s, seed %0d, clk_core %0.2f ns with %0.2f ns high, phase %0.3f ns",
                 test_name, seed, core_period_ns, core_high_ns, core_phase_ns);
        arguments_ready = 1'b1;

        load_cases();
        power_up();
        case (test_name)
            "workload":       test_workload();
            "cases":          test_cases();
            "commands":       test_commands();
            "registers":      test_registers();
            "settings_sweep": test_settings_sweep();
            "reset_core":     test_reset_core();
            "reset_apb":      test_reset_apb();
            "reset_min":      test_reset_min();
            "reset_record":   test_reset_record();
            default:          fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
