// ----------------------------------------------------------------------------
// status_snapshot_tb.sv    Unit bench for the status snapshot loop
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module status_snapshot_tb;

    int errors        = 0;
    int copies        = 0;
    int checked_edges = 0;
    int most_changes  = 0;
    bit stop_on_fault = 1'b0;

    initial stop_on_fault = $test$plusargs("stop_on_fault");

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("%0t ERROR %s", $realtime, message);
        if (stop_on_fault) $fatal(1, "FAIL status_snapshot_tb: stopped at the first error");
    endtask

    // ========================================================================
    // Clocks, resets and counters
    // ========================================================================

    // Each clock edge is a step of its own, so any order and ratio of the two
    // clocks, and a clock stopped for any length, is one sequence of steps.
    logic ring_clk     = 1'b0;
    logic source_clk   = 1'b0;
    logic ring_rst_n   = 1'b0;
    logic source_rst_n = 1'b0;
    logic loop_rst_n;

    assign loop_rst_n = ring_rst_n | source_rst_n;

    // Fields tied together, so that a copy of two captures shows up
    logic [15:0] count;
    logic [47:0] counters;

    assign counters = {count + 16'd5, ~count, count};

    always_ff @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) count <= '0;
        else count <= count + 16'd1;
    end

    // ========================================================================
    // Design
    // ========================================================================

    logic        req;
    logic        ack;
    logic [47:0] hold;
    logic [47:0] copy;

    status_snapshot_tx #(
        .WIDTH (48)
    ) u_tx (
        .clk        (source_clk),
        .rst_n      (source_rst_n),
`ifndef SNAPSHOT_2_3
        .loop_rst_n (loop_rst_n),
`endif
        .req        (req),
        .counters   (counters),
        .ack        (ack),
        .hold       (hold)
    );

    status_snapshot_rx #(
        .WIDTH (48)
    ) u_rx (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
`ifndef SNAPSHOT_2_3
        .loop_rst_n (loop_rst_n),
`endif
        .scan_en    (1'b0),
        .ack        (ack),
        .hold       (hold),
        .req        (req),
        .copy       (copy)
    );

    // ========================================================================
    // Loop monitor
    // ========================================================================

    // Level changes around req, u_req_sync, ack, u_ack_sync and back to req,
    // with a req equal to the second acknowledge stage counted as one
    function automatic int loop_changes();
        return int'(req != u_tx.u_req_sync.stage1) +
               int'(u_tx.u_req_sync.stage1 != u_tx.u_req_sync.stage2) +
               int'(u_tx.u_req_sync.stage2 != ack) +
               int'(ack != u_rx.u_ack_sync.stage1) +
               int'(u_rx.u_ack_sync.stage1 != u_rx.u_ack_sync.stage2) +
               int'(u_rx.u_ack_sync.stage2 == req);
    endfunction

    function automatic bit copy_whole();
        return copy == '0 ||
               (copy[31:16] == ~copy[15:0] && copy[47:32] == copy[15:0] + 16'd5);
    endfunction

    // The loop is judged with both resets high, as the model judges release
    // 2.3's. From release 2.5 no copy after the ring's release takes a
    // capture made before it, which counts lower than the release did.
    logic [15:0] released_count = '0;

    task automatic check_loop(input string step);
        int changes;

        if (!ring_rst_n || !source_rst_n) return;
        checked_edges++;
        changes = loop_changes();
        if (changes > most_changes) most_changes = changes;
        if (changes > 1) fail($sformatf("%s: the loop holds %0d level changes", step, changes));
        if (!copy_whole()) fail($sformatf("%s: copy 0x%012h mixes two captures", step, copy));
`ifndef SNAPSHOT_2_3
        if (copy != '0 && copy[15:0] < released_count) begin
            fail($sformatf("%s: copy of count %0d, captured before the ring's release at count %0d", step,
                           copy[15:0], released_count));
        end
`endif
    endtask

    // A copy may not follow a capture within one ring_clk period, counted
    // back to the ring_clk edge before it.
    realtime last_capture   = -1.0;
    realtime last_ring_edge = -1.0;

    always @(posedge source_clk) begin
        if (u_tx.capture === 1'b1) last_capture = $realtime;
    end

    always @(posedge ring_clk) begin
        if (u_rx.load === 1'b1 && ring_rst_n) begin
            copies++;
            if (last_capture > last_ring_edge) begin
                fail($sformatf("copy %0.1f ns after a capture, %0.1f ns after the ring_clk edge before it",
                               $realtime - last_capture, $realtime - last_ring_edge));
            end
        end
        last_ring_edge = $realtime;
    end

    // ========================================================================
    // Steps
    // ========================================================================

    task automatic ring_edge();
        #1 ring_clk = 1'b1;
        #1 ring_clk = 1'b0;
        check_loop("ring_clk edge");
    endtask

    task automatic source_edge();
        #1 source_clk = 1'b1;
        #1 source_clk = 1'b0;
        check_loop("source edge");
    endtask

    // ring_clk periods of ratio source edges each, the ring edge after the
    // source edges
    task automatic run(input int periods, input int ratio);
        repeat (periods) begin
            repeat (ratio) source_edge();
            ring_edge();
        end
    endtask

    // A source reset of the minimum length, 8 of its own edges, over
    // ring_edges edges of ring_clk, and a ring reset of 8 ring_clk edges over
    // source_edges source edges
    task automatic source_reset(input int ring_edges);
        #1 source_rst_n = 1'b0;
        released_count = '0;
        for (int edge_index = 0; edge_index < 8; edge_index++) begin
            source_edge();
            if (edge_index < ring_edges) ring_edge();
        end
        #1 source_rst_n = 1'b1;
    endtask

    task automatic ring_reset(input int source_edges);
        #1 ring_rst_n = 1'b0;
        for (int edge_index = 0; edge_index < 8; edge_index++) begin
            ring_edge();
            if (edge_index < source_edges) source_edge();
        end
        #1 ring_rst_n = 1'b1;
        released_count = count;
    endtask

    task automatic power_up();
        ring_rst_n   = 1'b0;
        source_rst_n = 1'b0;
        repeat (3) begin
            ring_edge();
            source_edge();
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    // The snapshot model's trace for release 2.3: the source captures, the
    // ring takes the acknowledge's first stage, and a source reset of
    // minimum length comes with ring_clk stopped across it.
    task automatic n2_trace();
        power_up();
        #1 ring_rst_n = 1'b1;
        #1 source_rst_n = 1'b1;
        repeat (3) source_edge();
        ring_edge();
        source_reset(0);
        run(40, 4);
    endtask

    // A capture whose acknowledge is on its way when ring_rst_n falls, with
    // the source running through the reset. Release 2.4 copied that capture
    // on the first edge after the release.
    task automatic ring_release();
        power_up();
        #1 ring_rst_n = 1'b1;
        #1 source_rst_n = 1'b1;
        run(6, 4);
        wait_copy(4);
        repeat (4) source_edge();
        ring_reset(8);
        run(12, 4);
    endtask

    // Source resets over 0 to 3 ring_clk edges and ring resets over 0 to 3
    // source edges, at each source edge of a snapshot, with ring_clk at 4, 5
    // and 8 source periods (40, 50 and 80 ns against pix_clk)
    task automatic sweep();
        int ratios [3] = '{4, 5, 8};
        int cases = 0;

        power_up();
        #1 ring_rst_n = 1'b1;
        #1 source_rst_n = 1'b1;
        foreach (ratios[ratio_index]) begin
            for (int phase = 0; phase < 3 * ratios[ratio_index] + 3; phase++) begin
                for (int span = 0; span < 4; span++) begin
                    for (int side = 0; side < 2; side++) begin
                        run(6, ratios[ratio_index]);
                        wait_copy(ratios[ratio_index]);
                        repeat (phase) begin
                            source_edge();
                            if (phase % ratios[ratio_index] == 0) ring_edge();
                        end
                        if (side == 0) source_reset(span);
                        else ring_reset(span);
                        run(12, ratios[ratio_index]);
                        cases++;
                    end
                end
            end
        end
        $display("sweep: %0d cases", cases);
    endtask

    // runs to the ring_clk edge that copies
    task automatic wait_copy(input int ratio);
        for (int step = 0; step < 40 && u_rx.load !== 1'b1; step++) run(1, ratio);
        ring_edge();
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        string test = "sweep";
        int    copies_before;
        logic [47:0] copy_before;

        void'($value$plusargs("test=%s", test));
        if (test == "n2_trace") n2_trace();
        else if (test == "sweep") sweep();
        else if (test == "ring_release") ring_release();
        else fail($sformatf("unknown +test=%s", test));

        // copies go on and follow the counters
        copies_before = copies;
        copy_before   = copy;
        run(12, 4);
        if (copies - copies_before < 2) fail("fewer than two copies in 12 ring_clk periods at the end");
        if (copy === copy_before) fail("the copy did not move with running counters");

        $display("status_snapshot_tb: test %s, %0d copies, %0d edges checked, at most %0d level changes, %0d errors",
                 test, copies, checked_edges, most_changes, errors);
        if (errors == 0) $display("PASS status_snapshot_tb");
        else $fatal(1, "FAIL status_snapshot_tb: %0d errors", errors);
        $finish;
    end

endmodule
