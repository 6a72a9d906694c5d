// ----------------------------------------------------------------------------
// rs_encoder_tb.sv    RS encoder against a software division
// ----------------------------------------------------------------------------

module rs_encoder_tb;

    import rs_encoder_reference::*;

    logic        clk = 1'b0;
    logic        load;
    logic        restart;
    logic [7:0]  data;
    logic [47:0] remainder;
    logic [47:0] updated;
    int          errors  = 0;
    int          checked = 0;

    rs_encoder dut (
        .clk       (clk),
        .scan_en   (1'b0),
        .load      (load),
        .restart   (restart),
        .data      (data),
        .remainder (remainder),
        .updated   (updated)
    );

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // One codeword through the encoder, with random gaps
    // ------------------------------------------------------------------------

    task automatic run_block(int length);
        int message [$];
        int parity [6];
        int codeword [$];
        for (int i = 0; i < length; i++) begin
            message.push_back($urandom_range(0, 255));
        end
        divide(message, parity);

        // drive on the falling edge, away from the register's edge
        for (int i = 0; i < length; i++) begin
            while ($urandom_range(0, 3) == 0) begin
                @(negedge clk);
                load    = 1'b0;
                restart = 1'($urandom);
                data    = 8'($urandom);
            end
            @(negedge clk);
            load    = 1'b1;
            restart = (i == 0);
            data    = 8'(message[i]);
        end
        @(negedge clk);
        load = 1'b0;

        codeword = message;
        for (int i = 5; i >= 0; i--) begin
            codeword.push_back(int'(remainder[8*i +: 8]));
            if (int'(remainder[8*i +: 8]) != parity[i]) begin
                $error("length %0d: r%0d %02h, expected %02h", length, i, remainder[8*i +: 8], parity[i]);
                errors++;
            end
        end
        checked++;
        for (int r = 0; r < 6; r++) begin
            if (syndrome(codeword, r) != 0) begin
                $error("length %0d: syndrome %0d is %02h", length, r, syndrome(codeword, r));
                errors++;
            end
        end
    endtask

    initial begin
        build_field();
        load    = 1'b0;
        restart = 1'b0;
        data    = '0;
        @(posedge clk);

        for (int n = 0; n < 300; n++) begin
            run_block((n % 3 == 0) ? 32 : $urandom_range(1, 32));
        end

        if (errors == 0 && checked == 300) begin
            $display("rs_encoder_tb PASS, %0d codewords", checked);
        end else begin
            $fatal(1, "rs_encoder_tb FAIL, %0d errors in %0d codewords", errors, checked);
        end
        $finish;
    end

endmodule
