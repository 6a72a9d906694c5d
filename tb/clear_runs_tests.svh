// ----------------------------------------------------------------------------
// clear_runs_tests.svh    Runs of buffer clears under both resets
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int  RUNS_HELD_LEAST  = 3;
    localparam int  RUNS_HELD_MOST   = 6;
    localparam int  RUNS_FRAMES      = 2;
    localparam real RUNS_CLEAR_SPAN  = 270.0;
    localparam real RUNS_FRAME_WAIT  = 500.0;

    // The push after the last clear of a run: the hold crosses into the
    // ring and back, the ring marks a push, captures on launch and requests,
    // and the request crosses into each destination, whose edges the margin
    // takes.
    localparam int  RUNS_PUSH_EDGES  = 12;
    localparam real RUNS_PUSH_MARGIN = 200.0;

    // ------------------------------------------------------------------------
    // Case state
    // ------------------------------------------------------------------------

    int      runs_cases     = 1;
    int      runs_stop      = 0;
    int      runs_done      = 0;
    int      runs_failed    = 0;
    real     runs_latest    = -1.0;
    longint  runs_clears    = 0;
    realtime runs_clear_at  = -1.0;
    bit      runs_clear_was = 1'b0;

    // every buffer clear, read by name at the read side's edge
`ifdef RTL_CHECKS
    always @(posedge lnk_clk) begin
        if (dut.u_read_handoff.clear === 1'b1 && !runs_clear_was) begin
            runs_clears++;
            runs_clear_at = now_ns();
        end
        runs_clear_was = dut.u_read_handoff.clear === 1'b1;
    end

    function automatic bit runs_shadows_at(logic [31:0] value);
        return dut.u_pix_config.shadow === value[2:1] &&
               dut.u_lnk_config.shadow === {value[16 +: LANES], value[8 +: LANES], value[0]};
    endfunction

    function automatic string runs_shadows();
        return $sformatf("pixel %b, link %b", dut.u_pix_config.shadow, dut.u_lnk_config.shadow);
    endfunction
`else
    initial begin
        wait (main_ready);
        if (test_name == "clear_runs") fail("clear_runs reads the shadows and needs RTL_CHECKS");
    end

    function automatic bit runs_shadows_at(logic [31:0] value);
        return 1'b0;
    endfunction

    function automatic string runs_shadows();
        return "not read";
    endfunction
`endif

    function automatic void read_runs_plusargs();
        if ($value$plusargs("cases=%d", runs_cases) && runs_cases < 1) begin
            fail($sformatf("+cases=%0d, at least 1", runs_cases));
        end
        if ($value$plusargs("stop_clears=%d", runs_stop) &&
            (runs_stop < 0 || runs_stop > RUNS_HELD_MOST - 2)) begin
            fail($sformatf("+stop_clears=%0d, 0 to %0d", runs_stop, RUNS_HELD_MOST - 2));
        end
    endfunction

    // raw10, mirror and test pattern set, one to three lanes inverted and
    // one lane disabled, and never the value now written
    function automatic logic [31:0] runs_config(output bit [LANES-1:0] enable);
        logic [31:0] value;

        do begin
            enable = ~(LANES'(1) << $urandom_range(LANES - 1));
            value  = {8'h00, 8'(some_lanes()), 8'(enable), 8'h07};
        end while (value == ring_config);
        return value;
    endfunction

    task automatic runs_wait_clears(longint count);
        while (runs_clears < count) @(negedge lnk_clk);
    endtask

    // ring_clk stopped low and restarted at any phase of the other clocks
    task automatic runs_ring_phase();
        ring_run = 1'b0;
        wait (ring_stopped);
        random_delay(0.0, ring_period);
        ring_run = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // One case
    // ------------------------------------------------------------------------

    task automatic clear_runs_case(int number);
        bit [LANES-1:0] enable;
        logic [31:0]    value;
        int             faults_before = faults;
        int             held;
        int             stopped       = 0;
        int             good_frames   = 0;
        longint         first;
        realtime        both_at;
        real            bound;
        int             after;
        realtime        released_at;
        realtime        restart_at    = -1.0;
        real            overlap;
        real            settle        = -1.0;
        string          outcome;
        string          setting;
        string          differs;

        open_group($sformatf("clear runs, case %0d", number));
        value = runs_config(enable);
        ring_write(ADDR_CONFIG, value);
        wait_config_settled(20000.0 + 40.0 * ring_period);
        lane_enable_now = enable;
        runs_ring_phase();
        random_delay(50.0, 500.0);

        // both resets, held for a run of clears
        held = $urandom_range(RUNS_HELD_LEAST > runs_stop + 1 ? RUNS_HELD_LEAST : runs_stop + 1, RUNS_HELD_MOST);
        after = runs_stop > 0 ? $urandom_range(1, held - runs_stop) : 0;
        assert_lnk_reset();
        random_delay(0.0, 40.0);
        assert_pix_reset();
        both_at = now_ns();
        first   = runs_clears;

        // ring_clk stopped after clear number after until runs_stop more
        // have come, so that the stop spans them whatever the ring's phase.
        // A stop that spans the last clears lasts past the release.
        if (runs_stop > 0) begin
            runs_wait_clears(first + after);
            random_delay(0.0, RUNS_CLEAR_SPAN / 2.0);
            ring_run = 1'b0;
            wait (ring_stopped);
            stopped = int'(runs_clears);
            runs_wait_clears(runs_clears + runs_stop);
            if (runs_clears < first + held) begin
                random_delay(0.0, RUNS_CLEAR_SPAN / 2.0);
                stopped    = int'(runs_clears) - stopped;
                ring_run   = 1'b1;
                restart_at = now_ns();
            end
        end

        // released at any point of the repeating clear, in either order
        runs_wait_clears(first + held);
        random_delay(0.0, RUNS_CLEAR_SPAN);
        overlap = now_ns() - both_at;
        if ($urandom_range(1)) begin
            release_pix();
            random_delay(0.0, 40.0);
            release_lnk();
        end else begin
            release_lnk();
            random_delay(0.0, 40.0);
            release_pix();
        end
        released_at = now_ns();
        if (!ring_run) begin
            random_delay(0.0, 500.0);
            stopped    = int'(runs_clears) - stopped;
            ring_run   = 1'b1;
            restart_at = now_ns();
        end

        // both shadows back at CONFIG after the last clear, or after the
        // restart of a ring_clk stopped across it
        bound = RUNS_PUSH_EDGES * ring_period + RUNS_PUSH_MARGIN;
        while (!runs_shadows_at(value) && now_ns() < (runs_clear_at > restart_at ? runs_clear_at : restart_at) + bound) begin
            @(negedge lnk_clk);
        end
        if (runs_shadows_at(value)) begin
            settle = now_ns() - (runs_clear_at > restart_at ? runs_clear_at : restart_at);
            if (settle > runs_latest) runs_latest = settle;
        end else begin
            fail($sformatf("shadows %s not at CONFIG 0x%08h %0.1f ns after the last clear, ring_clk %0.0f ns",
                           runs_shadows(), value, now_ns() - runs_clear_at, ring_period));
        end

        // Frames start past the window after the release in which the
        // Interface Specification, section 7.3, allows a refusal.
        overlap_wait_until(released_at + RUNS_FRAME_WAIT);

        // every later frame under CONFIG in every field
        for (int frame = 0; frame < RUNS_FRAMES; frame++) begin
            int counted [2][4] = format_count;
            int checked        = lines_checked;

            start_order_watch(receiver.polarity());
            send_frame(2);
            quiesce();

            // the watch ends on its next lnk_clk edge, and one still running
            // would note the next frame's starts twice
            order_watch = 1'b0;
            repeat (2) @(negedge lnk_clk);
            outcome = clear_outcome(value, counted, lines_checked - checked, setting, differs);
            if (outcome != "config" || differs != "") begin
                fail($sformatf("frame %0d after the release: %s, %s, CONFIG 0x%08h", frame + 1, outcome,
                               differs == "" ? setting : differs, value));
            end else begin
                good_frames++;
            end
        end
        if (!runs_shadows_at(value)) begin
            fail($sformatf("shadows %s left CONFIG 0x%08h after the frames", runs_shadows(), value));
        end
        check_register(ADDR_CONFIG, value, "CONFIG after the clears");
        close_group();

        runs_done++;
        runs_failed += faults != faults_before;
        $display("clear runs case %0d: ring_clk %0.1f ns, %s, %0d clears held, overlap %0.1f ns, shadows at CONFIG %s, frames %0d of %0d as CONFIG, %0d faults",
                 number, ring_period, runs_stop == 0 ? "running" :
                 $sformatf("stopped across %0d clears%s", stopped, restart_at > released_at ? " and the release" : ""),
                 int'(runs_clears - first), overlap,
                 settle < 0.0 ? "never" : $sformatf("%0.3f ns after the last clear or restart", settle),
                 good_frames, RUNS_FRAMES, faults - faults_before);
    endtask

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    task automatic test_clear_runs();
        read_runs_plusargs();
        watchdog_ns = 200000.0 + runs_cases * (60000.0 + 400.0 * ring_period);
        for (int number = 1; number <= runs_cases; number++) clear_runs_case(number);
        $display("clear runs: %0d cases, ring_clk %0.1f ns, stop across %0d clears, latest %0.3f ns, %0d failed",
                 runs_done, ring_period, runs_stop, runs_latest, runs_failed);
    endtask

    initial begin : run_clear_runs
        wait (main_ready);
        if (test_name == "clear_runs") begin
            start_run();
            test_clear_runs();
            finish_run();
        end
    end
