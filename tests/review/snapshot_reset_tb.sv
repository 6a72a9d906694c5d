// ----------------------------------------------------------------------------
// snapshot_reset_tb.sv    Source and ring resets against the snapshot loop
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module snapshot_reset_tb;

    int  errors      = 0;
    int  cases       = 0;
    int  copies      = 0;
    int  near_copies = 0;
    int  off_step    = 0;
    int  most        = 1;
    bit  expect_fail = 1'b0;
    real ring_period   = 40.0;
    real source_period = 10.0;
    real reset_length  = 80.0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) $display("%0t ERROR %s", $realtime, message);
    endtask

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic ring_clk   = 1'b0;
    logic source_clk = 1'b0;
    bit   ring_run   = 1'b1;

    initial forever begin
        #(ring_period / 2.0);
        if (ring_run || ring_clk) ring_clk = ~ring_clk;
        else wait (ring_run);
    end

    initial forever #(source_period / 2.0) source_clk = ~source_clk;

    logic ring_rst_n   = 1'b0;
    logic source_rst_n = 1'b0;
    logic ring_reset_n, source_reset_n, loop_rst_n;

    /* verilator lint_off PINCONNECTEMPTY */
    reset_sync u_ring_reset (.clk (ring_clk), .rst_in_n (ring_rst_n), .scan_mode (1'b0),
                             .rst_n (ring_reset_n), .rst_sampled ());
    reset_sync u_source_reset (.clk (source_clk), .rst_in_n (source_rst_n), .scan_mode (1'b0),
                               .rst_n (source_reset_n), .rst_sampled ());
    /* verilator lint_on PINCONNECTEMPTY */

    assign loop_rst_n = source_reset_n | ring_reset_n;

    // fields tied together, so that a copy of two captures shows
    logic [15:0] count;

    always_ff @(posedge source_clk or negedge source_reset_n) begin
        if (!source_reset_n) count <= '0;
        else count <= count + 16'd1;
    end

    // ========================================================================
    // Design
    // ========================================================================

    logic        req, ack;
    logic [31:0] hold, copy;

    status_snapshot_tx #(.WIDTH(32)) u_tx (
        .clk (source_clk), .rst_n (source_reset_n), .loop_rst_n (loop_rst_n), .req (req),
        .counters ({~count, count}), .ack (ack), .hold (hold));

    status_snapshot_rx #(.WIDTH(32)) u_rx (
        .clk (ring_clk), .rst_n (ring_reset_n), .loop_rst_n (loop_rst_n), .scan_en (1'b0),
        .ack (ack), .hold (hold), .req (req), .copy (copy));

    // ========================================================================
    // Loop monitor
    // ========================================================================

    // Level changes around the loop, the ring's compare counted as one when
    // it waits for nothing; an odd count always, one when on step
    function automatic int changes();
        return int'(req != u_tx.u_req_sync.stage1) + int'(u_tx.u_req_sync.stage1 != u_tx.u_req_sync.stage2)
             + int'(u_tx.u_req_sync.stage2 != ack) + int'(ack != u_rx.u_ack_sync.stage1)
             + int'(u_rx.u_ack_sync.stage1 != u_rx.u_ack_sync.stage2) + int'(u_rx.u_ack_sync.stage2 == req);
    endfunction

    real last_capture = -1.0e9;
    bit  watching = 1'b0;

    always @(posedge source_clk) if (u_tx.capture === 1'b1) last_capture = $realtime;

    always @(posedge ring_clk) if (u_rx.load === 1'b1) begin
        copies++;
        if ($realtime - last_capture < ring_period && watching) begin
            near_copies++;
            if (!expect_fail) fail($sformatf("copy %.3f ns after a capture", $realtime - last_capture));
        end
    end

    always @(ring_clk or source_clk) begin
        int n;
        #0.001;
        n = changes();
        if (watching && n != 1) begin
            off_step++;
            if (n > most) most = n;
            if (!expect_fail) fail($sformatf("loop holds %0d level changes", n));
        end
    end

    always @(copy) if (copy[31:16] !== ~copy[15:0] && ring_reset_n && copy !== '0 && watching) begin
        fail($sformatf("STATUS copy mixed: %08h", copy));
    end

    // ========================================================================
    // Cases
    // ========================================================================

    task automatic run_for(input real ns);
        #(ns);
    endtask

    // A source reset of minimum length at an offset from a copy, ring_clk
    // running or stopped from before the reset to after it
    task automatic source_reset(input real offset, input bit stopped);
        cases++;
        @(posedge ring_clk);
        while (u_rx.load !== 1'b1) @(posedge ring_clk);
        #(offset);
        if (stopped) ring_run = 1'b0;
        #(0.3);
        source_rst_n = 1'b0;
        #(reset_length);
        source_rst_n = 1'b1;
        if (stopped) begin
            #(3.0 * source_period + offset / 3.0);
            ring_run = 1'b1;
        end
        run_for(20.0 * ring_period);
    endtask

    // The partial set: a source reset that falls by gap before the ring's
    // synchronized reset rises, or the ring's reset that falls by gap
    // before the source's rises. A pulse of loop_rst_n under the flops'
    // minimum width sets some of them alone; mask picks which keep their
    // value.
    localparam real MIN_PULSE = 0.3;
    int runt_cases = 0, runt_off = 0, runt_near = 0, runt_persist = 0;

    task automatic runt(input bit ring_first, input real gap, input int mask);
        logic saved[6];
        int   off_before, near_before;
        cases++;
        runt_cases++;
        off_before  = off_step;
        near_before = near_copies;
        if (ring_first) begin
            // source in reset; its release comes two source edges after the pin
            source_rst_n = 1'b0;
            run_for(200.0);
            @(posedge source_clk);
            #(0.01);
            source_rst_n = 1'b1;
            #(2.0 * source_period - 0.01 - gap);
        end else begin
            ring_rst_n = 1'b0;
            run_for(400.0);
            @(posedge ring_clk);
            #(0.01);
            ring_rst_n = 1'b1;
            #(2.0 * ring_period - 0.01 - gap);
        end
        saved = '{req, u_tx.u_req_sync.stage1, u_tx.u_req_sync.stage2, ack,
                  u_rx.u_ack_sync.stage1, u_rx.u_ack_sync.stage2};
        watching = 1'b0;
        if (ring_first) ring_rst_n = 1'b0; else source_rst_n = 1'b0;
        #(gap + 0.002);
        if (gap < MIN_PULSE && loop_rst_n) begin
            if (mask[0]) u_rx.req = saved[0];
            if (mask[1]) u_tx.u_req_sync.stage1 = saved[1];
            if (mask[2]) u_tx.u_req_sync.stage2 = saved[2];
            if (mask[3]) u_tx.ack = saved[3];
            if (mask[4]) u_rx.u_ack_sync.stage1 = saved[4];
            if (mask[5]) u_rx.u_ack_sync.stage2 = saved[5];
        end
        #(0.01);
        watching = 1'b1;
        #(reset_length);
        if (ring_first) ring_rst_n = 1'b1; else source_rst_n = 1'b1;
        run_for(100.0 * ring_period);
        if (off_step != off_before) runt_off++;
        if (near_copies != near_before) runt_near++;
        if (changes() != 1) runt_persist++;
        // clear the loop for the next case: both in reset together
        watching = 1'b0;
        ring_rst_n = 1'b0;
        source_rst_n = 1'b0;
        run_for(500.0);
        ring_rst_n = 1'b1;
        source_rst_n = 1'b1;
        run_for(20.0 * ring_period);
        watching = 1'b1;
    endtask

    initial begin
        string mode;
        if ($value$plusargs("ring_period=%f", ring_period)) ;
        if ($value$plusargs("source_period=%f", source_period)) ;
        if ($value$plusargs("reset_length=%f", reset_length)) ;
        if (!$value$plusargs("mode=%s", mode)) mode = "min";

        #(200.0);
        ring_rst_n   = 1'b1;
        source_rst_n = 1'b1;
        run_for(20.0 * ring_period);
        watching = 1'b1;

        if (mode == "min") begin
            // every quarter source period over six ring periods after a copy
            for (real t = 0.0; t < 6.0 * ring_period; t += source_period / 4.0) begin
                source_reset(t, 1'b0);
                source_reset(t, 1'b1);
            end
            $display("min: cases %0d, copies %0d, off step %0d, near copies %0d", cases, copies, off_step, near_copies);
        end else begin
            // runt overlaps, every subset of kept flops, both orders
            expect_fail = 1'b1;
            for (int order = 0; order < 2; order++)
                for (int mask = 0; mask < 64; mask++)
                    runt(order[0], 0.1, mask);
            $display("runt: cases %0d, off step %0d, with near copies %0d, still off step after 100 ring periods %0d",
                     runt_cases, runt_off, runt_near, runt_persist);
            if (runt_off != 0) fail($sformatf("%0d of %0d runt overlaps left the loop off step", runt_off, runt_cases));
        end
        $display("most level changes seen %0d", most);
        if (errors == 0) $display("PASS snapshot_reset_tb");
        else $fatal(1, "FAIL snapshot_reset_tb: %0d errors", errors);
        $finish;
    end

endmodule
