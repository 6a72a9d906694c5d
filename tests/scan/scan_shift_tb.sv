// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int    CHAINS     = 8;
    localparam int    WINDOW     = 64;
    localparam int    MAX_CYCLES = 4096;
    localparam real   PERIOD     = 40.0;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic                 scan_clk = 1'b0;
    logic [CHAINS-1:0]    scan_in  = '0;
    wire  [CHAINS-1:0]    scan_out;
    wire  [159:0]         lane_word;
    wire  [7:0]           ring_out_data;
    wire                  ring_out_valid;
    wire                  lnk_stop_ack;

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
        .lane_word      (lane_word),
        .lnk_stop_req   (1'b0),
        .lnk_stop_ack   (lnk_stop_ack),
        .ring_clk       (1'b0),
        .ring_rst_n     (1'b1),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_clk       (scan_clk),
        .scan_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(PERIOD / 2) scan_clk = ~scan_clk;

    // ------------------------------------------------------------------------
    // Chain lengths
    // ------------------------------------------------------------------------

    int length [CHAINS];
    int cycles;

    initial begin
        cycles = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
                $fatal(1, "no length for chain %0d (+length%0d=N)", c, c);
            end
            if (length[c] + WINDOW > cycles) begin
                cycles = length[c] + WINDOW;
            end
        end
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "chains longer than %0d flops", MAX_CYCLES - WINDOW);
        end
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    // Each chain gets its own maximal-length 16-bit sequence. A window of
    // 16 or more bits of it matches itself at one offset only, so any
    // other chain length than the expected one fails the compare.
    logic [15:0] lfsr [CHAINS];
    logic        sent [CHAINS][MAX_CYCLES];
    logic        seen [CHAINS][MAX_CYCLES];

    function automatic logic [15:0] step(logic [15:0] value);
        return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    endfunction

    int passed;
    int failed;

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            lfsr[c] = 16'hACE1 ^ (16'h1111 * (c + 1));
        end
        #1;

        for (int k = 0; k < cycles; k++) begin
            @(negedge scan_clk);
            for (int c = 0; c < CHAINS; c++) begin
                seen[c][k] = scan_out[c];
                sent[c][k] = lfsr[c][0];
                scan_in[c] = lfsr[c][0];
                lfsr[c]    = step(lfsr[c]);
            end
        end

        // --------------------------------------------------------------------
        // Compare
        // --------------------------------------------------------------------

        passed = 0;
        failed = 0;
        for (int c = 0; c < CHAINS; c++) begin
            int errors;
            int unknown;
            int delay;
            errors  = 0;
            unknown = 0;
            for (int k = length[c]; k < cycles; k++) begin
                if ($isunknown(seen[c][k])) begin
                    unknown++;
                end else if (seen[c][k] !== sent[c][k - length[c]]) begin
                    errors++;
                end
            end
            if (errors == 0 && unknown == 0) begin
                passed++;
                $display("chain %0d  %4d flops  pass", c, length[c]);
            end else begin
                failed++;
                delay = measured_delay(c);
                $display("chain %0d  %4d flops  FAIL  %0d of %0d bits wrong, %0d unknown, %s",
                         c, length[c], errors, cycles - length[c], unknown,
                         delay < 0 ? "no delay fits" : $sformatf("comes out after %0d", delay));
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("scan shift failed on %0d chains", failed);
        end
        $finish;
    end

    // Delay at which the output stream matches the input, for the report
    function automatic int measured_delay(int c);
        for (int d = 0; d + WINDOW <= cycles; d++) begin
            bit fits = 1'b1;
            for (int k = cycles - WINDOW; k < cycles; k++) begin
                if (seen[c][k] !== sent[c][k - d]) begin
                    fits = 1'b0;
                    break;
                end
            end
            if (fits) begin
                return d;
            end
        end
        return -1;
    endfunction

endmodule
