// ----------------------------------------------------------------------------
// line_buffer_1k_tb.sv    Line buffer in three 1024x32 SRAMs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module line_buffer_1k_tb;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Both clocks rise first at the same instant, so that at periods with a
    // common multiple (10 and 20 ns) a read edge falls on a write edge.
    real  pix_period = 10.0;
    real  lnk_period = 8.6957;
    logic pix_clk = 1'b0;
    logic lnk_clk = 1'b0;

    initial begin
        void'($value$plusargs("pix_period_ns=%f", pix_period));
        void'($value$plusargs("lnk_period_ns=%f", lnk_period));
        fork
            begin
                #(pix_period);
                forever begin
                    pix_clk = 1'b1;
                    #(pix_period / 2.0);
                    pix_clk = 1'b0;
                    #(pix_period / 2.0);
                end
            end
            begin
                #(pix_period);
                forever begin
                    lnk_clk = 1'b1;
                    #(lnk_period / 2.0);
                    lnk_clk = 1'b0;
                    #(lnk_period / 2.0);
                end
            end
        join_none
    end

    // ------------------------------------------------------------------------
    // Buffer
    // ------------------------------------------------------------------------

    logic [1:0]  write_enable  = 2'b00;
    logic [8:0]  write_address = '0;
    logic [95:0] write_data    = '0;
    logic [1:0]  read_enable   = 2'b00;
    logic [8:0]  read_address  = '0;
    logic [95:0] capture_bank0;
    logic [95:0] capture_bank1;

    line_buffer u_buffer (
        .write_clk     (pix_clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (lnk_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .capture_bank0 (capture_bank0),
        .capture_bank1 (capture_bank1)
    );

    // macro row r of the three slices, slice k in bits [32k+31:32k]
    function automatic logic [95:0] macro_row(int row);
        return {u_buffer.u_slice2.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[row],
                u_buffer.u_slice1.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[row],
                u_buffer.u_slice0.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[row]};
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    string checks [7] = '{"fill", "boundary", "same_offset", "ping_pong", "clear", "write_edge", "captures"};
    string check = "fill";
    int    faults [string];
    int    compared [string];

    function automatic void fail(string message);
        faults[check]++;
        if (faults[check] <= 10) begin
            $display("FAIL %0t [%s]: %s", $time, check, message);
        end
    endfunction

    function automatic logic [95:0] pattern(int uid, int address);
        logic [95:0] word;
        for (int k = 0; k < 3; k++) begin
            word[32*k +: 32] = 32'(uid * 32'h9e3779b1) ^ 32'(address * 32'h85ebca6b) ^ 32'((k + 1) * 32'hc2b2ae35)
                               ^ 32'(address << (9 + 7 * k));
        end
        return word;
    endfunction

    // Reference of both banks. Word a of bank b is macro row 512b + a.
    logic [95:0] model [2][512];

    function automatic void check_row(int bank, int address);
        logic [95:0] found;
        found = macro_row(512 * bank + address);
        compared[check]++;
        if (found !== model[bank][address]) begin
            fail($sformatf("macro row %0d holds %h, bank %0d word %0d is %h", 512 * bank + address, found, bank,
                           address, model[bank][address]));
        end
    endfunction

    function automatic void check_all_rows();
        for (int bank = 0; bank < 2; bank++) begin
            for (int address = 0; address < 512; address++) begin
                check_row(bank, address);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------

    // Inputs change on the falling edge and hold while no word is written,
    // as the write unit's registers on the gated clock do. With drive_on_rise
    // they change a tenth of a period after the rising edge instead, the way
    // those registers launch them.
    typedef struct {
        bit          bank;
        logic [8:0]  address;
        logic [95:0] data;
    } write_t;

    write_t writes [$];
    int     writes_taken = 0;
    bit     drive_on_rise = 1'b0;

    task automatic present_write();
        if (writes.size() != 0) begin
            write_t next;
            next          = writes.pop_front();
            write_enable  = next.bank ? 2'b10 : 2'b01;
            write_address = next.address;
            write_data    = next.data;
            writes_taken++;
        end else begin
            write_enable = 2'b00;
        end
    endtask

    always @(negedge pix_clk) begin
        if (!drive_on_rise) begin
            present_write();
        end
    end

    always @(posedge pix_clk) begin
        if (drive_on_rise) begin
            #(pix_period / 10.0);
            present_write();
        end
    end

    always @(posedge pix_clk) begin
        if (write_enable[0]) begin
            model[0][write_address] = write_data;
        end
        if (write_enable[1]) begin
            model[1][write_address] = write_data;
        end
    end

    // Write edge. A word presented after rising edge k must reach its macro
    // row in all three slices at edge k+1, so the row is compared with the
    // model a quarter period after the falling edge between (still the old
    // word) and a quarter period after edge k+1 (the new one).
    always @(negedge pix_clk) begin
        if (drive_on_rise && write_enable != 2'b00) begin
            bit         bank;
            logic [8:0] address;
            bank    = write_enable[1];
            address = write_address;
            #(pix_period / 4.0);
            check_row(bank, address);
        end
    end

    always @(posedge pix_clk) begin
        if (drive_on_rise && write_enable != 2'b00) begin
            bit         bank;
            logic [8:0] address;
            bank    = write_enable[1];
            address = write_address;
            #(pix_period / 4.0);
            check_row(bank, address);
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // A word read on edge r is in the capture registers from edge r+1 and is
    // compared on the falling edge after it.
    typedef struct {
        bit          valid;
        bit          bank;
        logic [8:0]  address;
        logic [95:0] expected;
        bit          during_write;
        bit          on_edge;
        realtime     at;
    } read_t;

    read_t reads [$];
    read_t stage_read;
    read_t stage_capture;
    int    reads_during_write = 0;
    int    reads_on_write_edge = 0;
    bit    captures_loaded = 1'b0;
    realtime pix_edge = 0.0;

    // a write edge at the instant of a read edge, whichever runs first
    always @(posedge pix_clk) begin
        pix_edge = $realtime;
        if (stage_read.valid && stage_read.at == pix_edge) begin
            stage_read.on_edge = 1'b1;
        end
    end

    always @(posedge lnk_clk) begin
        stage_capture = stage_read;
        stage_read.valid = 1'b0;
        if (read_enable != 2'b00) begin
            stage_read.valid        = 1'b1;
            stage_read.bank         = read_enable[1];
            stage_read.address      = read_address;
            stage_read.expected     = model[read_enable[1]][read_address];
            stage_read.during_write = write_enable == {read_enable[0], read_enable[1]} && write_address == read_address;
            stage_read.on_edge      = $realtime == pix_edge;
            stage_read.at           = $realtime;
        end
    end

    always @(negedge lnk_clk) begin
        if (stage_capture.valid) begin
            logic [95:0] found;
            found = stage_capture.bank ? capture_bank1 : capture_bank0;
            compared[check]++;
            if (found !== stage_capture.expected) begin
                fail($sformatf("bank %0d word %0d read %h, expected %h", stage_capture.bank, stage_capture.address,
                               found, stage_capture.expected));
            end
            if (stage_capture.during_write) begin
                reads_during_write++;
                reads_on_write_edge += int'(stage_capture.on_edge);
            end
            captures_loaded = 1'b1;
        end

        // one register set serves both banks
        if (captures_loaded) begin
            string current;
            current = check;
            check   = "captures";
            compared[check]++;
            if (capture_bank0 !== capture_bank1) begin
                fail($sformatf("capture_bank0 %h, capture_bank1 %h", capture_bank0, capture_bank1));
            end
            check = current;
        end

        if (reads.size() != 0) begin
            read_t next;
            next         = reads.pop_front();
            read_enable  = next.bank ? 2'b10 : 2'b01;
            read_address = next.address;
        end else begin
            read_enable = 2'b00;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int uid_count = 1;

    // beat t of a line is written at its group, mirrored 511 - group
    function automatic int beat_address(int beat, bit mirror);
        int group;
        group = 256 * (beat % 2) + beat / 2;
        return mirror ? 511 - group : group;
    endfunction

    task automatic push_line(bit bank, bit mirror);
        int uid;
        uid = uid_count++;
        for (int beat = 0; beat < 512; beat++) begin
            writes.push_back('{bank, 9'(beat_address(beat, mirror)), pattern(uid, beat)});
        end
    endtask

    task automatic push_reads(bit bank);
        for (int address = 0; address < 512; address++) begin
            reads.push_back('{1'b1, bank, 9'(address), '0, 1'b0, 1'b0, 0.0});
        end
    endtask

    task automatic settle();
        while (writes.size() != 0) @(negedge pix_clk);
        repeat (2) @(negedge pix_clk);
        while (reads.size() != 0) @(negedge lnk_clk);
        repeat (3) @(negedge lnk_clk);
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // Every word of both banks through the ports and in its macro row.
    task automatic test_fill();
        check = "fill";
        for (int bank = 0; bank < 2; bank++) begin
            int uid;
            uid = uid_count++;
            for (int address = 0; address < 512; address++) begin
                writes.push_back('{bank[0], 9'(address), pattern(uid, address)});
            end
        end
        settle();
        push_reads(1'b0);
        push_reads(1'b1);
        settle();
        check_all_rows();
    endtask

    // Words 0 and 511 of each bank, macro rows 0, 511, 512 and 1023, with
    // their neighbours left as they were.
    task automatic test_boundary();
        int addresses [4] = '{0, 1, 510, 511};
        int uid;
        check = "boundary";
        uid = uid_count++;
        for (int bank = 0; bank < 2; bank++) begin
            writes.push_back('{bank[0], 9'd0, pattern(uid, 1024 + 512 * bank)});
            writes.push_back('{bank[0], 9'd511, pattern(uid, 1024 + 512 * bank + 511)});
        end
        settle();
        for (int bank = 0; bank < 2; bank++) begin
            foreach (addresses[i]) begin
                reads.push_back('{1'b1, bank[0], 9'(addresses[i]), '0, 1'b0, 1'b0, 0.0});
                check_row(bank, addresses[i]);
            end
        end
        settle();
    endtask

    // A read of bank r at offset a held over a write of the other bank at the
    // same offset, so that reads fall inside write cycles.
    task automatic test_same_offset();
        int offsets [6] = '{0, 1, 255, 256, 510, 511};
        check = "same_offset";
        foreach (offsets[i]) begin
            for (int write_bank = 0; write_bank < 2; write_bank++) begin
                real window;
                int  uid;
                int  during;
                int  write_count;
                int  read_count;
                during      = reads_during_write;
                window      = 6.0 * (pix_period > lnk_period ? pix_period : lnk_period);
                write_count = $rtoi(window / pix_period) + 2;
                read_count  = $rtoi(window / lnk_period);
                uid         = uid_count++;
                @(posedge pix_clk);
                for (int n = 0; n < write_count; n++) begin
                    writes.push_back('{write_bank[0], 9'(offsets[i]), pattern(uid + n, offsets[i])});
                end
                uid_count += write_count;
                for (int n = 0; n < read_count; n++) begin
                    reads.push_back('{1'b1, ~write_bank[0], 9'(offsets[i]), '0, 1'b0, 1'b0, 0.0});
                end
                settle();
                check_row(0, offsets[i]);
                check_row(1, offsets[i]);
                reads.push_back('{1'b1, write_bank[0], 9'(offsets[i]), '0, 1'b0, 1'b0, 0.0});
                settle();
                if (reads_during_write == during) begin
                    fail($sformatf("no read of offset %0d came inside a write of bank %0d", offsets[i], write_bank));
                end
            end
        end
    endtask

    // Ping-pong: line n written into bank n mod 2 in beat order while line
    // n - 1 is read from the other bank.
    task automatic test_ping_pong();
        check = "ping_pong";
        push_line(1'b0, 1'b0);
        settle();
        for (int line = 1; line <= 6; line++) begin
            push_line(line[0], line % 3 == 2);
            push_reads(~line[0]);
            settle();
        end
        push_reads(1'b0);
        settle();
        check_all_rows();
    endtask

    // A combined reset cuts the line being written and the packet being
    // read. The write unit's enables drop on the edge that samples its reset
    // and its address and data hold, the clear takes no beat, and afterwards
    // both pointers start again at bank 0.
    task automatic test_clear(bit cut_bank, int cut_beat);
        int   start;
        real  hold;
        check = "clear";
        start = writes_taken;
        push_line(cut_bank, 1'b0);
        push_reads(~cut_bank);
        while (writes_taken < start + cut_beat) @(posedge pix_clk);
        writes.delete();
        reads.delete();

        // clear inside the combined reset, no port active
        hold = 600.0;
        if (16.0 * lnk_period > hold) hold = 16.0 * lnk_period;
        if (16.0 * pix_period > hold) hold = 16.0 * pix_period;
        #(hold);
        if (write_enable != 2'b00 || read_enable != 2'b00) begin
            fail($sformatf("port active through the clear, write %b read %b", write_enable, read_enable));
        end
        check_all_rows();

        push_line(1'b0, 1'b0);
        settle();
        push_line(1'b1, 1'b1);
        push_reads(1'b0);
        settle();
        push_reads(1'b1);
        settle();
        check_all_rows();
    endtask

    // Both banks written with the inputs launched from the rising edge, one
    // read from the other bank meanwhile. Every word is checked in its macro
    // row on either side of the edge that writes it.
    task automatic test_write_edge();
        check = "write_edge";
        drive_on_rise = 1'b1;
        push_line(1'b0, 1'b0);
        settle();
        push_line(1'b1, 1'b1);
        push_reads(1'b0);
        settle();
        push_reads(1'b1);
        settle();
        check_all_rows();
        drive_on_rise = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        int failed;
        foreach (checks[i]) begin
            faults[checks[i]]   = 0;
            compared[checks[i]] = 0;
        end
        $display("line_buffer_1k_tb: pix_clk %0.4f ns, lnk_clk %0.4f ns", pix_period, lnk_period);
        repeat (2) @(negedge pix_clk);
        test_fill();
        test_boundary();
        test_same_offset();
        test_ping_pong();
        test_clear(1'b1, 511);
        test_clear(1'b0, 257);
        test_clear(1'b1, 1);
        test_write_edge();

        failed = 0;
        foreach (checks[i]) begin
            if (compared[checks[i]] == 0) begin
                check = checks[i];
                fail("nothing compared");
            end
            $display("check %-11s %6d compared, %0d faults", checks[i], compared[checks[i]], faults[checks[i]]);
            failed += int'(faults[checks[i]] != 0);
        end
        $display("reads at the offset that the other bank wrote in the same cycle: %0d, on the write edge: %0d",
                 reads_during_write, reads_on_write_edge);
        if (failed == 0) begin
            $display("line_buffer_1k_tb PASS");
        end else begin
            $fatal(1, "line_buffer_1k_tb FAIL, %0d of %0d checks", failed, $size(checks));
        end
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "line_buffer_1k_tb watchdog");
    end

endmodule
