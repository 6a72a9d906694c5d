// ----------------------------------------------------------------------------
// xstate_tb.sv    Known outputs after the combined reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xstate_tb;

    localparam int          LANES       = 8;
    localparam logic [19:0] IDLE_PAIR   = {10'h283, 10'h17C};    // K28.5-, then K28.5+
    localparam real         PIX_PERIOD  = 10.0;
    localparam real         LNK_PERIOD  = 8.6957;
    localparam real         RING_PERIOD = 40.0;
    localparam real         SCAN_PERIOD = 40.0;
    localparam real         WATCH_NS    = 4000.0;

    // ------------------------------------------------------------------------
    // Clocks and inputs
    // ------------------------------------------------------------------------

    logic pix_clk  = 1'b0;
    logic lnk_clk  = 1'b0;
    logic ring_clk = 1'b0;
    logic scan_clk = 1'b0;

    always #(PIX_PERIOD / 2)  pix_clk  = ~pix_clk;
    always #(LNK_PERIOD / 2)  lnk_clk  = ~lnk_clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

    logic pix_rst_n  = 1'b0;
    logic lnk_rst_n  = 1'b0;
    logic ring_rst_n = 1'b0;

    wire [20*LANES-1:0] lane_word;
    wire                lnk_stop_ack;
    wire [7:0]          ring_out_data;
    wire                ring_out_valid;
    wire [7:0]          scan_out;

    slvsec_tx #(.LANES(LANES)) dut (
        .pix_clk        (pix_clk),
        .pix_rst_n      (pix_rst_n),
        .pix_data       (96'd0),
        .pix_valid      (1'b0),
        .pix_sol        (1'b0),
        .pix_sof        (1'b0),
        .pix_eof        (1'b0),
        .lnk_clk        (lnk_clk),
        .lnk_rst_n      (lnk_rst_n),
        .lane_word      (lane_word),
        .lnk_stop_req   (1'b0),
        .lnk_stop_ack   (lnk_stop_ack),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_clk       (scan_clk),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // ring_lead_ns releases the ring that long before the other two, or
    // after them when negative. The lane words are watched only from the
    // polarity bound after the last release, since no reset or clear
    // initializes the link domain's polarity and the ring's first push
    // sets it.
    real reset_ns       = 600.0;
    real ring_lead_ns   = 0.0;
    real polarity_ns    = 600.0;
    bit  watching       = 1'b0;
    bit  watching_lanes = 1'b0;

    initial begin
        void'($value$plusargs("reset_ns=%f", reset_ns));
        void'($value$plusargs("ring_lead_ns=%f", ring_lead_ns));
        void'($value$plusargs("polarity_ns=%f", polarity_ns));
        #(reset_ns);
        if (ring_lead_ns >= 0.0) begin
            ring_rst_n = 1'b1;
            #(ring_lead_ns);
            pix_rst_n  = 1'b1;
            lnk_rst_n  = 1'b1;
        end else begin
            pix_rst_n  = 1'b1;
            lnk_rst_n  = 1'b1;
            #(-ring_lead_ns);
            ring_rst_n = 1'b1;
        end
        watching = 1'b1;
        #(polarity_ns);
        watching_lanes = 1'b1;
        #(WATCH_NS);
        watching       = 1'b0;
        watching_lanes = 1'b0;
        report();
        $finish;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Samples are taken on the falling edge of each output's own clock,
    // half a period clear of the registers that drive it.
    typedef enum int {STOP_ACK, RING_VALID, RING_DATA, LANE_WORD, LANE_IDLE, SCAN_OUT, ITEMS} item_t;

    string names [ITEMS] = '{"lnk_stop_ack known", "ring_out_valid known", "ring_out_data known",
                             "lane_word known", "lane_word idle pair", "scan_out known"};
    int    samples [ITEMS];
    int    errors  [ITEMS];

    function automatic void note(item_t item, bit good, string text);
        samples[item]++;
        if (!good) begin
            if (errors[item] < 3) begin
                $display("%0t ns  %s: %s", $realtime, names[item], text);
            end
            errors[item]++;
        end
    endfunction

    always @(negedge lnk_clk) begin
        if (watching) begin
            note(STOP_ACK, !$isunknown(lnk_stop_ack), $sformatf("lnk_stop_ack = %b", lnk_stop_ack));
        end
        if (watching_lanes) begin
            note(LANE_WORD, !$isunknown(lane_word), "lane_word holds x or z");
            for (int lane = 0; lane < LANES; lane++) begin
                logic [19:0] word;
                word = lane_word[20*lane +: 20];
                note(LANE_IDLE, word === IDLE_PAIR, $sformatf("lane %0d holds %h", lane, word));
            end
        end
    end

    always @(negedge ring_clk) begin
        if (watching) begin
            note(RING_VALID, !$isunknown(ring_out_valid), $sformatf("ring_out_valid = %b", ring_out_valid));
            note(RING_DATA, !$isunknown(ring_out_data), $sformatf("ring_out_data = %h", ring_out_data));
        end
    end

    always @(negedge scan_clk) begin
        if (watching) begin
            note(SCAN_OUT, !$isunknown(scan_out), $sformatf("scan_out = %b", scan_out));
        end
    end

    function automatic string padded(string text);
        while (text.len() < 22) begin
            text = {text, " "};
        end
        return text;
    endfunction

    function automatic void report();
        int passed;
        int failed;
        passed = 0;
        failed = 0;
        for (int item = 0; item < ITEMS; item++) begin
            if (samples[item] > 0 && errors[item] == 0) begin
                passed++;
                $display("%s %6d samples  pass", padded(names[item]), samples[item]);
            end else begin
                failed++;
                $display("%s %6d samples  FAIL  %0d bad", padded(names[item]), samples[item], errors[item]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("unknown or wrong outputs after a %0.1f ns reset", reset_ns);
        end
    endfunction

endmodule
