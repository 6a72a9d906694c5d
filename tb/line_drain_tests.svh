// ----------------------------------------------------------------------------
// line_drain_tests.svh    Line drain and latency on an idle link
// ----------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    // A line's drain from its commit to the last end code on an idle link,
    // at 7 lanes (Transmitter Specification, section 6.7), and the buffer
    // read to lane word latency at any lane count (section 1)
    localparam int SEVEN_LANE_DRAIN_LIMIT = 548;
    localparam int LATENCY_LIMIT          = 10;
    localparam int DRAIN_LINES            = 4;

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    // A frame of RAW12 lines in the reset configuration and then a frame of
    // RAW10 lines, each line committed on an idle link
    task automatic test_line_drain();
        int limit;
        int drain [2];
        int latency [2];

        limit         = (LANES == 8) ? DRAIN_LIMIT : SEVEN_LANE_DRAIN_LIMIT;
        measure_drain = 1'b1;
`ifndef RTL_CHECKS
        if (LANES != 8) fail("the read latency below 8 lanes is timed from the RTL checks, which need RTL_CHECKS");
`endif
        for (int raw10 = 0; raw10 < 2; raw10++) begin
            open_group(raw10 ? "line drain, RAW10 lines" : "line drain, RAW12 lines");
            if (raw10) begin
                ring_write(ADDR_CONFIG, CONFIG_RESET | 32'h1);
                wait_config_settled();
            end
            drain_max   = 0;
            latency_max = 0;
            send_frame(DRAIN_LINES, LINE_PERIOD);
            quiesce();
            drain[raw10]   = drain_max;
            latency[raw10] = latency_max;
            if (format_count[raw10][0] != DRAIN_LINES) begin
                fail($sformatf("%0d plain %s lines received, %0d sent", format_count[raw10][0],
                               raw10 ? "RAW10" : "RAW12", DRAIN_LINES));
            end
        end
        close_group();
        check_status("after the drain frames");

        $display("line drain: %0d lanes, RAW12 drain %0d latency %0d, RAW10 drain %0d latency %0d, limits %0d and %0d",
                 LANES, drain[0], latency[0], drain[1], latency[1], limit, LATENCY_LIMIT);
        for (int raw10 = 0; raw10 < 2; raw10++) begin
            if (drain[raw10] > limit) begin
                fail($sformatf("%s lines drained in %0d lnk_clk cycles from their commit at %0d lanes, limit %0d",
                               raw10 ? "RAW10" : "RAW12", drain[raw10], LANES, limit));
            end
            if (latency[raw10] > LATENCY_LIMIT) begin
                fail($sformatf("%s read to lane word latency %0d lnk_clk cycles at %0d lanes, limit %0d",
                               raw10 ? "RAW10" : "RAW12", latency[raw10], LANES, LATENCY_LIMIT));
            end
        end
        $display("FIGURE drain_raw12_cycles %0d", drain[0]);
        $display("FIGURE drain_raw10_cycles %0d", drain[1]);
        $display("FIGURE latency_raw12_cycles %0d", latency[0]);
        $display("FIGURE latency_raw10_cycles %0d", latency[1]);
        drain_max   = (drain[0] > drain[1]) ? drain[0] : drain[1];
        latency_max = (latency[0] > latency[1]) ? latency[0] : latency[1];
    endtask

    initial begin : run_line_drain
        wait (main_ready);
        if (test_name == "line_drain") begin
            start_run();
            test_line_drain();
            finish_run();
        end
    end
