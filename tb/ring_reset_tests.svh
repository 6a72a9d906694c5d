// ----------------------------------------------------------------------------
// ring_reset_tests.svh    Ring resets that cut a configuration push
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Case settings
    // ------------------------------------------------------------------------

    localparam int PUSH_PIX = 0;
    localparam int PUSH_LNK = 1;

    localparam int CLOCK_RUNNING   = 0;
    localparam int CLOCK_STOPPED   = 1;
    localparam int CLOCK_RESTARTED = 2;

    // The write's last byte is taken on ring_clk edge 0, CONFIG loads on
    // edge 1 and the request rises on edge 2. A push to a running
    // destination has ended by edge 9.
    localparam int RESET_OFFSETS = 10;

    // Counted from the release, the ring leaves reset on edge 2 and its
    // push raises the request on edge 4. A restart falls in one of four
    // slots of 20 ns between the two.
    localparam int RELEASE_PUSH_EDGE = 4;
    localparam int RESTART_SLOTS     = 4;
    localparam real RESTART_SLOT     = 20.0;

    // Release edges that take the last byte of the write between pushes.
    // The bench models a frame only from a b0 on release edge 4, one edge
    // inside the Interface's edge 3.
    localparam int WRITE_FIRST_EDGE = 9;
    localparam int WRITE_EDGES      = 9;

    string push_domain_names [2] = '{"pix", "lnk"};
    string push_clock_names  [3] = '{"running", "stopped", "restarted"};

    int push_domain       = PUSH_PIX;
    int push_clock        = CLOCK_RUNNING;
    int push_offset_first = 0;
    int push_offset_last  = RESET_OFFSETS - 1;
    int push_cases        = 0;
    int push_failed       = 0;

    // ------------------------------------------------------------------------
    // Plusargs
    // ------------------------------------------------------------------------

    function automatic void read_push_plusargs();
        string text;

        if ($value$plusargs("domain=%s", text)) begin
            if (text == "pix") push_domain = PUSH_PIX;
            else if (text == "lnk") push_domain = PUSH_LNK;
            else fail($sformatf("unknown +domain=%s, pix or lnk", text));
        end
        if ($value$plusargs("clock=%s", text)) begin
            if (text == "running") push_clock = CLOCK_RUNNING;
            else if (text == "stopped") push_clock = CLOCK_STOPPED;
            else if (text == "restarted") push_clock = CLOCK_RESTARTED;
            else fail($sformatf("unknown +clock=%s, running, stopped or restarted", text));
        end
        if ($value$plusargs("offsets=%s", text)) begin
            if ($sscanf(text, "%d:%d", push_offset_first, push_offset_last) != 2 || push_offset_first < 0 ||
                push_offset_last >= RESET_OFFSETS || push_offset_first > push_offset_last) begin
                fail($sformatf("+offsets=%s is not FIRST:LAST within 0:%0d", text, RESET_OFFSETS - 1));
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Values and destination clocks
    // ------------------------------------------------------------------------

    // raw10 set, mirror or test pattern or both, and some lanes inverted, so
    // that every field of each domain differs from CONFIG's reset value
    function automatic logic [31:0] cut_value();
        logic [2:0] fields = 3'b001 | 3'((1 + $urandom_range(2)) << 1);

        return {8'h00, 8'(some_lanes()), 8'((1 << LANES) - 1), 5'b00000, fields};
    endfunction

    function automatic logic [31:0] value_other_than(logic [31:0] earlier);
        logic [31:0] value;

        do begin
            value = cut_value();
        end while (value[16 +: LANES] == earlier[16 +: LANES] || value[2:1] == earlier[2:1]);
        return value;
    endfunction

    function automatic int stop_phases(int domain);
        return int'($ceil(RING_PERIOD / (domain == PUSH_PIX ? pix_period : lnk_period)));
    endfunction

    // The clock gives phase more rising edges and then stops. lnk_clk stops
    // only with the acknowledge high.
    task automatic stop_destination(int domain, int phase);
        if (domain == PUSH_PIX) begin
            repeat (phase) @(posedge pix_clk);
            pix_run = 1'b0;
            wait (pix_stopped);
        end else begin
            if (!lnk_stop_ack) fail("lnk_stop_ack low where lnk_clk is to stop");
            repeat (phase) @(posedge lnk_clk);
            lnk_run     = 1'b0;
            lnk_halt_at = now_ns();
            wait (lnk_stopped);
        end
    endtask

    // lnk_stop_req falls once lnk_clk runs again, as the handshake asks
    task automatic restart_destination(int domain);
        if (domain == PUSH_PIX) begin
            pix_run = 1'b1;
        end else begin
            lnk_run       = 1'b1;
            lnk_resume_at = now_ns();
            repeat ($urandom_range(1, 4)) @(posedge lnk_clk);
            drop_request_and_measure();
        end
    endtask

    task automatic wait_ring_edge(longint target);
        while (ring_edges < target) @(posedge ring_clk);
    endtask

    // b0 is taken on release edge number - 5 and b5 on edge number
    task automatic write_on_release_edge(longint released, int number, logic [31:0] value, output longint landed);
        int writes;

        wait_ring_edge(released + number - 6);
        #(2ns);
        ring_claim();
        writes = polarity_writes;
        ring_send('{{1'b1, RING_NODE}, ADDR_CONFIG, value[7:0], value[15:8], value[23:16], value[31:24]}, 0);
        landed = polarity_writes != writes ? ring_edges - released : -1;
        repeat (2) ring_step();
        ring_busy = 1'b0;
        if (landed != number) fail($sformatf("CONFIG write aimed at release edge %0d landed on edge %0d", number, landed));
    endtask

    // ------------------------------------------------------------------------
    // Shadows against CONFIG
    // ------------------------------------------------------------------------

    // The shadows are read by name on the RTL alone. Every run checks them
    // by their function, in the packets of the frame after the case.
    function automatic string compare_shadows(logic [31:0] config_value);
        string result = "not read";
`ifdef RTL_CHECKS
        logic [1:0]       pix_expected = {config_value[2], config_value[1]};
        logic [2*LANES:0] lnk_expected = {config_value[16 +: LANES], config_value[8 +: LANES], config_value[0]};

        result = "equal";
        if (dut.u_pix_config.shadow !== pix_expected) begin
            fail($sformatf("pix shadow holds test_pattern and mirror %b, CONFIG reads %b",
                           dut.u_pix_config.shadow, pix_expected));
            result = "differ";
        end
        if (dut.u_lnk_config.shadow !== lnk_expected) begin
            fail($sformatf("lnk shadow holds lane_invert %b, lane_enable %b and raw10 %b, CONFIG reads %b, %b and %b",
                           dut.u_lnk_config.shadow[2*LANES:LANES+1], dut.u_lnk_config.shadow[LANES:1],
                           dut.u_lnk_config.shadow[0], lnk_expected[2*LANES:LANES+1], lnk_expected[LANES:1],
                           lnk_expected[0]));
            result = "differ";
        end
`endif
        return result;
    endfunction

    // One frame, every packet in CONFIG's polarity, format and pixel setting
    task automatic frame_follows_config(logic [31:0] config_value, output int lines_sent);
        int             counted [2][4] = format_count;
        int             checked       = lines_checked;
        int             formats       = 0;
        int             choice        = int'(config_value[2:1]);
        bit [LANES-1:0] invert        = config_value[16 +: LANES];

        start_order_watch(receiver.polarity());
        pix_idle(20);
        send_frame(1);
        quiesce();
        order_watch = 1'b0;
        lines_sent  = lines_checked - checked;
        foreach (format_count[format, setting]) formats += format_count[format][setting] - counted[format][setting];
        if (lines_sent != 1) fail($sformatf("%0d lines of the frame after the case arrived, 1 sent", lines_sent));
        if (format_count[config_value[0]][choice] - counted[config_value[0]][choice] != formats || formats != lines_sent) begin
            fail($sformatf("packets after the case not all %s with mirror %0d and pattern %0d as CONFIG reads",
                           config_value[0] ? "RAW10" : "RAW12", config_value[1], config_value[2]));
        end
        foreach (order_start_polarity[i]) begin
            if (order_start_polarity[i] != invert) begin
                fail($sformatf("packet from edge %0d in polarity %b, CONFIG reads lane_invert %b", order_starts[i],
                               order_start_polarity[i], invert));
            end
        end
        if (order_starts.size() != lines_sent) fail($sformatf("%0d packet starts for %0d lines", order_starts.size(),
                                                             lines_sent));
    endtask

    // ------------------------------------------------------------------------
    // One case
    // ------------------------------------------------------------------------

    // A write whose push a ring reset cuts, offset ring_clk edges after the
    // write lands. In the stopped and restarted cases the destination clock
    // stops phase edges after that ring_clk edge, just before the reset.
    // With write_edge set, a second write lands on that edge after the
    // release, behind the release's push.
    task automatic ring_reset_push_case(int domain, int clock_mode, int offset, int phase, int slot, int write_edge);
        logic [31:0] cut;
        logic [31:0] rewrite  = '0;
        logic [31:0] expected = CONFIG_RESET;
        logic [31:0] read_value;
        longint      landed;
        longint      reset_edge;
        longint      released;
        longint      write_landed = -1;
        int          writes;
        int          lines_sent;
        int          faults_before = faults;
        string       shadows;

        open_group($sformatf("ring reset push, %s %s, offset %0d", push_domain_names[domain],
                             push_clock_names[clock_mode], offset));
        wait_config_settled();
        if (domain == PUSH_PIX) pix_clock_pause(20.0 + real'($urandom_range(60)));
        if (domain == PUSH_LNK && clock_mode != CLOCK_RUNNING) begin
            lnk_stop_req = 1'b1;
            wait_stop_ack();
        end

        // the push that the reset cuts
        cut    = cut_value();
        writes = polarity_writes;
        branches_open[0] = 1;
        fork
            begin
                ring_write(ADDR_CONFIG, cut);
                branches_open[0]--;
            end
        join_none
        do @(posedge ring_clk); while (polarity_writes == writes);
        landed = ring_edges;
        repeat (offset) @(posedge ring_clk);
        if (clock_mode == CLOCK_RUNNING) begin
            random_delay(0.5, RING_PERIOD - 0.5);
        end else begin
            stop_destination(domain, phase);
            random_delay(0.5, 3.0);
        end
        reset_edge = ring_edges - landed;
        assert_ring_reset();
        repeat (8 + $urandom_range(4)) @(posedge ring_clk);
        random_delay(0.5, RING_PERIOD - 0.5);
        wait (branches_open[0] == 0);
        release_ring();
        released = ring_edges;

        // restart, and the write between pushes
        if (write_edge >= 0) rewrite = value_other_than(cut);
        fork
            begin
                if (clock_mode == CLOCK_RESTARTED) begin
                    wait_ring_edge(released + RELEASE_PUSH_EDGE - 2);
                    random_delay(RESTART_SLOT * slot + 0.5, RESTART_SLOT * (slot + 1) - 0.5);
                    restart_destination(domain);
                end
            end
            begin
                if (write_edge >= 0) write_on_release_edge(released, write_edge, rewrite, write_landed);
            end
        join
        if (clock_mode == CLOCK_STOPPED) begin
            wait_ring_edge(released + (write_edge >= 0 ? write_edge : RELEASE_PUSH_EDGE) + 2 + $urandom_range(8));
            random_delay(0.5, RING_PERIOD - 0.5);
            restart_destination(domain);
        end
        if (write_edge >= 0) expected = rewrite;

        // CONFIG, the shadows and the lanes once every push has ended
        wait_config_settled();
        repeat (8) @(posedge ring_clk);
        repeat (8) @(posedge lnk_clk);
        ring_read(ADDR_CONFIG, read_value);
        if (read_value !== expected) begin
            fail($sformatf("CONFIG reads 0x%08h after the case, expected 0x%08h", read_value, expected));
        end
        shadows = compare_shadows(expected);
        wait_polarity(expected[16 +: LANES], "on the idle link after the case", 10.0);
        frame_follows_config(expected, lines_sent);

        push_cases++;
        if (faults != faults_before) push_failed++;
        $display("ring reset push case: domain %s, clock %s, offset %0d, stop edge %0d, slot %0d, reset on edge %0d, write on edge %0d, CONFIG 0x%08h, shadows %s, %0d lines, %0d faults",
                 push_domain_names[domain], push_clock_names[clock_mode], offset, phase, slot, reset_edge,
                 write_landed, read_value, shadows, lines_sent, faults - faults_before);
    endtask

    function automatic void close_push_cases();
        close_group();
        $display("ring reset push: domain %s, clock %s, %0d cases, %0d failed", push_domain_names[push_domain],
                 push_clock_names[push_clock], push_cases, push_failed);
        if (restart_figure >= 0.0) begin
            $display("polarity after the lnk_clk restart: %0.1f ns at most, %0.1f ns of the bound left at least",
                     restart_figure, restart_slack);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // A ring reset on each ring_clk edge across a push to one domain, with
    // its clock running, stopped through the reset at each of its edges in
    // a ring_clk period, or so stopped and restarted in each slot before the
    // release's push
    task automatic test_ring_reset_push();
        int phases;
        int slots;

        read_push_plusargs();
        phases      = push_clock == CLOCK_RUNNING ? 1 : stop_phases(push_domain);
        slots       = push_clock == CLOCK_RESTARTED ? RESTART_SLOTS : 1;
        watchdog_ns = 100000.0 + 30000.0 * (push_offset_last - push_offset_first + 1) * phases * slots;
        for (int offset = push_offset_first; offset <= push_offset_last; offset++) begin
            for (int phase = 0; phase < phases; phase++) begin
                for (int slot = 0; slot < slots; slot++) begin
                    ring_reset_push_case(push_domain, push_clock, offset,
                                         push_clock == CLOCK_RUNNING ? -1 : phase,
                                         push_clock == CLOCK_RESTARTED ? slot : -1, -1);
                end
            end
        end
        close_push_cases();
        check_status("after the ring resets across a push");
    endtask

    // A CONFIG write whose last byte lands on each release edge from 9 to
    // 17, behind the release's push, after a reset that cut a push
    task automatic test_ring_release_write();
        read_push_plusargs();
        watchdog_ns = 100000.0 + 30000.0 * WRITE_EDGES;
        for (int n = 0; n < WRITE_EDGES; n++) begin
            ring_reset_push_case(push_domain, push_clock, $urandom_range(RESET_OFFSETS - 1),
                                 push_clock == CLOCK_RUNNING ? -1 : $urandom_range(stop_phases(push_domain) - 1),
                                 push_clock == CLOCK_RESTARTED ? $urandom_range(RESTART_SLOTS - 1) : -1,
                                 WRITE_FIRST_EDGE + n);
        end
        close_push_cases();
        check_status("after the writes between pushes");
    endtask
