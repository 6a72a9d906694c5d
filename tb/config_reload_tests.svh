// ----------------------------------------------------------------------------
// config_reload_tests.svh    Link working copies across lnk_rst_n
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    // cut positions in lnk_clk edges after line 0's start code, and the
    // length of the cutting reset
    int             reload_cut_edges [4] = '{100, 165, 300, 450};
    localparam int  RELOAD_CUT_LENGTH    = 20;

    // The reset falls this many ns before the edge that lies k edges ahead
    // of the one at which the PHY takes line 0's last end code, for each k
    // from RELOAD_END_FIRST to RELOAD_END_LAST.
    real            reload_end_leads [2] = '{8.0, 4.0};
    localparam int  RELOAD_END_FIRST     = -1;
    localparam int  RELOAD_END_LAST      = 3;

    // Positions of the reset's fall in lnk_clk periods from the edge at which
    // line 0 becomes ready, clear of both clock edges. The first lies far
    // enough ahead for the push to end before the line is ready.
    real            reload_ready_offsets [7] = '{-70.6, -3.6, -1.6, -0.6, 0.4, 1.4, 3.4};

    localparam real RELOAD_LINE_PERIOD   = 8000.0;

    // ------------------------------------------------------------------------
    // Case state
    // ------------------------------------------------------------------------

    typedef struct packed {
        bit             raw10;
        bit [LANES-1:0] lanes;
    } reload_setting_t;

    typedef struct {
        longint         start_edge;
        longint         end_edge;
        bit             aborted;
        bit             frame_start;
        int             line_number;
        logic [7:0]     data_type;
        bit [LANES-1:0] lane_mask;
    } reload_packet_t;

    localparam reload_setting_t RELOAD_RESET = '{1'b0, '1};

    reload_packet_t reload_packets [$];
    string          reload_part        = "all";
    int             reload_cases       = 0;
    int             reload_failed      = 0;
    int             reload_taken       = 0;
    int             reload_sent_again  = 0;
    int             reload_pix_commit  = -1;
    int             reload_length      = -1;
    realtime        reload_rise_at     = 0.0;
    realtime        reload_commit_at   = 0.0;
    longint         reload_ready_edge  = -1;
    bit             reload_ready_armed = 1'b0;

    function automatic void reload_note_packet(line_record record);
        if (test_name != "config_reload") return;
        reload_packets.push_back('{record.start_edge, record.end_edge, record.aborted, record.frame_start,
                                   record.line_number, record.data_type, record.lane_mask});
    endfunction

    function automatic logic [31:0] reload_config(reload_setting_t setting);
        return {8'h00, 8'h00, 8'(setting.lanes), 7'h00, setting.raw10};
    endfunction

    function automatic string reload_name(reload_setting_t setting);
        return $sformatf("%s on lanes %b", setting.raw10 ? "RAW10" : "RAW12", setting.lanes);
    endfunction

    // The link shadow and the two probes of the read side are read by name.
`ifdef RTL_CHECKS
    always @(posedge lnk_clk) reload_rise_at = now_ns();
    always @(dut.wr_ptr) reload_commit_at = now_ns();

    function automatic bit reload_shadow_at(reload_setting_t setting);
        return dut.u_lnk_config.shadow[LANES:0] === {setting.lanes, setting.raw10};
    endfunction

    function automatic bit reload_in_flight();
        return dut.u_lnk_datapath.u_read.in_flight === 1'b1;
    endfunction

    function automatic bit reload_line_ready();
        return dut.u_read_handoff.line_ready === 1'b1;
    endfunction

    // the rising edge at which line 0 of a case C frame becomes ready
    always @(negedge lnk_clk) begin
        if (reload_ready_armed && reload_ready_edge < 0 && reload_line_ready()) reload_ready_edge = lnk_edges;
    end
`else
    initial begin
        wait (main_ready);
        if (test_name == "config_reload") fail("config_reload reads the link shadow and needs RTL_CHECKS");
    end

    function automatic bit reload_shadow_at(reload_setting_t setting);
        return 1'b0;
    endfunction

    function automatic bit reload_in_flight();
        return 1'b0;
    endfunction

    function automatic bit reload_line_ready();
        return 1'b0;
    endfunction
`endif

    task automatic reload_set(reload_setting_t setting);
        ring_write(ADDR_CONFIG, reload_config(setting));
        wait_config_settled();
        if (!reload_shadow_at(setting)) fail($sformatf("link shadow not at %s after its push", reload_name(setting)));
        lane_enable_now = setting.lanes;
    endtask

    task automatic reload_wait_shadow(reload_setting_t setting, string when);
        realtime deadline = now_ns() + 2000.0;

        while (!reload_shadow_at(setting) && now_ns() < deadline) @(negedge lnk_clk);
        if (!reload_shadow_at(setting)) fail($sformatf("link shadow not at %s %s", reload_name(setting), when));
    endtask

    task automatic reload_wait_edge(longint label);
        while (lnk_edges < label) @(posedge lnk_clk);
    endtask

    // The time of the first lnk_clk rising edge after t
    function automatic realtime reload_rise_after(realtime t);
        realtime edge_at = reload_rise_at;

        while (edge_at <= t + 0.001) edge_at += lnk_period;
        return edge_at;
    endfunction

    // ------------------------------------------------------------------------
    // Checks at the PHY
    // ------------------------------------------------------------------------

    // The complete packets since the case began must give frame f's lines
    // each once, in order, every one in setting want[f], with a data type
    // of RAW10 or RAW12 in h3.
    function automatic void reload_check(string name, int lines [$], reload_setting_t want [$]);
        int              frame = -1;
        int              line  = 0;
        int              count [$];
        reload_setting_t seen;

        foreach (lines[f]) count.push_back(0);
        foreach (reload_packets[i]) begin
            if (reload_packets[i].aborted) continue;
            if (reload_packets[i].frame_start) begin
                frame++;
                line = 0;
            end else begin
                line++;
            end
            if (frame < 0 || frame >= lines.size()) begin
                fail($sformatf("%s: packet from edge %0d outside the case's frames", name,
                               reload_packets[i].start_edge));
                continue;
            end
            count[frame]++;
            if (reload_packets[i].line_number != line) begin
                fail($sformatf("%s: frame %0d carries line %0d where line %0d was due", name, frame,
                               reload_packets[i].line_number, line));
            end
            if (reload_packets[i].data_type != TYPE_RAW10 && reload_packets[i].data_type != TYPE_RAW12) begin
                fail($sformatf("%s: line %0d of frame %0d has h3 0x%02h", name, line, frame,
                               reload_packets[i].data_type));
                continue;
            end
            seen = '{reload_packets[i].data_type == TYPE_RAW10, reload_packets[i].lane_mask};
            if (seen != want[frame]) begin
                fail($sformatf("%s: line %0d of frame %0d sent as %s (h3 0x%02h), the frame's setting is %s", name,
                               line, frame, reload_name(seen), reload_packets[i].data_type, reload_name(want[frame])));
            end
        end
        foreach (lines[f]) begin
            if (count[f] != lines[f]) begin
                fail($sformatf("%s: frame %0d gave %0d packets, %0d lines sent", name, f, count[f], lines[f]));
            end
        end
    endfunction

    function automatic int reload_aborts();
        int count = 0;

        foreach (reload_packets[i]) count += reload_packets[i].aborted;
        return count;
    endfunction

    function automatic void reload_close(string line, int faults_before);
        reload_cases++;
        reload_failed += faults != faults_before;
        close_group();
        $display("config reload case: %s, %0d faults", line, faults - faults_before);
    endfunction

    // ------------------------------------------------------------------------
    // Calibration
    // ------------------------------------------------------------------------

    // A RAW10 frame-start line on lanes 0x55 gives the packet length, and
    // the same line the pix_clk edges from beat 511 to the commit.
    task automatic reload_calibrate();
        line_entry entry;
        realtime   last_beat;

        open_group("config reload calibration");
        reload_set('{1'b1, LANES'(8'h55)});
        reload_packets.delete();
        send_line(1'b1, 1'b1);
        entry     = lines[lines.size() - 1];
        last_beat = entry.start_time + (BEATS - 1) * pix_period;
        quiesce();
        if (reload_packets.size() != 1 || reload_packets[0].aborted) begin
            fail($sformatf("calibration line gave %0d packets", reload_packets.size()));
        end else begin
            reload_length = int'(reload_packets[0].end_edge - reload_packets[0].start_edge);
        end
        reload_pix_commit = $rtoi((reload_commit_at - last_beat) / pix_period + 0.5);
        if (reload_commit_at < last_beat || reload_commit_at - last_beat - reload_pix_commit * pix_period > 0.01 ||
            reload_commit_at - last_beat - reload_pix_commit * pix_period < -0.01) begin
            fail($sformatf("write pointer moved %0.3f ns after beat 511, no whole number of pix_clk periods",
                           reload_commit_at - last_beat));
        end
        reload_set(RELOAD_RESET);
        close_group();
        $display("config reload calibration: packet %0d edges from start code to end code, commit %0d pix_clk edges after beat 511",
                 reload_length, reload_pix_commit);
    endtask

    // ------------------------------------------------------------------------
    // Case A: lnk_rst_n cuts line 0 after a push that ended in its packet
    // ------------------------------------------------------------------------

    task automatic reload_cut_case(bit lanes_write, int cut);
        reload_setting_t new_setting = lanes_write ? '{1'b0, LANES'(8'h55)} : '{1'b1, '1};
        int              faults_before = faults;
        longint          opened;
        int              aborts;
        string           name;

        name = $sformatf("A %s, cut %0d edges", lanes_write ? "lane_enable" : "raw10", cut);
        open_group($sformatf("config reload %s", name));
        reload_set(RELOAD_RESET);
        reload_packets.delete();
        branches_open[0] = 1;
        fork
            begin
                send_frame(2, RELOAD_LINE_PERIOD);
                branches_open[0]--;
            end
        join_none

        // the write just after line 0's start, and its push ended in the packet
        wait_packet_start(opened);
        ring_write(ADDR_CONFIG, reload_config(new_setting));
        reload_wait_edge(opened + cut);
        if (!reload_shadow_at(new_setting)) fail($sformatf("%s: the push had not ended when the reset fell", name));
        random_delay(0.5, lnk_period - 0.5);
        lnk_reset_pulse(RELOAD_CUT_LENGTH);
        wait (branches_open[0] == 0);
        quiesce();
        aborts = reload_aborts();
        if (aborts == 0) fail($sformatf("%s: the reset cut no packet", name));
        reload_check(name, {2}, {RELOAD_RESET});

        // the next frame in the new setting
        wait_config_settled();
        lane_enable_now = new_setting.lanes;
        reload_packets.delete();
        send_frame(2, RELOAD_LINE_PERIOD);
        quiesce();
        reload_check($sformatf("%s, next frame", name), {2}, {new_setting});
        reload_close($sformatf("%s, %0d aborted, frame %s, next frame %s", name, aborts, reload_name(RELOAD_RESET),
                               reload_name(new_setting)), faults_before);
    endtask

    // ------------------------------------------------------------------------
    // Case B: lnk_rst_n meets line 0's last end code
    // ------------------------------------------------------------------------

    task automatic reload_end_case(real lead, int ahead);
        reload_setting_t frame_setting = '{1'b1, LANES'(8'h55)};
        int              faults_before = faults;
        longint          opened;
        longint          end_label;
        int              whole;
        realtime         fall_at;
        string           name;
        string           decision;

        name = $sformatf("B, %0.1f ns before edge %0d of the end code", lead, ahead);
        open_group($sformatf("config reload %s", name));
        reload_set(frame_setting);
        reload_packets.delete();
        branches_open[0] = 1;
        fork
            begin
                send_frame(3, RELOAD_LINE_PERIOD);
                branches_open[0]--;
            end
        join_none

        wait_packet_start(opened);
        ring_write(ADDR_CONFIG, reload_config(RELOAD_RESET));

        // edge ahead of the end code, less the lead, on the lnk_clk grid
        end_label = opened + reload_length;
        whole     = int'($ceil(lead / lnk_period));
        reload_wait_edge(end_label - ahead - whole);
        fall_at   = now_ns() + whole * lnk_period - lead;
        if (!reload_shadow_at(RELOAD_RESET)) fail($sformatf("%s: the push had not ended when the reset fell", name));
        #((fall_at - now_ns()) * 1ns);
        random_delay(0.0, 0.0);
        lnk_reset_pulse(RELOAD_CUT_LENGTH);
        wait (branches_open[0] == 0);
        quiesce();
        decision = reload_aborts() == 0 ? "end code taken" : "line 0 sent again";
        if (reload_aborts() == 0) reload_taken++;
        else reload_sent_again++;
        reload_check(name, {3}, {frame_setting});
        reload_close($sformatf("%s, %s, frame %s", name, decision, reload_name(frame_setting)), faults_before);
    endtask

    // ------------------------------------------------------------------------
    // Case C: line 0 becomes ready about the reset's fall
    // ------------------------------------------------------------------------

    // The push ends in the reset. A line whose packet started before the
    // reset keeps the old setting, and one that waited for the release
    // takes the new one, since its frame starts after the push has ended.
    task automatic reload_ready_case(real offset);
        reload_setting_t new_setting = '{1'b1, LANES'(8'h55)};
        reload_setting_t want;
        int              faults_before = faults;
        line_entry       entry;
        realtime         commit_at;
        realtime         ready_at;
        realtime         fall_at;
        longint          fall_edge;
        longint          ready_edge = -1;
        bit              started;
        string           name;
        string           position;

        name = $sformatf("C, %0.1f periods from the ready edge", offset);
        open_group($sformatf("config reload %s", name));
        reload_set(RELOAD_RESET);
        reload_packets.delete();
        branches_open[0] = 1;
        fork
            begin
                send_frame(2, RELOAD_LINE_PERIOD);
                branches_open[0]--;
            end
        join_none

        // Line 0's commit edge follows from its first beat, and the pointer
        // crosses two lnk_clk flops, so the line is ready on the second
        // rising edge after the commit.
        entry = null;
        while (entry == null) begin
            @(negedge pix_clk);
            if (current_line != null && current_line.frame_start && current_line.first_edge > 0 &&
                !current_line.finished) entry = current_line;
        end
        commit_at = entry.start_time + (BEATS - 1 + reload_pix_commit) * pix_period;
        #((commit_at - 1500.0 - now_ns()) * 1ns);
        reload_ready_edge  = -1;
        reload_ready_armed = 1'b1;
        ready_at  = reload_rise_after(reload_rise_after(commit_at));
        fall_at   = ready_at + offset * lnk_period;
        #((fall_at - now_ns()) * 1ns);
        random_delay(0.0, 0.0);

        // the reset, the write behind it and the push ending in it
        started   = reload_in_flight();
        fall_edge = lnk_edges + 1;
        assert_lnk_reset();
        ring_write(ADDR_CONFIG, reload_config(new_setting));
        reload_wait_shadow(new_setting, "in the reset");
        while (!reload_line_ready() && now_ns() < fall_at + 2000.0) @(negedge lnk_clk);
        if (!reload_line_ready()) fail($sformatf("%s: line 0 was not ready in the reset", name));
        repeat (RELOAD_CUT_LENGTH) @(posedge lnk_clk);
        random_delay(0.5, lnk_period - 0.5);
        release_lnk();

        // The lines take the setting of the frame's first start, which the
        // generic check reads from lane_enable_now at each line's first beat.
        want = started ? RELOAD_RESET : new_setting;
        foreach (lines[i]) if (lines[i].frame_id == entry.frame_id) lines[i].lane_mask = want.lanes;
        lane_enable_now = want.lanes;
        wait (branches_open[0] == 0);
        quiesce();
        lane_enable_now = new_setting.lanes;

        ready_edge         = reload_ready_edge;
        reload_ready_armed = 1'b0;
        if (started) begin
            position = "packet started before the reset";
        end else if (ready_edge < 0) begin
            position = "line never ready";
        end else begin
            position = $sformatf("ready on edge %0d of the reset", ready_edge - fall_edge + 1);
        end
        reload_check(name, {2}, {want});
        reload_close($sformatf("%s, %s, frame %s", name, position, reload_name(want)), faults_before);
    endtask

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    task automatic test_config_reload();
        void'($value$plusargs("case=%s", reload_part));
        if (!(reload_part inside {"all", "A", "B", "C"})) begin
            fail($sformatf("unknown +case=%s, A, B, C or all", reload_part));
            return;
        end
        watchdog_ns = 3.0e6;

        // Each case's faults are printed, so that the runner can tell them apart.
        fault_limit = 2000;
        reload_calibrate();
        if (reload_length < 0 || reload_pix_commit < 0) return;
        if (reload_part inside {"all", "A"}) begin
            foreach (reload_cut_edges[i]) begin
                reload_cut_case(1'b0, reload_cut_edges[i]);
                reload_cut_case(1'b1, reload_cut_edges[i]);
            end
        end
        if (reload_part inside {"all", "B"}) begin
            foreach (reload_end_leads[i]) begin
                for (int ahead = RELOAD_END_FIRST; ahead <= RELOAD_END_LAST; ahead++) begin
                    reload_end_case(reload_end_leads[i], ahead);
                end
            end
        end
        if (reload_part inside {"all", "C"}) begin
            foreach (reload_ready_offsets[i]) reload_ready_case(reload_ready_offsets[i]);
        end
        $display("config reload: case %s, %0d cases, %0d failed, end code taken %0d, line 0 sent again %0d",
                 reload_part, reload_cases, reload_failed, reload_taken, reload_sent_again);
    endtask
