// ----------------------------------------------------------------------------
// reset_overlap_tests.svh    Combined pix and lnk resets around the clear
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    // slvsec_tx Integration Notes, section 7.3
    localparam real OVERLAP_CLEAR_LEAST = 100.0;
    localparam real OVERLAP_CLEAR_SURE  = 600.0;
    localparam real OVERLAP_SOF_WINDOW  = 90.0;

    // bank release margins of the write side's decision, as in decide_line
    localparam real OVERLAP_FREE_BEFORE = 60.0;
    localparam real OVERLAP_FREE_AFTER  = 40.0;

    localparam int  OVERLAP_PIX_FIRST   = -8;
    localparam int  OVERLAP_PIX_LAST    = 8;
    localparam int  OVERLAP_LNK_FIRST   = -4;
    localparam int  OVERLAP_LNK_LAST    = 544;

    // a waiting packet's latest start after lnk_rst_n rises in the band
    function automatic real overlap_start_bound();
        return lnk_period > 8.0 ? 150.0 : 140.0;
    endfunction

    // slvsec_tx Interface Specification, section 7.3, counted from the first
    // pix_clk edge after a stop that follows the release
    function automatic real overlap_restart_bound();
        return lnk_period > 8.0 ? 100.0 : 90.0;
    endfunction

    // ------------------------------------------------------------------------
    // Case state
    // ------------------------------------------------------------------------

    string     overlap_label;
    real       overlap_lengths [$];
    realtime   overlap_since;
    string     overlap_first_fall;
    real       overlap_lead;
    string     overlap_first_rise;
    real       overlap_gap;
    bit        overlap_snapped;
    line_entry overlap_waiting [$];
    line_entry overlap_doubtful [$];
    line_entry overlap_after [$];
    line_entry overlap_watched [$];
    realtime   overlap_sent_at [int unsigned];
    int        overlap_watch        = 0;
    int        overlap_probe_edge;
    bit        overlap_writer_done;
    bit        overlap_probe_done;
    realtime   overlap_lnk_rise;
    longint    overlap_lnk_rise_edge;
    real       overlap_start_ns;
    int        overlap_start_edges;
    realtime   overlap_pix_restart;

    // run totals
    int        overlap_cases        = 0;
    int        overlap_band_cases   = 0;
    int        overlap_cleared      = 0;
    int        overlap_kept         = 0;
    int        overlap_unseen       = 0;
    int        overlap_refused      = 0;
    int        overlap_compared     = 0;
    int        overlap_failed       = 0;
    real       overlap_start_max    = -1.0;
    int        overlap_handshakes   = 0;
    int        overlap_taken        = 0;

    // ------------------------------------------------------------------------
    // Clear handshakes seen in the RTL
    // ------------------------------------------------------------------------

    // Each handshake clears both pointers or neither: the write side's clear
    // on pix_clk and the read side's on lnk_clk are counted per handshake,
    // and after a read side clear both pointers must read zero. The strobes
    // are read at the bench's clock edge, ahead of the design's own.
    int  case_handshakes   = 0;
    int  case_write_clears = 0;
    int  case_read_clears  = 0;
    bit  rtl_probe_on      = 1'b0;

`ifdef RTL_CHECKS
    bit      handshake_open    = 1'b0;
    int      handshake_writes  = 0;
    int      handshake_reads   = 0;
    bit      pointers_due      = 1'b0;
    bit      hold_before       = 1'b0;
    realtime request_at        = -1.0;
    realtime hold_end_at       = -1.0;

    function automatic void close_handshake();
        if (handshake_open && handshake_writes != handshake_reads) begin
            fail($sformatf("buffer clear handshake cleared the write side %0d times and the read side %0d times",
                           handshake_writes, handshake_reads));
        end
        handshake_open   = 1'b0;
        handshake_writes = 0;
        handshake_reads  = 0;
    endfunction

    always @(posedge pix_clk) begin
        if (rtl_probe_on && dut.u_write_unit.clear === 1'b1) begin
            case_write_clears++;
            handshake_writes++;
        end
    end

    always @(posedge lnk_clk) begin
        if (rtl_probe_on) begin
            if (pointers_due) begin
                if (dut.u_read_handoff.rd_ptr !== 2'b00 || dut.u_write_unit.wr_ptr !== 2'b00) begin
                    fail($sformatf("read pointer %b and write pointer %b after a buffer clear",
                                   dut.u_read_handoff.rd_ptr, dut.u_write_unit.wr_ptr));
                end
                pointers_due = 1'b0;
            end
            if (dut.u_read_handoff.clear_start === 1'b1) begin
                close_handshake();
                handshake_open = 1'b1;
                case_handshakes++;
                request_at     = now_ns();
            end
            if (hold_before && dut.u_read_handoff.clear_busy !== 1'b1) hold_end_at = now_ns();
            hold_before = dut.u_read_handoff.clear_busy === 1'b1;
            if (dut.u_read_handoff.clear === 1'b1) begin
                case_read_clears++;
                handshake_reads++;
                pointers_due = 1'b1;
            end
        end
    end
`else
    function automatic void close_handshake();
    endfunction
`endif

    // ------------------------------------------------------------------------
    // Case steps
    // ------------------------------------------------------------------------

    // Some overlaps just under the band and some just over it. Half of those
    // in the band fall in its first 100 ns, where a release can still beat
    // the clear's request to the write side.
    function automatic real overlap_draw();
        int pick = $urandom_range(99);

        if (pick < 15) return 60.0 + real'($urandom_range(3990)) / 100.0;
        if (pick < 48) return OVERLAP_CLEAR_LEAST + real'($urandom_range(10000)) / 100.0;
        if (pick < 80) return 200.0 + real'($urandom_range(39990)) / 100.0;
        return 601.0 + real'($urandom_range(9900)) / 100.0;
    endfunction

    function automatic void open_overlap_case(string label);
        overlap_label      = label;
        overlap_lengths.delete();
        overlap_snapped    = 1'b0;
        overlap_waiting.delete();
        overlap_doubtful.delete();
        overlap_after.delete();
        overlap_watched.delete();
        overlap_sent_at.delete();
        overlap_start_ns    = -1.0;
        overlap_start_edges = -1;
        overlap_lnk_rise    = -1.0;
        overlap_pix_restart = -1.0;
        overlap_writer_done = 1'b1;
        overlap_probe_done  = 1'b1;
        case_handshakes     = 0;
        case_write_clears   = 0;
        case_read_clears    = 0;
        rtl_probe_on        = 1'b1;
        open_group($sformatf("reset overlap, %s", label));
    endfunction

    // The lines of a case start clear of the last case's doubt window, so
    // that the bench expects them to be sent.
    task automatic overlap_settle();
        pix_idle_until(clear_doubt_until);
        pix_idle(4);
    endtask

    // moves the instant off a clock transition, as random_delay does
    task automatic overlap_wait_until(realtime deadline);
        realtime step_from;

        if (deadline > now_ns()) #((deadline - now_ns()) * 1ns);
        while (on_clock_transition()) begin
            step_from = $realtime;
            #(3ps);
            if ($realtime == step_from) #(10ps);
        end
    endtask

    function automatic void overlap_fall(bit pix);
        if (pix) begin
            assert_pix_reset();
        end else begin
            assert_lnk_reset();
        end
    endfunction

    // first reset, then the second after lead_ns, which starts the overlap
    task automatic overlap_falls(bit pix_first, real lead_ns);
        overlap_first_fall = pix_first ? "pix" : "lnk";
        overlap_lead       = lead_ns;
        overlap_fall(pix_first);
        overlap_wait_until(now_ns() + lead_ns);
        overlap_fall(!pix_first);
        overlap_since = now_ns();
    endtask

    // Lines written and not yet received when the overlap ends, before the
    // release marks them as possibly cleared. A line whose commit met the
    // pix reset may never have been committed, so it is kept apart.
    function automatic void overlap_snapshot();
        if (overlap_snapped) return;
        overlap_snapped = 1'b1;
        foreach (lines[i]) begin
            if (lines[i].resolved || !lines[i].written || lines[i].received) continue;
            if (lines[i].outcome == EXPECT_SENT) begin
                overlap_waiting.push_back(lines[i]);
                overlap_watched.push_back(lines[i]);
            end else if (lines[i].outcome == EXPECT_EITHER) begin
                overlap_doubtful.push_back(lines[i]);
                overlap_watched.push_back(lines[i]);
            end
        end
    endfunction

    // the first start code after the last lnk_rst_n release
    task automatic overlap_watch_start();
        longint  seen     = receiver.last_start();
        realtime released = overlap_lnk_rise;
        longint  rise_edge = overlap_lnk_rise_edge;

        for (int n = 0; n < 400; n++) begin
            @(negedge lnk_clk);
            if (overlap_lnk_rise != released) return;
            if (receiver.last_start() != seen) begin
                overlap_start_ns    = now_ns() - lnk_period / 2.0 - released;
                overlap_start_edges = int'(receiver.last_start() - 1 - rise_edge) - 3;
                return;
            end
        end
    endtask

    task automatic overlap_release_lnk();
        overlap_start_ns    = -1.0;
        overlap_start_edges = -1;
        release_lnk();
        overlap_lnk_rise      = now_ns();
        overlap_lnk_rise_edge = lnk_release_edge;
        fork
            overlap_watch_start();
        join_none
    endtask

    // The probe line is a frame start whose beat 0 is taken on pix edge
    // edge_after of the release, followed by a line of the same frame.
    task automatic overlap_probe(int edge_after);
        line_entry entry;

        overlap_probe_done = 1'b0;
        wait (overlap_writer_done);
        while (pix_edges < pix_release_edge + edge_after - 1) begin
            drive_idle();
            pix_step();
        end
        send_line(1'b1, 1'b0);
        entry = lines[lines.size() - 1];
        overlap_after.push_back(entry);
        overlap_watched.push_back(entry);
        send_line(1'b0, 1'b1);
        entry = lines[lines.size() - 1];
        overlap_after.push_back(entry);
        overlap_watched.push_back(entry);
        overlap_probe_done = 1'b1;
    endtask

    task automatic overlap_start_probe(int edge_after);
        overlap_probe_done = 1'b0;
        fork
            overlap_probe(edge_after);
        join_none
    endtask

    // Holds the overlap for length_ns from its start, then releases the
    // resets gap_ns apart. With probe set the probe frame follows the pix
    // release.
    task automatic overlap_releases(real length_ns, bit pix_released_first, real gap_ns, bit probe);
        overlap_wait_until(overlap_since + length_ns);
        overlap_snapshot();
        overlap_lengths.push_back(now_ns() - overlap_since);
        overlap_first_rise = pix_released_first ? "pix" : "lnk";
        overlap_gap        = gap_ns;
        if (pix_released_first) begin
            release_pix();
            if (probe) overlap_start_probe(overlap_probe_edge);
            overlap_wait_until(now_ns() + gap_ns);
            overlap_release_lnk();
        end else begin
            overlap_release_lnk();
            overlap_wait_until(now_ns() + gap_ns);
            release_pix();
            if (probe) overlap_start_probe(overlap_probe_edge);
        end
    endtask

    // end times of the watched lines, for their banks
    task automatic overlap_watch_lines();
        int watch = ++overlap_watch;

        fork
            while (watch == overlap_watch) begin
                @(negedge lnk_clk);
                foreach (overlap_watched[i]) begin
                    if (overlap_watched[i].received && !overlap_sent_at.exists(overlap_watched[i].line_id)) begin
                        overlap_sent_at[overlap_watched[i].line_id] = now_ns();
                    end
                end
            end
        join_none
    endtask

    // ------------------------------------------------------------------------
    // Judging a case
    // ------------------------------------------------------------------------

    function automatic bit overlap_clear_possible();
        foreach (overlap_lengths[i]) if (overlap_lengths[i] >= OVERLAP_CLEAR_LEAST) return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit overlap_clear_sure();
        foreach (overlap_lengths[i]) if (overlap_lengths[i] >= OVERLAP_CLEAR_SURE) return 1'b1;
        return 1'b0;
    endfunction

    // Banks held at a line's start by the lines of the case that were sent:
    // sure when sent more than the margin after it, perhaps within the
    // margins. A line never received holds none, since it was either
    // cleared or never committed.
    function automatic void overlap_banks(line_entry entry, output int busy, output int maybe);
        line_entry held [$];
        realtime   freed;

        busy  = 0;
        maybe = 0;
        foreach (overlap_waiting[i]) held.push_back(overlap_waiting[i]);
        foreach (overlap_doubtful[i]) held.push_back(overlap_doubtful[i]);
        foreach (overlap_after[i]) begin
            if (overlap_after[i] == entry) break;
            held.push_back(overlap_after[i]);
        end
        foreach (held[i]) begin
            if (!held[i].received) continue;
            freed = overlap_sent_at.exists(held[i].line_id) ? overlap_sent_at[held[i].line_id] : 1.0e12;
            if (freed > entry.start_time + OVERLAP_FREE_AFTER) begin
                busy++;
            end else if (freed > entry.start_time - OVERLAP_FREE_BEFORE) begin
                maybe++;
            end
        end
    endfunction

    // 1 sent, 0 refused, 2 either, by the rules of the specification
    function automatic int overlap_line_rule(line_entry entry, output string why);
        int  busy;
        int  maybe;
        real delay = entry.start_time - pix_release_time;

        overlap_banks(entry, busy, maybe);
        why = $sformatf("%0d banks held, %0d perhaps", busy, maybe);
        if (entry.running_edge < 3) return 0;
        if (entry.running_edge == 3) return 2;
        if (busy >= 2) return 0;
        if (busy + maybe >= 2) return 2;
        if (entry.frame_start && overlap_clear_possible() && delay < OVERLAP_SOF_WINDOW) begin
            why = $sformatf("%s, a frame start %0.1f ns after pix_rst_n rose", why, delay);
            return 2;
        end
        return 1;
    endfunction

    // the latest overlap first
    function automatic string overlap_lengths_text();
        string text = "";

        foreach (overlap_lengths[i]) text = {$sformatf("%0.1f", overlap_lengths[i]), i ? " after " : "", text};
        return text;
    endfunction

    task automatic close_overlap_case();
        int     sent           = 0;
        int     doubtful_sent  = 0;
        int     committed;
        int     refused;
        int     markers;
        int     rule;
        bit     compared;
        bit     possible       = overlap_clear_possible();
        bit     sure           = overlap_clear_sure();
        string  outcome;
        string  why;
        string  probe_text     = "";
        string  start_text     = "-";
        string  restart_text   = "-";
        real    from_restart;

        wait (overlap_probe_done);
        quiesce();
        overlap_watch++;
        close_handshake();
        rtl_probe_on = 1'b0;

        // waiting lines: every one sent, or none
        foreach (overlap_waiting[i]) sent += overlap_waiting[i].received;
        foreach (overlap_doubtful[i]) doubtful_sent += overlap_doubtful[i].received;
        if (overlap_waiting.size() == 0) begin
            outcome = doubtful_sent ? "kept" : "unseen";
        end else if (sent == overlap_waiting.size()) begin
            outcome = "kept";
        end else if (sent == 0 && doubtful_sent == 0) begin
            outcome = "cleared";
        end else begin
            outcome = "partly sent";
            fail($sformatf("%0d of %0d waiting lines and %0d of %0d in doubt sent after resets that overlapped %s ns",
                           sent, overlap_waiting.size(), doubtful_sent, overlap_doubtful.size(),
                           overlap_lengths_text()));
        end
        if (outcome == "cleared" && !possible) begin
            fail($sformatf("waiting lines cleared by resets that overlapped %s ns, no clear under %0.0f ns",
                           overlap_lengths_text(), OVERLAP_CLEAR_LEAST));
        end
        if (outcome == "kept" && sure) begin
            fail($sformatf("waiting lines kept through resets that overlapped %s ns, a clear from %0.0f ns",
                           overlap_lengths_text(), OVERLAP_CLEAR_SURE));
        end

`ifdef RTL_CHECKS
        if (!possible && case_handshakes != 0) begin
            fail($sformatf("%0d clear handshakes after resets that overlapped %s ns", case_handshakes,
                           overlap_lengths_text()));
        end
        if (sure && case_read_clears == 0) begin
            fail($sformatf("no buffer clear after resets that overlapped %s ns", overlap_lengths_text()));
        end
        if (outcome == "cleared" && case_read_clears == 0) begin
            fail("waiting lines dropped with no buffer clear");
        end
        if (outcome == "kept" && case_read_clears != 0) begin
            fail("waiting lines sent across a buffer clear");
        end
`endif

        // a waiting packet's start after the last lnk_rst_n release
        if (outcome == "kept") begin
            if (overlap_start_ns < 0.0) begin
                fail("no packet started after lnk_rst_n rose with a line waiting");
            end else begin
                start_text = $sformatf("%0.1f", overlap_start_ns);
                if (overlap_start_ns > overlap_start_max) overlap_start_max = overlap_start_ns;
                if (!possible && overlap_start_edges > RESTART_LIMIT) begin
                    fail($sformatf("waiting packet started %0d edges after the restart, limit %0d", overlap_start_edges,
                                   RESTART_LIMIT));
                end
                from_restart = overlap_lnk_rise + overlap_start_ns - overlap_pix_restart;
                if (overlap_pix_restart >= 0.0) begin
                    restart_text = $sformatf("%0.1f", overlap_pix_restart - overlap_lnk_rise);
                end
                if (possible && overlap_start_ns > overlap_start_bound() && overlap_pix_restart >= 0.0) begin
                    if (from_restart > overlap_restart_bound()) begin
                        fail($sformatf("waiting packet started %0.1f ns after pix_clk restarted, bound %0.0f ns",
                                       from_restart, overlap_restart_bound()));
                    end
                end else if (possible && overlap_start_ns > overlap_start_bound()) begin
                    fail($sformatf("waiting packet started %0.1f ns after lnk_rst_n rose, bound %0.0f ns",
                                   overlap_start_ns, overlap_start_bound()));
`ifdef RTL_CHECKS
                    $display("%10.1f ns  note   clear requested on the edge %0.1f ns after lnk_rst_n rose, start held until the edge at %0.1f ns",
                             now_ns(), request_at - overlap_lnk_rise, hold_end_at - overlap_lnk_rise);
`endif
                end
            end
        end

        // lines after the release: refused only where the rules allow it
        foreach (overlap_after[i]) begin
            rule = overlap_line_rule(overlap_after[i], why);
            if (rule == 1 && !overlap_after[i].received) begin
                fail($sformatf("%s refused on edge %0d, %0.1f ns after pix_rst_n rose (%s)", overlap_after[i].describe(),
                               overlap_after[i].running_edge, overlap_after[i].start_time - pix_release_time, why));
            end
            if (rule == 0 && overlap_after[i].received) begin
                fail($sformatf("%s sent with no free bank (%s)", overlap_after[i].describe(), why));
            end
            overlap_refused += !overlap_after[i].received;
            probe_text = {probe_text, i ? ", " : "", overlap_after[i].received ? "sent" : "refused"};
        end
        if (overlap_after.size() == 0) probe_text = "none";

        // line counters
        compared = pix_status_expected(committed, refused, markers) && lnk_counts_exact;
        check_status($sformatf("after the reset overlap %s", overlap_label));

        overlap_cases++;
        overlap_band_cases += possible && !sure;
        overlap_cleared    += outcome == "cleared";
        overlap_kept       += outcome == "kept";
        overlap_unseen     += outcome == "unseen";
        overlap_compared   += compared;
        overlap_handshakes += case_handshakes;
        overlap_taken      += case_read_clears;
        overlap_failed     += group_faults != 0;
        $display("overlap case %0d: %s, overlap %s ns, %s first by %0.1f ns, %s released first by %0.1f ns, waiting %0d and %0d in doubt, %s, handshakes %s, probe on edge %0d at %0.1f ns %s, start %s ns, counters %s, faults %0d, restart %s ns",
                 overlap_cases, overlap_label, overlap_lengths_text(), overlap_first_fall, overlap_lead,
                 overlap_first_rise, overlap_gap, overlap_waiting.size(), overlap_doubtful.size(), outcome,
`ifdef RTL_CHECKS
                 $sformatf("%0d with %0d write and %0d read clears", case_handshakes, case_write_clears,
                           case_read_clears),
`else
                 "-",
`endif
                 overlap_after.size() ? overlap_after[0].running_edge : -1,
                 overlap_after.size() ? overlap_after[0].start_time - pix_release_time : -1.0,
                 probe_text, start_text, compared ? "compared" : "open", group_faults, restart_text);
    endtask

    // Random format, mirroring and polarity between cases. The test pattern
    // stays off, since its lines carry no line number in their payload, and
    // a waiting line and the probe line after it could not be told apart.
    task automatic overlap_config();
        logic [31:0] value = {8'h00, 8'($urandom), 8'((1 << LANES) - 1), 6'd0, 2'($urandom)};

        ring_write(ADDR_CONFIG, value);
        wait_config_settled();
    endtask

    // ------------------------------------------------------------------------
    // Overlaps from random start states
    // ------------------------------------------------------------------------

    localparam int OVERLAP_STATES = 6;

    function automatic string overlap_state_name(int state);
        case (state)
            0:       return "empty";
            1:       return "one waiting";
            2:       return "two waiting";
            3:       return "in flight";
            4:       return "being written";
            default: return "after an overlap";
        endcase
    endfunction

    task automatic overlap_state_case(int state);
        real    length    = overlap_draw();
        bit     pix_first = 1'($urandom);
        bit     pix_rises = 1'($urandom);
        real    lead      = real'($urandom_range(4000)) / 100.0;
        real    gap       = $urandom_range(3) == 0 ? 0.0 : real'($urandom_range(30000)) / 100.0;
        longint opened;
        realtime first_at;

        overlap_settle();
        open_overlap_case($sformatf("state %s", overlap_state_name(state)));
        overlap_probe_edge = $urandom_range(4, 20);
        overlap_watch_lines();
        case (state)
            0: begin
                random_delay(100.0, 2000.0);
                overlap_falls(pix_first, lead);
            end
            1, 2, 5: begin
                random_delay(1.0, 7.0);
                assert_lnk_reset();
                first_at = now_ns();
                send_frame(state == 2 ? 2 : 1);
                pix_idle($urandom_range(5, 40));
                random_delay(0.5, pix_period - 0.5);
                assert_pix_reset();
                overlap_first_fall = "lnk";
                overlap_lead       = now_ns() - first_at;
                overlap_since      = now_ns();
            end
            3: begin
                overlap_writer_done = 1'b0;
                fork
                    begin
                        send_frame(1);
                        overlap_writer_done = 1'b1;
                    end
                join_none
                wait_packet_start(opened);
                random_delay(100.0, 4000.0);
                overlap_falls(pix_first, lead);
            end
            default: begin
                overlap_writer_done = 1'b0;
                fork
                    begin
                        send_frame(2);
                        overlap_writer_done = 1'b1;
                    end
                join_none
                wait (current_line != null && !current_line.finished && current_line.line_number == 1 &&
                      current_line.first_edge > 0);
                random_delay(50.0, 5000.0);
                overlap_falls(pix_first, lead);
            end
        endcase

        // a second overlap soon after a first one in the band
        if (state == 5) begin
            overlap_releases(OVERLAP_CLEAR_LEAST + real'($urandom_range(49990)) / 100.0, 1'($urandom),
                             real'($urandom_range(20000)) / 100.0, 1'b0);
            random_delay(0.0, 400.0);
            overlap_falls(1'($urandom), real'($urandom_range(4000)) / 100.0);
        end
        overlap_releases(length, pix_rises, gap, 1'b1);
        close_overlap_case();
    endtask

    task automatic test_reset_overlap();
        int count = 60;
        int order [$];

        void'($value$plusargs("cases=%d", count));
        watchdog_ns = 1.0e6 + real'(count) * 50000.0;
        for (int n = 0; n < count; n++) order.push_back(n % OVERLAP_STATES);
        order.shuffle();
        foreach (order[n]) begin
            if (n % 8 == 0) overlap_config();
            overlap_state_case(order[n]);
        end
        close_group();
        overlap_summary();
    endtask

    // ------------------------------------------------------------------------
    // Overlaps on each cycle of a line's handoff and drain
    // ------------------------------------------------------------------------

    // The overlap starts in the pix_clk cycle offset cycles from the line's
    // commit edge, or in the lnk_clk cycle offset edges from it. The first
    // reset falls up to three cycles of the same clock earlier.
    task automatic overlap_sweep_case(bit on_pix, int offset);
        line_entry entry;
        longint    target;
        longint    predicted;
        int        lead      = $urandom_range(3);
        bit        pix_first = 1'($urandom);
        real       length    = overlap_draw();
        real       gap       = $urandom_range(3) == 0 ? 0.0 : real'($urandom_range(30000)) / 100.0;
        realtime   first_at;

        overlap_settle();
        open_overlap_case($sformatf("sweep %s %0d", on_pix ? "pix" : "lnk", offset));
        overlap_probe_edge  = $urandom_range(4, 20);
        overlap_watch_lines();
        overlap_writer_done = 1'b0;
        fork
            begin
                send_frame(1);
                overlap_writer_done = 1'b1;
            end
        join_none
        wait (current_line != null && !current_line.finished && current_line.first_edge > 0);
        entry = current_line;
        if (on_pix) begin
            target = entry.first_edge + BEATS + offset;
            while (pix_edges < target - lead) @(posedge pix_clk);
            random_delay(0.5, pix_period - 0.5);
        end else begin
            predict_commit_edge(entry, predicted);
            target = predicted + offset;
            while (lnk_edges < target - lead) @(posedge lnk_clk);
            random_delay(0.5, lnk_period - 0.5);
        end
        first_at = now_ns();
        overlap_fall(pix_first);
        if (lead == 0) begin
            random_delay(0.0, 2.0);
        end else if (on_pix) begin
            while (pix_edges < target) @(posedge pix_clk);
            random_delay(0.5, pix_period - 0.5);
        end else begin
            while (lnk_edges < target) @(posedge lnk_clk);
            random_delay(0.5, lnk_period - 0.5);
        end
        overlap_fall(!pix_first);
        overlap_since      = now_ns();
        overlap_first_fall = pix_first ? "pix" : "lnk";
        overlap_lead       = now_ns() - first_at;
        overlap_releases(length, 1'($urandom), gap, 1'b1);
        close_overlap_case();
    endtask

    // Every offset once, in random order. With +sweep_parts=N a run takes
    // the offsets whose index leaves +sweep_part over N.
    task automatic test_reset_overlap_sweep();
        int part  = 0;
        int parts = 1;
        int index = 0;
        int order [$];

        void'($value$plusargs("sweep_part=%d", part));
        void'($value$plusargs("sweep_parts=%d", parts));
        for (int k = OVERLAP_PIX_FIRST; k <= OVERLAP_PIX_LAST; k++, index++) begin
            if (index % parts == part) order.push_back(index);
        end
        for (int k = OVERLAP_LNK_FIRST; k <= OVERLAP_LNK_LAST; k++, index++) begin
            if (index % parts == part) order.push_back(index);
        end
        watchdog_ns = 1.0e6 + real'(order.size()) * 60000.0;
        order.shuffle();
        foreach (order[n]) begin
            if (n % 16 == 0) overlap_config();
            if (order[n] <= OVERLAP_PIX_LAST - OVERLAP_PIX_FIRST) begin
                overlap_sweep_case(1'b1, OVERLAP_PIX_FIRST + order[n]);
            end else begin
                overlap_sweep_case(1'b0, OVERLAP_LNK_FIRST + order[n] - (OVERLAP_PIX_LAST - OVERLAP_PIX_FIRST + 1));
            end
        end
        close_group();
        overlap_summary();
    endtask

    // ------------------------------------------------------------------------
    // Overlaps released together, pix_clk running or stopped
    // ------------------------------------------------------------------------

    // Overlaps of 116 to 146 ns with both resets released within 10 ns,
    // where the clear's request can be raised after lnk_rst_n rises. With
    // stop_edge at 0 or more pix_clk stops that many edges after its release
    // and restarts 0.2 to 2 us later, so the request can wait at the
    // stopped write side.
    task automatic overlap_pix_stop(int stop_edge);
        longint stop_at = pix_edges + stop_edge;

        while (pix_edges < stop_at) @(posedge pix_clk);
        #(1ns);
        pix_run = 1'b0;
        wait (pix_stopped);
        #((200.0 + real'($urandom_range(1800))) * 1ns);
        random_delay(0.0, pix_period);
        pix_run = 1'b1;
        @(posedge pix_clk);
        overlap_pix_restart = now_ns();
        overlap_probe_done  = 1'b1;
    endtask

    task automatic overlap_release_case(int stop_edge);
        real     length    = 116.0 + real'($urandom_range(3000)) / 100.0;
        bit      pix_rises = 1'($urandom);
        real     gap       = real'($urandom_range(1000)) / 100.0;
        realtime first_at;

        overlap_settle();
        open_overlap_case(stop_edge < 0 ? "release running" : $sformatf("release stopped %0d", stop_edge));
        overlap_probe_edge = -1;
        overlap_watch_lines();
        random_delay(1.0, 7.0);
        assert_lnk_reset();
        first_at = now_ns();
        send_frame($urandom_range(1, 2));
        pix_idle($urandom_range(5, 40));
        random_delay(0.5, pix_period - 0.5);
        assert_pix_reset();
        overlap_first_fall = "lnk";
        overlap_lead       = now_ns() - first_at;
        overlap_since      = now_ns();

        overlap_wait_until(overlap_since + length);
        overlap_snapshot();
        overlap_lengths.push_back(now_ns() - overlap_since);
        overlap_first_rise = pix_rises ? "pix" : "lnk";
        overlap_gap        = gap;
        if (pix_rises) begin
            release_pix();
            if (stop_edge >= 0) begin
                overlap_probe_done = 1'b0;
                fork
                    overlap_pix_stop(stop_edge);
                join_none
            end
            overlap_wait_until(now_ns() + gap);
            overlap_release_lnk();
        end else begin
            overlap_release_lnk();
            overlap_wait_until(now_ns() + gap);
            release_pix();
            if (stop_edge >= 0) begin
                overlap_probe_done = 1'b0;
                fork
                    overlap_pix_stop(stop_edge);
                join_none
            end
        end
        close_overlap_case();
    endtask

    // One case in four with pix_clk running, the others stopped 0 to 8 edges
    // after the release.
    task automatic test_reset_overlap_release();
        int count = 60;

        void'($value$plusargs("cases=%d", count));
        watchdog_ns = 1.0e6 + real'(count) * 50000.0;
        for (int n = 0; n < count; n++) begin
            if (n % 8 == 0) overlap_config();
            overlap_release_case(n % 4 == 0 ? -1 : $urandom_range(8));
        end
        close_group();
        overlap_summary();
    endtask

    function automatic void overlap_summary();
        $display("reset overlap: %0d cases, %0d in the band, %0d cleared, %0d kept, %0d unseen, %0d lines refused, counters compared in %0d, %0d failed",
                 overlap_cases, overlap_band_cases, overlap_cleared, overlap_kept, overlap_unseen, overlap_refused,
                 overlap_compared, overlap_failed);
`ifdef RTL_CHECKS
        $display("reset overlap clears: %0d handshakes, %0d with both pointers cleared", overlap_handshakes,
                 overlap_taken);
`endif
        $display("FIGURE overlap_start_ns %0d", overlap_start_max < 0.0 ? -1 : int'($ceil(overlap_start_max)));
    endfunction

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    initial begin : run_reset_overlap
        wait (main_ready);
        if (test_name == "reset_overlap") begin
            start_run();
            test_reset_overlap();
            finish_run();
        end
    end

    initial begin : run_reset_overlap_release
        wait (main_ready);
        if (test_name == "reset_overlap_release") begin
            start_run();
            test_reset_overlap_release();
            finish_run();
        end
    end

    initial begin : run_reset_overlap_sweep
        wait (main_ready);
        if (test_name == "reset_overlap_sweep") begin
            start_run();
            test_reset_overlap_sweep();
            finish_run();
        end
    end
