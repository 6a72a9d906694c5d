// ----------------------------------------------------------------------------
// encoder_8b10b_reference.sv    Bench code tables and receiver decode
// ----------------------------------------------------------------------------

package encoder_8b10b_reference;

    // both disparity columns written out, 'a' first
    string six_negative [32] = '{
        "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
        "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
        "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
        "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"};
    string six_positive [32] = '{
        "011000", "100010", "010010", "110001", "001010", "101001", "011001", "000111",
        "000110", "100101", "010101", "110100", "001101", "101100", "011100", "101000",
        "100100", "100011", "010011", "110010", "001011", "101010", "011010", "000101",
        "001100", "100110", "010110", "001001", "001110", "010001", "100001", "010100"};
    string four_data_negative [8] = '{"1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"};
    string four_data_positive [8] = '{"0100", "1001", "0101", "0011", "0010", "1010", "0110", "0001"};
    string four_k_negative    [8] = '{"1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"};
    string four_k_positive    [8] = '{"0100", "1001", "0101", "0011", "0010", "1010", "0110", "1000"};

    // K-codes of the link
    localparam logic [7:0] K_BYTES [5] = '{8'hBC, 8'h5C, 8'hFB, 8'hFD, 8'hFE};

    function automatic logic [9:0] bits_of(string text);
        logic [9:0] value = '0;
        for (int i = 0; i < text.len(); i++) begin
            value[i] = (text[i] == "1");
        end
        return value;
    endfunction

    function automatic int ones(logic [9:0] value);
        int count = 0;
        for (int i = 0; i < 10; i++) begin
            count += int'(value[i]);
        end
        return count;
    endfunction

    // {rd_out, code}, code bit 0 is 'a'
    function automatic logic [10:0] encode(logic k, logic [7:0] data, logic rd);
        int         x = int'(data[4:0]);
        int         y = int'(data[7:5]);
        logic [5:0] six;
        logic [3:0] four;
        logic       rd6;
        logic       rd_end;
        if (k && x == 28) begin
            six = rd ? 6'(bits_of("110000")) : 6'(bits_of("001111"));
        end else begin
            six = rd ? 6'(bits_of(six_positive[x])) : 6'(bits_of(six_negative[x]));
        end
        rd6 = (ones({4'b0, six}) == 3) ? rd : !rd;
        if (k) begin
            four = rd6 ? 4'(bits_of(four_k_positive[y])) : 4'(bits_of(four_k_negative[y]));
        end else if (y == 7 && ((!rd6 && (x == 17 || x == 18 || x == 20)) ||
                                ( rd6 && (x == 11 || x == 13 || x == 14)))) begin
            four = rd6 ? 4'(bits_of("1000")) : 4'(bits_of("0111"));
        end else begin
            four = rd6 ? 4'(bits_of(four_data_positive[y])) : 4'(bits_of(four_data_negative[y]));
        end
        rd_end = (ones({6'b0, four}) == 2) ? rd6 : !rd6;
        return {rd_end, four, six};
    endfunction

    // ------------------------------------------------------------------------
    // Receiver: decode with running disparity, resynchronized by K28.5
    // ------------------------------------------------------------------------

    class receiver;
        logic [8:0] table_negative [logic [9:0]];    // {k, byte} by code group, RD-
        logic [8:0] table_positive [logic [9:0]];
        logic       rd;
        int         disparity_errors;
        int         code_errors;

        function new();
            for (int d = 0; d < 256; d++) begin
                table_negative[encode(1'b0, 8'(d), 1'b0)] = {1'b0, 8'(d)};
                table_positive[encode(1'b0, 8'(d), 1'b1)] = {1'b0, 8'(d)};
            end
            foreach (K_BYTES[i]) begin
                table_negative[encode(1'b1, K_BYTES[i], 1'b0)] = {1'b1, K_BYTES[i]};
                table_positive[encode(1'b1, K_BYTES[i], 1'b1)] = {1'b1, K_BYTES[i]};
            end
            rd               = 1'b0;
            disparity_errors = 0;
            code_errors      = 0;
        endfunction

        function logic [8:0] decode(logic [9:0] code);
            logic [8:0] symbol;
            logic       column;
            if (table_negative.exists(code) && (!rd || !table_positive.exists(code))) begin
                symbol = table_negative[code];
                column = 1'b0;
            end else if (table_positive.exists(code)) begin
                symbol = table_positive[code];
                column = 1'b1;
            end else begin
                code_errors++;
                return 9'h1FF;
            end
            if (column != rd && symbol != {1'b1, 8'hBC}) begin
                disparity_errors++;
            end
            rd = encode(symbol[8], symbol[7:0], column)[10];
            return symbol;
        endfunction
    endclass

endpackage
