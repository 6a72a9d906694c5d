// ----------------------------------------------------------------------------
// clear_first_frame_tests.svh    First frame after a combined reset's clear
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Sweep and bound
    // ------------------------------------------------------------------------

    localparam int  CLEAR_FRAME_EDGES   = 50;
    localparam real CLEAR_FRAME_MARGIN  = RING_PERIOD;
    localparam real CLEAR_OVERLAP_LEAST = 650.0;
    localparam real CLEAR_OVERLAP_SPAN  = 600.0;
    localparam real CLEAR_RELEASE_GAP   = 40.0;

    // The clear sets the pixel shadow to its reset value, and a frame that
    // starts before the ring's push after the clear has landed takes that
    // value. This is the latest such frame start after pix_rst_n rises: one
    // pix_clk period before the last edge at which the shadow was seen to
    // differ from CONFIG by make clear-first-frame-bound. It is longer at
    // 2.8 Gb/s, where the last clear can meet a push's load and leave its
    // acknowledge high, so the push after the clear waits for that
    // handshake to end.
    function automatic real clear_setting_bound();
        return lnk_period > 8.0 ? 210.0 : 250.0;
    endfunction

    // ------------------------------------------------------------------------
    // Case state
    // ------------------------------------------------------------------------

    int    clear_edge_first     = 1;
    int    clear_edge_last      = CLEAR_FRAME_EDGES;
    int    clear_repeats        = 1;
    int    clear_windows        = 0;
    int    clear_cases          = 0;
    int    clear_failed         = 0;
    int    clear_outcomes [string];
    real   clear_reset_latest   = -1.0;
    real   clear_refused_latest = -1.0;
    bit    clear_shadow_armed   = 1'b0;
    string clear_shadow_seen    = "not read";
    bit    clear_window_open    = 1'b0;
    real   clear_window_end     = -1.0;

    // The pixel shadow as the frame start's working copy load takes it, and
    // the last edge after pix_rst_n rises at which the shadow still differs
    // from CONFIG, both read at the edge ahead of the design's own update
`ifdef RTL_CHECKS
    always @(posedge pix_clk) begin
        if (clear_shadow_armed && dut.u_write_unit.load_config === 1'b1) begin
            clear_shadow_seen  = $sformatf("%b", dut.u_pix_config.shadow);
            clear_shadow_armed = 1'b0;
        end
        if (clear_window_open && pix_rst_n && dut.u_pix_config.shadow !== ring_config[2:1]) begin
            clear_window_end = now_ns() - pix_release_time;
        end
    end
`endif

    function automatic void read_clear_plusargs();
        string text;

        if ($value$plusargs("edges=%s", text)) begin
            if ($sscanf(text, "%d:%d", clear_edge_first, clear_edge_last) != 2 || clear_edge_first < 1 ||
                clear_edge_last > CLEAR_FRAME_EDGES || clear_edge_first > clear_edge_last) begin
                fail($sformatf("+edges=%s is not FIRST:LAST within 1:%0d", text, CLEAR_FRAME_EDGES));
            end
        end
        if ($value$plusargs("repeats=%d", clear_repeats) && clear_repeats < 1) begin
            fail($sformatf("+repeats=%0d, at least 1", clear_repeats));
        end
        if ($value$plusargs("windows=%d", clear_windows) && clear_windows < 0) begin
            fail($sformatf("+windows=%0d, at least 0", clear_windows));
        end
    endfunction

    // raw10, mirror and test pattern set, some lanes inverted and one lane
    // disabled, so that every field differs from its reset value
    function automatic logic [31:0] clear_frame_config(output bit [LANES-1:0] enable);
        enable = ~(LANES'(1) << $urandom_range(LANES - 1));
        return {8'h00, 8'(some_lanes()), 8'(enable), 8'h07};
    endfunction

    // ------------------------------------------------------------------------
    // One case
    // ------------------------------------------------------------------------

    // The bench's ring_clk edges fall on pix_clk edges. A pause of random
    // length before each case puts them at any phase of pix_clk, since the
    // push after a clear crosses between the two.
    task automatic clear_ring_phase();
        ring_run = 1'b0;
        wait (ring_stopped);
        random_delay(0.0, RING_PERIOD);
        ring_run = 1'b1;
    endtask

    // beat 0 of the frame start sampled on pix_clk edge edge_after of the
    // release, then the frame's second line; no frame for edge 0
    task automatic clear_frame_lines(int edge_after);
        if (edge_after == 0) return;
        pix_guard();
        while (pix_edges < pix_release_edge + edge_after - 1) begin
            drive_idle();
            pix_step();
        end
        clear_shadow_seen  = "not read";
        clear_shadow_armed = 1'b1;
        send_frame(2);
        clear_shadow_armed = 1'b0;
    endtask

    // the resets released gap_ns apart, the link's first where negative,
    // and the frame
    task automatic clear_release_and_send(int edge_after, real gap_ns);
        if (gap_ns < 0.0) begin
            release_lnk();
            overlap_wait_until(now_ns() - gap_ns);
            release_pix();
            clear_frame_lines(edge_after);
        end else begin
            release_pix();
            fork
                begin
                    overlap_wait_until(now_ns() + gap_ns);
                    release_lnk();
                end
            join_none
            clear_frame_lines(edge_after);
        end
    endtask

    // The frame's pixel setting (config, reset, refused or other), and in
    // differs what else its packets did not take from CONFIG
    function automatic string clear_outcome(logic [31:0] config_value, int counted [2][4], int lines_sent,
                                            output string setting, output string differs);
        int             choice   = int'(config_value[2:1]);
        bit [LANES-1:0] invert   = config_value[16 +: LANES];
        int             settings = 0;
        int             raw10    = -1;
        int             chosen   = -1;
        bit             polarity = 1'b1;

        setting = "none";
        differs = "";
        foreach (format_count[format, value]) begin
            if (format_count[format][value] == counted[format][value]) continue;
            settings++;
            raw10  = format;
            chosen = value;
        end
        foreach (order_start_polarity[i]) polarity &= order_start_polarity[i] == invert;
        if (lines_sent == 0 && settings == 0 && order_starts.size() == 0) return "refused";
        if (settings != 1) begin
            setting = $sformatf("%0d settings", settings);
            differs = $sformatf("its lines in %0d settings", settings);
            return "other";
        end
        setting = $sformatf("raw10 %0d mirror %0d pattern %0d", raw10, chosen & 1, chosen >> 1);
        if (lines_sent != 2 || order_starts.size() != 2) begin
            differs = $sformatf("%0d lines and %0d packet starts of its 2", lines_sent, order_starts.size());
        end else if (raw10 != int'(config_value[0])) begin
            differs = $sformatf("sent as %s", raw10 ? "RAW10" : "RAW12");
        end else if (!polarity) begin
            differs = "a packet in a polarity other than CONFIG's";
        end
        if (chosen == choice) return "config";
        if (chosen == 0) return "reset";
        return "other";
    endfunction

    // A combined reset of 650 to 1250 ns, which clears the buffer and ends
    // at any point of the repeating clear, released gap_ns apart, and the
    // frame start on edge_after
    task automatic clear_reset_case(int edge_after, output real overlap, output real gap);
        realtime both_at;

        overlap = CLEAR_OVERLAP_LEAST + real'($urandom_range(int'(CLEAR_OVERLAP_SPAN) * 100)) / 100.0;
        gap     = real'($urandom_range(int'(2.0 * CLEAR_RELEASE_GAP) * 100)) / 100.0 - CLEAR_RELEASE_GAP;
        wait_config_settled();
        clear_ring_phase();
        random_delay(50.0, 500.0);

        assert_lnk_reset();
        random_delay(0.0, 40.0);
        assert_pix_reset();
        both_at = now_ns();
        if (edge_after > 0) start_order_watch(receiver.polarity());
        overlap_wait_until(both_at + overlap);
        clear_window_end  = -1.0;
        clear_window_open = 1'b1;
        clear_release_and_send(edge_after, gap);
    endtask

    task automatic clear_first_frame_case(int edge_after);
        logic [31:0] config_value   = ring_config;
        int          counted [2][4] = format_count;
        int          checked        = lines_checked;
        int          faults_before  = faults;
        int          first          = lines.size();
        real         overlap;
        real         gap;
        int          lines_sent;
        real         offset;
        string       outcome;
        string       setting;
        string       differs;

        open_group($sformatf("clear first frame, edge %0d", edge_after));
        clear_reset_case(edge_after, overlap, gap);
        quiesce();
        order_watch       = 1'b0;
        clear_window_open = 1'b0;

        offset     = lines[first].start_time - pix_release_time;
        lines_sent = lines_checked - checked;
        outcome    = clear_outcome(config_value, counted, lines_sent, setting, differs);

        // format, lanes and polarity always CONFIG's, the pixel setting
        // CONFIG's or the reset value up to the bound, and a refusal only
        // where section 7.3 of the Interface allows one
        if (differs != "") begin
            fail($sformatf("frame started %0.1f ns after pix_rst_n rose: %s, CONFIG 0x%08h", offset, differs,
                           config_value));
        end
        if (outcome == "other") begin
            fail($sformatf("frame started %0.1f ns after pix_rst_n rose: %s, neither CONFIG's nor the reset value",
                           offset, setting));
        end
        if (outcome == "refused" && lines[first].running_edge > 3 && offset >= OVERLAP_SOF_WINDOW) begin
            fail($sformatf("frame started %0.1f ns after pix_rst_n rose was refused", offset));
        end
        if (outcome == "reset" && offset > clear_setting_bound() + CLEAR_FRAME_MARGIN) begin
            fail($sformatf("frame started %0.1f ns after pix_rst_n rose carried mirror and test pattern 0, bound %0.0f ns and %0.0f ns of margin",
                           offset, clear_setting_bound(), CLEAR_FRAME_MARGIN));
        end
        if (outcome == "reset" && offset > clear_reset_latest) clear_reset_latest = offset;
        if (outcome == "refused" && offset > clear_refused_latest) clear_refused_latest = offset;

        clear_cases++;
        clear_failed += faults != faults_before;
        if (!clear_outcomes.exists(outcome)) clear_outcomes[outcome] = 0;
        clear_outcomes[outcome]++;
        $display("clear first frame case: edge %0d, offset %0.3f ns, overlap %0.1f ns, link released %0.1f ns after pix, %s, %0d lines, %s, other fields %s, shadow %s, shadow apart until %0.3f ns, %0d faults",
                 edge_after, offset, overlap, gap, outcome, lines_sent, setting,
                 outcome == "refused" ? "not sent" : differs == "" ? "as CONFIG" : "differ", clear_shadow_seen,
                 clear_window_end, faults - faults_before);
    endtask

    // The same reset with no frame, which on the RTL times the shadow's
    // return to CONFIG alone
    task automatic clear_window_case();
        real overlap;
        real gap;

        clear_reset_case(0, overlap, gap);
        #(1000ns);
        clear_window_open = 1'b0;
        $display("clear shadow window: overlap %0.1f ns, link released %0.1f ns after pix, shadow apart until %0.3f ns",
                 overlap, gap, clear_window_end);
    endtask

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    function automatic int clear_count(string outcome);
        return clear_outcomes.exists(outcome) ? clear_outcomes[outcome] : 0;
    endfunction

    // A frame under CONFIG, then a combined reset and a frame start on each
    // edge of the sweep, in random order, and +windows releases with no frame
    task automatic test_clear_first_frame();
        bit [LANES-1:0] enable;
        logic [31:0]    value;
        int             order [$];

        read_clear_plusargs();
        for (int n = 0; n < clear_repeats; n++) begin
            for (int edge_after = clear_edge_first; edge_after <= clear_edge_last; edge_after++) begin
                order.push_back(edge_after);
            end
        end
        order.shuffle();
        watchdog_ns = 200000.0 + 30000.0 * order.size() + 5000.0 * clear_windows;

        open_group("clear first frame, CONFIG");
        value = clear_frame_config(enable);
        ring_write(ADDR_CONFIG, value);
        wait_config_settled();
        lane_enable_now = enable;
        send_frame(2);
        quiesce();

        foreach (order[n]) clear_first_frame_case(order[n]);
        repeat (clear_windows) clear_window_case();
        close_group();
        check_register(ADDR_CONFIG, value, "CONFIG after the combined resets");
        $display("clear first frame: %0d cases, %0d config, %0d reset, %0d refused, %0d other, latest reset %0.1f ns, latest refused %0.1f ns, bound %0.1f ns, %0d failed",
                 clear_cases, clear_count("config"), clear_count("reset"), clear_count("refused"), clear_count("other"),
                 clear_reset_latest, clear_refused_latest, clear_setting_bound(), clear_failed);
    endtask

    initial begin : run_clear_first_frame
        wait (main_ready);
        if (test_name == "clear_first_frame") begin
            start_run();
            test_clear_first_frame();
            finish_run();
        end
    end
