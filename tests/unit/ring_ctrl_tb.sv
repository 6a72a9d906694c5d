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
    localparam real        J3_BOUND        = 11.0 * RING_PERIOD + 4.0 * PIX_PERIOD;

    // release 2.3
    localparam logic [31:0]      ID_VALUE    = {16'h5EC0, 8'h08, 8'(LANES)};

    // Release 2.2's destination drops its acknowledge on a buffer clear
`ifdef CFG_PUSH_RX_2_2
    localparam bit               CLEAR_KEEPS_ACK = 1'b0;
`else
    localparam bit               CLEAR_KEEPS_ACK = 1'b1;
`endif
    localparam logic [31:0]      CONFIG_INIT = {16'h0000, 8'(LANES'('1)), 8'h00};
    localparam logic [1:0]       PIX_INIT    = 2'b00;
    localparam logic [2*LANES:0] LNK_INIT    = {{LANES{1'b0}}, {LANES{1'b1}}, 1'b0};

    int errors        = 0;
    bit stop_on_fault = 1'b0;

    initial stop_on_fault = $test$plusargs("stop_on_fault");

    task automatic fail(input string message);
        errors++;
        $display("%0t ERROR %s", $realtime, message);
        if (stop_on_fault) $fatal(1, "FAIL ring_ctrl_tb: stopped at the first error");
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
    bit   pix_park   = 1'b0;
    bit   lnk_park   = 1'b0;
    bit   pix_parked = 1'b0;
    bit   lnk_parked = 1'b0;
    bit   pix_kick   = 1'b0;
    bit   lnk_kick   = 1'b0;

    real  ring_half = RING_PERIOD / 2.0;
    bit   ring_run  = 1'b1;

    // A stopped ring clock ends its high phase and waits
    initial forever begin
        #(ring_half);
        if (ring_run || ring_clk) begin
            ring_clk = ~ring_clk;
        end else begin
            wait (ring_run);
        end
    end

    // A stopped clock ends its high phase and stays low. A parked one then
    // waits for a kick, which gives its first rising edge at once, so that a
    // case can restart it at an exact time or drive it by hand meanwhile.
    initial forever begin
        #(pix_half);
        if (pix_run || pix_clk) begin
            pix_clk = ~pix_clk;
        end else if (pix_park) begin
            pix_parked = 1'b1;
            wait (pix_kick);
            pix_kick   = 1'b0;
            pix_parked = 1'b0;
            pix_clk    = 1'b1;
        end
    end

    initial forever begin
        #(lnk_half);
        if (lnk_run || lnk_clk) begin
            lnk_clk = ~lnk_clk;
        end else if (lnk_park) begin
            lnk_parked = 1'b1;
            wait (lnk_kick);
            lnk_kick   = 1'b0;
            lnk_parked = 1'b0;
            lnk_clk    = 1'b1;
        end
    end

    // low from time 0, with no falling edge
    logic ring_rst_n = 1'b0;
    logic pix_rst_n  = 1'b0;
    logic lnk_rst_n  = 1'b0;

    // The ring and both destinations take the ring reset from one
    // synchronizer, as in the top level
    logic ring_reset_n;

    /* verilator lint_off PINCONNECTEMPTY */
    reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .rst_in_n    (ring_rst_n),
        .scan_mode   (1'b0),
        .rst_n       (ring_reset_n),
        .rst_sampled ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // snapshot loops, cleared with the ring and the source in reset together
    logic pix_snap_rst_n;
    logic lnk_snap_rst_n;

    assign pix_snap_rst_n = pix_rst_n | ring_reset_n;
    assign lnk_snap_rst_n = lnk_rst_n | ring_reset_n;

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
    logic             pix_push_flush;
    logic             pix_push_flushed;
    logic             lnk_push_flush;
    logic             lnk_push_flushed;
    logic             clear_epoch = 1'b0;
    logic             clear_hold  = 1'b0;
    logic             epoch_taken;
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
        .clk              (ring_clk),
        .rst_n            (ring_reset_n),
        .scan_en          (1'b0),
        .in_data          (in_data),
        .in_valid         (in_valid),
        .out_data         (out_data),
        .out_valid        (out_valid),
        .pix_push_req     (pix_push_req),
        .pix_push_data    (pix_push_data),
        .pix_push_ack     (pix_push_ack),
`ifndef RING_2_3
        .pix_push_flush   (pix_push_flush),
        .pix_push_flushed (pix_push_flushed),
        .lnk_push_flush   (lnk_push_flush),
        .lnk_push_flushed (lnk_push_flushed),
        .clear_hold       (clear_hold),
        .epoch_taken      (epoch_taken),
        .pix_snap_rst_n   (pix_snap_rst_n),
        .lnk_snap_rst_n   (lnk_snap_rst_n),
`endif
        .lnk_push_req     (lnk_push_req),
        .lnk_push_data    (lnk_push_data),
        .lnk_push_ack     (lnk_push_ack),
        .clear_epoch      (clear_epoch),
        .pix_snap_req     (pix_snap_req),
        .pix_snap_ack     (pix_snap_ack),
        .pix_snap_data    (pix_snap_data),
        .lnk_snap_req     (lnk_snap_req),
        .lnk_snap_ack     (lnk_snap_ack),
        .lnk_snap_data    (lnk_snap_data)
    );

    cfg_push_rx #(
        .WIDTH       (2),
        .RESET_VALUE (PIX_INIT)
    ) u_pix_rx (
        .clk        (pix_clk),
`ifdef CFG_PUSH_RX_2_2
`elsif RING_2_3
        .ring_rst_n (ring_reset_n),
`else
        .flush      (pix_push_flush),
        .flushed    (pix_push_flushed),
`endif
        .clear      (pix_clear),
        .req        (pix_push_req),
        .data       (pix_push_data),
        .ack        (pix_push_ack),
        .shadow     (pix_shadow)
    );

    cfg_push_rx #(
        .WIDTH       (2 * LANES + 1),
        .RESET_VALUE (LNK_INIT)
    ) u_lnk_rx (
        .clk        (lnk_clk),
`ifdef CFG_PUSH_RX_2_2
`elsif RING_2_3
        .ring_rst_n (ring_reset_n),
`else
        .flush      (lnk_push_flush),
        .flushed    (lnk_push_flushed),
`endif
        .clear      (lnk_clear),
        .req        (lnk_push_req),
        .data       (lnk_push_data),
        .ack        (lnk_push_ack),
        .shadow     (lnk_shadow)
    );

    // Release 2.2's destination has no flush, so its answer is the request
`ifdef CFG_PUSH_RX_2_2
    assign pix_push_flushed = pix_push_flush;
    assign lnk_push_flushed = lnk_push_flush;
`endif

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
        .clk        (pix_clk),
        .rst_n      (pix_rst_n),
`ifndef SNAPSHOT_2_3
        .loop_rst_n (pix_snap_rst_n),
`endif
        .req        (pix_snap_req),
        .counters   ({pix_count + 16'd5, ~pix_count, pix_count}),
        .ack        (pix_snap_ack),
        .hold       (pix_snap_data)
    );

    status_snapshot_tx #(
        .WIDTH (32)
    ) u_lnk_snap (
        .clk        (lnk_clk),
        .rst_n      (lnk_rst_n),
`ifndef SNAPSHOT_2_3
        .loop_rst_n (lnk_snap_rst_n),
`endif
        .req        (lnk_snap_req),
        .counters   ({~lnk_count, lnk_count}),
        .ack        (lnk_snap_ack),
        .hold       (lnk_snap_data)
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
                || dut.u_pix_push.pending || dut.u_lnk_push.pending
`ifndef RING_2_3
                || dut.u_pix_push.launch || dut.u_lnk_push.launch
                || !dut.u_pix_push.flush_done || !dut.u_lnk_push.flush_done
                || pix_push_flushed || lnk_push_flushed
`endif
                ) && $realtime - start < limit) begin
            @(posedge ring_clk);
        end
        repeat (4) @(posedge ring_clk);
    endtask

    task automatic expect_shadows(input logic [31:0] config_value);
        if (pix_shadow !== pix_fields(config_value)) begin
            fail($sformatf("stale shadow: pix %b, expected %b", pix_shadow, pix_fields(config_value)));
        end
        if (lnk_shadow !== lnk_fields(config_value)) begin
            fail($sformatf("stale shadow: lnk %h, expected %h", lnk_shadow, lnk_fields(config_value)));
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

    task automatic epoch_change();
        clear_epoch = ~clear_epoch;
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
    // Ring reset cases
    // ========================================================================

    typedef enum int {PIX, LNK} destination_t;

    localparam real PIX_SLOW = 600.0;
    localparam real LNK_SLOW = 700.0;

    localparam logic [31:0] OLD_CONFIG     = 32'h005A_3C03;
    localparam logic [31:0] NEW_CONFIG     = 32'h00A5_C304;
    localparam logic [31:0] WRITTEN_CONFIG = 32'h0069_9606;

    int case_runs   = 0;
    int case_faults = 0;

    function automatic string destination_name(input destination_t destination);
        return destination == PIX ? "pix" : "lnk";
    endfunction

    function automatic real own_period(input destination_t destination);
        return destination == PIX ? PIX_PERIOD : LNK_PERIOD;
    endfunction

    function automatic real slow_period(input destination_t destination);
        return destination == PIX ? PIX_SLOW : LNK_SLOW;
    endfunction

    // CONFIG as a write of value leaves it
    function automatic logic [31:0] stored_config(input logic [31:0] value);
        return {8'h00, 8'(value[16 +: LANES]), 8'(value[8 +: LANES]), 5'b00000, value[2:0]};
    endfunction

    // the CONFIG value that a shadow holds, by name
    function automatic string value_name(input bit is_lnk, input logic [2*LANES:0] shadow);
        logic [31:0] values[4] = '{CONFIG_INIT, OLD_CONFIG, NEW_CONFIG, WRITTEN_CONFIG};
        string       names[4]  = '{"reset value", "old value", "cut value", "written value"};
        foreach (values[i]) begin
            if (is_lnk ? shadow == lnk_fields(values[i]) : shadow[1:0] == pix_fields(values[i])) return names[i];
        end
        return "unknown value";
    endfunction

    task automatic set_period(input destination_t destination, input real period);
        if (destination == PIX) pix_half = period / 2.0;
        else lnk_half = period / 2.0;
    endtask

    task automatic stop_clock(input destination_t destination);
        if (destination == PIX) begin
            pix_run  = 1'b0;
            pix_park = 1'b1;
        end else begin
            lnk_run  = 1'b0;
            lnk_park = 1'b1;
        end
    endtask

    task automatic restart_clock(input destination_t destination, input real period);
        if (!(destination == PIX ? pix_parked : lnk_parked)) begin
            fail($sformatf("%s clock restarted before it had stopped", destination_name(destination)));
        end
        set_period(destination, period);
        if (destination == PIX) begin
            pix_run  = 1'b1;
            pix_park = 1'b0;
            pix_kick = 1'b1;
            wait (!pix_kick);
        end else begin
            lnk_run  = 1'b1;
            lnk_park = 1'b0;
            lnk_kick = 1'b1;
            wait (!lnk_kick);
        end
    endtask

    // A running clock waits out its current half period before it takes a
    // new one, which at a slow rate spans a whole push. It is stopped and
    // started again at the new rate instead.
    task automatic set_rate(input destination_t destination, input real period);
        if ((destination == PIX ? pix_half : lnk_half) == period / 2.0) return;
        stop_clock(destination);
        wait (destination == PIX ? pix_parked : lnk_parked);
        restart_clock(destination, period);
    endtask

    // Both handshakes have ended, the first cycle after a release has passed
    // and neither destination holds a sample of a request. Nothing moves
    // from there until the next mark.
    function automatic bit pushes_quiet();
        return ring_reset_n && dut.epoch_armed
               && !(pix_push_req || pix_push_ack || lnk_push_req || lnk_push_ack
                    || dut.u_pix_push.pending || dut.u_lnk_push.pending
                    || dut.u_pix_push.ack_sync || dut.u_lnk_push.ack_sync
                    || u_pix_rx.u_req_sync.stage1 || u_pix_rx.u_req_sync.stage2
                    || u_lnk_rx.u_req_sync.stage1 || u_lnk_rx.u_req_sync.stage2
`ifndef RING_2_3
                    || dut.u_pix_push.launch || dut.u_lnk_push.launch
                    || !dut.u_pix_push.flush_done || !dut.u_lnk_push.flush_done
                    || pix_push_flushed || lnk_push_flushed
`endif
                    );
    endfunction

    task automatic settle(input string where, input real limit);
        real start;
        start = $realtime;
        while (!pushes_quiet() && $realtime - start < limit) @(posedge ring_clk);
        if (!pushes_quiet()) fail($sformatf("%s: pushes still busy after %.0f ns", where, limit));
    endtask

    // The verdict of one run: CONFIG as written and both shadows equal to it
    task automatic check_case(input string where);
        logic [31:0] value;
        int          errors_before;
        errors_before = errors;
        value         = dut.u_regs.config_value;
        case_runs++;
        if (value !== config_model) begin
            fail($sformatf("%s: CONFIG reads %08h, expected %08h", where, value, config_model));
        end
        if (pix_shadow !== pix_fields(value)) begin
            fail($sformatf("%s: stale shadow, pix holds the %s %b while CONFIG is %08h",
                           where, value_name(1'b0, (2 * LANES + 1)'(pix_shadow)), pix_shadow, value));
        end
        if (lnk_shadow !== lnk_fields(value)) begin
            fail($sformatf("%s: stale shadow, lnk holds the %s %h while CONFIG is %08h",
                           where, value_name(1'b1, lnk_shadow), lnk_shadow, value));
        end
        if (errors != errors_before) case_faults++;
    endtask

    // A ring frame cannot write CONFIG before the seventh edge after a
    // release, so a case puts the value into the node's data register and
    // forces the write strobe for one edge. The register is set by a force
    // that is released at once, because the simulator does not restore a
    // released port net, which write_data is, until its driver changes.
    task automatic arm_config_write(input logic [31:0] value);
        force dut.u_node.shift = {value[23:0], 8'h00};
        #0.1;
        release dut.u_node.shift;
        force dut.u_regs.config_written = 1'b1;
        config_model = stored_config(value);
    endtask

    // lands on the next ring_clk edge
    task automatic force_config_write(input logic [31:0] value);
        arm_config_write(value);
        @(posedge ring_clk);
        #1;
        release dut.u_regs.config_written;
    endtask

    // Writes NEW_CONFIG through the ring and returns on the edge that loads it
    task automatic start_push(input real limit);
        settle("before the push", limit);
        void'(queue_frame(1'b1, NODE, 8'h04, NEW_CONFIG, 6, 1));
        @(posedge dut.config_written);
        @(posedge ring_clk);
    endtask

    // ring_clk edges from the write edge to the end of the push
    task automatic push_length(input destination_t destination, input real period, output int edges);
        set_rate(destination, period);
        start_push(40000.0);
        #1;
        edges = 0;
        while (!pushes_quiet() && edges < 10000) begin
            @(posedge ring_clk);
            #1;
            edges++;
        end
        if (edges == 0 || edges == 10000) begin
            fail($sformatf("push to %s lasted %0d edges", destination_name(destination), edges));
        end
    endtask

    // A ring reset that falls fall ns after the edge cut edges past the
    // write edge of a push and lasts eight edges. The destination's clock
    // runs at period through the push and, when restart is not negative,
    // stops at the fall and starts again restart ns after the synchronizer's
    // release at restart_period. A write lands written edges after the first
    // edge of the release when written is not negative. The run gives the
    // edges from that first edge to the end of the push after the release,
    // and what the reset left behind it: whether the ring's data register
    // and the shadow hold the cut value, and the destination's two
    // synchronizer stages and acknowledge.
    task automatic reset_run(input string where, input destination_t destination, input real period,
                             input int cut, input real fall, input real restart, input real restart_period,
                             input int written, output int release_edges, output string left);
        set_rate(destination, period);
        start_push(40000.0);
        repeat (cut) @(posedge ring_clk);
        #(fall);
        if (destination == PIX) begin
            left = $sformatf("%b%b%b%b%b", pix_push_data == pix_fields(NEW_CONFIG), u_pix_rx.u_req_sync.stage1,
                             u_pix_rx.u_req_sync.stage2, pix_push_ack, pix_shadow == pix_fields(NEW_CONFIG));
        end else begin
            left = $sformatf("%b%b%b%b%b", lnk_push_data == lnk_fields(NEW_CONFIG), u_lnk_rx.u_req_sync.stage1,
                             u_lnk_rx.u_req_sync.stage2, lnk_push_ack, lnk_shadow == lnk_fields(NEW_CONFIG));
        end
        ring_rst_n = 1'b0;
        if (restart >= 0.0) stop_clock(destination);
        checking = 1'b0;
        beats.delete();
        config_model = CONFIG_INIT;
        repeat (8) @(posedge ring_clk);
        #7 ring_rst_n = 1'b1;
        last_queued_valid = 1'b0;
        repeat (2) @(posedge ring_clk);
        release_edges = 0;
        fork
            if (restart >= 0.0) begin
                #(restart);
                restart_clock(destination, restart_period);
            end
            if (written >= 0) begin
                repeat (written) @(posedge ring_clk);
                #1;
                force_config_write(WRITTEN_CONFIG);
            end
            begin
                @(posedge ring_clk);
                #1;
                while (!pushes_quiet() && release_edges < 10000) begin
                    @(posedge ring_clk);
                    #1;
                    release_edges++;
                end
            end
        join
        settle(where, 100000.0);
        checking = 1'b1;
        check_case(where);
    endtask

    function automatic void report_case(input string name, input int runs_before, input int faults_before);
        $display("%0t %s: %0d runs, %0d with a fault", $realtime, name,
                 case_runs - runs_before, case_faults - faults_before);
    endfunction

    // ---- Replay of an event sequence
    // The events are words, as in the protocol model's traces: R a ring_clk
    // edge, P and L a pix and lnk edge, p and l the same with the buffer
    // clear high, F and U ring_rst_n falling and rising, C0, C1 and C2 a
    // write of CONFIG's reset value, WRITTEN_CONFIG and NEW_CONFIG that lands
    // on the next ring edge, and E0 and E1 a new level of clear_epoch. Both
    // destination clocks are driven by hand, and the events between two ring
    // edges are 3 ns apart in their order. P' and L' are a destination edge
    // that meets the ring edge before it and takes the level that req had
    // before that edge, which the bench puts into the first synchronizer
    // stage after the edge. One that meets a reset fall is placed just
    // before the fall, which gives the same.
    logic pix_req_before;
    logic lnk_req_before;

    task automatic replay(input string name, input string events);
        real since_edge;
        bit  writing;
        int  next;
        stop_clock(PIX);
        stop_clock(LNK);
        wait (pix_parked && lnk_parked);
        @(posedge ring_clk);
        since_edge = 0.0;
        writing    = 1'b0;
        next       = 0;
        while (next < events.len()) begin
            int    first;
            string word;
            while (next < events.len() && events[next] == " ") next++;
            if (next == events.len()) break;
            first = next;
            while (next < events.len() && events[next] != " ") next++;
            word = events.substr(first, next - 1);
            if (word == "R") begin
                pix_req_before = pix_push_req;
                lnk_req_before = lnk_push_req;
                @(posedge ring_clk);
                since_edge = 0.0;
                if (writing) begin
                    #1;
                    since_edge = 1.0;
                    release dut.u_regs.config_written;
                    writing = 1'b0;
                end
                continue;
            end
            #2;
            since_edge += 3.0;
            if (since_edge > RING_PERIOD - 3.0) fail($sformatf("%s: too many events between ring edges", name));
            case (word)
                "P":        begin pix_clk = 1'b1; #1 pix_clk = 1'b0; end
                "L":        begin lnk_clk = 1'b1; #1 lnk_clk = 1'b0; end
                "p":        begin pix_clear = 1'b1; pix_clk = 1'b1; #1 pix_clk = 1'b0; pix_clear = 1'b0; end
                "l":        begin lnk_clear = 1'b1; lnk_clk = 1'b1; #1 lnk_clk = 1'b0; lnk_clear = 1'b0; end
                "E0", "E1": begin clear_epoch = word == "E1"; #1; end
                "P'": begin
                    if (!ring_reset_n) fail($sformatf("%s: P' in the ring reset", name));
                    pix_clk = 1'b1;
                    #0.5;
                    force u_pix_rx.u_req_sync.stage1 = pix_req_before;
                    #0.1;
                    release u_pix_rx.u_req_sync.stage1;
                    #0.4 pix_clk = 1'b0;
                end
                "L'": begin
                    if (!ring_reset_n) fail($sformatf("%s: L' in the ring reset", name));
                    lnk_clk = 1'b1;
                    #0.5;
                    force u_lnk_rx.u_req_sync.stage1 = lnk_req_before;
                    #0.1;
                    release u_lnk_rx.u_req_sync.stage1;
                    #0.4 lnk_clk = 1'b0;
                end
                "F": begin
                    ring_rst_n   = 1'b0;
                    checking     = 1'b0;
                    config_model = CONFIG_INIT;
                    beats.delete();
                    #1;
                end
                "U": begin
                    ring_rst_n        = 1'b1;
                    last_queued_valid = 1'b0;
                    #1;
                end
                "C0", "C1", "C2": begin
                    arm_config_write(word == "C0" ? CONFIG_INIT : word == "C1" ? WRITTEN_CONFIG : NEW_CONFIG);
                    writing = 1'b1;
                    #0.9;
                end
                default: fail($sformatf("%s: no event named %s", name, word));
            endcase
        end
        if (writing) fail($sformatf("%s: a write with no ring edge after it", name));
        if (!ring_rst_n) fail($sformatf("%s: the sequence ends in the ring reset", name));
        #2;
        restart_clock(PIX, PIX_PERIOD);
        restart_clock(LNK, LNK_PERIOD);
        settle(name, 20000.0);
        checking = 1'b1;
        check_case(name);
    endtask

    // ---- U9 as the design review tells it
    // The destination takes the cut request once before the reset and next
    // sees it, from its second stage, between the first edge of the release
    // and the start of the push. It loads the cut value with the ring's data
    // register still holding it, and the ring takes its acknowledge as the
    // end of the push that carries the reset value.
    function automatic string review_u9(input string edge_word);
        return {"C2 R",                 // write edge, marked
                " R ", edge_word,       // start with the new value, first stage takes it
                " F R R R U R",
                " R",                   // release
                " R",                   // first cycle, marked
                " ", edge_word,         // second stage takes the old sample
                " ", edge_word,         // loads the cut value, acknowledges
                " R",                   // start with the reset value
                " R R",                 // acknowledge seen, request drops
                " R R"};
    endfunction

    // ---- U9 as the protocol model's counterexample on release 2.2
    // The numbers are the rows of the model's trace. The model starts in the
    // ring reset with every synchronizer low, which three edges in the reset
    // give the bench. The pix takes the request of the push after a release
    // into its first stage as the reset cuts that push, and after the next
    // release it loads the cut request and acknowledges. A write then starts
    // a push that ends on that acknowledge before the pix has seen it.
    function automatic string model_u9(input string edge_word);
        return {"F R R R",
                " U",                   // 1
                " R R",                 // 2, 3 release
                " R",                   // 4 first cycle, marked
                " R",                   // 5 start with the reset value
                " ", edge_word,         // 8 takes req as 1
                " F U",                 // 6, 7
                " R R",                 // 9, 10 release
                " ", edge_word,         // 11
                " ", edge_word,         // 12 loads the cut request, acknowledges
                " C1 R",                // 13 write and first-cycle mark
                " R",                   // 14 start with the written value
                " R"};                  // 15 ends on the stale acknowledge
    endfunction

    task automatic u9_model();
        string words[2] = '{"P", "L"};
        $display("%0t test: u9_model", $realtime);
        for (int d = 0; d < 2; d++) begin
            string name;
            int    runs;
            int    faults;
            runs   = case_runs;
            faults = case_faults;
            name   = $sformatf("u9_model, the model's trace on %s", destination_name(destination_t'(d)));
            replay(name, model_u9(words[d]));
            report_case(name, runs, faults);
            runs   = case_runs;
            faults = case_faults;
            name   = $sformatf("u9_model, the review's sequence on %s", destination_name(destination_t'(d)));
            replay(name, review_u9(words[d]));
            report_case(name, runs, faults);
        end
    endtask

    // ---- E1 as the protocol model's counterexample on the two-handshake candidate
    // The model starts with clear_epoch high, its synchronizer low in the
    // first stage and high in the second, and lowers it on the lnk edge of
    // row 15. The pix takes the cut request, loads it in the first handshake
    // after the release and acknowledges again from its second stage, and a
    // write between the handshakes starts a push that this acknowledge ends.
    function automatic string model_e1();
        return {"F R R R E1 R E0 R E1",
                " U",                   // 1
                " R R",                 // 2, 3 release
                " R",                   // 4 first cycle, marked
                " R",                   // 5 start with the reset value
                " P",                   // 8 takes req as 1
                " F U",                 // 6, 7
                " R R",                 // 9, 10 release
                " R",                   // 11 first cycle, marked
                " R",                   // 12 start with the reset value
                " P'",                  // 13 takes req as 0
                " P",                   // 14 loads the cut request, acknowledges
                " L E0",                // 15
                " R P R P",             // 16 to 19
                " C1 R",                // 20 write
                " R",                   // 21 start with the written value
                " R"};                  // 22 ends on the first handshake's acknowledge
    endfunction

    // ---- A buffer clear that splits an acknowledge, as the protocol model's trace
    // The lnk loads the push after a release and acknowledges, and its
    // buffer clear drops that acknowledge while its second stage still holds
    // the request. The ring takes the first acknowledge and sees the dip, the
    // lnk takes the request again, and from then on the ring ends each push
    // on the acknowledge of the one before. Release 2.2 leaves the lnk
    // shadow stale, and since release 2.3 a clear leaves the acknowledge.
    function automatic string model_clear_slip();
        return {"F R R R E1",
                " U",                   // 1
                " R R",                 // 2, 3 release
                " R",                   // 4 first cycle, marked
                " R",                   // 5 start with the reset value
                " P P P",               // 6 to 8
                " R",                   // 9
                " L E0",                // 10
                " p",                   // 11 pix clear
                " L L",                 // 12, 13 loads, acknowledges
                " R",                   // 14
                " C0 R",                // 15 write of the reset value
                " l E1",                // 16 lnk clear with the second stage high
                " R",                   // 17 request drops on the first acknowledge
                " P'",                  // 18
                " P P",                 // 19, 20
                " L",                   // 21 takes the request again
                " C1 R",                // 22 write
                " R",                   // 23 start with the written value
                " L",                   // 24
                " R",                   // 25 ends on the second acknowledge
                " P",                   // 26
                " L'",                  // 27
                " R R",                 // 28, 29
                " L",                   // 30
                " R",                   // 31
                " L E0",                // 32
                " C0 R",                // 33 write of the reset value
                " L R L R",             // 34 to 37
                " R",                   // 38 start with the reset value
                " R"};                  // 39 ends on a stale acknowledge
    endfunction

    task automatic clear_slip();
        $display("%0t test: clear_slip", $realtime);
        replay("clear_slip, the model's trace on lnk", model_clear_slip());
        report_case("clear_slip, the model's trace on lnk", 0, 0);
    endtask

    // A destination at its own rate takes four edges in one ring_clk period,
    // so a reset that stops it falls at eight points of the period to leave
    // it in every state of its handshake
    real falls[8] = '{1.0, 6.0, 11.0, 16.0, 21.0, 26.0, 31.0, 36.0};

    // ---- U9 with a stopped or slow destination clock
    // The reset falls after each edge from the write edge to the end of the
    // push. A stopped destination starts again at its own rate or 15 to
    // 17.5 times slower than the ring, from 1 to 81 ns after the release,
    // where the push that follows it starts 80 ns after the release.
    task automatic u9_stopped();
        string names[3] = '{"restart", "slow restart", "slow"};
        $display("%0t test: u9_stopped", $realtime);
        for (int d = 0; d < 2; d++) begin
            destination_t destination;
            destination = destination_t'(d);
            for (int variant = 0; variant < 3; variant++) begin
                int    edges;
                int    runs;
                int    faults;
                int    ignored;
                string left;
                real   period;
                runs   = case_runs;
                faults = case_faults;
                period = variant == 2 ? slow_period(destination) : own_period(destination);
                push_length(destination, period, edges);
                for (int cut = 0; cut <= edges; cut++) begin
                    for (int f = 0; f < (variant == 2 ? 1 : 8); f++) begin
                        for (int step = 0; step < (variant == 2 ? 1 : 17); step++) begin
                            real restart;
                            restart = variant == 2 ? -1.0 : 1.0 + 5.0 * step;
                            reset_run($sformatf("u9_stopped %s %s, cut %.0f ns after edge %0d, restart %.0f ns",
                                                destination_name(destination), names[variant], falls[f], cut,
                                                restart),
                                      destination, period, cut, falls[f], restart,
                                      variant == 0 ? own_period(destination) : slow_period(destination), -1,
                                      ignored, left);
                        end
                    end
                end
                set_rate(destination, own_period(destination));
                report_case($sformatf("u9_stopped %s %s (push of %0d edges)", destination_name(destination),
                                      names[variant], edges), runs, faults);
            end
        end
    endtask

    // ---- CONFIG written between the pushes after a release
    // For each cut and restart the push after the release is timed alone,
    // then the write lands on every edge from the first edge of the release
    // to four edges past twice that push. A destination that runs slow
    // throughout is cut at four points of its push. A stopped destination is
    // cut at eight points of each edge, and the writes follow only the first
    // cut of each restart that leaves the ring and the destination as they
    // are, since nothing else of the push outlasts the reset. The protocol
    // model's E1 trace comes last.
    task automatic write_between_pushes();
        string names[4]         = '{"running", "slow", "stopped", "stopped, slow after restart"};
        real   slow_restarts[4] = '{13.0, 50.0, 53.0, 109.0};
        $display("%0t test: write_between_pushes", $realtime);
        for (int d = 0; d < 2; d++) begin
            destination_t destination;
            destination = destination_t'(d);
            for (int mode = 0; mode < 4; mode++) begin
                int  edges;
                int  runs;
                int  faults;
                int  swept;
                real period;
                real restart_period;
                real restarts[$];
                bit  done[string];
                runs           = case_runs;
                faults         = case_faults;
                swept          = 0;
                period         = mode == 1 ? slow_period(destination) : own_period(destination);
                restart_period = mode == 3 ? slow_period(destination) : period;
                push_length(destination, period, edges);
                restarts.delete();
                case (mode)
                    2: begin
                        for (int i = 0; i < 13; i++) restarts.push_back(3.0 + 10.0 * i);
                        restarts.push_back(50.0);
                        restarts.push_back(109.0);
                    end
                    3:       foreach (slow_restarts[i]) restarts.push_back(slow_restarts[i]);
                    default: restarts.push_back(-1.0);
                endcase
                for (int cut = 0; cut <= edges; cut++) begin
                    if (mode == 1 && !(cut % (edges / 4) == edges / 8)) continue;
                    for (int f = 0; f < (mode >= 2 ? 8 : 1); f++) begin
                        foreach (restarts[r]) begin
                            int    first;
                            int    ignored;
                            string left;
                            string where;
                            where = $sformatf("write_between_pushes %s %s, cut %.0f ns after edge %0d",
                                              destination_name(destination), names[mode], falls[f], cut);
                            where = $sformatf("%s, restart %.0f ns", where, restarts[r]);
                            reset_run({where, ", no write"}, destination, period, cut, falls[f], restarts[r],
                                      restart_period, -1, first, left);
                            if (mode >= 2) begin
                                if (done.exists($sformatf("%s %.0f", left, restarts[r]))) continue;
                                done[$sformatf("%s %.0f", left, restarts[r])] = 1'b1;
                            end
                            swept++;
                            for (int written = 0; written <= 2 * first + 4; written++) begin
                                reset_run($sformatf("%s, write on edge %0d", where, written), destination, period,
                                          cut, falls[f], restarts[r], restart_period, written, ignored, left);
                            end
                        end
                    end
                end
                set_rate(destination, own_period(destination));
                report_case($sformatf("write_between_pushes %s %s (push of %0d edges, %0d write sweeps)",
                                      destination_name(destination), names[mode], edges, swept), runs, faults);
            end
        end
        begin
            int runs;
            int faults;
            runs   = case_runs;
            faults = case_faults;
            replay("write_between_pushes, the model's E1 trace on pix", model_e1());
            report_case("write_between_pushes, the model's E1 trace on pix", runs, faults);
        end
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
    string       test_name       = "regression";

    task automatic regression();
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
            #3 epoch_change();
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
        // +strict_slow adds destinations 15 and 17.5 times slower than the ring
        for (int speed = 0; speed < (strict_slow ? 5 : 3); speed++) begin
            pix_half = speed == 1 ? 150.0 : speed == 3 ? PIX_SLOW / 2.0 : PIX_PERIOD / 2.0;
            lnk_half = speed == 2 ? 130.0 : speed == 4 ? LNK_SLOW / 2.0 : LNK_PERIOD / 2.0;
            for (int delay = 0; delay < 60; delay++) begin
                write_config(OLD_CONFIG);
                wait_pushes_idle(20000.0);
                expect_shadows(OLD_CONFIG);
                void'(queue_frame(1'b1, NODE, 8'h04, NEW_CONFIG, 6, 1));
                @(posedge dut.config_written);
                #(1.0 + delay * (speed == 0 ? 3.7 : speed < 3 ? 23.3 : 97.3));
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
                wait_pushes_idle(40000.0);
                expect_shadows(CONFIG_INIT);
            end
        end
        pix_half = PIX_PERIOD / 2.0;
        lnk_half = LNK_PERIOD / 2.0;

        // ---- buffer clear pushes every field again
        $display("%0t test: clear epoch", $realtime);
        allow(CONFIG_INIT);
        allow(32'h0033_7707);
        write_config(32'h0033_7707);
        wait_pushes_idle(2000.0);
        pulse_clear();
        if (pix_shadow !== PIX_INIT || lnk_shadow !== LNK_INIT) fail("clear did not reset the shadows");
        #3 epoch_change();
        repeat (6) @(posedge ring_clk);
        wait_pushes_idle(2000.0);
        expect_shadows(32'h0033_7707);
        for (int delay = 0; delay < 40; delay++) begin
            void'(queue_frame(1'b1, NODE, 8'h04, 32'h0033_7707, 6, 1));
            @(posedge dut.config_written);
            #(1.0 + delay * 4.1);
            pulse_clear();
            #3 epoch_change();
            drain();
            wait_pushes_idle(4000.0);
            expect_shadows(32'h0033_7707);
        end

        // A clear that lands while the request is still high resets the
        // shadow and leaves the acknowledge, and the epoch change after it
        // pushes every field again
        allow(32'h00C0_3305);
        for (int n = 0; n < 4; n++) begin
            void'(queue_frame(1'b1, NODE, 8'h04, (n % 2 == 1) ? 32'h00C0_3305 : 32'h0033_7707, 6, 1));
            @(posedge pix_push_ack);
            repeat (n % 2 + 1) @(posedge pix_clk);
            #1 pix_clear = 1'b1;
            @(posedge pix_clk);
            #1 pix_clear = 1'b0;
            if (pix_shadow !== PIX_INIT) fail("clear left the shadow");
            if (pix_push_ack !== CLEAR_KEEPS_ACK) fail($sformatf("acknowledge %b after a clear", pix_push_ack));
            if (!pix_push_req) fail("request already gone, clear came too late to test");
            #3 epoch_change();
            drain();
            wait_pushes_idle(4000.0);
            expect_shadows((n % 2 == 1) ? 32'h00C0_3305 : 32'h0033_7707);
        end

        // ---- frame cut by a ring reset and frames right after release
        $display("%0t test: frames around a ring reset", $realtime);
        // A run that starts on the first edge after release is a frame. One
        // that started inside the reset is neither parsed nor forwarded.
        allow(32'h0090_0400);
        // The synchronizer releases the ring on the second edge after
        // ring_rst_n rises, so the run is queued two edges later.
        for (int offset = 0; offset < 5; offset++) begin
            int out_count;
            checking = 1'b0;
            @(posedge ring_clk);
            #7 ring_rst_n = 1'b0;
            repeat (8) @(posedge ring_clk);
            fork
                begin
                    repeat (offset) @(posedge ring_clk);
                    #7 ring_rst_n = 1'b1;
                end
                begin
                    repeat (2) @(posedge ring_clk);
                    beats.delete();
                    for (int i = 0; i < 16; i++) begin
                        beats.push_back('{valid: 1'b1, data: (i % 2 == 1) ? 8'h04 : {1'b1, NODE},
                                          check: FORWARD, replaced: 8'h0, frame: -2, index: i});
                    end
                end
            join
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
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($urandom(seed));
        allow(CONFIG_INIT);
        if (test_name != "regression") begin
            allow(OLD_CONFIG);
            allow(NEW_CONFIG);
            allow(WRITTEN_CONFIG);
        end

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

        case (test_name)
            "regression":           regression();
            "u9_stopped":           u9_stopped();
            "u9_model":             u9_model();
            "write_between_pushes": write_between_pushes();
            "clear_slip":           clear_slip();
            "clear_runs":           clear_runs();
            "j3_bound":             j3_bound();
            default:                fail($sformatf("no test named %s", test_name));
        endcase
        if (test_name != "regression" && case_runs == 0) fail($sformatf("%s ran no case", test_name));

        wait_pushes_idle(4000.0);
        $display("%0t checked %0d forwarded bytes, %0d frames", $realtime, forwarded, frame_count);
        if (errors != 0) $fatal(1, "FAIL ring_ctrl_tb: %0d errors", errors);
        $display("PASS ring_ctrl_tb");
        $finish;
    end

    // ========================================================================
    // Runs of buffer clears
    // ========================================================================

    // The link side's clear hold as read_handoff has it, or release 2.3's
    // epoch pulse of six lnk_clk periods alone, or a plain toggle alone
    // (+epoch=pulse, +epoch=toggle). Off while other tests drive clear_epoch
    // by hand.
    typedef enum { EPOCH_RETURNED, EPOCH_PULSE, EPOCH_TOGGLE } epoch_mode_t;

    epoch_mode_t epoch_mode    = EPOCH_RETURNED;
    bit          epoch_sending = 1'b0;
    bit          epoch_pending = 1'b0;
    logic [1:0]  taken_stage   = 2'b00;
    int          pulse_left    = 0;
    int          clear_runs_failed = 0;

    always @(posedge lnk_clk) begin
        if (epoch_sending) begin
            case (epoch_mode)
                EPOCH_RETURNED: begin
                    if (lnk_clear) begin
                        if (taken_stage[1] || clear_hold) epoch_pending = 1'b1;
                        else clear_hold = 1'b1;
                    end else if (clear_hold && taken_stage[1]) begin
                        clear_hold = 1'b0;
                    end else if (!clear_hold && !taken_stage[1] && epoch_pending) begin
                        clear_hold    = 1'b1;
                        epoch_pending = 1'b0;
                    end
                end
                EPOCH_PULSE: begin
                    if (lnk_clear) begin
                        clear_epoch = 1'b1;
                        pulse_left  = 6;
                    end else if (pulse_left > 0) begin
                        pulse_left = pulse_left - 1;
                        if (pulse_left == 0) clear_epoch = 1'b0;
                    end
                end
                EPOCH_TOGGLE: if (lnk_clear) clear_epoch = ~clear_epoch;
            endcase
        end
        taken_stage = {taken_stage[0], epoch_taken};
    end

    // One clear as the two sides see it: the pixel shadow first, the link
    // shadow three lnk_clk edges later, where the epoch changes.
    task automatic one_clear();
        @(posedge pix_clk);
        #1 pix_clear = 1'b1;
        @(posedge pix_clk);
        #1 pix_clear = 1'b0;
        repeat (2) @(posedge lnk_clk);
        #1 lnk_clear = 1'b1;
        @(posedge lnk_clk);
        #1 lnk_clear = 1'b0;
    endtask

    // A run of clears 270 ns apart, as with both resets held at 2.8 Gb/s,
    // with ring_clk at the given period or stopped across the whole run.
    task automatic clear_run(input string where, input real period, input int clears,
                             input bit stopped, input real phase);
        logic [31:0] value;
        value = {8'h00, 8'hA5, 8'h5A, 5'b00000, 3'b111};
        allow(value);
        write_config(value);
        wait_pushes_idle(20000.0);
        expect_shadows(value);
        #(phase);
        ring_half = period / 2.0;
        if (stopped) begin
            @(negedge ring_clk);
            ring_run = 1'b0;
        end
        for (int i = 0; i < clears; i++) begin
            one_clear();
            #(270.0 - 6.0 * lnk_half);
        end
        ring_run = 1'b1;
        wait_pushes_idle(100000.0);
        repeat (4) @(posedge lnk_clk);
        case_runs++;
        if (pix_shadow !== pix_fields(value) || lnk_shadow !== lnk_fields(value)) begin
            clear_runs_failed++;
            fail($sformatf("%s: stale shadow after the run, pix %b lnk %h, CONFIG %08h",
                           where, pix_shadow, lnk_shadow, value));
        end
        ring_half = RING_PERIOD / 2.0;
    endtask

    task automatic clear_runs();
        string mode;
        real   periods[5] = '{40.0, 50.0, 100.0, 400.0, 1000.0};
        $display("%0t test: runs of buffer clears", $realtime);
        if ($value$plusargs("epoch=%s", mode)) begin
            epoch_mode = mode == "pulse" ? EPOCH_PULSE : mode == "toggle" ? EPOCH_TOGGLE : EPOCH_RETURNED;
        end
        if ($test$plusargs("fast_link")) lnk_half = 7.1429 / 2.0;
        allow(CONFIG_INIT);
        epoch_sending = 1'b1;
        foreach (periods[p]) begin
            for (int clears = 1; clears <= 4; clears++) begin
                for (int phase = 0; phase < 8; phase++) begin
                    clear_run($sformatf("ring_clk %.0f ns, %0d clears, phase %0d", periods[p], clears, phase),
                              periods[p], clears, 1'b0, phase * periods[p] / 8.0);
                end
            end
        end
        for (int clears = 1; clears <= 2; clears++) begin
            for (int phase = 0; phase < 8; phase++) begin
                clear_run($sformatf("ring_clk stopped across %0d clears, phase %0d", clears, phase),
                          RING_PERIOD, clears, 1'b1, phase * 5.0);
            end
        end
        epoch_sending = 1'b0;
        $display("%0t clear runs: %0d cases, %0d with a stale shadow", $realtime, case_runs, clear_runs_failed);
    endtask

    // ========================================================================
    // Bound from ring_rst_n rising to both shadows at CONFIG
    // ========================================================================

    task automatic j3_bound();
        real worst = 0.0;
        real rise;
        real landed;
        $display("%0t test: ring reset to both shadows at CONFIG's reset value", $realtime);
        allow(CONFIG_INIT);
        allow(NEW_CONFIG);
        for (int phase = 0; phase < 40; phase++) begin
            write_config(NEW_CONFIG);
            wait_pushes_idle(20000.0);
            expect_shadows(NEW_CONFIG);
            #(phase * 1.37);
            ring_rst_n = 1'b0;
            checking = 1'b0;
            beats.delete();
            repeat (8) @(posedge ring_clk);
            #(1.0 + phase * 0.97);
            ring_rst_n = 1'b1;
            rise = $realtime;
            config_model      = CONFIG_INIT;
            last_queued_valid = 1'b0;
            while (pix_shadow !== pix_fields(CONFIG_INIT) || lnk_shadow !== lnk_fields(CONFIG_INIT)) begin
                #0.1;
                if ($realtime - rise > 2000.0) break;
            end
            landed = $realtime - rise;
            if (landed > worst) worst = landed;
            case_runs++;
            if (landed > J3_BOUND) fail($sformatf("phase %0d: shadows at CONFIG %.1f ns after ring_rst_n rose", phase, landed));
            idle(3);
            drain();
            checking = 1'b1;
        end
        $display("%0t j3 bound: both shadows at CONFIG's reset value within %.1f ns of ring_rst_n rising (bound %.1f ns, %.2f ring_clk periods)",
                 $realtime, worst, J3_BOUND, worst / RING_PERIOD);
    endtask

    initial begin
        #400ms;
        $fatal(1, "FAIL ring_ctrl_tb: time-out");
    end

endmodule
