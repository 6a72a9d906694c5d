// ----------------------------------------------------------------------------
// clear_push_tb.sv    Buffer clears against the ring's push after them
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module clear_push_tb;

    localparam int            LANES    = 8;
    localparam int            LW       = 2 * LANES + 1;
    localparam logic [6:0]    NODE     = 7'h10;
    localparam logic [1:0]    PIX_INIT = 2'b00;
    localparam logic [LW-1:0] LNK_INIT = {{LANES{1'b0}}, {LANES{1'b1}}, 1'b0};
    localparam logic [LW-1:0] LNK_KEEP = {{LANES{1'b1}}, {LANES{1'b0}}, 1'b0};

    int  errors = 0;
    int  cases  = 0;
    int  clears_seen = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 40) $display("%0t ERROR %s", $realtime, message);
    endtask

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic ring_clk = 1'b0;
    logic pix_clk  = 1'b0;
    logic lnk_clk  = 1'b0;
    real  ring_half = 20.0;
    real  pix_period = 10.0;
    real  lnk_period = 7.1429;
    bit   ring_run  = 1'b1;

    initial forever begin
        #(ring_half);
        if (ring_run || ring_clk) ring_clk = ~ring_clk;
        else wait (ring_run);
    end

    initial forever #(pix_period / 2.0) pix_clk = ~pix_clk;
    initial forever #(lnk_period / 2.0) lnk_clk = ~lnk_clk;

    logic ring_rst_n = 1'b0;
    logic pix_rst_n  = 1'b0;
    logic lnk_rst_n  = 1'b0;
    logic ring_reset_n, pix_reset_n, lnk_reset_n;
    logic pix_sampled, lnk_sampled;

    /* verilator lint_off PINCONNECTEMPTY */
    reset_sync u_ring_reset (.clk (ring_clk), .rst_in_n (ring_rst_n), .scan_mode (1'b0),
                             .rst_n (ring_reset_n), .rst_sampled ());
    /* verilator lint_on PINCONNECTEMPTY */
    reset_sync u_pix_reset (.clk (pix_clk), .rst_in_n (pix_rst_n), .scan_mode (1'b0),
                            .rst_n (pix_reset_n), .rst_sampled (pix_sampled));
    reset_sync u_lnk_reset (.clk (lnk_clk), .rst_in_n (lnk_rst_n), .scan_mode (1'b0),
                            .rst_n (lnk_reset_n), .rst_sampled (lnk_sampled));

    // ========================================================================
    // Write side of the clear, as in write_unit
    // ========================================================================

    logic clear_req, clear_ack = 1'b0, clear_taken = 1'b0, clear_req_sync, pix_clear;

    sync_2ff #(.WIDTH(1), .HAS_RESET(1'b0)) u_clear_req_sync (
        .clk (pix_clk), .rst_n (1'b1), .d (clear_req), .q (clear_req_sync));

    assign pix_clear = clear_req_sync & ~clear_ack & pix_sampled;

    always_ff @(posedge pix_clk) begin
        clear_ack <= clear_req_sync;
        if (clear_req_sync & ~clear_ack) clear_taken <= pix_sampled;
    end

    // ========================================================================
    // Read side, ring and both destinations
    // ========================================================================

    logic        lnk_clear, clear_epoch, clear_hold, epoch_taken;
    logic [1:0]  rd_ptr;

    /* verilator lint_off PINCONNECTEMPTY */
    read_handoff u_handoff (
        .clk (lnk_clk), .rst_sampled (lnk_sampled), .pix_rst_n (pix_rst_n), .lnk_rst_n (lnk_rst_n),
        .wr_ptr (2'b00), .line_writing (1'b0), .meta_bank0 ('0), .meta_bank1 ('0),
        .clear_ack (clear_ack), .clear_taken (clear_taken), .epoch_taken (epoch_taken),
        .stop_req (1'b0), .pkt_done (1'b0), .idle (1'b1), .rd_ptr (rd_ptr),
        .clear_req (clear_req), .clear (lnk_clear), .clear_epoch (clear_epoch),
        .clear_hold (clear_hold), .line_ready (), .rd_bank (), .meta_line (), .meta_sof (),
        .meta_eof (), .stop_ack ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    logic [7:0]    in_data = '0;
    logic          in_valid = 1'b0;
    logic          pix_req, pix_ack, pix_flush, pix_flushed;
    logic          lnk_req, lnk_ack, lnk_flush, lnk_flushed;
    logic [1:0]    pix_data, pix_shadow;
    logic [LW-1:0] lnk_data, lnk_shadow;
    logic          pix_snap_ack = 1'b0, lnk_snap_ack = 1'b0;

    /* verilator lint_off PINCONNECTEMPTY */
    ring_ctrl #(.LANES (LANES), .RING_NODE (NODE)) u_ring (
        .clk (ring_clk), .rst_n (ring_reset_n), .scan_en (1'b0), .in_data (in_data),
        .in_valid (in_valid), .out_data (), .out_valid (),
        .pix_push_req (pix_req), .pix_push_data (pix_data), .pix_push_ack (pix_ack),
        .pix_push_flush (pix_flush), .pix_push_flushed (pix_flushed),
        .lnk_push_req (lnk_req), .lnk_push_data (lnk_data), .lnk_push_ack (lnk_ack),
        .lnk_push_flush (lnk_flush), .lnk_push_flushed (lnk_flushed),
        .clear_epoch (clear_epoch), .clear_hold (clear_hold), .epoch_taken (epoch_taken),
        .pix_snap_rst_n (1'b1), .pix_snap_req (), .pix_snap_ack (pix_snap_ack), .pix_snap_data ('0),
        .lnk_snap_rst_n (1'b1), .lnk_snap_req (), .lnk_snap_ack (lnk_snap_ack), .lnk_snap_data ('0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    cfg_push_rx #(.WIDTH(2), .RESET_VALUE(PIX_INIT)) u_pix_rx (
        .clk (pix_clk), .clear (pix_clear), .req (pix_req), .flush (pix_flush),
        .data (pix_data), .ack (pix_ack), .flushed (pix_flushed), .shadow (pix_shadow));

    cfg_push_rx #(.WIDTH(LW), .RESET_VALUE(LNK_INIT), .KEEP(LNK_KEEP)) u_lnk_rx (
        .clk (lnk_clk), .clear (lnk_clear), .req (lnk_req), .flush (lnk_flush),
        .data (lnk_data), .ack (lnk_ack), .flushed (lnk_flushed), .shadow (lnk_shadow));

    always @(posedge lnk_clk) if (lnk_clear === 1'b1) clears_seen++;

    // ========================================================================
    // Ring frames
    // ========================================================================

    logic [8:0] beats[$];

    always @(posedge ring_clk) begin
        logic [8:0] beat;
        #1;
        beat     = beats.size() != 0 ? beats.pop_front() : 9'h000;
        in_valid = beat[8];
        in_data  = beat[7:0];
    end

    logic [31:0] config_model = {16'h0000, 8'hFF, 8'h00};

    task automatic write_config(input logic [31:0] value);
        beats.push_back(9'h000);
        beats.push_back({1'b1, 1'b1, NODE});
        beats.push_back({1'b1, 8'h04});
        beats.push_back({1'b1, value[7:0]});
        beats.push_back({1'b1, value[15:8]});
        beats.push_back({1'b1, value[23:16]});
        beats.push_back({1'b1, value[31:24]});
        beats.push_back(9'h000);
        while (beats.size() != 0) @(posedge ring_clk);
        repeat (4) @(posedge ring_clk);
        config_model = value;
    endtask

    function automatic logic [1:0] pix_fields(input logic [31:0] value);
        return value[2:1];
    endfunction

    function automatic logic [LW-1:0] lnk_fields(input logic [31:0] value);
        return {value[16 +: LANES], value[8 +: LANES], value[0]};
    endfunction

    function automatic bit quiet();
        return !pix_req && !lnk_req && !pix_ack && !lnk_ack && !pix_flush && !lnk_flush
            && !pix_flushed && !lnk_flushed && !u_ring.u_pix_push.pending && !u_ring.u_lnk_push.pending
            && !u_ring.u_pix_push.launch && !u_ring.u_lnk_push.launch && !clear_hold && !epoch_taken
            && !u_handoff.hold_pending && !clear_req && !clear_ack;
    endfunction

    task automatic settle_check(input string where);
        real limit;
        limit = $realtime + 200000.0;
        #(200.0);
        while (!quiet() && $realtime < limit) #(10.0);
        #(200.0);
        if (!quiet()) fail($sformatf("%s: handshakes busy at the limit", where));
        if (pix_shadow !== pix_fields(config_model))
            fail($sformatf("%s: pix shadow %b, CONFIG %08h", where, pix_shadow, config_model));
        if (lnk_shadow !== lnk_fields(config_model))
            fail($sformatf("%s: lnk shadow %h, CONFIG %08h", where, lnk_shadow, config_model));
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    // Both source resets held long enough for a run of clears, with the ring
    // clock at a period or stopped across the run
    task automatic clear_run(input real ring_period, input real hold, input bit stopped, input real phase);
        string where;
        int    count_before;
        cases++;
        where = $sformatf("run: ring_clk %.0f ns%s, resets held %.0f ns, phase %.1f",
                          ring_period, stopped ? " stopped" : "", hold, phase);
        ring_half = ring_period / 2.0;
        write_config(32'h00A5_5A07 ^ {8'h00, 8'(cases), 8'(cases * 3), 8'h00});
        settle_check({where, " before"});
        #(phase);
        count_before = clears_seen;
        if (stopped) begin
            @(negedge ring_clk);
            ring_run = 1'b0;
        end
        pix_rst_n = 1'b0;
        #(3.3);
        lnk_rst_n = 1'b0;
        #(hold);
        pix_rst_n = 1'b1;
        #(2.1);
        lnk_rst_n = 1'b1;
        #(600.0);
        ring_run = 1'b1;
        settle_check($sformatf("%s (%0d clears)", where, clears_seen - count_before));
        ring_half = 20.0;
    endtask

    // A ring reset, the release of both source resets, or a pulse of
    // lnk_rst_n alone, placed at an offset from the edge on which a clear's
    // epoch changes. The clears of held resets repeat at a fixed interval,
    // so the third epoch change is placed from the first two.
    typedef enum int {RING_RESET, RELEASE, LNK_PULSE} meet_t;
    real meet_low = 1.0e9, meet_high = -1.0e9, interval = 0.0;

    task automatic clear_meets(input meet_t kind, input real offset, input real length);
        string where;
        real   first, second, target, actual = 0.0;
        cases++;
        where = $sformatf("%s at %.3f ns from the epoch change, %.3f ns", kind.name(), offset, length);
        write_config(32'h00C3_3C05);
        settle_check({where, " before"});
        pix_rst_n = 1'b0;
        lnk_rst_n = 1'b0;
        @(posedge clear_epoch);
        first = $realtime;
        @(posedge clear_epoch);
        second = $realtime;
        target = 2.0 * second - first + offset;
        interval = second - first;
        if (target < $realtime + 0.001) target = $realtime + 0.001;
        fork
            begin
                #(target - $realtime);
                case (kind)
                    RING_RESET: begin
                        ring_rst_n = 1'b0;
                        #(length);
                        ring_rst_n = 1'b1;
                    end
                    RELEASE: begin
                        lnk_rst_n = 1'b1;
                        #(1.3);
                        pix_rst_n = 1'b1;
                    end
                    LNK_PULSE: begin
                        lnk_rst_n = 1'b1;
                        #(length);
                        lnk_rst_n = 1'b0;
                        #(70.0);
                        lnk_rst_n = 1'b1;
                    end
                endcase
            end
            begin
                @(posedge clear_epoch);
                actual = $realtime;
            end
        join_any
        #(800.0);
        pix_rst_n = 1'b1;
        lnk_rst_n = 1'b1;
        if (actual > 0.0) begin
            if (target - actual < meet_low)  meet_low  = target - actual;
            if (target - actual > meet_high) meet_high = target - actual;
        end
        if (kind == RING_RESET) config_model = {16'h0000, 8'hFF, 8'h00};
        settle_check(where);
    endtask

    initial begin
        real periods[5] = '{40.0, 50.0, 100.0, 400.0, 1000.0};
        real holds[4]   = '{150.0, 400.0, 700.0, 1200.0};
        #(100.0);
        ring_rst_n = 1'b1;
        #(50.0);
        pix_rst_n  = 1'b1;
        lnk_rst_n  = 1'b1;
        settle_check("power-up");

        foreach (periods[p]) foreach (holds[h]) for (int ph = 0; ph < 5; ph++)
            clear_run(periods[p], holds[h], 1'b0, ph * periods[p] / 5.0);
        foreach (holds[h]) for (int ph = 0; ph < 5; ph++)
            clear_run(40.0, holds[h], 1'b1, ph * 7.0);

        // around an epoch change in steps of a quarter lnk_clk, from 250 ns
        // before it to 480 ns after
        for (real t = -250.0; t <= 480.0; t += lnk_period / 4.0) begin
            clear_meets(RING_RESET, t, 320.0);
            clear_meets(RING_RESET, t, 40.0);
            clear_meets(RELEASE, t, 0.0);
            clear_meets(LNK_PULSE, t, 20.0);
        end
        $display("clears of held resets %.3f ns apart", interval);
        $display("reset placed %.3f to %.3f ns from the epoch change it met", meet_low, meet_high);

        $display("cases %0d, clears %0d", cases, clears_seen);
        if (errors == 0) $display("PASS clear_push_tb");
        else $fatal(1, "FAIL clear_push_tb: %0d errors", errors);
        $finish;
    end

endmodule
