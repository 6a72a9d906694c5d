// ----------------------------------------------------------------------------
// lnk_datapath_tb.sv    Link datapath from buffer words to decoded lines
// ----------------------------------------------------------------------------

module lnk_datapath_tb;

    import encoder_8b10b_reference::*;
    import rs_encoder_reference::*;

    parameter int LANES = 8;

    localparam logic [8:0] IDLE   = {1'b1, 8'hBC};
    localparam logic [8:0] START0 = {1'b1, 8'h5C};
    localparam logic [8:0] START1 = {1'b1, 8'hFB};
    localparam logic [8:0] END0   = {1'b1, 8'hFD};
    localparam logic [8:0] END1   = {1'b1, 8'hFE};

    // ------------------------------------------------------------------------
    // Clock, reset and the unit
    // ------------------------------------------------------------------------

    logic                clk = 1'b0;
    logic                rst_in_n = 1'b0;
    logic                rst_n;
    logic                rst_sampled;
    logic                line_ready = 1'b0;
    logic                rd_bank = 1'b0;
    logic [15:0]         meta_line = '0;
    logic                meta_sof = 1'b0;
    logic                meta_eof = 1'b0;
    logic                hold_start = 1'b0;
    logic                pkt_done;
    logic                idle;
    logic [1:0]          sram_read;
    logic [8:0]          sram_addr;
    logic [95:0]         capture_bank0;
    logic [95:0]         capture_bank1;
    logic                cfg_clear = 1'b0;
    logic                cfg_raw10 = 1'b0;
    logic [LANES-1:0]    cfg_lane_enable = '1;
    logic [LANES-1:0]    cfg_lane_invert = '0;
    logic [15:0]         packets_sent;
    logic [15:0]         frames_sent;
    logic [20*LANES-1:0] lane_word;

    always #5 clk = ~clk;

    reset_sync u_reset (
        .clk         (clk),
        .rst_in_n    (rst_in_n),
        .scan_mode   (1'b0),
        .rst_n       (rst_n),
        .rst_sampled (rst_sampled)
    );

    lnk_datapath #(
        .LANES (LANES)
    ) dut (
        .clk             (clk),
        .rst_in_n        (rst_n),
        .rst_sampled     (rst_sampled),
        .scan_en         (1'b0),
        .line_ready      (line_ready),
        .rd_bank         (rd_bank),
        .meta_line       (meta_line),
        .meta_sof        (meta_sof),
        .meta_eof        (meta_eof),
        .hold_start      (hold_start),
        .pkt_done        (pkt_done),
        .idle            (idle),
        .sram_read       (sram_read),
        .sram_addr       (sram_addr),
        .capture_bank0   (capture_bank0),
        .capture_bank1   (capture_bank1),
        .cfg_clear       (cfg_clear),
        .cfg_raw10       (cfg_raw10),
        .cfg_lane_enable (cfg_lane_enable),
        .cfg_lane_invert (cfg_lane_invert),
        .packets_sent    (packets_sent),
        .frames_sent     (frames_sent),
        .lane_word       (lane_word)
    );

    int errors = 0;

    function automatic void fail(string message);
        $error("%0t: %s", $time, message);
        errors++;
    endfunction

    // ------------------------------------------------------------------------
    // Lines, with the payload bytes a receiver must get
    // ------------------------------------------------------------------------

    class line_c;
        int               number;
        bit               sof;
        bit               eof;
        bit               raw10;
        logic [LANES-1:0] enable;
        logic [95:0]      word [512];
        byte              bytes [$];

        function new(int line_number, bit frame_start, bit frame_end, bit format_raw10,
                     logic [LANES-1:0] lanes_on);
            logic [11:0] pixel [4096];
            number = line_number;
            sof    = frame_start;
            eof    = frame_end;
            raw10  = format_raw10;
            enable = lanes_on;
            foreach (pixel[c]) begin
                pixel[c] = 12'($urandom);
            end
            for (int a = 0; a < 512; a++) begin
                for (int i = 0; i < 8; i++) begin
                    word[a][12*i +: 12] = pixel[8*a + i];
                end
            end
            if (!raw10) begin
                for (int c = 0; c < 4096; c += 2) begin
                    bytes.push_back(byte'(pixel[c][11:4]));
                    bytes.push_back(byte'(pixel[c+1][11:4]));
                    bytes.push_back(byte'({pixel[c+1][3:0], pixel[c][3:0]}));
                end
            end else begin
                for (int c = 0; c < 4096; c += 4) begin
                    for (int i = 0; i < 4; i++) begin
                        bytes.push_back(byte'(pixel[c+i][11:4]));
                    end
                    bytes.push_back(byte'({pixel[c+3][3:2], pixel[c+2][3:2], pixel[c+1][3:2], pixel[c][3:2]}));
                end
            end
        endfunction
    endclass

    function automatic logic [15:0] crc16(byte data [8], int count);
        logic [15:0] crc = 16'hFFFF;
        for (int n = 0; n < count; n++) begin
            for (int i = 7; i >= 0; i--) begin
                logic feedback = crc[15] ^ data[n][i];
                crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0);
            end
        end
        return crc;
    endfunction

    function automatic logic [31:0] crc32(byte data [$]);
        logic [31:0] crc = 32'hFFFFFFFF;
        foreach (data[n]) begin
            for (int i = 0; i < 8; i++) begin
                logic feedback = crc[0] ^ data[n][i];
                crc = {1'b0, crc[31:1]} ^ (feedback ? 32'hEDB88320 : 32'h0);
            end
        end
        return ~crc;
    endfunction

    // two K symbols as the lane sends them from disparity rd, slot 0 in the low bits
    function automatic logic [19:0] control_pair(logic [7:0] first, logic [7:0] second, logic rd);
        logic [10:0] code0 = encode(1'b1, first, rd);
        logic [10:0] code1 = encode(1'b1, second, code0[10]);
        return {code1[9:0], code0[9:0]};
    endfunction

    function automatic int lane_bytes(int lane, bit raw10);
        int pairs = raw10 ? 2560 : 3072;
        return 2 * (pairs / LANES + ((lane < pairs % LANES) ? 1 : 0));
    endfunction

    // ------------------------------------------------------------------------
    // Lane receiver
    // ------------------------------------------------------------------------

    typedef enum {WAIT_START, IN_HEADER, IN_PAYLOAD, IN_TAIL, IN_FOOTER, WAIT_END, DONE} stage_t;

    class lane_receiver;
        int      lane;
        receiver decoder;
        stage_t  stage;
        int      word_index;
        int      step;
        int      length;
        int      parity_a [6];
        int      parity_b [6];
        int      block_even [$];
        int      block_odd [$];
        byte     header [8];
        byte     footer [4];
        byte     payload [$];
        int      payload_edge [$];
        int      start_edge;
        int      end_edge = -100;
        bit      polarity = 1'b0;
        int      polarity_edge = -100;

        function new(int lane_number);
            lane    = lane_number;
            decoder = new();
            stage   = WAIT_START;
        endfunction

        // the reset idle pair is sent from negative disparity
        function void abandon();
            stage      = WAIT_START;
            decoder.rd = 1'b0;
        endfunction

        // Between packets the disparity is known, so an idle pair or a start
        // code shows the polarity. It may change only clear of the end code.
        function void take_polarity(logic [19:0] word, int edge_number);
            logic [19:0] idle  = control_pair(8'hBC, 8'hBC, decoder.rd);
            logic [19:0] start = control_pair(8'h5C, 8'hFB, decoder.rd);
            for (int p = 0; p < 2; p++) begin
                if ((word ^ {20{p[0]}}) != idle && (word ^ {20{p[0]}}) != start) continue;
                if (p[0] != polarity) begin
                    if ((word ^ {20{p[0]}}) == start) begin
                        fail($sformatf("lane %0d: start code in the other polarity than the idle pair before it", lane));
                    end
                    if (edge_number - end_edge <= 2) begin
                        fail($sformatf("lane %0d: polarity changed %0d words after the end code", lane,
                                       edge_number - end_edge));
                    end
                    polarity      = p[0];
                    polarity_edge = edge_number;
                end
                return;
            end
        endfunction

        function void close_block();
            divide(block_even, parity_a);
            divide(block_odd, parity_b);
            block_even.delete();
            block_odd.delete();
        endfunction

        function bit take_byte(logic [8:0] symbol, int edge_number);
            if (symbol[8]) begin
                fail($sformatf("lane %0d: control symbol %h in payload", lane, symbol));
            end
            if ((payload.size() % 64) % 2 == 0) begin
                block_even.push_back(int'(symbol[7:0]));
            end else begin
                block_odd.push_back(int'(symbol[7:0]));
            end
            payload.push_back(byte'(symbol[7:0]));
            payload_edge.push_back(edge_number);
            return (payload.size() % 64 == 0) || (payload.size() == length);
        endfunction

        function void receive(logic [8:0] slot0, logic [8:0] slot1, int edge_number, int expected_length);
            bit closed;
            if (slot0 == IDLE && slot1 == IDLE) begin
                return;
            end
            case (stage)
                WAIT_START, DONE: begin
                    if (slot0 == START0 && slot1 == START1 && stage == WAIT_START) begin
                        stage      = IN_HEADER;
                        word_index = 0;
                        step       = 0;
                        length     = expected_length;
                        start_edge = edge_number;
                        payload.delete();
                        payload_edge.delete();
                        block_even.delete();
                        block_odd.delete();
                    end else begin
                        fail($sformatf("lane %0d: %h %h outside a packet", lane, slot0, slot1));
                    end
                end

                IN_HEADER: begin
                    header[2*word_index]     = byte'(slot0[7:0]);
                    header[2*word_index + 1] = byte'(slot1[7:0]);
                    if (slot0[8] || slot1[8]) begin
                        fail($sformatf("lane %0d: control symbol in header", lane));
                    end
                    if (++word_index == 4) begin
                        stage = IN_PAYLOAD;
                    end
                end

                IN_PAYLOAD: begin
                    closed = 1'b0;
                    if (step >= 1 && step <= 6) begin
                        if (slot0 !== 9'(parity_a[6 - step])) begin
                            fail($sformatf("lane %0d: A parity %0d is %h, expected %02h", lane, step, slot0, parity_a[6 - step]));
                        end
                    end else if (step >= 14 && step <= 19) begin
                        if (slot0 !== 9'(parity_b[19 - step])) begin
                            fail($sformatf("lane %0d: B parity %0d is %h, expected %02h", lane, step, slot0, parity_b[19 - step]));
                        end
                    end else begin
                        if (take_byte(slot0, edge_number)) begin
                            close_block();
                            closed = 1'b1;
                        end
                        if (payload.size() == length) begin
                            fail($sformatf("lane %0d: last payload byte in slot 0", lane));
                        end
                    end
                    if (take_byte(slot1, edge_number)) begin
                        close_block();
                        closed = 1'b1;
                    end
                    if (payload.size() >= length) begin
                        stage      = IN_TAIL;
                        word_index = 0;
                    end else if (closed) begin
                        step = 1;
                    end else if (step == 19) begin
                        step = 0;
                    end else if (step != 0) begin
                        step++;
                    end
                end

                IN_TAIL: begin
                    if (slot0 !== 9'(parity_a[5 - word_index]) || slot1 !== 9'(parity_b[5 - word_index])) begin
                        fail($sformatf("lane %0d: tail word %0d is %h %h", lane, word_index, slot0, slot1));
                    end
                    if (++word_index == 6) begin
                        stage      = IN_FOOTER;
                        word_index = 0;
                    end
                end

                IN_FOOTER: begin
                    footer[2*word_index]     = byte'(slot0[7:0]);
                    footer[2*word_index + 1] = byte'(slot1[7:0]);
                    if (slot0[8] || slot1[8]) begin
                        fail($sformatf("lane %0d: control symbol in footer", lane));
                    end
                    if (++word_index == 2) begin
                        stage = WAIT_END;
                    end
                end

                default: begin
                    if (slot0 == END0 && slot1 == END1) begin
                        stage    = DONE;
                        end_edge = edge_number;
                    end else begin
                        fail($sformatf("lane %0d: %h %h where the end code is due", lane, slot0, slot1));
                    end
                end
            endcase
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Buffer side: committed lines, SRAM and capture registers
    // ------------------------------------------------------------------------

    line_c       pending [$];
    line_c       committed [$];
    int          written = 0;                  // lines committed, bank = count mod 2
    logic [95:0] memory [2][512];
    logic [95:0] sram_out [2];
    bit          commit_enable = 1'b1;
    bit          meta_moved = 1'b0;

    always @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (sram_read[b]) begin
                sram_out[b] <= memory[b][sram_addr];
            end
        end
        capture_bank0 <= sram_out[0];
        capture_bank1 <= sram_out[1];
    end

    // the read pointer moves on the edge at which pkt_done is high
    always @(posedge clk) begin
        if (pkt_done && committed.size() > 0) begin
            void'(committed.pop_front());
        end
        if (commit_enable && committed.size() < 2 && pending.size() > 0 &&
            !(pending[0].sof && committed.size() > 0 && committed[committed.size() - 1].sof)) begin
            line_c next;
            next = pending.pop_front();
            foreach (next.word[a]) begin
                memory[written % 2][a] = next.word[a];
            end
            // shadow values for the frame's first packet
            if (next.sof) begin
                cfg_raw10       <= next.raw10;
                cfg_lane_enable <= next.enable;
            end
            committed.push_back(next);
            written++;
        end
        line_ready <= committed.size() > 0;
        rd_bank    <= 1'((written - committed.size()) % 2);
        meta_line  <= (committed.size() > 0) ? 16'(committed[0].number) : '0;
        meta_sof   <= (committed.size() > 0) ? committed[0].sof : 1'b0;
        meta_eof   <= (committed.size() > 0) ? committed[0].eof : 1'b0;
        if (meta_moved && committed.size() > 0) begin
            meta_line <= ~16'(committed[0].number);
            meta_sof  <= ~committed[0].sof;
            meta_eof  <= ~committed[0].eof;
        end
    end

    // ------------------------------------------------------------------------
    // Monitor, sampled between edges
    // ------------------------------------------------------------------------

    lane_receiver lanes [LANES];
    line_c        sending;
    int           edge_number = 0;
    int           read_edge [512];
    int           read_count;
    int           ready_edge = -1;
    int           lines_checked = 0;
    int           frames_checked = 0;
    int           resent = 0;
    int           worst_latency = 0;
    int           worst_drain = 0;
    int           worst_level = 0;
    int           header_faults = 0;
    logic [LANES-1:0] raw10_of_packet;

    always @(posedge clk) begin
        edge_number <= edge_number + 1;
    end

    for (genvar n = 0; n < LANES; n++) begin : g_level
        always @(posedge clk) begin
            if (rst_n && int'(dut.g_lane[n].u_lane.level) > worst_level) begin
                worst_level = int'(dut.g_lane[n].u_lane.level);
            end
        end
    end

    function automatic void check_line();
        byte line [$];
        byte header_expected [8];
        logic [15:0] crc;
        logic [31:0] footer_crc;
        byte         footer_expected [4];
        int  word_bytes = sending.raw10 ? 10 : 12;
        int  latency;

        header_expected = '{byte'(sending.number >> 8), byte'(sending.number), byte'({sending.sof, sending.eof, 6'b0}),
                            byte'(sending.raw10 ? 8'h2B : 8'h2C), byte'(LANES), 8'h00, 8'h00, 8'h00};
        crc = crc16(header_expected, 6);
        header_expected[6] = byte'(crc[15:8]);
        header_expected[7] = byte'(crc[7:0]);
        footer_crc = crc32(sending.bytes);
        footer_expected = '{byte'(footer_crc[7:0]), byte'(footer_crc[15:8]),
                            byte'(footer_crc[23:16]), byte'(footer_crc[31:24])};

        foreach (lanes[n]) begin
            if (!sending.enable[n]) begin
                continue;
            end
            if (lanes[n].header != header_expected) begin
                fail($sformatf("lane %0d: header %p, expected %p", n, lanes[n].header, header_expected));
                header_faults++;
            end
            if (lanes[n].footer != footer_expected) begin
                fail($sformatf("lane %0d: footer %p, expected %08h", n, lanes[n].footer, footer_crc));
            end
        end

        // pair k of the line comes from lane k mod LANES
        for (int k = 0; k < sending.bytes.size() / 2; k++) begin
            int n = k % LANES;
            int i = 2 * (k / LANES);
            if (!sending.enable[n]) begin
                continue;
            end
            for (int j = 0; j < 2; j++) begin
                if (lanes[n].payload[i + j] !== sending.bytes[2*k + j]) begin
                    fail($sformatf("line %0d byte %0d: %02h, expected %02h", sending.number, 2*k + j,
                                   lanes[n].payload[i + j], sending.bytes[2*k + j]));
                end
                latency = lanes[n].payload_edge[i + j] - read_edge[(2*k + j) / word_bytes];
                if (latency > worst_latency) begin
                    worst_latency = latency;
                end
            end
        end
        lines_checked++;
        if (sending.eof) begin
            frames_checked++;
        end
    endfunction

    always @(negedge clk) begin
        logic [19:0] word;
        logic [8:0] slot0;
        logic [8:0] slot1;
        bit         all_done;
        bit         now_done;
        bit         lane_on;
        bit         all_on;
        int         length;

        // read of address a happens on the next edge
        if (rst_n && |sram_read) begin
            if (sram_read == 2'b11 || !line_ready || sram_read[1] != rd_bank) begin
                fail($sformatf("read %b of bank %0d", sram_read, rd_bank));
            end
            read_edge[sram_addr] = edge_number + 1;
            read_count++;
        end

        // ready to pointer advance
        if (hold_start) begin
            ready_edge = -1;
        end else if (line_ready && ready_edge < 0) begin
            ready_edge = edge_number;
        end

        all_done = 1'b1;
        now_done = 1'b0;
        foreach (lanes[n]) begin
            word = lane_word[20*n +: 20];
            if (rst_n && (lanes[n].stage == WAIT_START || lanes[n].stage == DONE)) begin
                lanes[n].take_polarity(word, edge_number);
            end
            word ^= {20{lanes[n].polarity}};
            slot0 = lanes[n].decoder.decode(word[9:0]);
            slot1 = lanes[n].decoder.decode(word[19:10]);
            if (n == 0 && slot0 == START0 && slot1 == START1) begin
                sending    = committed[0];
                read_count = 0;
                if (read_edge[0] != edge_number - 1 && LANES == 8) begin
                    fail($sformatf("word 0 read on edge %0d, start code on %0d", read_edge[0], edge_number));
                end
            end
            lane_on = 1'b1;
            length  = 0;
            if (sending != null) begin
                lane_on = sending.enable[n];
                length  = lane_bytes(n, sending.raw10);
            end
            if (!lane_on) begin
                if (slot0 != IDLE || slot1 != IDLE) begin
                    fail($sformatf("disabled lane %0d sent %h %h", n, slot0, slot1));
                end
                continue;
            end
            lanes[n].receive(slot0, slot1, edge_number, length);
            all_done &= (lanes[n].stage == DONE);
            now_done |= (lanes[n].stage == DONE && lanes[n].end_edge == edge_number);
        end

        // The pointer moves exactly when the PHY takes the last end code. A
        // disabled lane hides its end code, so then only the order is checked.
        all_on = 1'b1;
        if (sending != null) begin
            all_on = &sending.enable;
        end
        if (!all_on) begin
            if (pkt_done && !all_done) begin
                fail("pkt_done before every enabled lane ended");
            end
            now_done = pkt_done;
        end else if (rst_n && pkt_done !== (all_done && now_done)) begin
            fail($sformatf("pkt_done %b with lanes done %b, last now %b", pkt_done, all_done, now_done));
        end
        if (all_done && now_done) begin
            if (LANES == 8) begin
                for (int a = 1; a < 512; a++) begin
                    if (read_edge[a] != read_edge[0] + a) begin
                        fail($sformatf("word %0d read on edge %0d", a, read_edge[a]));
                        break;
                    end
                end
            end
            check_line();
            if (edge_number + 1 - ready_edge > worst_drain) begin
                worst_drain = edge_number + 1 - ready_edge;
            end
            ready_edge = -1;
            foreach (lanes[n]) begin
                lanes[n].stage = WAIT_START;
            end
            sending = null;
        end
    end

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    task automatic frame(int lines, bit raw10, logic [LANES-1:0] enable);
        for (int i = 0; i < lines; i++) begin
            line_c line = new(i, i == 0, i == lines - 1, raw10, enable);
            pending.push_back(line);
        end
    endtask

    function automatic logic [LANES-1:0] shown_polarity();
        logic [LANES-1:0] value;
        foreach (lanes[n]) value[n] = lanes[n].polarity;
        return value;
    endfunction

    // On a link idle since the quiet flags were registered, the lanes show a
    // new value two edges after it is set.
    task automatic idle_polarity(logic [LANES-1:0] value);
        repeat (3) @(negedge clk);
        cfg_lane_invert = value;
        repeat (2) @(negedge clk);
        #1;
        if (shown_polarity() !== value) begin
            fail($sformatf("idle link shows polarity %b, %b set two edges before", shown_polarity(), value));
        end
    endtask

    task automatic drain(int limit);
        int cycles = 0;
        while (pending.size() > 0 || committed.size() > 0 || !idle) begin
            @(negedge clk);
            if (++cycles > limit) begin
                fail("lines not drained");
                return;
            end
        end
    endtask

    // The handoff holds a bank's metadata from the line's ready to its
    // pkt_done. Here it moves from the second edge after the start, which
    // the header must not follow.
    task automatic moved_metadata(int number, bit sof, bit eof);
        line_c line = new(number, sof, eof, 1'b0, '1);
        int    cycles = 0;
        drain(20000);
        pending.push_back(line);
        @(negedge clk);
        while (idle) begin
            @(negedge clk);
            if (++cycles > 20) begin
                fail("moved metadata: the packet did not start");
                return;
            end
        end
        meta_moved = 1'b1;
        repeat (16) @(negedge clk);
        meta_moved = 1'b0;
        drain(20000);
    endtask

    initial begin
        int expected_packets;
        build_field();
        foreach (lanes[n]) begin
            lanes[n] = new(n);
        end

        // power-up clear while in reset
        cfg_clear = 1'b1;
        repeat (3) @(negedge clk);
        cfg_clear = 1'b0;
        rst_in_n  = 1'b1;
        repeat (4) @(negedge clk);
        if (!idle || pkt_done) begin
            fail("not idle after reset");
        end

        // back-to-back lines in both formats
        frame(3, 1'b0, '1);
        frame(3, 1'b1, '1);
        drain(20000);
        expected_packets = 6;

        // a stop holds the next start
        hold_start = 1'b1;
        frame(2, 1'b0, '1);
        repeat (200) @(negedge clk);
        if (!idle || lines_checked != 6) begin
            fail("a packet started under hold_start");
        end
        hold_start = 1'b0;
        drain(20000);
        expected_packets += 2;

        // a disabled lane
        frame(2, 1'b0, LANES'(~(1 << 3)));
        drain(20000);
        expected_packets += 2;

        // polarity on an idle link, then set while a packet is in flight,
        // which shows from the fifth word after the last end code
        for (int n = 0; n < 4; n++) begin
            idle_polarity(LANES'($urandom));
        end
        for (int n = 0; n < 3; n++) begin
            int last_end;
            frame(1, n[0], '1);
            wait (sending != null);
            repeat ($urandom_range(20, 300)) @(negedge clk);
            if (sending == null) fail("the packet ended before the polarity was set");
            cfg_lane_invert = ~cfg_lane_invert;
            drain(20000);
            repeat (8) @(negedge clk);
            #1;
            if (shown_polarity() !== cfg_lane_invert) begin
                fail($sformatf("polarity %b after the packet, %b set during it", shown_polarity(), cfg_lane_invert));
            end
            last_end = lanes[0].end_edge;
            foreach (lanes[l]) if (lanes[l].end_edge > last_end) last_end = lanes[l].end_edge;
            foreach (lanes[l]) begin
                if (lanes[l].polarity_edge - last_end != 5) begin
                    fail($sformatf("lane %0d: polarity changed %0d words after the last end code, expected 5", l,
                                   lanes[l].polarity_edge - last_end));
                end
            end
        end
        expected_packets += 3;

        // the buffer clear leaves every lane's polarity as it was
        idle_polarity('1);
        @(negedge clk);
        cfg_clear = 1'b1;
        repeat (2) @(negedge clk);
        #1;
        if (shown_polarity() !== '1) fail($sformatf("polarity %b during a clear", shown_polarity()));
        cfg_clear = 1'b0;
        repeat (2) @(negedge clk);
        #1;
        if (shown_polarity() !== '1) fail($sformatf("polarity %b after a clear", shown_polarity()));
        frame(2, 1'b0, '1);
        drain(20000);
        expected_packets += 2;
        idle_polarity('0);

        // metadata moved after the start, every flag both ways
        begin
            int lines_before;
            int faults_before;
            lines_before  = lines_checked;
            faults_before = header_faults;
            moved_metadata(0, 1'b1, 1'b0);
            moved_metadata(1, 1'b0, 1'b0);
            moved_metadata(2, 1'b0, 1'b1);
            moved_metadata(0, 1'b1, 1'b1);
            expected_packets += 4;
            $display("moved metadata: %0d lines, %0d header faults", lines_checked - lines_before,
                     header_faults - faults_before);
        end

        if (packets_sent != 16'(expected_packets) || frames_sent != 16'(frames_checked)) begin
            fail($sformatf("counters %0d packets, %0d frames", packets_sent, frames_sent));
        end

        // a link reset in mid packet sends the same line again
        for (int n = 0; n < 3; n++) begin
            frame(1, 1'b1, '1);
            repeat ($urandom_range(20, 400)) @(negedge clk);
            #2 rst_in_n = 1'b0;
            if (sending != null) begin
                resent++;
            end
            repeat (9) @(negedge clk);
            foreach (lanes[i]) begin
                lanes[i].abandon();
            end
            sending    = null;
            ready_edge = -1;
            rst_in_n   = 1'b1;
            drain(20000);
        end
        if (packets_sent != 16'd1 || frames_sent != 16'd1) begin
            fail($sformatf("counters after reset %0d packets, %0d frames", packets_sent, frames_sent));
        end

        if (lines_checked != expected_packets + 3) begin
            fail($sformatf("%0d lines checked", lines_checked));
        end
        foreach (lanes[n]) begin
            if (lanes[n].decoder.code_errors != 0 || lanes[n].decoder.disparity_errors != 0) begin
                fail($sformatf("lane %0d: %0d code and %0d disparity errors", n, lanes[n].decoder.code_errors,
                               lanes[n].decoder.disparity_errors));
            end
        end
        $display("lnk_datapath_tb LANES %0d: %0d lines, %0d resent, worst latency %0d, worst drain %0d, worst FIFO level %0d",
                 LANES, lines_checked, resent, worst_latency, worst_drain, worst_level);
        if (LANES == 8 && (worst_latency > 9 || worst_drain > 540)) begin
            fail("latency or drain over budget");
        end

        // The drain here runs from the line's ready, after the commit's
        // crossing, so the seven-lane figure from the commit bounds it.
        if (LANES == 7 && (worst_latency > 10 || worst_drain > 548)) begin
            fail("latency or drain over the seven-lane budget");
        end
        if (errors == 0) begin
            $display("lnk_datapath_tb PASS");
        end else begin
            $fatal(1, "lnk_datapath_tb FAIL, %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "lnk_datapath_tb watchdog");
    end

endmodule
