// ----------------------------------------------------------------------------
// push_reset_tb.sv    Ring reset swept across a configuration push
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module push_reset_tb;

    localparam int         LANES    = 8;
    localparam int         LW       = 2 * LANES + 1;
    localparam logic [1:0] PIX_INIT = 2'b00;
    localparam logic [LW-1:0] LNK_INIT = {{LANES{1'b0}}, {LANES{1'b1}}, 1'b0};

    // margin around a destination load edge in which the push data must not move
    localparam real MARGIN = 1.0;

    int  errors = 0;
    int  cases  = 0;
    real ring_period = 40.0;
    real pix_period  = 10.0;
    real lnk_period  = 8.6957;

    task automatic fail(input string message);
        errors++;
        if (errors <= 40) $display("%0t ERROR %s", $realtime, message);
    endtask

    // ========================================================================
    // Clocks
    // ========================================================================

    logic ring_clk = 1'b0;
    logic pix_clk  = 1'b0;
    logic lnk_clk  = 1'b0;
    bit   pix_run  = 1'b1;
    bit   lnk_run  = 1'b1;
    event pix_restart;
    event lnk_restart;

    initial forever #(ring_period / 2.0) ring_clk = ~ring_clk;

    // A stopped clock finishes its high phase and waits low for a restart,
    // which gives a rising edge at once
    initial forever begin
        #(pix_period / 2.0);
        if (pix_run || pix_clk) pix_clk = ~pix_clk;
        else begin
            @(pix_restart);
            pix_clk = 1'b1;
        end
    end

    initial forever begin
        #(lnk_period / 2.0);
        if (lnk_run || lnk_clk) lnk_clk = ~lnk_clk;
        else begin
            @(lnk_restart);
            lnk_clk = 1'b1;
        end
    end

    // ========================================================================
    // Ring side: reset synchronizer, CONFIG and the push marks as in ring_ctrl
    // ========================================================================

    logic ring_rst_n = 1'b0;
    logic rst_n;

    /* verilator lint_off PINCONNECTEMPTY */
    reset_sync u_reset (
        .clk         (ring_clk),
        .rst_in_n    (ring_rst_n),
        .scan_mode   (1'b0),
        .rst_n       (rst_n),
        .rst_sampled ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    logic [1:0]    cfg_pix;
    logic [LW-1:0] cfg_lnk;
    logic          written = 1'b0;
    logic [1:0]    write_pix;
    logic [LW-1:0] write_lnk;
    logic          armed;

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_pix <= PIX_INIT;
            cfg_lnk <= LNK_INIT;
            armed   <= 1'b0;
        end else begin
            armed <= 1'b1;
            if (written) begin
                cfg_pix <= write_pix;
                cfg_lnk <= write_lnk;
            end
        end
    end

    logic          mark;
    logic [1:0]    pix_value;
    logic [LW-1:0] lnk_value;

    assign mark      = written | ~armed;
    assign pix_value = written ? write_pix : cfg_pix;
    assign lnk_value = written ? write_lnk : cfg_lnk;

    // ========================================================================
    // Push pairs
    // ========================================================================

    logic          pix_req, pix_ack, pix_flush, pix_flushed;
    logic          lnk_req, lnk_ack, lnk_flush, lnk_flushed;
    logic [1:0]    pix_data, pix_shadow;
    logic [LW-1:0] lnk_data, lnk_shadow;

    cfg_push_tx #(.WIDTH(2)) u_pix_tx (
        .clk (ring_clk), .rst_n (rst_n), .mark (mark), .value (pix_value),
        .ack (pix_ack), .flushed (pix_flushed), .req (pix_req), .flush (pix_flush),
        .data (pix_data)
    );

    cfg_push_rx #(.WIDTH(2), .RESET_VALUE(PIX_INIT)) u_pix_rx (
        .clk (pix_clk), .clear (1'b0), .req (pix_req), .flush (pix_flush),
        .data (pix_data), .ack (pix_ack), .flushed (pix_flushed), .shadow (pix_shadow)
    );

    cfg_push_tx #(.WIDTH(LW)) u_lnk_tx (
        .clk (ring_clk), .rst_n (rst_n), .mark (mark), .value (lnk_value),
        .ack (lnk_ack), .flushed (lnk_flushed), .req (lnk_req), .flush (lnk_flush),
        .data (lnk_data)
    );

    cfg_push_rx #(.WIDTH(LW), .RESET_VALUE(LNK_INIT)) u_lnk_rx (
        .clk (lnk_clk), .clear (1'b0), .req (lnk_req), .flush (lnk_flush),
        .data (lnk_data), .ack (lnk_ack), .flushed (lnk_flushed), .shadow (lnk_shadow)
    );

    // ========================================================================
    // Monitors
    // ========================================================================

    // Every value that CONFIG held since the case began
    logic [1:0]    pix_held[$];
    logic [LW-1:0] lnk_held[$];

    always @(cfg_pix) pix_held.push_back(cfg_pix);
    always @(cfg_lnk) lnk_held.push_back(cfg_lnk);

    always @(pix_shadow) begin
        #0;
        if (!(pix_shadow inside {pix_held})) fail($sformatf("pix shadow %b never in CONFIG", pix_shadow));
    end

    always @(lnk_shadow) begin
        #0;
        if (!(lnk_shadow inside {lnk_held})) fail($sformatf("lnk shadow %h never in CONFIG", lnk_shadow));
    end

    // The push data against each load edge of its destination, both ways
    real pix_data_change = -1.0e9, lnk_data_change = -1.0e9;
    real pix_load_edge   = -1.0e9, lnk_load_edge   = -1.0e9;
    real pix_closest     = 1.0e9,  lnk_closest     = 1.0e9;
    real pix_last_load   = 0.0,    lnk_last_load   = 0.0;
    real ring_fall_time  = -1.0e9;
    real pix_reset_gap   = 1.0e9,  lnk_reset_gap   = 1.0e9;
    int  pix_loads = 0, lnk_loads = 0;

    always @(negedge rst_n) ring_fall_time = $realtime;

    always @(pix_data) begin
        pix_data_change = $realtime;
        if ($realtime - pix_load_edge < pix_closest) pix_closest = $realtime - pix_load_edge;
        if ($realtime - pix_load_edge < MARGIN) fail($sformatf("pix data moved %.3f ns after a load edge", $realtime - pix_load_edge));
    end

    always @(lnk_data) begin
        lnk_data_change = $realtime;
        if ($realtime - lnk_load_edge < lnk_closest) lnk_closest = $realtime - lnk_load_edge;
        if ($realtime - lnk_load_edge < MARGIN) fail($sformatf("lnk data moved %.3f ns after a load edge", $realtime - lnk_load_edge));
    end

    // load is sampled before the edge updates the destination's flops
    always @(posedge pix_clk) if (u_pix_rx.load === 1'b1) begin
        pix_load_edge = $realtime;
        pix_last_load = $realtime;
        pix_loads++;
        if ($realtime - pix_data_change < pix_closest) pix_closest = $realtime - pix_data_change;
        if ($realtime - pix_data_change < MARGIN) fail($sformatf("pix loads %.3f ns after its data moved", $realtime - pix_data_change));
        if ($realtime - ring_fall_time < pix_reset_gap) pix_reset_gap = $realtime - ring_fall_time;
    end

    always @(posedge lnk_clk) if (u_lnk_rx.load === 1'b1) begin
        lnk_load_edge = $realtime;
        lnk_last_load = $realtime;
        lnk_loads++;
        if ($realtime - lnk_data_change < lnk_closest) lnk_closest = $realtime - lnk_data_change;
        if ($realtime - lnk_data_change < MARGIN) fail($sformatf("lnk loads %.3f ns after its data moved", $realtime - lnk_data_change));
        if ($realtime - ring_fall_time < lnk_reset_gap) lnk_reset_gap = $realtime - ring_fall_time;
    end

    // A ring reset that falls within TEAR of the edge on which a push
    // register takes CONFIG can tear the capture in silicon, which RTL does
    // not show. The bench then writes a value that CONFIG never held into
    // the register, and the shadow checks above fail if it is ever loaded.
    localparam real           TEAR     = 0.5;
    localparam logic [1:0]    PIX_TORN = 2'b11;
    localparam logic [LW-1:0] LNK_TORN = 17'h0F0F0;
    bit pix_start_seen, lnk_start_seen;
    int tears = 0;
    bit tear_any;

    initial tear_any = $test$plusargs("tear_any");

    always @(negedge ring_clk) begin
        #1;
        pix_start_seen = u_pix_tx.start;
        lnk_start_seen = u_lnk_tx.start;
    end

    always @(posedge ring_clk) begin
        real edge_time;
        edge_time = $realtime;
        #(TEAR);
        if (tear_any && ring_fall_time > edge_time - ring_period + TEAR && ring_fall_time <= edge_time + TEAR) begin
            u_pix_tx.data = PIX_TORN;
            u_lnk_tx.data = LNK_TORN;
            tears++;
        end else if (edge_time - ring_fall_time <= TEAR && ring_fall_time - edge_time <= TEAR) begin
            if (pix_start_seen) begin u_pix_tx.data = PIX_TORN; tears++; end
            if (lnk_start_seen) begin u_lnk_tx.data = LNK_TORN; tears++; end
        end
    end

    // ========================================================================
    // Steps
    // ========================================================================

    task automatic ring_edges(input int count);
        repeat (count) @(posedge ring_clk);
    endtask

    task automatic write(input logic [1:0] pix, input logic [LW-1:0] lnk);
        @(negedge ring_clk);
        write_pix = pix;
        write_lnk = lnk;
        written   = 1'b1;
        @(negedge ring_clk);
        written   = 1'b0;
    endtask

    function automatic bit quiet();
        return rst_n && !pix_req && !lnk_req && !pix_ack && !lnk_ack && !pix_flush && !lnk_flush
            && !pix_flushed && !lnk_flushed && u_pix_tx.flush_done && u_lnk_tx.flush_done
            && !u_pix_tx.pending && !u_lnk_tx.pending && !u_pix_tx.launch && !u_lnk_tx.launch;
    endfunction

    task automatic settle(input string where);
        real limit;
        limit = $realtime + 200.0 * ring_period + 40.0 * (pix_period + lnk_period);
        ring_edges(4);
        while (!quiet() && $realtime < limit) @(posedge ring_clk);
        ring_edges(4);
        if (!quiet()) fail($sformatf("%s: pushes busy at the limit", where));
        #(6.0 * (pix_period > lnk_period ? pix_period : lnk_period));
        if (pix_shadow !== cfg_pix) fail($sformatf("%s: pix shadow %b, CONFIG %b", where, pix_shadow, cfg_pix));
        if (lnk_shadow !== cfg_lnk) fail($sformatf("%s: lnk shadow %h, CONFIG %h", where, lnk_shadow, cfg_lnk));
    endtask

    // The destination clocks start again at a fixed phase to the ring clock,
    // so that a case repeats its reference run exactly
    task automatic align(input real pix_phase, input real lnk_phase);
        @(posedge ring_clk);
        pix_run = 1'b0;
        lnk_run = 1'b0;
        #(ring_period * 0.75);
        fork
            begin #(pix_phase); pix_run = 1'b1; ->pix_restart; end
            begin #(lnk_phase); lnk_run = 1'b1; ->lnk_restart; end
        join
        @(posedge ring_clk);
    endtask

    // Case modes of the destination clocks across the reset
    typedef enum int {RUNNING, STOPPED} mode_t;

    logic [1:0]    value_a_pix, value_b_pix;
    logic [LW-1:0] value_a_lnk, value_b_lnk;

    // One case: start from A, write B (every field new) and assert the ring
    // reset at offset after the write's edge for length ns; second, if
    // positive, is the gap after the release at which it falls again
    task automatic run_case(input real pix_phase, input real lnk_phase, input real offset,
                            input real length, input real second, input mode_t mode,
                            input real restart_after, output real pix_load, output real lnk_load);
        real write_edge;
        string where;
        cases++;
        where = $sformatf("phase %.2f/%.2f offset %.3f length %.3f second %.1f mode %0d",
                          pix_phase, lnk_phase, offset, length, second, mode);
        // A
        write(value_a_pix, value_a_lnk);
        settle({where, " A"});
        pix_held.delete(); lnk_held.delete();
        pix_held.push_back(cfg_pix); lnk_held.push_back(cfg_lnk);
        pix_held.push_back(value_b_pix); lnk_held.push_back(value_b_lnk);
        pix_held.push_back(PIX_INIT); lnk_held.push_back(LNK_INIT);
        align(pix_phase, lnk_phase);
        pix_last_load = 0.0; lnk_last_load = 0.0;
        // B with the reset in its push
        fork
            write(value_b_pix, value_b_lnk);
            begin
                @(posedge ring_clk);
                write_edge = $realtime;
                if (offset >= 0.0) begin
                    #(offset);
                    if (mode == STOPPED) begin pix_run = 1'b0; lnk_run = 1'b0; end
                    ring_rst_n = 1'b0;
                    #(length);
                    ring_rst_n = 1'b1;
                    if (second > 0.0) begin
                        #(second);
                        ring_rst_n = 1'b0;
                        #(length);
                        ring_rst_n = 1'b1;
                    end
                    if (mode == STOPPED) begin
                        #(restart_after);
                        pix_run = 1'b1; ->pix_restart;
                        #(lnk_period * 0.37);
                        lnk_run = 1'b1; ->lnk_restart;
                    end
                end
            end
        join
        settle(where);
        pix_load = pix_last_load - write_edge;
        lnk_load = lnk_last_load - write_edge;
        // a write after the case must reach both shadows
        write(value_a_pix, value_a_lnk);
        pix_held.push_back(value_a_pix); lnk_held.push_back(value_a_lnk);
        settle({where, " after"});
    endtask

    // ========================================================================
    // Sweep
    // ========================================================================

    initial begin
        real pix_ref, lnk_ref, dummy_p, dummy_l, scale, span;
        real lengths[4];
        real phases[3];
        real offsets[$];
        int  mode_count;

        if ($value$plusargs("ring_period=%f", ring_period)) ;
        if ($value$plusargs("scale=%f", scale)) begin
            pix_period = pix_period * scale;
            lnk_period = lnk_period * scale;
        end

        value_a_pix = 2'b01;
        value_a_lnk = {8'h5A, 8'hC3, 1'b1};
        value_b_pix = ~value_a_pix;
        value_b_lnk = ~value_a_lnk;

        #(3.0 * ring_period);
        ring_rst_n = 1'b1;
        settle("power-up");

        lengths = '{0.001, 40.0, 320.0, 1000.0};
        phases  = '{0.0, 0.37, 0.81};

        foreach (phases[p]) begin
            real pp, lp;
            pp = phases[p] * pix_period;
            lp = phases[p] * lnk_period;
            // reference run without a reset gives the load edges
            run_case(pp, lp, -1.0, 0.0, 0.0, RUNNING, 0.0, pix_ref, lnk_ref);
            $display("phase %.2f: load edges %.3f (pix) %.3f (lnk) ns after the write edge",
                     phases[p], pix_ref, lnk_ref);
            span = (pix_ref > lnk_ref ? pix_ref : lnk_ref) + 2.0 * ring_period;
            offsets.delete();
            // every ring step, and quarter steps, across the push
            for (real t = 0.0; t <= span; t += ring_period / 4.0) begin
                offsets.push_back(t);
                if (t > 0.002) offsets.push_back(t - 0.001);
                offsets.push_back(t + 0.001);
            end
            // the load edges themselves
            offsets.push_back(pix_ref - 0.001); offsets.push_back(pix_ref); offsets.push_back(pix_ref + 0.001);
            offsets.push_back(lnk_ref - 0.001); offsets.push_back(lnk_ref); offsets.push_back(lnk_ref + 0.001);
            foreach (offsets[o]) begin
                foreach (lengths[l]) begin
                    run_case(pp, lp, offsets[o], lengths[l], 0.0, RUNNING, 0.0, dummy_p, dummy_l);
                end
                // a second fall during the release and during the flush
                run_case(pp, lp, offsets[o], 320.0, 45.0, RUNNING, 0.0, dummy_p, dummy_l);
                run_case(pp, lp, offsets[o], 320.0, 130.0, RUNNING, 0.0, dummy_p, dummy_l);
                // destination clocks stopped through the reset, restarted
                // during the release, in the flush, and long after
                run_case(pp, lp, offsets[o], 320.0, 0.0, STOPPED, 10.0, dummy_p, dummy_l);
                run_case(pp, lp, offsets[o], 320.0, 0.0, STOPPED, 95.0, dummy_p, dummy_l);
                run_case(pp, lp, offsets[o], 320.0, 0.0, STOPPED, 2000.0, dummy_p, dummy_l);
            end
        end

        $display("torn captures planted %0d", tears);
        $display("cases %0d, loads pix %0d lnk %0d", cases, pix_loads, lnk_loads);
        $display("closest data change to a load edge: pix %.3f ns, lnk %.3f ns", pix_closest, lnk_closest);
        $display("closest load edge after a ring reset fall: pix %.3f ns, lnk %.3f ns", pix_reset_gap, lnk_reset_gap);
        if (errors == 0) $display("PASS push_reset_tb");
        else $fatal(1, "FAIL push_reset_tb: %0d errors", errors);
        $finish;
    end

endmodule
