// ----------------------------------------------------------------------------
// crc16_parallel_tb.sv    CRC-16 matrix against check value and serial
// ----------------------------------------------------------------------------

module crc16_parallel_tb;

    logic [15:0] check_next;
    logic [15:0] state;
    logic [47:0] data;
    logic [15:0] next;
    int          errors = 0;

    crc16_parallel #(.BYTES (9)) u_check (
        .state (16'hFFFF),
        .data  ("123456789"),
        .next  (check_next)
    );

    crc16_parallel #(.BYTES (6)) dut (
        .state (state),
        .data  (data),
        .next  (next)
    );

    function automatic logic [15:0] serial(logic [15:0] crc, logic [47:0] bytes);
        for (int i = 47; i >= 0; i--) begin
            logic feedback;
            feedback = crc[15] ^ bytes[i];
            crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        return crc;
    endfunction

    initial begin
        #1;
        if (check_next !== 16'h29B1) begin
            $error("check value %04h, expected 29b1", check_next);
            errors++;
        end

        for (int n = 0; n < 2000; n++) begin
            state = (n % 2 == 0) ? 16'hFFFF : 16'($urandom);
            data  = {16'($urandom), 32'($urandom)};
            #1;
            if (next !== serial(state, data)) begin
                $error("state %04h data %012h: %04h, expected %04h", state, data, next, serial(state, data));
                errors++;
            end
        end

        if (errors == 0) begin
            $display("crc16_parallel_tb PASS");
        end else begin
            $fatal(1, "crc16_parallel_tb FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
