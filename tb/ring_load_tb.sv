// ----------------------------------------------------------------------------
// ring_load_tb.sv    Ring reset across a shadow's load edge, netlist
// ----------------------------------------------------------------------------

`include "slvsec_tb_pkg.svh"
`include "link_receiver.svh"

module ring_load_tb;

    import slvsec_tb_pkg::*;
    import link_receiver_pkg::*;

    // ========================================================================
    // Constants and plusargs
    // ========================================================================

    localparam logic [6:0]  RING_NODE    = 7'h10;
    localparam logic [7:0]  ADDR_CONFIG  = 8'h04;
    localparam logic [31:0] CONFIG_RESET = {16'h0000, 8'((1 << LANES) - 1), 8'h00};

    // Every field away from its reset value: raw10, mirror and test
    // pattern set, one lane left enabled and every lane inverted
    localparam logic [31:0] CONFIG_PUSHED = {8'h00, 8'((1 << LANES) - 1), 8'h01, 8'h07};

    localparam real RING_PERIOD = 40.0;
    localparam real PIX_PERIOD  = 10.0;

    // With the layout's delays, every flop's clock pin leaves its unknown
    // start before its D pin has settled, which turns the random power-up
    // values unknown. Scan shift therefore loads random values into every
    // flop first, over more shifts than the longest chain holds (the runner
    // counts them in the netlist), with the functional clocks stopped.
    localparam real SCAN_PERIOD = 40.0;

    // Window around the load edge that the sweep must cover with the bits'
    // arrivals, wider than any setup or hold limit of the kit's flops
    localparam real EARLY_MARGIN = 0.6;
    localparam real LATE_MARGIN  = 0.3;

    // A design whose ring reset moves no D pin has no arrival to place the
    // sweep by, so its offsets are centred on the load edge and span the
    // arrival spread that the runner gives (+window_ns) with both margins.
    real   window_ns  = 0.0;

    string domain     = "lnk";
    real   lnk_period = 7.1428;
    real   step_ns    = 0.05;
    int    seed       = 1;
    int    part       = 0;
    int    parts      = 1;
    int    scan_shifts = 0;
    int    faults     = 0;
    int    case_faults = 0;

    // An unknown bit in the link domain can fail every lane word, so each
    // case prints its first faults only.
    function automatic void fail(string text);
        faults++;
        case_faults++;
        if (case_faults <= 6) $display("%12.3f ns  FAULT  %s", $realtime / 1ns, text);
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    logic   pix_clk   = 1'b0;
    logic   lnk_clk   = 1'b0;
    logic   ring_clk  = 1'b0;
    longint lnk_edges = 0;

    logic   scan_clk  = 1'b0;
    logic   scan_mode = 1'b0;
    logic   scan_en   = 1'b0;
    logic   [7:0] scan_in = '0;
    bit     clocks_run = 1'b0;

    initial begin
        void'($value$plusargs("domain=%s", domain));
        void'($value$plusargs("period_ns=%f", lnk_period));
        void'($value$plusargs("step_ns=%f", step_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("part=%d", part));
        void'($value$plusargs("parts=%d", parts));
        void'($value$plusargs("scan_shifts=%d", scan_shifts));
        void'($value$plusargs("window_ns=%f", window_ns));
    end

    always begin : pix_clock
        wait (clocks_run);
        pix_clk = 1'b1;
        #(PIX_PERIOD / 2.0 * 1ns);
        pix_clk = 1'b0;
        #(PIX_PERIOD / 2.0 * 1ns);
    end

    always begin : lnk_clock
        wait (clocks_run);
        lnk_edges++;
        lnk_clk = 1'b1;
        #(lnk_period / 2.0 * 1ns);
        lnk_clk = 1'b0;
        phy_take();
        #(lnk_period / 2.0 * 1ns);
    end

    always begin : ring_clock
        wait (clocks_run);
        ring_clk = 1'b1;
        #(RING_PERIOD / 2.0 * 1ns);
        ring_clk = 1'b0;
        ring_take();
        #(RING_PERIOD / 2.0 * 1ns);
    end

    // A case after one that failed starts from a new power-up, so that an
    // unknown value left in the link domain cannot reach it.
    bit fresh = 1'b0;

    task automatic power_up();
        fresh         = 1'b1;
        clocks_run    = 1'b0;
        receive_on    = 1'b0;
        ring_rst_n    = 1'b0;
        pix_rst_n     = 1'b0;
        lnk_rst_n     = 1'b0;
        ring_in_valid = 1'b0;
        #(RING_PERIOD * 1ns);
        scan_load();
        clocks_run = 1'b1;
        #(600ns);
        @(posedge ring_clk);
        #(7ns);
        ring_rst_n = 1'b1;
        #(1us);
        @(negedge pix_clk);
        pix_rst_n = 1'b1;
        @(negedge lnk_clk);
        lnk_rst_n = 1'b1;
        #(2us);
        receiver   = new;
        receive_on = 1'b1;
        #(2us);
    endtask

    task automatic scan_load();
        #(50ns);
        scan_mode = 1'b1;
        #(20ns);
        scan_en = 1'b1;
        repeat (scan_shifts) begin
            scan_in = 8'($urandom);
            #(SCAN_PERIOD / 2.0 * 1ns);
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0 * 1ns);
            scan_clk = 1'b0;
        end
        #(20ns);
        scan_en = 1'b0;
        #(20ns);
        scan_mode = 1'b0;
        #(50ns);
    endtask

    // ========================================================================
    // Design
    // ========================================================================

    logic                pix_rst_n     = 1'b0;
    logic                lnk_rst_n     = 1'b0;
    logic                ring_rst_n    = 1'b0;
    logic [95:0]         pix_data      = '0;
    logic                pix_valid     = 1'b0;
    logic                pix_sol       = 1'b0;
    logic                pix_sof       = 1'b0;
    logic                pix_eof       = 1'b0;
    logic [7:0]          ring_in_data  = '0;
    logic                ring_in_valid = 1'b0;
    wire  [20*LANES-1:0] lane_word;
    wire                 lnk_stop_ack;
    wire  [7:0]          ring_out_data;
    wire                 ring_out_valid;
    wire  [7:0]          scan_out;

    slvsec_tx dut (
        .pix_clk        (pix_clk),
        .pix_rst_n      (pix_rst_n),
        .pix_data       (pix_data),
        .pix_valid      (pix_valid),
        .pix_sol        (pix_sol),
        .pix_sof        (pix_sof),
        .pix_eof        (pix_eof),
        .lnk_clk        (lnk_clk),
        .lnk_rst_n      (lnk_rst_n),
        .lane_word      (lane_word),
        .lnk_stop_req   (1'b0),
        .lnk_stop_ack   (lnk_stop_ack),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Shadow flops
    // ========================================================================

    // The runner writes the probes from the netlist: each shadow bit's Q,
    // the D and CLK pins of its flop, for both destinations.
    wire [2*LANES:0] lnk_q;
    wire [2*LANES:0] lnk_d;
    wire [2*LANES:0] lnk_ck;
    wire [1:0]       pix_q;
    wire [1:0]       pix_d;
    wire [1:0]       pix_ck;

`include "ring_load_probes.svh"

    localparam int LNK_BITS = 2 * LANES + 1;

    int  bits;
    real period;
    bit  on_pix;

    // Continuous assignments, so that a change of one pin moves no other bit
    wire [LNK_BITS-1:0] shadow_q  = on_pix ? LNK_BITS'(pix_q) : lnk_q;
    wire [LNK_BITS-1:0] shadow_d  = on_pix ? LNK_BITS'(pix_d) : lnk_d;
    wire [LNK_BITS-1:0] shadow_ck = on_pix ? LNK_BITS'(pix_ck) : lnk_ck;

    // ------------------------------------------------------------------------
    // Pin times
    // ------------------------------------------------------------------------

    realtime rise_at   [LNK_BITS];
    realtime d_at      [LNK_BITS];
    realtime d_first   [LNK_BITS];
    realtime fall_at   = 1.0e12;
    bit      watch_d   = 1'b0;
    realtime load_seen = -1.0;

    for (genvar i = 0; i < LNK_BITS; i++) begin : pins
        always @(posedge shadow_ck[i]) rise_at[i] = $realtime / 1ns;
        always @(shadow_d[i]) begin
            d_at[i] = $realtime / 1ns;
            if (d_at[i] >= fall_at && d_first[i] < 0.0 && shadow_d[i] === shadow_q[i]) d_first[i] = d_at[i];
            if (watch_d && load_seen < 0.0 && shadow_d[i] !== shadow_q[i]) load_seen = d_at[i];
        end
    end

    // ========================================================================
    // Ring
    // ========================================================================

    logic [7:0] ring_out [$];
    bit         ring_collect = 1'b0;

    function automatic void ring_take();
        if (ring_collect && ring_out_valid === 1'b1) ring_out.push_back(ring_out_data);
        if (ring_collect && ring_out_valid !== 1'b1 && ring_out_valid !== 1'b0) fail("ring_out_valid unknown");
    endfunction

    task automatic ring_send(logic [7:0] bytes [$]);
        @(posedge ring_clk);
        #(2ns);
        foreach (bytes[i]) begin
            ring_in_valid = 1'b1;
            ring_in_data  = bytes[i];
            @(posedge ring_clk);
            #(2ns);
        end
        ring_in_valid = 1'b0;
        ring_in_data  = 8'h00;
    endtask

    task automatic ring_write(logic [31:0] value);
        ring_send('{{1'b1, RING_NODE}, ADDR_CONFIG, value[7:0], value[15:8], value[23:16], value[31:24]});
        repeat (2) @(posedge ring_clk);
    endtask

    task automatic ring_read_config(output logic [31:0] value);
        ring_out.delete();
        ring_collect = 1'b1;
        ring_send('{{1'b0, RING_NODE}, ADDR_CONFIG, 8'h00, 8'h00, 8'h00, 8'h00});
        repeat (4) @(posedge ring_clk);
        ring_collect = 1'b0;
        value = 'x;
        if (ring_out.size() != 6) fail($sformatf("CONFIG read returned %0d bytes, 6 expected", ring_out.size()));
        else value = {ring_out[5], ring_out[4], ring_out[3], ring_out[2]};
    endtask

    // ========================================================================
    // Pixels and lanes
    // ========================================================================

    link_receiver receiver;
    bit           receive_on = 1'b0;
    line_record   records [$];

    function automatic void phy_take();
        if (!receive_on) return;
        receiver.take(lane_word, lnk_edges + 1, 0);
        while (receiver.stray.size()) fail(receiver.stray.pop_front());
        while (receiver.records.size()) records.push_back(receiver.records.pop_front());
    endfunction

    task automatic send_line(int unsigned line_id);
        logic [95:0] word;

        @(posedge pix_clk);
        #(1ns);
        for (int t = 0; t < BEATS; t++) begin
            for (int s = 0; s < 8; s++) word[12*s +: 12] = pixel_value(32'(seed), line_id, 1'b0, beat_column(t, s));
            pix_valid = 1'b1;
            pix_data  = word;
            pix_sol   = (t == 0);
            pix_sof   = (t == 0);
            pix_eof   = (t == BEATS - 1);
            @(posedge pix_clk);
            #(1ns);
        end
        pix_valid = 1'b0;
        pix_sol   = 1'b0;
        pix_sof   = 1'b0;
        pix_eof   = 1'b0;
    endtask

    // The packet's link fields (format, lanes, polarity) and its pixel fields
    // (mirror, test pattern) each from one value that CONFIG held
    function automatic string packet_config(line_record record, int unsigned line_id, bit [LANES-1:0] polarity);
        byte unsigned  bytes [$];
        logic [31:0]   values [2] = '{CONFIG_RESET, CONFIG_PUSHED};
        string         link     = "";
        string         pixels   = "";
        string         names [2] = '{"reset", "pushed"};
        bit            match;

        if (record.aborted) return $sformatf("aborted (%s)", record.abort_reason);
        if (record.fault != "") return $sformatf("faulty (%s)", record.fault);
        foreach (values[v]) begin
            if (record.raw10 == values[v][0] && record.lane_mask == values[v][8 +: LANES] &&
                polarity == values[v][16 +: LANES]) link = names[v];
        end
        foreach (values[v]) begin
            line_bytes(32'(seed), line_id, 1'b0, record.raw10, values[v][1], values[v][2], bytes);
            match = record.payload.size() == bytes.size();
            for (int b = 0; match && b < bytes.size(); b++) begin
                if (record.present[b] && record.payload[b] != bytes[b]) match = 1'b0;
            end
            if (match) pixels = names[v];
        end
        if (link == "") return $sformatf("link fields of no CONFIG value (RAW%0d, lanes %b, polarity %b)",
                                         record.raw10 ? 10 : 12, record.lane_mask, polarity);
        if (pixels == "") return "pixels of no CONFIG value";
        return $sformatf("link %s, pixels %s", link, pixels);
    endfunction

    task automatic packet_after(int unsigned line_id, output string result);
        bit [LANES-1:0] polarity;
        realtime        limit;

        // The polarity is read on the idle words after the packet, since a
        // lane_invert that the push has just loaded shows only some lnk_clk
        // edges later.
        records.delete();
        send_line(line_id);
        limit = $realtime / 1ns + 20000.0;
        while (records.size() == 0 && $realtime / 1ns < limit) @(posedge lnk_clk);
        if (records.size() != 1) begin
            result = $sformatf("%0d packets", records.size());
            return;
        end
        repeat (20) @(posedge lnk_clk);
        polarity = receiver.polarity();
        result = packet_config(records[0], line_id, polarity);
        if (records.size() != 1) result = $sformatf("%0d packets", records.size());
    endtask

    // ========================================================================
    // Shadow against CONFIG
    // ========================================================================

    function automatic logic [LNK_BITS-1:0] field_bits(logic [31:0] value);
        if (domain == "pix") return LNK_BITS'({value[2], value[1]});
        return {value[16 +: LANES], value[8 +: LANES], value[0]};
    endfunction

    function automatic string judge_shadow(output bit good);
        logic [LNK_BITS-1:0] now  = shadow_q;
        logic [LNK_BITS-1:0] old  = field_bits(CONFIG_RESET);
        logic [LNK_BITS-1:0] next = field_bits(CONFIG_PUSHED);
        string               text = "";

        good = 1'b1;
        for (int i = 0; i < bits; i++) if (now[i] !== 1'b0 && now[i] !== 1'b1) text = {text, $sformatf(" %0d", i)};
        if (text != "") begin
            good = 1'b0;
            return $sformatf("unknown bits%s", text);
        end
        if (now == old) return "reset";
        if (now == next) return "pushed";
        good = 1'b0;
        for (int i = 0; i < bits; i++) if (now[i] != next[i]) text = {text, $sformatf(" %0d", i)};
        return $sformatf("mixed, bits%s at their reset value", text);
    endfunction

    // ========================================================================
    // One case
    // ========================================================================

    // Delay from the ring_rst_n pin to each D pin, from the first case
    real delay [LNK_BITS];
    bit  moved [LNK_BITS];

    // Each bit's load edge after bit 0's, from the first case
    real clock_after [LNK_BITS];

    function automatic bit packet_good(string text);
        return text == "link reset, pixels reset" || text == "link reset, pixels pushed" ||
               text == "link pushed, pixels reset" || text == "link pushed, pixels pushed";
    endfunction

    // A push of CONFIG_PUSHED and a ring reset offset ns after the load edge
    // at bit 0's clock pin. The shadow is read half a period after that
    // edge and on each edge after it while a packet is sent under the
    // reset, then the ring is released and a packet sent after its push.
    task automatic load_case(int number, inout real offset, input bit measure, output real first_arrival,
                             output real last_arrival);
        realtime     load_edge;
        realtime     fall;
        logic [31:0] config_value;
        string       shadow;
        string       seen      = "";
        string       packet;
        string       released;
        int          faults_at = faults;
        int          d_moved   = 0;
        bit          good;
        bit          word_good = 1'b1;

        if (!fresh) power_up();
        case_faults = 0;
        load_seen = -1.0;
        watch_d   = 1'b1;
        fork
            ring_write(CONFIG_PUSHED);
        join_none
        wait (load_seen >= 0.0);
        load_edge = rise_at[0] + period;
        if (measure) offset = load_seen + 1.5 - load_edge;
        fall      = load_edge + offset;
        if (fall <= $realtime / 1ns) begin
            fail($sformatf("offset %0.3f ns lies before the load enable, %0.3f ns ahead of the load edge",
                           offset, load_edge - $realtime / 1ns));
        end else begin
            #((fall - $realtime / 1ns) * 1ns);
        end
        foreach (d_first[i]) d_first[i] = -1.0;
        fall_at    = $realtime / 1ns;
        ring_rst_n = 1'b0;
        watch_d    = 1'b0;
        disable fork;
        ring_in_valid = 1'b0;

        // each bit's D arrival against its own load edge
        if (load_edge - 0.05 > $realtime / 1ns) #((load_edge - 0.05 - $realtime / 1ns) * 1ns);
        if (measure) begin
            for (int i = 0; i < bits; i++) begin
                moved[i] = d_first[i] >= fall;
                delay[i] = d_first[i] - fall;
            end
        end
        #((load_edge - $realtime / 1ns + period / 2.0) * 1ns);
        // The load itself can move a D pin after the edge, so only a move
        // between the reset and the load edge counts as the reset's.
        for (int i = 0; i < bits; i++) begin
            if (d_first[i] >= fall && d_first[i] < load_edge) d_moved++;
            if (measure) clock_after[i] = rise_at[i] - rise_at[0];
        end
        first_arrival = 1.0e9;
        last_arrival  = -1.0e9;
        for (int i = 0; i < bits; i++) begin
            if (moved[i]) begin
                if (fall + delay[i] - rise_at[i] < first_arrival) first_arrival = fall + delay[i] - rise_at[i];
                if (fall + delay[i] - rise_at[i] > last_arrival) last_arrival = fall + delay[i] - rise_at[i];
            end
        end

        // the shadow under the reset, on every destination edge
        shadow = judge_shadow(good);
        word_good = good;
        fork
            packet_after(number, packet);
            forever begin
                string now;

                @(posedge shadow_ck[0]);
                #(1ns);
                now = judge_shadow(good);
                if (!good) word_good = 1'b0;
                if (now != shadow && seen == "") seen = now;
            end
        join_any
        disable fork;
        if (!word_good || seen != "") begin
            fail($sformatf("offset %0.3f ns: shadow %s after the load edge%s", offset, shadow,
                           seen != "" ? {", later ", seen} : ""));
        end
        if (!packet_good(packet)) fail($sformatf("offset %0.3f ns: packet under the reset %s", offset, packet));

        // release, the ring's push of the reset value, and a packet after it
        @(posedge ring_clk);
        #(7ns);
        ring_rst_n = 1'b1;
        repeat (30) @(posedge ring_clk);
        ring_read_config(config_value);
        if (config_value !== CONFIG_RESET) fail($sformatf("CONFIG reads 0x%08h after the release", config_value));
        released = judge_shadow(good);
        if (released != "reset") fail($sformatf("offset %0.3f ns: shadow %s after the release", offset, released));
        packet_after(number + 1000, packet);
        if (packet != "link reset, pixels reset") begin
            fail($sformatf("offset %0.3f ns: packet after the release %s", offset, packet));
        end
        fresh = faults == faults_at;
        $display("ring reset load case: domain %s, offset %0.3f ns, arrivals %0.3f to %0.3f ns, D pins moved %0d, shadow %s, later %s, released %s, %0d faults",
                 domain, offset, first_arrival, last_arrival, d_moved, shadow, seen == "" ? "same" : seen, released,
                 faults - faults_at);
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin : run
        real first;
        real last;
        real earliest;
        real latest;
        real from;
        real to;
        int  cases = 0;
        int  failed_before;
        int  failed = 0;

        #(1ps);
        on_pix = domain == "pix";
        bits   = domain == "pix" ? 2 : LNK_BITS;
        period = domain == "pix" ? PIX_PERIOD : lnk_period;
        if (domain != "pix" && domain != "lnk") begin
            fail($sformatf("+domain=%s, pix or lnk", domain));
            $finish;
        end
        $display("ring_load_tb: domain %s, lnk_clk period %0.4f ns, step %0.3f ns, seed %0d", domain, lnk_period,
                 step_ns, seed);
        if (self_test() != 0) fail("coding self-test failed");

        void'($urandom(seed));
        if (scan_shifts < 1) begin
            fail("no +scan_shifts given");
            $display("BENCH FAIL");
            $finish;
        end
        // The first case, at mid-period, gives the reset's delay to every D
        // pin, and from it the offsets that take each bit's arrival from
        // EARLY_MARGIN ahead of its load edge to LATE_MARGIN after it.
        failed_before = faults;
        first = 0.0;
        load_case(0, first, 1'b1, earliest, latest);
        cases++;
        if (faults != failed_before) failed++;
        if (latest >= earliest) begin
            from = first - latest - EARLY_MARGIN;
            to   = first - earliest + LATE_MARGIN;
            $display("ring reset load sweep: arrival spread %0.3f ns over %0d bits, offsets %0.3f to %0.3f ns",
                     latest - earliest, moved.sum() with (int'(item)), from, to);
            for (int i = 0; i < bits; i++) begin
                if (moved[i]) $display("ring reset load pin: bit %0d, delay %0.3f ns", i, delay[i]);
            end
        end else begin
            real lead;
            real lag;

            // no arrival, so the window is centred on the load edges
            if (window_ns <= 0.0) begin
                fail("no D pin moved after the reset and no +window_ns given");
                $display("BENCH FAIL");
                $finish;
            end
            lead = 0.0;
            lag  = 0.0;
            for (int i = 0; i < bits; i++) begin
                if (clock_after[i] < lead) lead = clock_after[i];
                if (clock_after[i] > lag) lag = clock_after[i];
            end
            from = lead - window_ns / 2.0 - EARLY_MARGIN;
            to   = lag + window_ns / 2.0 + LATE_MARGIN;
            to   = from + step_ns * $ceil((to - from) / step_ns - 1.0e-6);
            $display("ring reset load sweep: no D pin moved, window %0.3f ns, load edges %0.3f to %0.3f ns, offsets %0.3f to %0.3f ns",
                     window_ns, lead, lag, from, to);
        end

        // this run's share of the offsets
        for (int n = 0; from + n * step_ns <= to + 1.0e-6; n++) begin
            real offset = from + n * step_ns;

            if (n % parts != part) continue;
            failed_before = faults;
            load_case(cases, offset, 1'b0, first, last);
            cases++;
            if (faults != failed_before) failed++;
        end
        $display("ring reset load: domain %s, %0d cases, %0d failed", domain, cases, failed);
        if (faults) $display("BENCH FAIL");
        else $display("BENCH PASS");
        $finish;
    end

endmodule
