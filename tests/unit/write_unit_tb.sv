// ----------------------------------------------------------------------------
// write_unit_tb.sv    Write side, buffer handoff and clear bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module write_unit_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    localparam real PIX_HALF = 5.0;
    localparam real LNK_HALF = 4.34785;

    logic pix_clk   = 1'b0;
    logic lnk_clk   = 1'b0;
    logic pix_run   = 1'b1;
    logic pix_rst_n = 1'b0;
    logic lnk_rst_n = 1'b0;

    always #(PIX_HALF) pix_clk = pix_run ? ~pix_clk : 1'b0;
    always #(LNK_HALF) lnk_clk = ~lnk_clk;

    logic pix_reset_n;
    logic pix_rst_sampled;
    logic lnk_reset_n;
    logic lnk_rst_sampled;

    reset_sync u_pix_reset_sync (
        .clk         (pix_clk),
        .rst_in_n    (pix_rst_n),
        .scan_mode   (1'b0),
        .rst_n       (pix_reset_n),
        .rst_sampled (pix_rst_sampled)
    );

    reset_sync u_lnk_reset_sync (
        .clk         (lnk_clk),
        .rst_in_n    (lnk_rst_n),
        .scan_mode   (1'b0),
        .rst_n       (lnk_reset_n),
        .rst_sampled (lnk_rst_sampled)
    );

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic [95:0] pix_data  = '0;
    logic        pix_valid = 1'b0;
    logic        pix_sol   = 1'b0;
    logic        pix_sof   = 1'b0;
    logic        pix_eof   = 1'b0;
    logic        shadow_mirror       = 1'b0;
    logic        shadow_test_pattern = 1'b0;
    logic        stop_req  = 1'b0;

    logic [1:0]  rd_ptr;
    logic [1:0]  wr_ptr;
    logic        clear_req;
    logic        clear_ack;
    logic        clear_taken;
    logic        pix_clear;
    logic        lnk_clear;
    logic        clear_epoch;
    logic [17:0] meta_bank0;
    logic [17:0] meta_bank1;
    logic [1:0]  sram_write;
    logic [8:0]  sram_write_address;
    logic [95:0] sram_write_data;
    logic [15:0] lines_refused;
    logic [15:0] lines_committed;
    logic [15:0] marker_errors;
    logic [1:0]  sram_read;
    logic [8:0]  sram_read_address;
    logic [95:0] capture_bank0;
    logic [95:0] capture_bank1;
    logic        line_ready;
    logic        rd_bank;
    logic [15:0] meta_line;
    logic        meta_sof;
    logic        meta_eof;
    logic        pkt_done;
    logic        reader_idle;
    logic        stop_ack;

    write_unit u_write_unit (
        .clk                 (pix_clk),
        .rst_n               (pix_reset_n),
        .rst_sampled         (pix_rst_sampled),
        .scan_en             (1'b0),
        .pix_data            (pix_data),
        .pix_valid           (pix_valid),
        .pix_sol             (pix_sol),
        .pix_sof             (pix_sof),
        .pix_eof             (pix_eof),
        .shadow_mirror       (shadow_mirror),
        .shadow_test_pattern (shadow_test_pattern),
        .rd_ptr              (rd_ptr),
        .clear_req           (clear_req),
        .clear_ack           (clear_ack),
        .clear_taken         (clear_taken),
        .clear               (pix_clear),
        .wr_ptr              (wr_ptr),
        .meta_bank0          (meta_bank0),
        .meta_bank1          (meta_bank1),
        .sram_write          (sram_write),
        .sram_address        (sram_write_address),
        .sram_data           (sram_write_data),
        .lines_refused       (lines_refused),
        .lines_committed     (lines_committed),
        .marker_errors       (marker_errors)
    );

    line_buffer u_buffer (
        .write_clk     (pix_clk),
        .write_enable  (sram_write),
        .write_address (sram_write_address),
        .write_data    (sram_write_data),
        .read_clk      (lnk_clk),
        .read_enable   (sram_read),
        .read_address  (sram_read_address),
        .capture_bank0 (capture_bank0),
        .capture_bank1 (capture_bank1)
    );

    read_handoff u_read_handoff (
        .clk         (lnk_clk),
        .rst_sampled (lnk_rst_sampled),
        .pix_rst_n   (pix_rst_n),
        .lnk_rst_n   (lnk_rst_n),
        .wr_ptr      (wr_ptr),
        .meta_bank0  (meta_bank0),
        .meta_bank1  (meta_bank1),
        .clear_ack   (clear_ack),
        .clear_taken (clear_taken),
        .epoch_taken (clear_epoch),
        .stop_req    (stop_req),
        .pkt_done    (pkt_done),
        .idle        (reader_idle),
        .rd_ptr      (rd_ptr),
        .clear_req   (clear_req),
        .clear       (lnk_clear),
        .clear_epoch (clear_epoch),
        .line_ready  (line_ready),
        .rd_bank     (rd_bank),
        .meta_line   (meta_line),
        .meta_sof    (meta_sof),
        .meta_eof    (meta_eof),
        .stop_ack    (stop_ack)
    );

    // ------------------------------------------------------------------------
    // Line content
    // ------------------------------------------------------------------------

    function automatic logic [11:0] pixel(int uid, int column);
        return 12'((uid * 613) ^ (column * 7) ^ (column >> 5) ^ (uid << 6));
    endfunction

    // value at output position of a line as written into the buffer
    function automatic logic [11:0] expected(int uid, bit mirror, bit test_pattern, int position);
        int column;
        column = mirror ? 4095 - position : position;
        return test_pattern ? 12'(column) : pixel(uid, column);
    endfunction

    // ------------------------------------------------------------------------
    // Behavioural reader
    // ------------------------------------------------------------------------

    // Reads the 512 words of a ready line through the capture registers, the
    // way the link datapath does, and raises pkt_done once they are all in.
    logic        reader_enable = 1'b1;
    logic        reading;
    logic        issuing;
    logic [9:0]  issue_address;
    logic        read_bank;
    logic [15:0] read_line;
    logic        read_sof;
    logic        read_eof;
    logic [8:0]  stage1_address;
    logic [8:0]  stage2_address;
    logic        stage1_valid;
    logic        stage2_valid;
    logic        finish;
    logic [95:0] rx_words [512];
    event        line_received;

    assign reader_idle = ~reading;

    always_ff @(posedge lnk_clk or negedge lnk_reset_n) begin
        if (!lnk_reset_n) begin
            reading           <= 1'b0;
            issuing           <= 1'b0;
            issue_address     <= 10'd0;
            sram_read         <= 2'b00;
            sram_read_address <= 9'd0;
            stage1_valid      <= 1'b0;
            stage2_valid      <= 1'b0;
            finish            <= 1'b0;
            pkt_done          <= 1'b0;
        end else begin
            pkt_done     <= 1'b0;
            sram_read    <= 2'b00;
            stage1_valid <= |sram_read;
            stage1_address <= sram_read_address;
            stage2_valid <= stage1_valid;
            stage2_address <= stage1_address;
            if (!reading) begin
                if (line_ready && reader_enable && !stop_ack) begin
                    reading       <= 1'b1;
                    issuing       <= 1'b1;
                    issue_address <= 10'd0;
                    read_bank     <= rd_bank;
                    read_line     <= meta_line;
                    read_sof      <= meta_sof;
                    read_eof      <= meta_eof;
                end
            end else begin
                if (issuing) begin
                    sram_read         <= read_bank ? 2'b10 : 2'b01;
                    sram_read_address <= issue_address[8:0];
                    issue_address     <= issue_address + 10'd1;
                    issuing           <= issue_address != 10'd511;
                end
                if (stage2_valid) begin
                    rx_words[stage2_address] <= read_bank ? capture_bank1 : capture_bank0;
                    if (stage2_address == 9'd511) begin
                        finish <= 1'b1;
                    end
                end
                if (finish) begin
                    finish   <= 1'b0;
                    pkt_done <= 1'b1;
                end
                if (pkt_done) begin
                    reading <= 1'b0;
                    -> line_received;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Expected lines
    // ------------------------------------------------------------------------

    typedef enum int {MUST, MAY, NEVER} outcome_t;

    typedef struct {
        int       uid;
        int       line;
        bit       sof;
        bit       eof;
        bit       mirror;
        bit       test_pattern;
        outcome_t outcome;
        bit       arrived;
    } sent_line_t;

    sent_line_t sent[$];
    int         next_sent = 0;
    int         errors    = 0;
    int         received  = 0;
    int         uid_count = 1;
    int         committed_at_offset[int];

    task automatic fail(string text);
        errors++;
        $display("FAIL %0t: %s", $time, text);
    endtask

    function automatic bit line_matches(sent_line_t s);
        if (s.line[15:0] != read_line || s.sof != read_sof || s.eof != read_eof) begin
            return 1'b0;
        end
        for (int a = 0; a < 512; a++) begin
            for (int i = 0; i < 8; i++) begin
                if (rx_words[a][12*i +: 12] != expected(s.uid, s.mirror, s.test_pattern, 8 * a + i)) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    // Every received line must be the next line that may arrive, whole.
    bit checking = 1'b0;

    always @(line_received) if (checking) begin
        int found;
        found = -1;
        received++;
        for (int k = next_sent; k < sent.size(); k++) begin
            if (sent[k].outcome != NEVER && line_matches(sent[k])) begin
                found = k;
                break;
            end
            if (sent[k].outcome == MUST) begin
                fail($sformatf("line uid %0d (line %0d) missing or damaged", sent[k].uid, sent[k].line));
            end
        end
        if (found < 0) begin
            fail($sformatf("received line %0d sof %0d eof %0d matches no line that may arrive", read_line, read_sof, read_eof));
        end else begin
            sent[found].outcome = NEVER;
            sent[found].arrived = 1'b1;
            next_sent = found + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Pixel source
    // ------------------------------------------------------------------------

    localparam int P_MAP [8] = '{0, 2, 4, 6, 1, 3, 5, 7};

    int line_number       = 0;
    bit frame_mirror       = 1'b0;
    bit frame_test_pattern = 1'b0;

    // Sends one line and leaves its last beat on the bus, so that the next
    // call follows with no gap. cut_at ends it early (the beat count sent),
    // eof_beat puts pix_eof on that beat, extra adds beats after beat 511.
    task automatic send_line(input bit sof, input bit eof, input outcome_t outcome,
                             input int gaps = 0, input int cut_at = 512,
                             input int eof_beat = 511, input int extra = 0,
                             input int sof_alone_beat = -1);
        int uid;
        uid = uid_count++;
        line_number = sof ? 0 : line_number + 1;
        if (sof) begin
            frame_mirror       = shadow_mirror;
            frame_test_pattern = shadow_test_pattern;
        end
        sent.push_back('{uid, line_number, sof, eof, frame_mirror, frame_test_pattern, outcome, 1'b0});
        for (int t = 0; t < cut_at + extra; t++) begin
            int group;
            while (gaps != 0 && ($urandom % 100) < gaps) begin
                @(negedge pix_clk);
                pix_valid = 1'b0;
            end
            @(negedge pix_clk);
            group     = 256 * (t % 2) + t / 2;
            pix_valid = 1'b1;
            pix_sol   = t == 0;
            pix_sof   = (t == 0 && sof) || t == sof_alone_beat;
            pix_eof   = eof && t == eof_beat;
            for (int s = 0; s < 8; s++) begin
                pix_data[12*s +: 12] = pixel(uid, 8 * group + P_MAP[s]);
            end
        end
    endtask

    task automatic idle_pix(int cycles);
        repeat (cycles) begin
            @(negedge pix_clk);
            pix_valid = 1'b0;
            pix_sol   = 1'b0;
            pix_sof   = 1'b0;
            pix_eof   = 1'b0;
        end
    endtask

    task automatic wait_drained(int limit_us = 40);
        int waited;
        waited = 0;
        if (pix_run) begin
            idle_pix(1);
        end
        #200;
        while ((line_ready || reading) && waited < limit_us * 1000) begin
            #100;
            waited += 100;
        end
        #200;
        if (line_ready || reading) begin
            fail("reader did not drain the buffer");
        end
    endtask

    task automatic check_all_arrived();
        for (int k = 0; k < sent.size(); k++) begin
            if (sent[k].outcome == MUST) begin
                fail($sformatf("line uid %0d (line %0d) never arrived", sent[k].uid, sent[k].line));
                sent[k].outcome = NEVER;
            end
        end
        next_sent = sent.size();
    endtask

    task automatic check_counters(int refused, int committed, int markers);
        if (lines_refused != 16'(refused) || lines_committed != 16'(committed) || marker_errors != 16'(markers)) begin
            fail($sformatf("counters refused %0d committed %0d markers %0d, expected %0d %0d %0d",
                           lines_refused, lines_committed, marker_errors, refused, committed, markers));
        end
    endtask

    // Both resets together for the given overlap, pix first by lead ns.
    task automatic both_resets(real overlap, real lead, real tail);
        pix_rst_n = 1'b0;
        #(lead);
        lnk_rst_n = 1'b0;
        #(overlap);
        pix_rst_n = 1'b1;
        #(tail);
        lnk_rst_n = 1'b1;
    endtask

    task automatic pix_reset(int cycles);
        pix_rst_n = 1'b0;
        repeat (cycles) @(posedge pix_clk);
        #1;
        pix_rst_n = 1'b1;
    endtask

    task automatic power_up();
        pix_rst_n = 1'b0;
        lnk_rst_n = 1'b0;
        #700;
        if (wr_ptr !== 2'b00 || rd_ptr !== 2'b00) begin
            fail($sformatf("combined reset left wr_ptr %b rd_ptr %b", wr_ptr, rd_ptr));
        end
        pix_rst_n = 1'b1;
        lnk_rst_n = 1'b1;
        idle_pix(4);
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // Lines with no gap, mirrored and test pattern frames, random gaps, and a
    // shadow change inside a frame that must wait for the next frame.
    task automatic test_back_to_back();
        for (int n = 0; n < 5; n++) begin
            send_line(n == 0, n == 4, MUST);
        end
        shadow_mirror = 1'b1;
        for (int n = 0; n < 4; n++) begin
            send_line(n == 0, n == 3, MUST);
        end
        shadow_mirror       = 1'b0;
        shadow_test_pattern = 1'b1;
        for (int n = 0; n < 3; n++) begin
            send_line(n == 0, n == 2, MUST);
        end
        shadow_mirror       = 1'b1;
        shadow_test_pattern = 1'b1;
        send_line(1'b1, 1'b0, MUST);
        send_line(1'b0, 1'b1, MUST);
        shadow_mirror       = 1'b0;
        shadow_test_pattern = 1'b0;
        for (int n = 0; n < 4; n++) begin
            send_line(n == 0, n == 3, MUST, 20);
        end
        // shadow changes during the frame, the working copy only at pix_sof
        send_line(1'b1, 1'b0, MUST);
        fork
            send_line(1'b0, 1'b1, MUST);
            begin
                repeat (200) @(negedge pix_clk);
                shadow_mirror = 1'b1;
            end
        join
        send_line(1'b1, 1'b1, MUST);
        shadow_mirror = 1'b0;
        idle_pix(3);
        pix_run = 1'b0;
        wait_drained();
        pix_run = 1'b1;
        check_counters(0, 21, 0);
    endtask

    // Lines while no bank is free, then the reader catches up.
    task automatic test_refused();
        reader_enable = 1'b0;
        send_line(1'b1, 1'b0, MUST);
        send_line(1'b0, 1'b0, MUST);
        send_line(1'b0, 1'b0, NEVER);
        send_line(1'b0, 1'b0, NEVER);
        reader_enable = 1'b1;
        send_line(1'b0, 1'b0, NEVER);
        send_line(1'b0, 1'b0, MUST);
        send_line(1'b0, 1'b1, MUST);
        wait_drained();
        check_counters(3, 4, 0);
    endtask

    // Abandoned lines (cut short, wrong pix_eof) followed by a line after a
    // gap: the bank register must stay in step with the pointers.
    task automatic test_abandoned();
        reader_enable = 1'b0;
        send_line(1'b1, 1'b0, MUST);
        send_line(1'b0, 1'b0, NEVER, 0, 100);
        idle_pix(300);
        send_line(1'b0, 1'b0, MUST);
        reader_enable = 1'b1;
        wait_drained();
        reader_enable = 1'b0;
        send_line(1'b0, 1'b0, MUST);
        send_line(1'b0, 1'b1, NEVER, 0, 512, 300);
        idle_pix(300);
        send_line(1'b1, 1'b0, MUST);
        reader_enable = 1'b1;
        wait_drained();
        send_line(1'b0, 1'b0, NEVER, 0, 7);
        send_line(1'b0, 1'b1, MUST, 10);
        wait_drained();
        check_counters(3, 5, 0);
    endtask

    // Stray beats, pix_sof without pix_sol, a long line.
    task automatic test_markers();
        send_line(1'b1, 1'b0, MUST, 0, 512, 511, 3);
        send_line(1'b0, 1'b0, MUST, 0, 512, 511, 0, 40);
        send_line(1'b0, 1'b1, MUST, 5, 512, 511, 2);
        wait_drained();
        check_counters(0, 3, 6);
    endtask

    // A pix reset at every phase around the commit edge of a line: the line
    // arrives whole or not at all, the rest of the frame is refused, and the
    // next frame is written again.
    task automatic test_reset_at_commit();
        for (int step = -40; step <= 40; step++) begin
            int index;
            send_line(1'b1, 1'b0, MUST);
            index = sent.size();
            fork
                send_line(1'b0, 1'b0, MAY);
                begin
                    // from the drive of beat 501 to 100 ns after beat 511
                    @(negedge pix_clk);
                    repeat (501) @(negedge pix_clk);
                    #(2.5 * (step + 40));
                    pix_rst_n = 1'b0;
                    repeat (8) @(posedge pix_clk);
                    #1;
                    pix_rst_n = 1'b1;
                end
            join
            send_line(1'b0, 1'b0, NEVER);
            send_line(1'b0, 1'b1, NEVER);
            send_line(1'b1, 1'b1, MUST);
            wait_drained();
            committed_at_offset[step] = int'(sent[index].arrived);
        end
        begin
            string row;
            row = "";
            for (int step = -40; step <= 40; step++) begin
                row = {row, $sformatf("%0d", committed_at_offset[step])};
                if (step > -40 && committed_at_offset[step] < committed_at_offset[step - 1]) begin
                    fail($sformatf("a later pix reset lost a line that an earlier one kept (step %0d)", step));
                end
            end
            if (committed_at_offset[-40] != 0 || committed_at_offset[40] != 1) begin
                fail("the sweep does not cross the commit edge");
            end
            $display("pix reset from beat 501 in 2.5 ns steps, 1 = line committed: %s", row);
        end
    endtask

    // Both resets overlapping: short overlaps keep the unread line, long ones
    // clear both pointers, and in between it is both or neither.
    task automatic test_clear();
        real overlaps [$] = '{20.0, 60.0, 95.0, 100.0, 120.0, 125.0, 128.0, 131.0, 134.0, 137.0, 140.0,
                              145.0, 150.0, 160.0, 180.0, 200.0, 250.0, 300.0, 400.0, 500.0, 550.0,
                              600.0, 650.0, 1000.0};
        string clear_row;
        clear_row = "";
        foreach (overlaps[k]) begin
            if (k > 0) begin
                clear_row = {clear_row, " "};
            end
            for (int phase = 0; phase < 8; phase++) begin
                bit  cleared;
                real lead;
                lead = 1.1 * phase + 0.7 * k;
                reader_enable = 1'b0;
                send_line(1'b1, 1'b1, MAY);
                idle_pix(10);
                if (wr_ptr == rd_ptr) begin
                    fail("line not committed before the reset");
                end
                fork
                    both_resets(overlaps[k], lead, 3.0 * phase);
                    begin
                        // the write side is never held by a clear once released
                        @(posedge pix_rst_n);
                        repeat (3) @(posedge pix_clk);
                        repeat (60) begin
                            @(posedge pix_clk);
                            if (u_write_unit.clear_busy === 1'b1) begin
                                fail($sformatf("write side cleared after its release, overlap %0.1f ns", overlaps[k]));
                            end
                        end
                    end
                join
                #400;
                cleared = wr_ptr == 2'b00 && rd_ptr == 2'b00;
                if (!cleared && wr_ptr == rd_ptr) begin
                    fail($sformatf("pointers equal but not cleared after %0.1f ns", overlaps[k]));
                end
                if (overlaps[k] < 100.0 && cleared) begin
                    fail($sformatf("overlap of %0.1f ns cleared the buffer", overlaps[k]));
                end
                if (overlaps[k] >= 600.0 && !cleared) begin
                    fail($sformatf("overlap of %0.1f ns did not clear the buffer", overlaps[k]));
                end
                clear_row = {clear_row, cleared ? "C" : "-"};
                if (cleared) begin
                    sent[sent.size() - 1].outcome = NEVER;
                end else begin
                    sent[sent.size() - 1].outcome = MUST;
                end
                reader_enable = 1'b1;
                wait_drained();
                send_line(1'b1, 1'b1, MUST);
                wait_drained();
                if (wr_ptr != rd_ptr) begin
                    fail("pointers differ after the reader drained");
                end
            end
        end
        $display("overlaps 20..1000 ns, eight phases each, C = cleared: %s", clear_row);
    endtask

    // Stop acknowledge: waits for committed lines, survives a lnk reset, and
    // falls within 3 edges of the request.
    task automatic test_stop();
        reader_enable = 1'b0;
        send_line(1'b1, 1'b0, MUST);
        send_line(1'b0, 1'b1, MUST);
        idle_pix(1);
        stop_req = 1'b1;
        #300;
        if (stop_ack) begin
            fail("stop acknowledged with lines in the buffer");
        end
        reader_enable = 1'b1;
        // lnk reset while a line is in flight; the line is read again
        #2000;
        lnk_rst_n = 1'b0;
        #100;
        if (stop_ack) begin
            fail("stop acknowledged during a lnk reset with lines in the buffer");
        end
        lnk_rst_n = 1'b1;
        wait_drained();
        #100;
        if (!stop_ack) begin
            fail("stop not acknowledged after the buffer drained");
        end
        lnk_rst_n = 1'b0;
        #200;
        if (!stop_ack) begin
            fail("lnk reset dropped the stop acknowledge");
        end
        lnk_rst_n = 1'b1;
        #100;
        @(posedge lnk_clk);
        #1;
        stop_req = 1'b0;
        repeat (3) @(posedge lnk_clk);
        #0.1;
        if (stop_ack) begin
            fail("stop acknowledge still high 3 edges after the request fell");
        end
        send_line(1'b1, 1'b1, MUST);
        wait_drained();
    endtask

    // A pix_sof line sampled on the first or second edge after pix_rst_n
    // rises is dropped with the rest of its frame, one on the third is taken.
    task automatic test_first_edges();
        for (int edge_number = 1; edge_number <= 3; edge_number++) begin
            send_line(1'b1, 1'b0, MUST);
            idle_pix(1);
            pix_reset(8);
            idle_pix(edge_number - 1);
            send_line(1'b1, 1'b0, edge_number == 3 ? MUST : NEVER);
            send_line(1'b0, 1'b1, edge_number == 3 ? MUST : NEVER);
            wait_drained();
            check_counters(edge_number == 3 ? 0 : 1, edge_number == 3 ? 2 : 0, 0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    string test;

    initial begin
        if (!$value$plusargs("test=%s", test)) begin
            test = "back_to_back";
        end
        // Flops start unknown, so nothing is judged before the power-up clear.
        $assertoff;
        power_up();
        $asserton;
        checking = 1'b1;
        case (test)
            "back_to_back":    test_back_to_back();
            "refused":         test_refused();
            "abandoned":       test_abandoned();
            "markers":         test_markers();
            "reset_at_commit": test_reset_at_commit();
            "clear":           test_clear();
            "stop":            test_stop();
            "first_edges":     test_first_edges();
            "power_up":        ;
            default:           fail({"unknown test ", test});
        endcase
        wait_drained();
        check_all_arrived();
        if (errors == 0) begin
            $display("PASS %s: %0d lines received", test, received);
        end else begin
            $fatal(1, "FAIL %s: %0d errors", test, errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "FAIL watchdog");
    end

endmodule
