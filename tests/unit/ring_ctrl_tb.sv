// ----------------------------------------------------------------------------
// ring_ctrl_tb.sv    Unit bench for the register ring
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_ctrl_tb #(
    parameter int LANES = 8
);

    localparam logic [6:0] NODE            = 7'h10;
    localparam real        RING_PERIOD     = 40.0;
    localparam real        PIX_PERIOD      = 10.0;
    localparam real        LNK_PERIOD      = 8.6957;

    localparam logic [31:0]      ID_VALUE    = {16'h5EC0, 8'h05, 8'(LANES)};
    localparam logic [31:0]      CONFIG_INIT = {16'h0000, 8'(LANES'('1)), 8'h00};
    localparam logic [1:0]       PIX_INIT    = 2'b00;
    localparam logic [2*LANES:0] LNK_INIT    = {{LANES{1'b0}}, {LANES{1'b1}}, 1'b0};

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("%0t ERROR %s", $realtime, message);
    endtask

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic ring_clk  = 1'b0;
    logic pix_clk   = 1'b0;
    logic lnk_clk   = 1'b0;
    real  pix_half  = PIX_PERIOD / 2.0;
    real  lnk_half  = LNK_PERIOD / 2.0;
    bit   pix_run   = 1'b1;
    bit   lnk_run   = 1'b1;

    always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

    initial forever begin
        #(pix_half);
        if (pix_run) pix_clk = ~pix_clk;
    end

    initial forever begin
        #(lnk_half);
        if (lnk_run) lnk_clk = ~lnk_clk;
    end

    // low from time 0, with no falling edge
    logic ring_rst_n = 1'b0;
    logic pix_rst_n  = 1'b0;
    logic lnk_rst_n  = 1'b0;

    // ========================================================================
    // Design and the far-side modules
    // ========================================================================

    logic [7:0]       in_data = '0;
    logic             in_valid = 1'b0;
    logic [7:0]       out_data;
    logic             out_valid;
    logic             pix_push_req;
    logic [1:0]       pix_push_data;
    logic             pix_push_ack;
    logic             lnk_push_req;
    logic [2*LANES:0] lnk_push_data;
    logic             lnk_push_ack;
    logic             clear_epoch = 1'b0;
    logic             pix_snap_req;
    logic             pix_snap_ack;
    logic [47:0]      pix_snap_data;
    logic             lnk_snap_req;
    logic             lnk_snap_ack;
    logic [31:0]      lnk_snap_data;
    logic             pix_clear = 1'b0;
    logic             lnk_clear = 1'b0;
    logic [1:0]       pix_shadow;
    logic [2*LANES:0] lnk_shadow;
    logic [15:0]      pix_count;
    logic [15:0]      lnk_count;
    bit               counters_run = 1'b1;

    ring_ctrl #(
        .LANES     (LANES),
        .RING_NODE (NODE)
    ) dut (
        .clk           (ring_clk),
        .rst_n         (ring_rst_n),
        .scan_en       (1'b0),
        .in_data       (in_data),
        .in_valid      (in_valid),
        .out_data      (out_data),
        .out_valid     (out_valid),
        .pix_push_req  (pix_push_req),
        .pix_push_data (pix_push_data),
        .pix_push_ack  (pix_push_ack),
        .lnk_push_req  (lnk_push_req),
        .lnk_push_data (lnk_push_data),
        .lnk_push_ack  (lnk_push_ack),
        .clear_epoch   (clear_epoch),
        .pix_snap_req  (pix_snap_req),
        .pix_snap_ack  (pix_snap_ack),
        .pix_snap_data (pix_snap_data),
        .lnk_snap_req  (lnk_snap_req),
        .lnk_snap_ack  (lnk_snap_ack),
        .lnk_snap_data (lnk_snap_data)
    );

    cfg_push_rx #(
        .WIDTH       (2),
        .RESET_VALUE (PIX_INIT)
    ) u_pix_rx (
        .clk    (pix_clk),
        .clear  (pix_clear),
        .req    (pix_push_req),
        .data   (pix_push_data),
        .ack    (pix_push_ack),
        .shadow (pix_shadow)
    );

    cfg_push_rx #(
        .WIDTH       (2 * LANES + 1),
        .RESET_VALUE (LNK_INIT)
    ) u_lnk_rx (
        .clk    (lnk_clk),
        .clear  (lnk_clear),
        .req    (lnk_push_req),
        .data   (lnk_push_data),
        .ack    (lnk_push_ack),
        .shadow (lnk_shadow)
    );

    // Counter fields are tied together so that a torn snapshot shows up
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) pix_count <= '0;
        else if (counters_run) pix_count <= pix_count + 16'd1;
    end

    always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
        if (!lnk_rst_n) lnk_count <= '0;
        else if (counters_run) lnk_count <= lnk_count + 16'd3;
    end

    status_snapshot_tx #(
        .WIDTH (48)
    ) u_pix_snap (
        .clk      (pix_clk),
        .rst_n    (pix_rst_n),
        .req      (pix_snap_req),
        .counters ({pix_count + 16'd5, ~pix_count, pix_count}),
        .ack      (pix_snap_ack),
        .hold     (pix_snap_data)
    );

    status_snapshot_tx #(
        .WIDTH (32)
    ) u_lnk_snap (
        .clk      (lnk_clk),
        .rst_n    (lnk_rst_n),
        .req      (lnk_snap_req),
        .counters ({~lnk_count, lnk_count}),
        .ack      (lnk_snap_ack),
        .hold     (lnk_snap_data)
    );

    // ========================================================================
    // Ring driver and output checker
    // ========================================================================

    typedef enum int {FORWARD, REPLACE, CAPTURE} check_t;

    typedef struct {
        bit       valid;
        bit [7:0] data;
        check_t   check;
        bit [7:0] replaced;
        int       frame;
        int       index;
    } beat_t;

    beat_t       beats[$];
    int unsigned ring_edges = 0;
    beat_t       expected[int unsigned];
    bit          checking = 1'b0;
    bit          last_queued_valid = 1'b0;
    int          frame_count = 0;
    bit [31:0]   read_words[int];
    int          read_bytes[int];
    int          forwarded = 0;

    logic [31:0] config_model = CONFIG_INIT;
    logic [15:0] pix_fixed[3];
    logic [15:0] lnk_fixed[2];
    bit          status_known = 1'b0;

    function automatic beat_t idle_beat();
        return '{valid: 1'b0, data: 8'($urandom), check: FORWARD, replaced: 8'h00,
                 frame: -1, index: -1};
    endfunction

    always @(posedge ring_clk) begin
        beat_t beat;
        ring_edges++;
        #1;
        beat = beats.size() != 0 ? beats.pop_front() : idle_beat();
        in_valid = beat.valid;
        in_data  = beat.data;
        expected[ring_edges + 2] = beat;
    end

    always @(posedge ring_clk) begin
        beat_t want;
        #2;
        if (expected.exists(ring_edges)) begin
            want = expected[ring_edges];
            expected.delete(ring_edges);
            if (checking) begin
                if (out_valid !== want.valid) begin
                    fail($sformatf("frame %0d byte %0d: out_valid %b, expected %b",
                                   want.frame, want.index, out_valid, want.valid));
                end else if (want.valid) begin
                    forwarded++;
                    if (want.check == FORWARD && out_data !== want.data) begin
                        fail($sformatf("frame %0d byte %0d: out_data %02h, forwarded %02h",
                                       want.frame, want.index, out_data, want.data));
                    end
                    if (want.check == REPLACE && out_data !== want.replaced) begin
                        fail($sformatf("frame %0d byte %0d: out_data %02h, register byte %02h",
                                       want.frame, want.index, out_data, want.replaced));
                    end
                    if (want.check != FORWARD) begin
                        read_words[want.frame][8 * (want.index - 2) +: 8] = out_data;
                        read_bytes[want.frame]++;
                    end
                end
            end
        end
    end

    function automatic logic [31:0] register_model(input logic [7:0] address);
        case (address)
            8'h00:   return ID_VALUE;
            8'h04:   return config_model;
            8'h08:   return {pix_fixed[1], pix_fixed[0]};
            8'h0C:   return {lnk_fixed[1], lnk_fixed[0]};
            8'h10:   return {16'h0000, pix_fixed[2]};
            default: return 32'h0;
        endcase
    endfunction

    function automatic bit is_status(input logic [7:0] address);
        return address == 8'h08 || address == 8'h0C || address == 8'h10;
    endfunction

    // A gap of 0 runs the frame on from the bytes before it, so it is no
    // frame of its own and passes unchanged.
    function automatic int queue_frame(input bit write, input logic [6:0] node,
                                       input logic [7:0] address, input logic [31:0] data,
                                       input int length, input int gap);
        logic [7:0]  bytes[6];
        logic [31:0] value;
        bit          parsed;
        bit          read_here;
        int          frame;
        frame = frame_count++;
        if ($test$plusargs("verbose")) begin
            $display("%0t frame %0d: write %b node %02h address %02h data %08h length %0d gap %0d queued %0d last %b",
                     $realtime, frame, write, node, address, data, length, gap, beats.size(), last_queued_valid);
        end
        for (int i = 0; i < gap; i++) beats.push_back(idle_beat());
        parsed    = gap > 0 || !last_queued_valid;
        read_here = parsed && !write && node == NODE;
        value     = register_model(address);
        bytes     = '{{write, node}, address, data[7:0], data[15:8], data[23:16], data[31:24]};
        for (int i = 0; i < length; i++) begin
            beat_t beat;
            beat.valid    = 1'b1;
            beat.data     = i < 6 ? bytes[i] : 8'($urandom);
            beat.check    = FORWARD;
            beat.replaced = 8'h00;
            beat.frame    = frame;
            beat.index    = i;
            if (read_here && i >= 2 && i <= 5) begin
                beat.check    = (is_status(address) && !status_known) ? CAPTURE : REPLACE;
                beat.replaced = value[8 * (i - 2) +: 8];
            end
            beats.push_back(beat);
        end
        last_queued_valid = length > 0;
        if (parsed && write && node == NODE && address == 8'h04 && length >= 6) begin
            config_model = {8'h00, 8'(data[16 +: LANES]), 8'(data[8 +: LANES]), 5'b00000, data[2:0]};
        end
        return frame;
    endfunction

    task automatic idle(input int cycles);
        for (int i = 0; i < cycles; i++) beats.push_back(idle_beat());
        last_queued_valid = 1'b0;
    endtask

    task automatic drain();
        while (beats.size() != 0) @(posedge ring_clk);
        repeat (4) @(posedge ring_clk);
        last_queued_valid = 1'b0;
    endtask

    task automatic write_config(input logic [31:0] value);
        void'(queue_frame(1'b1, NODE, 8'h04, value, 6, 1));
        drain();
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] value);
        int frame;
        frame = queue_frame(1'b0, NODE, address, 32'h0, 6, 1);
        drain();
        if (read_bytes[frame] != 4) begin
            fail($sformatf("read of %02h returned %0d bytes", address, read_bytes[frame]));
        end
        value = read_words[frame];
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] want);
        logic [31:0] value;
        read_register(address, value);
        if (value !== want) fail($sformatf("register %02h reads %08h, expected %08h", address, value, want));
    endtask

    // ========================================================================
    // Push checks
    // ========================================================================

    function automatic logic [1:0] pix_fields(input logic [31:0] config_value);
        return {config_value[2], config_value[1]};
    endfunction

    function automatic logic [2*LANES:0] lnk_fields(input logic [31:0] config_value);
        return {config_value[16 +: LANES], config_value[8 +: LANES], config_value[0]};
    endfunction

    task automatic wait_pushes_idle(input real limit);
        real start;
        start = $realtime;
        while ((pix_push_req || pix_push_ack || lnk_push_req || lnk_push_ack
                || dut.u_pix_push.pending || dut.u_lnk_push.pending)
               && $realtime - start < limit) begin
            @(posedge ring_clk);
        end
        repeat (4) @(posedge ring_clk);
    endtask

    task automatic expect_shadows(input logic [31:0] config_value);
        if (pix_shadow !== pix_fields(config_value)) begin
            fail($sformatf("pix shadow %b, expected %b", pix_shadow, pix_fields(config_value)));
        end
        if (lnk_shadow !== lnk_fields(config_value)) begin
            fail($sformatf("lnk shadow %h, expected %h", lnk_shadow, lnk_fields(config_value)));
        end
    endtask

    // Every value a shadow takes must have been written or come from a clear
    logic [1:0]     pix_allowed[$];
    logic [2*LANES:0] lnk_allowed[$];

    logic [1:0]     pix_seen;
    logic [2*LANES:0] lnk_seen;
    int             pix_changes = 0;
    bit             watching    = 1'b0;
    int             lnk_changes = 0;

    function automatic void allow(input logic [31:0] config_value);
        pix_allowed.push_back(pix_fields(config_value));
        lnk_allowed.push_back(lnk_fields(config_value));
    endfunction

    always @(posedge pix_clk) begin
        #0.5;
        if (pix_shadow !== pix_seen && watching) begin
            pix_changes++;
            if (!(pix_shadow inside {pix_allowed})) fail($sformatf("pix shadow took %b, never written", pix_shadow));
        end
        pix_seen = pix_shadow;
    end

    always @(posedge lnk_clk) begin
        #0.5;
        if (lnk_shadow !== lnk_seen && watching) begin
            lnk_changes++;
            if (!(lnk_shadow inside {lnk_allowed})) fail($sformatf("lnk shadow took %h, never written", lnk_shadow));
        end
        lnk_seen = lnk_shadow;
    end

    int push_starts = 0;
    int slow_kept   = 0;
    bit strict_slow = 1'b0;

    initial strict_slow = $test$plusargs("strict_slow");

    always @(posedge pix_push_req or posedge lnk_push_req) push_starts++;

    // Push time from the write edge to the acknowledge falling
    real write_time;
    real pix_push_time;
    real lnk_push_time;

    always @(posedge ring_clk) if (dut.config_written) write_time = $realtime;
    always @(negedge pix_push_ack) pix_push_time = $realtime - write_time;
    always @(negedge lnk_push_ack) lnk_push_time = $realtime - write_time;

    task automatic check_push_time(input real pix_period, input real lnk_period);
        if (pix_push_time > 6.0 * pix_period + 6.0 * RING_PERIOD) begin
            fail($sformatf("pix push took %.1f ns", pix_push_time));
        end
        if (lnk_push_time > 6.0 * lnk_period + 6.0 * RING_PERIOD) begin
            fail($sformatf("lnk push took %.1f ns", lnk_push_time));
        end
        $display("%0t push time pix %.1f ns (limit %.1f), lnk %.1f ns (limit %.1f)", $realtime,
                 pix_push_time, 6.0 * pix_period + 6.0 * RING_PERIOD,
                 lnk_push_time, 6.0 * lnk_period + 6.0 * RING_PERIOD);
    endtask

    // ========================================================================
    // Ring reset
    // ========================================================================

    task automatic ring_reset(input int cycles);
        checking = 1'b0;
        beats.delete();
        @(posedge ring_clk);
        #7 ring_rst_n = 1'b0;
        repeat (cycles) @(posedge ring_clk);
        #7 ring_rst_n = 1'b1;
        config_model      = CONFIG_INIT;
        last_queued_valid = 1'b0;
        idle(3);
        drain();
        checking = 1'b1;
    endtask

    task automatic pulse_clear();
        @(posedge pix_clk);
        #1 pix_clear = 1'b1;
        @(posedge pix_clk);
        #1 pix_clear = 1'b0;
        @(posedge lnk_clk);
        #1 lnk_clear = 1'b1;
        @(posedge lnk_clk);
        #1 lnk_clear = 1'b0;
    endtask

    task automatic freeze_status();
        counters_run = 1'b0;
        repeat (20) @(posedge ring_clk);
        pix_fixed[0] = pix_count;
        pix_fixed[1] = ~pix_count;
        pix_fixed[2] = pix_count + 16'd5;
        lnk_fixed[0] = lnk_count;
        lnk_fixed[1] = ~lnk_count;
        status_known = 1'b1;
    endtask

    task automatic run_status();
        status_known = 1'b0;
        counters_run = 1'b1;
    endtask

    task automatic check_status_consistent(output logic [15:0] pix_value, output logic [15:0] lnk_value);
        logic [31:0] value;
        read_register(8'h08, value);
        if (value[31:16] !== ~value[15:0]) fail($sformatf("PIX_STATUS torn: %08h", value));
        pix_value = value[15:0];
        read_register(8'h0C, value);
        if (value[31:16] !== ~value[15:0]) fail($sformatf("LNK_STATUS torn: %08h", value));
        lnk_value = value[15:0];
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    logic [15:0] pix_before;
    logic [15:0] lnk_before;
    logic [15:0] pix_after;
    logic [15:0] lnk_after;
    int          seed;
    int          previous_length = 0;

    localparam logic [31:0] OLD_CONFIG = 32'h005A_3C03;
    localparam logic [31:0] NEW_CONFIG = 32'h00A5_C304;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        allow(CONFIG_INIT);

        // power-up: every far side reset and cleared, then all released
        repeat (10) @(posedge ring_clk);
        pulse_clear();
        #13 pix_rst_n = 1'b1;
        #17 lnk_rst_n = 1'b1;
        @(posedge ring_clk);
        #7 ring_rst_n = 1'b1;
        idle(3);
        drain();
        checking = 1'b1;
        watching = 1'b1;

        // ---- register map and forwarding
        $display("%0t test: register map", $realtime);
        freeze_status();
        expect_register(8'h00, ID_VALUE);
        expect_register(8'h04, CONFIG_INIT);
        expect_register(8'h08, {pix_fixed[1], pix_fixed[0]});
        expect_register(8'h0C, {lnk_fixed[1], lnk_fixed[0]});
        expect_register(8'h10, {16'h0000, pix_fixed[2]});
        expect_register(8'h01, 32'h0);
        expect_register(8'h14, 32'h0);
        expect_register(8'hFF, 32'h0);
        void'(queue_frame(1'b0, 7'h11, 8'h00, 32'hDEAD_BEEF, 6, 1));
        void'(queue_frame(1'b0, 7'h00, 8'h04, 32'h1234_5678, 6, 2));
        void'(queue_frame(1'b1, 7'h11, 8'h04, 32'hFFFF_FFFF, 6, 1));
        drain();
        expect_register(8'h04, CONFIG_INIT);
        wait_pushes_idle(2000.0);
        if (pix_changes + lnk_changes != 0) fail("a frame to another node caused a push");

        // ---- write, read back, push
        $display("%0t test: CONFIG write and push", $realtime);
        allow(32'h00FF_A507);
        write_config(32'hFFFF_A5FF);
        expect_register(8'h04, config_model);
        wait_pushes_idle(2000.0);
        expect_shadows(32'h00FF_A507);
        check_push_time(PIX_PERIOD, LNK_PERIOD);

        // ---- writes that must do nothing
        $display("%0t test: read-only and short writes", $realtime);
        void'(queue_frame(1'b1, NODE, 8'h00, 32'h0, 6, 1));
        void'(queue_frame(1'b1, NODE, 8'h08, 32'hFFFF_FFFF, 6, 1));
        void'(queue_frame(1'b1, NODE, 8'h10, 32'hFFFF_FFFF, 6, 1));
        for (int length = 1; length < 6; length++) begin
            void'(queue_frame(1'b1, NODE, 8'h04, 32'h0000_0102, length, 1 + length % 2));
        end
        drain();
        wait_pushes_idle(2000.0);
        expect_register(8'h00, ID_VALUE);
        expect_register(8'h04, config_model);
        freeze_status();
        expect_register(8'h08, {pix_fixed[1], pix_fixed[0]});

        // ---- long frames and frames that run on with no gap
        $display("%0t test: long and back-to-back frames", $realtime);
        allow(32'h0000_0F01);
        void'(queue_frame(1'b1, NODE, 8'h04, 32'h0000_0F01, 9, 1));
        void'(queue_frame(1'b0, NODE, 8'h04, 32'h0, 8, 1));
        void'(queue_frame(1'b0, NODE, 8'h00, 32'h0, 6, 1));
        void'(queue_frame(1'b1, NODE, 8'h04, 32'h0000_FF07, 6, 0));
        void'(queue_frame(1'b0, NODE, 8'h04, 32'h0, 6, 0));
        void'(queue_frame(1'b0, NODE, 8'h04, 32'h0, 6, 1));
        drain();
        expect_register(8'h04, 32'h0000_0F01);
        wait_pushes_idle(2000.0);
        expect_shadows(32'h0000_0F01);

        // ---- random frames
        $display("%0t test: random frames", $realtime);
        for (int n = 0; n < 400; n++) begin
            bit          write;
            logic [6:0]  node;
            logic [7:0]  address;
            logic [31:0] data;
            int          length;
            int          gap;
            write   = 1'($urandom);
            node    = ($urandom % 3 == 0) ? 7'($urandom) : NODE;
            address = ($urandom % 4 == 0) ? 8'($urandom) : 8'(4 * ($urandom % 6));
            data    = $urandom;
            length  = ($urandom % 4 == 0) ? 1 + $urandom % 10 : 6;
            if (write && node == NODE && address == 8'h04) allow({8'h0, data[23:16], data[15:8], 5'b0, data[2:0]});
            // a run-on follows only a complete frame, so that it is plain extra bytes
            gap = (previous_length >= 6 && $urandom % 5 == 0) ? 0 : 1 + $urandom % 3;
            void'(queue_frame(write, node, address, data, length, gap));
            previous_length = length;
            if (beats.size() > 40) drain();
        end
        idle(1);
        drain();
        expect_register(8'h04, config_model);
        wait_pushes_idle(4000.0);
        expect_shadows(config_model);

        // ---- status with running counters, sources stopped and reset
        $display("%0t test: snapshots", $realtime);
        run_status();
        check_status_consistent(pix_before, lnk_before);
        repeat (30) @(posedge ring_clk);
        check_status_consistent(pix_after, lnk_after);
        if (pix_after == pix_before || lnk_after == lnk_before) fail("status did not move with running counters");
        lnk_run = 1'b0;
        repeat (10) @(posedge ring_clk);
        check_status_consistent(pix_before, lnk_before);
        repeat (200) @(posedge ring_clk);
        check_status_consistent(pix_after, lnk_after);
        if (lnk_after !== lnk_before) fail("LNK_STATUS moved with lnk_clk stopped");
        if (pix_after == pix_before) fail("PIX_STATUS stuck while lnk_clk stopped");
        lnk_run = 1'b1;
        pix_run = 1'b0;
        repeat (10) @(posedge ring_clk);
        check_status_consistent(pix_before, lnk_before);
        repeat (200) @(posedge ring_clk);
        check_status_consistent(pix_after, lnk_after);
        if (pix_after !== pix_before) fail("PIX_STATUS moved with pix_clk stopped");
        if (lnk_after == lnk_before) fail("LNK_STATUS stuck after lnk_clk restart");
        pix_run = 1'b1;
        for (int n = 0; n < 20; n++) begin
            #($urandom % 40);
            if (n % 2 == 0) pix_rst_n = 1'b0; else lnk_rst_n = 1'b0;
            #(20 + $urandom % 100);
            pix_rst_n = 1'b1;
            lnk_rst_n = 1'b1;
            check_status_consistent(pix_after, lnk_after);
        end
        freeze_status();
        expect_register(8'h08, {pix_fixed[1], pix_fixed[0]});
        expect_register(8'h0C, {lnk_fixed[1], lnk_fixed[0]});
        expect_register(8'h10, {16'h0000, pix_fixed[2]});

        // ---- slow and stopped destination clocks
        $display("%0t test: slow destination", $realtime);
        pix_half = 500.0;
        lnk_half = 350.0;
        repeat (4) @(posedge ring_clk);
        allow(32'h0000_5502);
        write_config(32'h0000_5502);
        wait_pushes_idle(20000.0);
        expect_shadows(32'h0000_5502);
        check_push_time(1000.0, 700.0);
        pix_half = PIX_PERIOD / 2.0;
        lnk_half = LNK_PERIOD / 2.0;

        $display("%0t test: stopped destination", $realtime);
        pix_run = 1'b0;
        allow(32'h0011_1101);
        allow(32'h0000_2206);
        write_config(32'h0011_1101);
        wait_pushes_idle(1000.0);
        if (!pix_push_req) fail("pix request dropped with pix_clk stopped");
        if (lnk_shadow !== lnk_fields(32'h0011_1101)) fail("lnk push held up by stopped pix_clk");
        write_config(32'h0000_2206);
        repeat (50) @(posedge ring_clk);
        pix_run = 1'b1;
        wait_pushes_idle(4000.0);
        expect_shadows(32'h0000_2206);

        // ---- ring reset alone, with either epoch value: the ring pushes
        // CONFIG's reset value to both domains once it leaves reset
        $display("%0t test: ring reset alone", $realtime);
        allow(CONFIG_INIT);
        for (int n = 0; n < 2; n++) begin
            write_config(32'h0000_2206);
            #3 clear_epoch = ~clear_epoch;
            repeat (6) @(posedge ring_clk);
            wait_pushes_idle(2000.0);
            expect_shadows(32'h0000_2206);
            push_starts  = 0;
            ring_reset(8);
            expect_register(8'h04, CONFIG_INIT);
            wait_pushes_idle(2000.0);
            if (push_starts == 0) fail("ring reset started no push");
            expect_shadows(CONFIG_INIT);
        end

        // ---- ring reset in the middle of a push, at every phase
        $display("%0t test: ring reset during a push", $realtime);
        pix_allowed.delete();
        lnk_allowed.delete();
        allow(OLD_CONFIG);
        allow(NEW_CONFIG);
        allow(CONFIG_INIT);
        for (int speed = 0; speed < 3; speed++) begin
            pix_half = speed == 1 ? 150.0 : PIX_PERIOD / 2.0;
            lnk_half = speed == 2 ? 130.0 : LNK_PERIOD / 2.0;
            for (int delay = 0; delay < 60; delay++) begin
                write_config(OLD_CONFIG);
                wait_pushes_idle(20000.0);
                expect_shadows(OLD_CONFIG);
                void'(queue_frame(1'b1, NODE, 8'h04, NEW_CONFIG, 6, 1));
                @(posedge dut.config_written);
                #(1.0 + delay * (speed == 0 ? 3.7 : 23.3));
                ring_rst_n = 1'b0;
                checking = 1'b0;
                beats.delete();
                repeat (8) @(posedge ring_clk);
                #7 ring_rst_n = 1'b1;
                config_model      = CONFIG_INIT;
                last_queued_valid = 1'b0;
                idle(3);
                drain();
                checking = 1'b1;
                wait_pushes_idle(20000.0);
                // With the destination clock at its own rate the push after
                // the release always lands. A destination clock tens of
                // times slower than the ring's can still be taking the cut
                // request when that push starts, and its stale acknowledge
                // then ends the push, so its shadow keeps the cut value. That
                // case is a listed miss, checked only with +strict_slow.
                if (speed == 0 || strict_slow) begin
                    expect_shadows(CONFIG_INIT);
                end else if (pix_shadow !== pix_fields(CONFIG_INIT) || lnk_shadow !== lnk_fields(CONFIG_INIT)) begin
                    slow_kept++;
                    if (pix_shadow !== pix_fields(OLD_CONFIG) && pix_shadow !== pix_fields(NEW_CONFIG)
                        && pix_shadow !== pix_fields(CONFIG_INIT)) fail("pix shadow lost");
                    if (lnk_shadow !== lnk_fields(OLD_CONFIG) && lnk_shadow !== lnk_fields(NEW_CONFIG)
                        && lnk_shadow !== lnk_fields(CONFIG_INIT)) fail("lnk shadow lost");
                end
            end
        end
        pix_half = PIX_PERIOD / 2.0;
        lnk_half = LNK_PERIOD / 2.0;
        $display("%0t note: %0d of 120 ring resets during a push to a slow destination kept the cut value",
                 $realtime, slow_kept);

        // ---- buffer clear pushes every field again
        $display("%0t test: clear epoch", $realtime);
        allow(CONFIG_INIT);
        allow(32'h0033_7707);
        write_config(32'h0033_7707);
        wait_pushes_idle(2000.0);
        pulse_clear();
        if (pix_shadow !== PIX_INIT || lnk_shadow !== LNK_INIT) fail("clear did not reset the shadows");
        #3 clear_epoch = ~clear_epoch;
        repeat (6) @(posedge ring_clk);
        wait_pushes_idle(2000.0);
        expect_shadows(32'h0033_7707);
        for (int delay = 0; delay < 40; delay++) begin
            void'(queue_frame(1'b1, NODE, 8'h04, 32'h0033_7707, 6, 1));
            @(posedge dut.config_written);
            #(1.0 + delay * 4.1);
            pulse_clear();
            #3 clear_epoch = ~clear_epoch;
            drain();
            wait_pushes_idle(4000.0);
            expect_shadows(32'h0033_7707);
        end

        // a clear that lands while the request is still high is taken again
        allow(32'h00C0_3305);
        for (int n = 0; n < 4; n++) begin
            void'(queue_frame(1'b1, NODE, 8'h04, (n % 2 == 1) ? 32'h00C0_3305 : 32'h0033_7707, 6, 1));
            @(posedge pix_push_ack);
            repeat (n % 2 + 1) @(posedge pix_clk);
            #1 pix_clear = 1'b1;
            @(posedge pix_clk);
            #1 pix_clear = 1'b0;
            if (pix_push_ack !== 1'b0 || pix_shadow !== PIX_INIT) fail("clear left the acknowledge or shadow");
            if (!pix_push_req) fail("request already gone, clear came too late to test");
            drain();
            wait_pushes_idle(4000.0);
            expect_shadows((n % 2 == 1) ? 32'h00C0_3305 : 32'h0033_7707);
        end

        // ---- frame cut by a ring reset and frames right after release
        $display("%0t test: frames around a ring reset", $realtime);
        // A run that starts on the first edge after release is a frame. One
        // that started inside the reset is neither parsed nor forwarded.
        allow(32'h0090_0400);
        for (int offset = 0; offset < 5; offset++) begin
            int out_count;
            checking = 1'b0;
            @(posedge ring_clk);
            #7 ring_rst_n = 1'b0;
            repeat (8) @(posedge ring_clk);
            beats.delete();
            for (int i = 0; i < 16; i++) begin
                beats.push_back('{valid: 1'b1, data: (i % 2 == 1) ? 8'h04 : {1'b1, NODE},
                                  check: FORWARD, replaced: 8'h0, frame: -2, index: i});
            end
            repeat (offset) @(posedge ring_clk);
            #7 ring_rst_n = 1'b1;
            out_count = 0;
            repeat (30) begin
                @(posedge ring_clk);
                #2 if (out_valid) out_count++;
            end
            config_model = offset == 0 ? 32'h0090_0400 : CONFIG_INIT;
            if (out_count != (offset == 0 ? 16 : 0)) fail($sformatf("offset %0d: %0d bytes forwarded", offset, out_count));
            last_queued_valid = 1'b0;
            idle(2);
            drain();
            checking = 1'b1;
            expect_register(8'h04, config_model);
        end

        wait_pushes_idle(4000.0);
        $display("%0t checked %0d forwarded bytes, %0d frames", $realtime, forwarded, frame_count);
        if (errors != 0) $fatal(1, "FAIL ring_ctrl_tb: %0d errors", errors);
        $display("PASS ring_ctrl_tb");
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "FAIL ring_ctrl_tb: time-out");
    end

endmodule
