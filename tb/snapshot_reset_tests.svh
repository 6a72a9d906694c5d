// ----------------------------------------------------------------------------
// snapshot_reset_tests.svh    Source resets across a status snapshot
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Case settings
    // ------------------------------------------------------------------------

    // Ring edges after a copy at which a reset can fall: a snapshot takes
    // about four at 40 ns and three at 80 ns, so six cover every phase.
    localparam int SNAPSHOT_EDGES = 6;

    string snap_domain_names [2] = '{"pix", "lnk"};

    int  snap_domain  = 0;
    bit  snap_stopped = 1'b0;
    int  snap_cases   = 0;
    int  snap_failed  = 0;

    function automatic void read_snapshot_plusargs();
        string text;

        if ($value$plusargs("domain=%s", text)) begin
            if (text == "pix") snap_domain = 0;
            else if (text == "lnk") snap_domain = 1;
            else fail($sformatf("unknown +domain=%s, pix or lnk", text));
        end
        if ($value$plusargs("ring=%s", text)) begin
            if (text == "running") snap_stopped = 1'b0;
            else if (text == "stopped") snap_stopped = 1'b1;
            else fail($sformatf("unknown +ring=%s, running or stopped", text));
        end
    endfunction

    // source clock edges in one ring_clk period
    function automatic int snapshot_offsets();
        return int'($ceil(ring_period / (snap_domain == 0 ? pix_period : lnk_period)));
    endfunction

    // ------------------------------------------------------------------------
    // Loop monitor counts
    // ------------------------------------------------------------------------

    typedef struct {
        int copies;
        int near_copies;
        int loop_faults;
        int most_changes;
    } loop_counts_t;

    function automatic loop_counts_t loop_counts();
        loop_counts_t counts = '{-1, -1, -1, -1};
`ifdef RTL_CHECKS
        if (snap_domain == 0) begin
            counts = '{u_pix_loop_check.copies, u_pix_loop_check.near_copies, u_pix_loop_check.loop_faults,
                       u_pix_loop_check.most_changes};
        end else begin
            counts = '{u_lnk_loop_check.copies, u_lnk_loop_check.near_copies, u_lnk_loop_check.loop_faults,
                       u_lnk_loop_check.most_changes};
        end
`endif
        return counts;
    endfunction

    // the monitor's highest count from here on
    function automatic void restart_loop_count();
`ifdef RTL_CHECKS
        if (snap_domain == 0) u_pix_loop_check.most_changes = 0;
        else u_lnk_loop_check.most_changes = 0;
`endif
    endfunction

    // the ring_clk edge of a copy, seen through the monitor's count
    task automatic wait_copy_edge();
        int copies = loop_counts().copies;

        for (int edge_index = 0; edge_index < 40; edge_index++) begin
            @(posedge ring_clk);
            #(1ns);
            if (loop_counts().copies != copies) return;
        end
        fail($sformatf("no %s snapshot copy in 40 ring_clk edges", snap_domain_names[snap_domain]));
    endtask

    // ------------------------------------------------------------------------
    // One case
    // ------------------------------------------------------------------------

    // A line moves the counters, the snapshot is read, and a source reset of
    // minimum length falls offset source edges after ring_clk edge number
    // ring_edge after a copy. With snap_stopped the ring clock stops just
    // before the reset and restarts after its release.
    task automatic snapshot_reset_case(int ring_edge, int offset);
        loop_counts_t start;
        loop_counts_t finish;
        int           faults_before = faults;
        int           reset_ring_edges;

        open_group($sformatf("snapshot reset, %s, ring %0.1f ns %s, edge %0d, offset %0d",
                             snap_domain_names[snap_domain], ring_period, snap_stopped ? "stopped" : "running",
                             ring_edge, offset));
        send_frame(1);
        quiesce();
        repeat (16) @(posedge ring_clk);
        check_status("before the snapshot reset");
        restart_loop_count();
        start = loop_counts();

        wait_copy_edge();
        repeat (ring_edge) @(posedge ring_clk);
        repeat (offset) begin
            if (snap_domain == 0) @(posedge pix_clk);
            else @(posedge lnk_clk);
        end
        if (snap_stopped) begin
            ring_run = 1'b0;
            wait (ring_stopped);
        end
        random_delay(0.5, 2.0);
        reset_ring_edges = ring_edges;
        if (snap_domain == 0) pix_reset_pulse(8);
        else lnk_reset_pulse(8);
        reset_ring_edges = ring_edges - reset_ring_edges;
        if (snap_stopped) begin
            random_delay(0.5, ring_period);
            ring_run = 1'b1;
        end

        // the snapshots after the reset
        repeat (24) @(posedge ring_clk);
        check_status("after the snapshot reset");
        finish = loop_counts();

        snap_cases++;
        if (faults != faults_before) snap_failed++;
        $display("snapshot reset case: domain %s, ring %0.1f ns %s, edge %0d, offset %0d, ring edges in reset %0d, copies %0d, near copies %0d, loop faults %0d, most changes %0d, %0d faults",
                 snap_domain_names[snap_domain], ring_period, snap_stopped ? "stopped" : "running", ring_edge, offset,
                 reset_ring_edges, finish.copies - start.copies, finish.near_copies - start.near_copies,
                 finish.loop_faults - start.loop_faults, finish.most_changes, faults - faults_before);
    endtask

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    // A source reset at each source edge of each ring_clk period of a
    // snapshot, for one domain at the ring_clk period of +ring_period_ns,
    // with ring_clk running or stopped across the reset
    task automatic test_snapshot_reset();
        int offsets;

        read_snapshot_plusargs();
        offsets     = snapshot_offsets();
        watchdog_ns = 200000.0 + 40000.0 * SNAPSHOT_EDGES * offsets;
`ifndef RTL_CHECKS
        fail("the snapshot reset test reads the loop monitor, which needs RTL_CHECKS");
`endif
        for (int ring_edge = 0; ring_edge < SNAPSHOT_EDGES; ring_edge++) begin
            for (int offset = 0; offset < offsets; offset++) begin
                snapshot_reset_case(ring_edge, offset);
            end
        end
        close_group();
        $display("snapshot reset: domain %s, ring %0.1f ns %s, %0d cases, %0d failed", snap_domain_names[snap_domain],
                 ring_period, snap_stopped ? "stopped" : "running", snap_cases, snap_failed);
    endtask
