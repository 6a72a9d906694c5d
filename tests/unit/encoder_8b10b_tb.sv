// ----------------------------------------------------------------------------
// encoder_8b10b_tb.sv    8b/10b encoder against the code tables
// ----------------------------------------------------------------------------

module encoder_8b10b_tb;

    import slvsec_pkg::*;
    import encoder_8b10b_reference::*;

    symbol_t    symbol;
    logic       rd_in;
    logic [9:0] code;
    logic       rd_out;
    int         errors = 0;

    encoder_8b10b dut (
        .symbol (symbol),
        .rd_in  (rd_in),
        .code   (code),
        .rd_out (rd_out)
    );

    task automatic apply(logic k, logic [7:0] data, logic rd);
        symbol = {k, data};
        rd_in  = rd;
        #1;
    endtask

    // ------------------------------------------------------------------------
    // Stream checks
    // ------------------------------------------------------------------------

    logic [9:0] stream [$];
    bit         comma_here [$];

    task automatic check_stream();
        int run = 0;
        logic previous = 1'bx;
        bit bits [$];
        foreach (stream[s]) begin
            for (int i = 0; i < 10; i++) begin
                bits.push_back(stream[s][i]);
            end
        end
        foreach (bits[i]) begin
            run = (bits[i] === previous) ? run + 1 : 1;
            previous = bits[i];
            if (run > 5) begin
                $error("run of %0d at bit %0d", run, i);
                errors++;
                break;
            end
        end
        // commas only inside K28.5, at its own boundary
        for (int i = 0; i + 7 <= bits.size(); i++) begin
            logic [6:0] window;
            for (int b = 0; b < 7; b++) begin
                window[b] = bits[i+b];
            end
            if (window == 7'b1111100 || window == 7'b0000011) begin
                if (i % 10 != 0 || !comma_here[i/10]) begin
                    $error("comma at bit %0d", i);
                    errors++;
                end
            end
        end
    endtask

    initial begin
        logic [10:0] expected;
        logic [9:0]  seen [logic [9:0]];
        logic        rd;

        // every data byte from both disparities
        for (int d = 0; d < 256; d++) begin
            for (int r = 0; r < 2; r++) begin
                apply(1'b0, 8'(d), r[0]);
                expected = encode(1'b0, 8'(d), r[0]);
                if ({rd_out, code} !== expected) begin
                    $error("D%0d.%0d rd%0d: got %b/%b, expected %b/%b", d % 32, d / 32, r,
                           code, rd_out, expected[9:0], expected[10]);
                    errors++;
                end
                if (!(ones(code) == 5 || ones(code) == (r ? 4 : 6))) begin
                    $error("D%0d rd%0d: %0d ones", d, r, ones(code));
                    errors++;
                end
                if (rd_out != (ones(code) == 5 ? r[0] : !r[0])) begin
                    $error("D%0d rd%0d: wrong disparity out", d, r);
                    errors++;
                end
                // one byte per code group, across both columns
                if (seen.exists(code) && seen[code] != 10'(d)) begin
                    $error("code %b for both %0d and %0d", code, seen[code], d);
                    errors++;
                end
                seen[code] = 10'(d);
            end
        end

        // K-codes used, against the tables and the published groups
        begin
            logic [7:0] k_bytes [5]  = '{K28_5, K28_2, K27_7, K29_7, K30_7};
            string      k_groups [5] = '{"0011111010", "0011110101", "1101101000",
                                         "1011101000", "0111101000"};
            for (int i = 0; i < 5; i++) begin
                for (int r = 0; r < 2; r++) begin
                    logic [9:0] published;
                    apply(1'b1, k_bytes[i], r[0]);
                    expected  = encode(1'b1, k_bytes[i], r[0]);
                    published = r ? ~bits_of(k_groups[i]) : bits_of(k_groups[i]);
                    if ({rd_out, code} !== expected || code !== published) begin
                        $error("K byte %h rd%0d: got %b/%b", k_bytes[i], r, code, rd_out);
                        errors++;
                    end
                end
            end
        end

        // idle pair is neutral
        apply(1'b1, K28_5, 1'b0);
        rd = rd_out;
        apply(1'b1, K28_5, rd);
        if (rd_out !== 1'b0) begin
            $error("idle pair not neutral");
            errors++;
        end

        // random stream with idles: run length and comma position
        rd = 1'b0;
        for (int i = 0; i < 4000; i++) begin
            bit   k = ($urandom_range(0, 7) == 0);
            logic [7:0] data = k ? K28_5 : 8'($urandom);
            apply(k, data, rd);
            stream.push_back(code);
            comma_here.push_back(k);
            rd = rd_out;
        end
        check_stream();

        if (errors == 0) begin
            $display("encoder_8b10b_tb PASS");
        end else begin
            $fatal(1, "encoder_8b10b_tb FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
