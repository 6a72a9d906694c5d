// ----------------------------------------------------------------------------
// crc32_parallel_tb.sv    CRC-32 matrix against check value and serial
// ----------------------------------------------------------------------------

module crc32_parallel_tb;

    // "123456789" with '1' in the low byte, the first one sent
    localparam logic [71:0] CHECK_TEXT = 72'h39_38_37_36_35_34_33_32_31;

    logic [31:0] check_next;
    logic [31:0] state;
    logic [95:0] data;
    logic [31:0] next;
    int          errors = 0;

    crc32_parallel #(.BYTES (9)) u_check (
        .state (32'hFFFFFFFF),
        .data  (CHECK_TEXT),
        .next  (check_next)
    );

    crc32_parallel #(.BYTES (12)) dut (
        .state (state),
        .data  (data),
        .next  (next)
    );

    function automatic logic [31:0] serial(logic [31:0] crc, logic [95:0] bytes, int count);
        for (int i = 0; i < 8 * count; i++) begin
            logic feedback;
            feedback = crc[0] ^ bytes[i];
            crc      = {1'b0, crc[31:1]} ^ (feedback ? 32'hEDB88320 : 32'h0);
        end
        return crc;
    endfunction

    initial begin
        logic [31:0] running;
        logic [95:0] bytes;

        #1;
        if (~check_next !== 32'hCBF43926) begin
            $error("check value %08h, expected cbf43926", ~check_next);
            errors++;
        end

        // twelve-byte words in a chain
        running = 32'hFFFFFFFF;
        for (int n = 0; n < 1000; n++) begin
            bytes = {32'($urandom), 32'($urandom), 32'($urandom)};
            state = running;
            data  = bytes;
            #1;
            running = serial(running, bytes, 12);
            if (next !== running) begin
                $error("word %0d: %08h, expected %08h", n, next, running);
                errors++;
                running = next;
            end
        end

        // ten-byte words behind two zero bytes with the register folded in
        running = 32'hFFFFFFFF;
        for (int n = 0; n < 1000; n++) begin
            bytes = {16'h0, 16'($urandom), 32'($urandom), 32'($urandom)};
            state = 32'h0;
            data  = {bytes[79:0] ^ {48'h0, running}, 16'h0};
            #1;
            running = serial(running, bytes, 10);
            if (next !== running) begin
                $error("short word %0d: %08h, expected %08h", n, next, running);
                errors++;
                running = next;
            end
        end

        if (errors == 0) begin
            $display("crc32_parallel_tb PASS");
        end else begin
            $fatal(1, "crc32_parallel_tb FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
