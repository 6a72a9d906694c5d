// ----------------------------------------------------------------------------
// lane_tb.sv    Whole lane, decoded back as a receiver would
// ----------------------------------------------------------------------------

module lane_tb;

    import encoder_8b10b_reference::*;
    import rs_encoder_reference::*;

    localparam logic [8:0] IDLE   = {1'b1, 8'hBC};
    localparam logic [8:0] START0 = {1'b1, 8'h5C};
    localparam logic [8:0] START1 = {1'b1, 8'hFB};
    localparam logic [8:0] END0   = {1'b1, 8'hFD};
    localparam logic [8:0] END1   = {1'b1, 8'hFE};

    logic        clk = 1'b0;
    logic        rst_in_n = 1'b0;
    logic        rst_n;
    logic        rst_sampled;
    logic        start = 1'b0;
    logic        enable = 1'b1;
    logic        invert_load = 1'b1;
    logic        cfg_invert = 1'b0;
    logic        pair_valid = 1'b0;
    logic [15:0] pair_data = '0;
    logic        pair_last = 1'b0;
    logic [63:0] header = '0;
    logic [31:0] footer = '0;
    logic        room;
    logic        quiet;
    logic        quiet_held;
    logic        word_end;
    logic [19:0] lane_word;
    logic [19:0] idle_word;

    int errors   = 0;
    int packets  = 0;
    int aborted  = 0;
    int disabled = 0;
    int inverted = 0;

    always #5 clk = ~clk;

    reset_sync u_reset (
        .clk         (clk),
        .rst_in_n    (rst_in_n),
        .scan_mode   (1'b0),
        .rst_n       (rst_n),
        .rst_sampled (rst_sampled)
    );

    lane #(
        .FIFO_ADDRESS_BITS (3),
        .CREDIT_BYTES      (6)
    ) dut (
        .clk          (clk),
        .rst_in_n     (rst_n),
        .rst_sampled  (rst_sampled),
        .scan_en      (1'b0),
        .start        (start),
        .enable       (enable),
        .invert_load  (invert_load),
        .cfg_invert   (cfg_invert),
        .pair_valid   (pair_valid),
        .pair_data    (pair_data),
        .pair_last    (pair_last),
        .header       (header),
        .footer       (footer),
        .room         (room),
        .quiet        (quiet),
        .quiet_held   (quiet_held),
        .word_end     (word_end),
        .lane_word    (lane_word)
    );

    function automatic void fail(string message);
        $error("%0t: %s (packet %0d, length %0d, byte %0d)", $time, message, packets, expected.size(), received);
        errors++;
    endfunction

    // ------------------------------------------------------------------------
    // Polarity, reset and quiet flag
    // ------------------------------------------------------------------------

    // The working copy has no initialization and loads only on the edge after
    // invert_load, and the lane word register takes it on the edge after that.
    // The first edge loads it from the initial invert_load.
    bit polarity_copy = 1'b0;
    bit polarity      = 1'b0;
    bit quiet_before  = 1'b0;

    always @(posedge clk) begin
        polarity <= polarity_copy;
        if (invert_load) begin
            polarity_copy <= cfg_invert;
        end
        quiet_before <= quiet;
    end

    always @(negedge clk) begin
        if (dut.invert !== polarity_copy) begin
            fail($sformatf("polarity copy %b, expected %b", dut.invert, polarity_copy));
        end
        if (dut.rst_n !== rst_n) begin
            fail($sformatf("lane reset %b, synchronizer output %b", dut.rst_n, rst_n));
        end
        if (quiet_held !== quiet_before) begin
            fail("quiet_held is not the quiet flag of the edge before");
        end
    end

    // ------------------------------------------------------------------------
    // Receiver
    // ------------------------------------------------------------------------

    typedef enum {WAIT_START, IN_HEADER, IN_PAYLOAD, IN_TAIL, IN_FOOTER, WAIT_END} stage_t;

    receiver  decoder;
    stage_t   stage = WAIT_START;
    int       word_index;
    byte      expected [$];                // payload of the packet in flight
    int       received;
    int       step;
    int       parity_a [6];
    int       parity_b [6];
    int       block_even [$];
    int       block_odd [$];
    bit       listening = 1'b1;

    task automatic close_block();
        divide(block_even, parity_a);
        divide(block_odd, parity_b);
        block_even.delete();
        block_odd.delete();
    endtask

    // returns 1 when this byte ends a block
    function automatic bit take_byte(logic [7:0] value);
        if (received >= expected.size()) begin
            fail("payload byte beyond the packet");
            return 1'b0;
        end
        if (value !== expected[received]) begin
            fail($sformatf("payload byte %0d: %02h, expected %02h", received, value, expected[received]));
        end
        if ((received % 64) % 2 == 0) begin
            block_even.push_back(int'(value));
        end else begin
            block_odd.push_back(int'(value));
        end
        received++;
        return (received % 64 == 0) || (received == expected.size());
    endfunction

    task automatic receive(logic [8:0] slot0, logic [8:0] slot1);
        bit block_closed;
        if (slot0 == IDLE && slot1 == IDLE) begin
            return;
        end
        case (stage)
            WAIT_START: begin
                if (slot0 == START0 && slot1 == START1) begin
                    stage      = IN_HEADER;
                    word_index = 0;
                    received   = 0;
                    step       = 0;
                    block_even.delete();
                    block_odd.delete();
                end else begin
                    fail($sformatf("%h %h outside a packet", slot0, slot1));
                end
            end

            IN_HEADER: begin
                if (slot0 !== {1'b0, header[16*word_index +: 8]} ||
                    slot1 !== {1'b0, header[16*word_index+8 +: 8]}) begin
                    fail($sformatf("header word %0d: %h %h", word_index, slot0, slot1));
                end
                word_index++;
                if (word_index == 4) begin
                    stage = IN_PAYLOAD;
                end
            end

            IN_PAYLOAD: begin
                if (slot0[8] || slot1[8]) begin
                    fail($sformatf("control symbol in payload: %h %h", slot0, slot1));
                end
                block_closed = 1'b0;
                if (step >= 1 && step <= 6) begin
                    if (int'(slot0[7:0]) != parity_a[6 - step]) begin
                        fail($sformatf("A parity %0d: %02h, expected %02h", step, slot0[7:0], parity_a[6 - step]));
                    end
                end else if (step >= 14 && step <= 19) begin
                    if (int'(slot0[7:0]) != parity_b[19 - step]) begin
                        fail($sformatf("B parity %0d: %02h, expected %02h", step, slot0[7:0], parity_b[19 - step]));
                    end
                end else begin
                    if (take_byte(slot0[7:0])) begin
                        close_block();
                        block_closed = 1'b1;
                    end
                    if (received == expected.size()) begin
                        fail("last payload byte in slot 0");
                    end
                end
                if (take_byte(slot1[7:0])) begin
                    close_block();
                    block_closed = 1'b1;
                end

                // words after the one that ends a block carry its parity
                if (received == expected.size()) begin
                    stage      = IN_TAIL;
                    word_index = 0;
                end else if (block_closed) begin
                    step = 1;
                end else if (step == 19) begin
                    step = 0;
                end else if (step != 0) begin
                    step++;
                end
            end

            IN_TAIL: begin
                if (int'(slot0[7:0]) != parity_a[5 - word_index] || slot0[8] ||
                    int'(slot1[7:0]) != parity_b[5 - word_index] || slot1[8]) begin
                    fail($sformatf("tail word %0d: %h %h", word_index, slot0, slot1));
                end
                word_index++;
                if (word_index == 6) begin
                    stage      = IN_FOOTER;
                    word_index = 0;
                end
            end

            IN_FOOTER: begin
                if (slot0 !== {1'b0, footer[16*word_index +: 8]} ||
                    slot1 !== {1'b0, footer[16*word_index+8 +: 8]}) begin
                    fail($sformatf("footer word %0d: %h %h", word_index, slot0, slot1));
                end
                word_index++;
                if (word_index == 2) begin
                    stage = WAIT_END;
                end
            end

            default: begin
                if (slot0 == END0 && slot1 == END1) begin
                    stage = WAIT_START;
                    packets++;
                end else begin
                    fail($sformatf("%h %h where the end code is due", slot0, slot1));
                end
            end
        endcase
    endtask

    always @(negedge clk) begin
        logic [8:0] slot0;
        logic [8:0] slot1;
        logic [19:0] plain;
        plain = lane_word ^ {20{polarity}};
        if (rst_n && !listening) begin
            slot0 = decoder.decode(plain[9:0]);
            slot1 = decoder.decode(plain[19:10]);
            if (slot0 != IDLE || slot1 != IDLE) begin
                fail("disabled lane sent a code word");
            end
        end
        if (rst_n && listening) begin
            slot0 = decoder.decode(plain[9:0]);
            slot1 = decoder.decode(plain[19:10]);
            if (word_end !== (slot0 == END0 && slot1 == END1) && enable) begin
                fail("end flag out of step with the lane word");
            end
            receive(slot0, slot1);
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Payloads that the lane takes: one block at most, or a last block of
    // at least 26 bytes
    function automatic bit takes_length(int length);
        return length >= 2 && length % 2 == 0 && (length <= 64 || length % 64 == 0 || length % 64 >= 26);
    endfunction

    // one draw in four within a single block
    function automatic int pick_length();
        int length;
        do begin
            length = 2 * (($urandom_range(0, 3) == 0) ? $urandom_range(1, 32) : $urandom_range(1, 500));
        end while (!takes_length(length));
        return length;
    endfunction

    // pairs at up to the rate of one line word in four idle, with lane credit
    task automatic send_packet(int length, int abort_after);
        int sent = 0;
        int cycle = 0;
        expected.delete();
        for (int i = 0; i < length; i++) begin
            expected.push_back(byte'($urandom));
        end
        header = {32'($urandom), 32'($urandom)};
        footer = 32'($urandom);

        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (3) @(negedge clk);

        while (sent < length) begin
            if (abort_after >= 0 && cycle == abort_after) begin
                pair_valid = 1'b0;
                return;
            end
            pair_valid = room && ($urandom_range(0, 3) != 0);
            pair_data  = {expected[sent + 1], expected[sent]};
            pair_last  = (sent + 2 == length);
            @(negedge clk);
            if (pair_valid) begin
                sent += 2;
            end
            cycle++;
        end
        pair_valid = 1'b0;
    endtask

    // idle pair sent from the receiver's running disparity
    function automatic logic [19:0] idle_pair();
        return {encode(1'b1, 8'hBC, !decoder.rd)[9:0], encode(1'b1, 8'hBC, decoder.rd)[9:0]};
    endfunction

    // loads one value, then changes the input with the load low
    task automatic load_polarity(bit value);
        @(negedge clk);
        cfg_invert  = value;
        invert_load = 1'b1;
        @(negedge clk);
        invert_load = 1'b0;
        cfg_invert  = !value;
        repeat (3) @(negedge clk);
        if (lane_word !== (idle_pair() ^ {20{value}})) begin
            fail($sformatf("idle word %h after loading polarity %b", lane_word, value));
        end
    endtask

    task automatic wait_end();
        int timeout = 0;
        while (!word_end) begin
            @(negedge clk);
            if (++timeout > 5000) begin
                fail("no end code");
                return;
            end
        end
        repeat ($urandom_range(2, 5)) @(negedge clk);
    endtask

    task automatic verdict(int due, string summary);
        if (decoder.code_errors != 0 || decoder.disparity_errors != 0) begin
            fail($sformatf("%0d code and %0d disparity errors", decoder.code_errors, decoder.disparity_errors));
        end
        if (packets != due) begin
            fail($sformatf("%0d packets received, expected %0d", packets, due));
        end
        if (errors == 0) begin
            $display("lane_tb PASS, %0d packets, %s", packets, summary);
        end else begin
            $fatal(1, "lane_tb FAIL, %0d errors", errors);
        end
        $finish;
    endtask

    // A named length after other packets and after itself, in both
    // polarities, so that the remainders always hold another payload's bytes
    task automatic named_length(int length);
        if (!takes_length(length)) begin
            $fatal(1, "lane_tb FAIL, the lane takes no payload of %0d bytes", length);
        end
        send_packet(768, -1);
        wait_end();
        repeat (2) begin
            send_packet(length, -1);
            wait_end();
        end
        load_polarity(1'b1);
        send_packet(640, -1);
        wait_end();
        repeat (2) begin
            send_packet(length, -1);
            wait_end();
        end
        verdict(6, $sformatf("length %0d", length));
    endtask

    initial begin
        int lengths [6] = '{768, 640, 878, 876, 732, 730};
        int named;
        build_field();
        decoder   = new();
        idle_word = {encode(1'b1, 8'hBC, 1'b1)[9:0], encode(1'b1, 8'hBC, 1'b0)[9:0]};
        repeat (3) @(negedge clk);
        rst_in_n    = 1'b1;
        invert_load = 1'b0;
        repeat (4) @(negedge clk);
        if (lane_word !== idle_word) begin
            fail($sformatf("reset word %h", lane_word));
        end

        if ($value$plusargs("length=%d", named)) begin
            named_length(named);
        end

        // line lengths of the supported configurations, then random ones
        foreach (lengths[i]) begin
            send_packet(lengths[i], -1);
            wait_end();
        end
        for (int n = 0; n < 40; n++) begin
            send_packet(pick_length(), -1);
            wait_end();
        end

        // a disabled lane sends idles and still flags its end
        enable    = 1'b0;
        listening = 1'b0;
        send_packet(768, -1);
        wait_end();
        disabled++;
        enable    = 1'b1;
        repeat (2) @(negedge clk);
        listening = 1'b1;

        // inverted lane, and a disabled one
        load_polarity(1'b1);
        for (int n = 0; n < 4; n++) begin
            send_packet(pick_length(), -1);
            wait_end();
            inverted++;
        end
        enable    = 1'b0;
        listening = 1'b0;
        send_packet(640, -1);
        wait_end();
        disabled++;
        enable    = 1'b1;
        repeat (2) @(negedge clk);
        listening = 1'b1;

        // held with the load low, through a reset too
        @(negedge clk);
        cfg_invert = 1'b0;
        #3 rst_in_n = 1'b0;
        repeat (10) @(negedge clk);
        if (lane_word !== ~idle_word) fail($sformatf("idle word %h in reset with the load low", lane_word));
        rst_in_n = 1'b1;
        repeat (4) @(negedge clk);
        send_packet(pick_length(), -1);
        wait_end();
        load_polarity(1'b0);

        // reset in mid packet in either polarity, then a whole packet
        for (int n = 0; n < 4; n++) begin
            load_polarity(n[0]);
            send_packet(768, $urandom_range(10, 300));
            #3 rst_in_n = 1'b0;
            repeat (10) @(negedge clk);
            if (lane_word !== (idle_word ^ {20{polarity}}) || !quiet || word_end) begin
                fail($sformatf("lane not idle in reset: %h", lane_word));
            end
            stage = WAIT_START;
            rst_in_n = 1'b1;
            aborted++;
            repeat (4) @(negedge clk);
            send_packet(pick_length(), -1);
            wait_end();
        end

        verdict(55, $sformatf("%0d inverted, %0d aborted, %0d disabled", inverted, aborted, disabled));
    end

endmodule
