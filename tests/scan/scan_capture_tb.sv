// ----------------------------------------------------------------------------
// scan_capture_tb.sv    Differential scan capture of two netlist copies
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_capture_tb;

    localparam int  CHAINS     = 8;
    localparam int  MAX_CYCLES = 4096;
    localparam real PERIOD     = 40.0;
    localparam int  INVERTED   = 0;
    localparam int  PLAIN      = 1;

    // Register kinds, one hex digit a chain
    localparam logic [3:0] NONE            = 4'd0;
    localparam logic [3:0] UNCHANGED       = 4'd1;
    localparam logic [3:0] COMPLEMENT      = 4'd2;
    localparam logic [3:0] SRAM_FED        = 4'd3;
    localparam logic [3:0] INVERT_REGISTER = 4'd4;

    // ------------------------------------------------------------------------
    // Design copies
    // ------------------------------------------------------------------------

    logic              scan_clk = 1'b0;
    logic              scan_en  = 1'b1;
    logic [CHAINS-1:0] scan_in  [2];
    wire  [CHAINS-1:0] scan_out [2];

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        /* verilator lint_off PINCONNECTEMPTY */
        slvsec_tx dut (
            .pix_clk        (1'b0),
            .pix_rst_n      (1'b1),
            .pix_data       (96'd0),
            .pix_valid      (1'b0),
            .pix_sol        (1'b0),
            .pix_sof        (1'b0),
            .pix_eof        (1'b0),
            .lnk_clk        (1'b0),
            .lnk_rst_n      (1'b1),
            .lane_word      (),
            .lnk_stop_req   (1'b0),
            .lnk_stop_ack   (),
            .ring_clk       (1'b0),
            .ring_rst_n     (1'b1),
            .ring_in_data   (8'd0),
            .ring_in_valid  (1'b0),
            .ring_out_data  (),
            .ring_out_valid (),
            .scan_clk       (scan_clk),
            .scan_mode      (1'b1),
            .scan_en        (scan_en),
            .scan_in        (scan_in[copy]),
            .scan_out       (scan_out[copy])
        );
        /* verilator lint_on PINCONNECTEMPTY */
    end

    always #(PERIOD / 2) scan_clk = ~scan_clk;

    // ------------------------------------------------------------------------
    // Stream and kind files
    // ------------------------------------------------------------------------

    logic [CHAINS-1:0]   stream_inverted [MAX_CYCLES];
    logic [CHAINS-1:0]   stream_plain    [MAX_CYCLES];
    logic [4*CHAINS-1:0] kinds           [MAX_CYCLES];
    logic [CHAINS-1:0]   seen            [2][MAX_CYCLES];
    int                  cycles;
    string               dump_name;

    task automatic load();
        string name;
        if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
            $fatal(1, "no cycle count from 1 to %0d (+cycles=N)", MAX_CYCLES);
        end
        if (!$value$plusargs("inverted=%s", name)) $fatal(1, "no stream file (+inverted=FILE)");
        $readmemb(name, stream_inverted, 0, cycles - 1);
        if (!$value$plusargs("plain=%s", name)) $fatal(1, "no stream file (+plain=FILE)");
        $readmemb(name, stream_plain, 0, cycles - 1);
        if (!$value$plusargs("kinds=%s", name)) $fatal(1, "no kind file (+kinds=FILE)");
        $readmemh(name, kinds, 0, cycles - 1);
        if (!$value$plusargs("dump=%s", dump_name)) $fatal(1, "no dump file (+dump=FILE)");
        for (int k = 0; k < cycles; k++) begin
            if ($isunknown({stream_inverted[k], stream_plain[k], kinds[k]})) begin
                $fatal(1, "stream or kind file ends before line %0d", k + 1);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Shift in, capture, shift out
    // ------------------------------------------------------------------------

    initial begin
        scan_in[INVERTED] = '0;
        scan_in[PLAIN]    = '0;
        load();

        for (int k = 0; k < cycles; k++) begin
            @(negedge scan_clk);
            scan_in[INVERTED] = stream_inverted[k];
            scan_in[PLAIN]    = stream_plain[k];
        end

        // one edge with the functional inputs
        @(negedge scan_clk);
        scan_en           = 1'b0;
        scan_in[INVERTED] = '0;
        scan_in[PLAIN]    = '0;
        @(negedge scan_clk);
        scan_en = 1'b1;

        for (int k = 0; k < cycles; k++) begin
            if (k > 0) begin
                @(negedge scan_clk);
            end
            seen[INVERTED][k] = scan_out[INVERTED];
            seen[PLAIN][k]    = scan_out[PLAIN];
        end

        compare();
        $finish;
    end

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    task automatic compare();
        int passed;
        int failed;
        int fd;

        passed = 0;
        failed = 0;
        for (int c = 0; c < CHAINS; c++) begin
            int flops;
            int unchanged;
            int complemented;
            int left_out;
            int polarity;
            int wrong;
            int unknown;
            flops        = 0;
            unchanged    = 0;
            complemented = 0;
            left_out     = 0;
            polarity     = 0;
            wrong        = 0;
            unknown      = 0;
            for (int k = 0; k < cycles; k++) begin
                logic [3:0] kind;
                logic       one;
                logic       zero;
                kind = kinds[k][4*c +: 4];
                one  = seen[INVERTED][k][c];
                zero = seen[PLAIN][k][c];
                if (kind != NONE) begin
                    flops++;
                end
                case (kind)
                    NONE: ;
                    UNCHANGED: begin
                        if ($isunknown({one, zero})) unknown++;
                        else if (one !== zero)       wrong++;
                        else                         unchanged++;
                    end
                    COMPLEMENT: begin
                        if ($isunknown({one, zero})) unknown++;
                        else if (one === zero)       wrong++;
                        else                         complemented++;
                    end
                    SRAM_FED: begin
                        if ($isunknown({one, zero})) left_out++;
                        else if (one !== zero)       wrong++;
                        else                         unchanged++;
                    end
                    INVERT_REGISTER: begin
                        if ($isunknown({one, zero})) unknown++;
                        else                         polarity++;
                    end
                    default: $fatal(1, "kind %0d at chain %0d line %0d", kind, c, k + 1);
                endcase
            end
            if (wrong == 0 && unknown == 0) begin
                passed++;
                $display("chain %0d  %4d flops  pass  %0d unchanged, %0d complemented, %0d polarity, %0d SRAM-fed unknown",
                         c, flops, unchanged, complemented, polarity, left_out);
            end else begin
                failed++;
                $display("chain %0d  %4d flops  FAIL  %0d wrong, %0d unknown, %0d unchanged, %0d complemented",
                         c, flops, wrong, unknown, unchanged, complemented);
            end
        end

        fd = $fopen(dump_name, "w");
        if (fd == 0) begin
            $fatal(1, "can't write %s", dump_name);
        end
        for (int k = 0; k < cycles; k++) begin
            $fwrite(fd, "%b %b\n", seen[INVERTED][k], seen[PLAIN][k]);
        end
        $fclose(fd);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("scan capture failed on %0d chains", failed);
        end
    endtask

endmodule
