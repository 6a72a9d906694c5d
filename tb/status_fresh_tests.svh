// ----------------------------------------------------------------------------
// status_fresh_tests.svh    Status reads after a ring reset
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Case settings
    // ------------------------------------------------------------------------

    localparam int  FRESH_CYCLES      = 12;
    localparam int  FRESH_LENGTHS [2] = '{19, 8};
    localparam int  FRESH_FIRST_READ  = 4;
    localparam int  FRESH_LAST_READ   = 16;

    // The line starts at one of six half periods of ring_clk, which cover
    // the three periods of a snapshot's round, and the reset falls at one of
    // these offsets after the counters move, in ns and in ring_clk periods.
    localparam int  FRESH_PHASES      = 6;
    localparam real FRESH_OFFSET_NS [4]     = '{43.0, 13.0, 13.0, 13.0};
    localparam int  FRESH_OFFSET_CYCLES [4] = '{0, 0, 1, 2};

    // With the source clock stopped, the restart comes after the read in the
    // stop, and the read after it has its b1 on these ring_clk edges.
    localparam int  FRESH_RESTART_EDGE = 15;
    localparam int  FRESH_AFTER_START  = 14;

    string fresh_domain_names [2] = '{"pix", "lnk"};
    string fresh_registers [2]    = '{"PIX_STATUS", "LNK_STATUS"};

    int      fresh_domain     = 0;
    int      fresh_cases      = 0;
    int      fresh_failed     = 0;
    real     fresh_oldest     = 0.0;
    real     fresh_latest     = 0.0;
    realtime fresh_first_copy = -1.0;
    logic [31:0] fresh_first_value;

    // ------------------------------------------------------------------------
    // Source counters and ring copies by name
    // ------------------------------------------------------------------------

    // Every value that each source's counters took, from the instant it did
    realtime fresh_since [2][$];
    logic [31:0] fresh_values [2][$];

`ifdef RTL_CHECKS
    function automatic logic [31:0] fresh_source(int domain);
        return domain == 0 ? {dut.lines_committed, dut.lines_refused} : {dut.frames_sent, dut.packets_sent};
    endfunction

    function automatic logic [31:0] fresh_copy(int domain);
        return domain == 0 ? dut.u_ring_ctrl.u_pix_snapshot.copy[31:0] : dut.u_ring_ctrl.u_lnk_snapshot.copy;
    endfunction

    always @(dut.lines_committed or dut.lines_refused) note_fresh_source(0);
    always @(dut.frames_sent or dut.packets_sent) note_fresh_source(1);
`else
    function automatic logic [31:0] fresh_source(int domain);
        return '0;
    endfunction

    function automatic logic [31:0] fresh_copy(int domain);
        return '0;
    endfunction

    initial begin
        wait (main_ready);
        if (test_name == "status_fresh") fail("status_fresh reads the counters and copies and needs RTL_CHECKS");
    end
`endif

    function automatic void note_fresh_source(int domain);
        fresh_since[domain].push_back(now_ns());
        fresh_values[domain].push_back(fresh_source(domain));
    endfunction

    // Time from the last instant at which the source held value to sampled,
    // or -1 if it never held it
    function automatic real fresh_age(int domain, logic [31:0] value, realtime sampled);
        for (int i = fresh_since[domain].size() - 1; i >= 0; i--) begin
            if (fresh_since[domain][i] > sampled || fresh_values[domain][i] !== value) continue;
            if (i == fresh_since[domain].size() - 1 || fresh_since[domain][i + 1] > sampled) return 0.0;
            return sampled - fresh_since[domain][i + 1];
        end
        return -1.0;
    endfunction

    function automatic string fresh_age_text(logic [31:0] value, realtime sampled);
        real age = fresh_age(fresh_domain, value, sampled);

        if (value === 32'h0) return "none";
        return age < 0.0 ? "never held" : $sformatf("%0.1f cycles", age / ring_period);
    endfunction

    // ------------------------------------------------------------------------
    // Judging a value
    // ------------------------------------------------------------------------

    // A value must have been held by the source within the last 12 ring_clk
    // cycles. The copy reads 0 from the ring's reset until its first snapshot,
    // which must come within 12 cycles of the source running, so a 0 is
    // taken only within that time or while the source is stopped. Every case
    // has moved the counters from 0 first.
    function automatic void judge_fresh(logic [31:0] value, realtime sampled, realtime running, string what);
        real age    = fresh_age(fresh_domain, value, sampled);
        real cycles = age / ring_period;

        if (value === 32'h0) begin
            if (running >= 0.0 && sampled > running && (sampled - running) / ring_period > FRESH_CYCLES) begin
                fail($sformatf("%s returned 0 %0.1f ring_clk cycles after the source runs, a snapshot due within %0d",
                               what, (sampled - running) / ring_period, FRESH_CYCLES));
            end
        end else if (running < 0.0 || sampled < running) begin
            fail($sformatf("%s returned 0x%08h with the source clock stopped since the ring's reset, 0 expected",
                           what, value));
        end else if (age < 0.0) begin
            fail($sformatf("%s returned 0x%08h, which the source never held", what, value));
        end else if (cycles > FRESH_CYCLES) begin
            fail($sformatf("%s returned 0x%08h, last held by the source %0.1f ring_clk cycles earlier, at most %0d",
                           what, value, cycles, FRESH_CYCLES));
        end else if (cycles > fresh_oldest) begin
            fresh_oldest = cycles;
        end
    endfunction

    // the first non-zero copy after the ring's release, read by name
    task automatic watch_first_copy();
        fresh_first_copy = -1.0;
        for (int edge_index = 0; edge_index < 80; edge_index++) begin
            @(posedge ring_clk);
            #(1ns);
            if (fresh_copy(fresh_domain) !== 32'h0) begin
                fresh_first_copy  = ring_edge_at;
                fresh_first_value = fresh_copy(fresh_domain);
                return;
            end
        end
    endtask

    function automatic void judge_first_copy(realtime running, string when);
        real cycles;

        if (fresh_first_copy < 0.0) begin
            fail($sformatf("no %s snapshot copy within 80 ring_clk edges %s", fresh_domain_names[fresh_domain], when));
            return;
        end
        judge_fresh(fresh_first_value, fresh_first_copy, running, $sformatf("the first copy %s", when));
        cycles = (fresh_first_copy - running) / ring_period;
        if (cycles > fresh_latest) fresh_latest = cycles;
        if (cycles > FRESH_CYCLES) begin
            fail($sformatf("the first %s snapshot copy %s came %0.1f ring_clk cycles after the source runs, at most %0d",
                           fresh_domain_names[fresh_domain], when, cycles, FRESH_CYCLES));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    // A line moves the source's counters: its commit in the pixel domain,
    // its last end code in the link domain.
    task automatic fresh_counter_step(int phase);
        int changes = fresh_since[fresh_domain].size();

        @(posedge ring_clk);
        random_delay(1.0 + phase * ring_period / 2.0, 1.0 + phase * ring_period / 2.0);
        branches_open[1] = 1;
        fork
            begin
                send_frame(1);
                branches_open[1]--;
            end
        join_none
        wait (fresh_since[fresh_domain].size() != changes);
    endtask

    task automatic fresh_ring_reset(int length, output longint released, output realtime released_at);
        assert_ring_reset();
        repeat (length) @(posedge ring_clk);
        random_delay(0.5, ring_period - 0.5);
        release_ring();
        released    = ring_edges;
        released_at = now_ns();
    endtask

    // A read of the domain's register whose b1 comes on ring_clk edge number
    // after edge base. b0 follows a lead cycle, so the read starts two edges
    // before b0.
    task automatic fresh_read(longint base, int number, output logic [31:0] value, output realtime sampled);
        while (ring_edges < base + number - 3) @(posedge ring_clk);
        if (ring_edges != base + number - 3) fail($sformatf("read aimed at edge %0d started late", number));
        sampled = ring_edge_at + 3.0 * ring_period;
        ring_read(fresh_domain == 0 ? ADDR_PIX_STATUS : ADDR_LNK_STATUS, value);
    endtask

    task automatic stop_fresh_source();
        if (fresh_domain == 0) begin
            wait (branches_open[1] == 0);
            pix_idle(4 + $urandom_range(4));
            pix_run = 1'b0;
            wait (pix_stopped);
        end else begin
            lnk_stop_req = 1'b1;
            wait_stop_ack();
            repeat ($urandom_range(3)) @(posedge lnk_clk);
            lnk_run     = 1'b0;
            lnk_halt_at = now_ns();
            wait (lnk_stopped);
        end
    endtask

    task automatic start_fresh_source();
        if (fresh_domain == 0) begin
            pix_run = 1'b1;
        end else begin
            lnk_run       = 1'b1;
            lnk_resume_at = now_ns();
            repeat ($urandom_range(1, 4)) @(posedge lnk_clk);
            drop_request_and_measure();
        end
    endtask

    function automatic void close_fresh_case(string text, int faults_before);
        fresh_cases++;
        if (faults != faults_before) fresh_failed++;
        $display("status fresh case: domain %s, ring %0.1f ns, %s, %0d faults", fresh_domain_names[fresh_domain],
                 ring_period, text, faults - faults_before);
    endfunction

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    // A line moves the counters, ring_rst_n falls offset ns later for length
    // ring_clk edges, and a read has its b1 on edge number after the release.
    task automatic fresh_running_case(int phase, real offset, int length, int number);
        realtime     released_at;
        realtime     sampled;
        longint      released;
        logic [31:0] value;
        int          faults_before = faults;
        string       what;

        what = $sformatf("%s read with b1 on edge %0d after the ring's release", fresh_registers[fresh_domain], number);
        open_group($sformatf("status fresh, %s running, offset %0.0f, reset %0d", fresh_domain_names[fresh_domain],
                             offset, length));
        fresh_counter_step(phase);
        random_delay(offset, offset);
        fresh_ring_reset(length, released, released_at);
        fresh_first_copy = -1.0;
        fork
            watch_first_copy();
        join_none
        fresh_read(released, number, value, sampled);
        judge_fresh(value, sampled, released_at, what);
        wait (fresh_first_copy >= 0.0 || ring_edges > released + 80);
        judge_first_copy(released_at, "after the ring's release");
        wait (branches_open[1] == 0);
        close_fresh_case($sformatf("clock running, phase %0d, offset %0.1f ns, reset %0d edges, read edge %0d, value 0x%08h, age %s, first copy %0.1f cycles",
                                   phase, offset, length, number, value, fresh_age_text(value, sampled),
                                   (fresh_first_copy - released_at) / ring_period), faults_before);
    endtask

    // A line moves the counters and the source clock stops, ring_rst_n falls
    // for length edges, a read in the stop must return 0, and after the
    // restart a read has its b1 on edge number after the restart.
    task automatic fresh_stopped_case(int phase, int length, int number);
        realtime     released_at;
        realtime     restarted = -1.0;
        realtime     sampled;
        longint      released;
        longint      restart_edge;
        logic [31:0] stopped_value;
        logic [31:0] value;
        int          faults_before = faults;

        open_group($sformatf("status fresh, %s stopped, reset %0d", fresh_domain_names[fresh_domain], length));
        fresh_counter_step(phase);
        stop_fresh_source();
        random_delay(0.5, ring_period);
        fresh_ring_reset(length, released, released_at);
        fresh_first_copy = -1.0;
        fork
            watch_first_copy();
        join_none
        fresh_read(released, FRESH_FIRST_READ, stopped_value, sampled);
        judge_fresh(stopped_value, sampled, -1.0,
                    $sformatf("%s read in the stop", fresh_registers[fresh_domain]));

        restart_edge = released + FRESH_RESTART_EDGE;
        branches_open[0] = 1;
        fork
            begin
                while (ring_edges < restart_edge) @(posedge ring_clk);
                random_delay(0.5, ring_period - 0.5);
                restarted = now_ns();
                start_fresh_source();
                branches_open[0]--;
            end
        join_none
        fresh_read(restart_edge, number, value, sampled);
        wait (branches_open[0] == 0);
        judge_fresh(value, sampled, restarted,
                    $sformatf("%s read with b1 on edge %0d after the source restart", fresh_registers[fresh_domain],
                              number));
        wait (fresh_first_copy >= 0.0 || ring_edges > released + 80);
        judge_first_copy(restarted, "after the source restart");
        wait (branches_open[1] == 0);
        close_fresh_case($sformatf("clock stopped, phase %0d, reset %0d edges, stop read 0x%08h, read edge %0d, value 0x%08h, age %s, first copy %0.1f cycles",
                                   phase, length, stopped_value, number, value, fresh_age_text(value, sampled),
                                   (fresh_first_copy - restarted) / ring_period), faults_before);
    endtask

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    // For one domain at the ring_clk period of +ring_period_ns: ring resets
    // of 19 edges and of the minimum length at each offset after the
    // counters move and each phase of the line, with a read on each edge
    // from 4 to 16 after the release, and then the same resets with the
    // source clock stopped across the release and a read on each edge from
    // 1 to 14 after its restart
    task automatic test_status_fresh();
        string text;
        int    cases;

        if ($value$plusargs("domain=%s", text)) begin
            if (text == "pix") fresh_domain = 0;
            else if (text == "lnk") fresh_domain = 1;
            else fail($sformatf("unknown +domain=%s, pix or lnk", text));
        end
        cases = FRESH_PHASES * $size(FRESH_LENGTHS) *
                ($size(FRESH_OFFSET_NS) * (FRESH_LAST_READ - FRESH_FIRST_READ + 1) + FRESH_AFTER_START);
        watchdog_ns = 200000.0 + cases * (12000.0 + 40.0 * ring_period);
        ring_frame_edge = 3;
        wait_config_settled();

        foreach (FRESH_LENGTHS[l]) begin
            foreach (FRESH_OFFSET_NS[o]) begin
                for (int number = FRESH_FIRST_READ; number <= FRESH_LAST_READ; number++) begin
                    for (int phase = 0; phase < FRESH_PHASES; phase++) begin
                        fresh_running_case(phase, FRESH_OFFSET_NS[o] + FRESH_OFFSET_CYCLES[o] * ring_period,
                                           FRESH_LENGTHS[l], number);
                    end
                end
            end
        end
        foreach (FRESH_LENGTHS[l]) begin
            for (int number = 1; number <= FRESH_AFTER_START; number++) begin
                for (int phase = 0; phase < FRESH_PHASES; phase++) fresh_stopped_case(phase, FRESH_LENGTHS[l], number);
            end
        end

        quiesce();
        check_status("after the status fresh cases");
        close_group();
        $display("status fresh: domain %s, ring %0.1f ns, %0d cases, %0d failed, oldest value read %0.1f cycles, latest first copy %0.1f cycles",
                 fresh_domain_names[fresh_domain], ring_period, fresh_cases, fresh_failed, fresh_oldest, fresh_latest);
    endtask
