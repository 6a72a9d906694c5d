// ----------------------------------------------------------------------------
// rs_encoder_reference.sv    Bench RS(38,32) division and syndromes
// ----------------------------------------------------------------------------

package rs_encoder_reference;

    int exp_table [512];
    int log_table [256];
    int generator [7];                     // generator[i] is the coefficient of x^i

    function automatic int multiply(int a, int b);
        if (a == 0 || b == 0) begin
            return 0;
        end
        return exp_table[log_table[a] + log_table[b]];
    endfunction

    function automatic void build_field();
        int value = 1;
        for (int i = 0; i < 255; i++) begin
            exp_table[i]       = value;
            exp_table[i + 255] = value;
            log_table[value]   = i;
            value = value << 1;
            if ((value & 'h100) != 0) begin
                value = value ^ 'h11D;
            end
        end
        generator = '{1, 0, 0, 0, 0, 0, 0};
        for (int r = 0; r < 6; r++) begin
            int next [7];
            for (int i = 0; i < 7; i++) begin
                next[i] = multiply(generator[i], exp_table[r]) ^ ((i > 0) ? generator[i-1] : 0);
            end
            generator = next;
        end
    endfunction

    // parity[5] is r5, the coefficient of x^5 and the first one sent
    function automatic void divide(input int message [$], output int parity [6]);
        int work [40];
        int length;
        length = message.size();
        for (int i = 0; i < 40; i++) begin
            work[i] = (i < length) ? message[i] : 0;
        end
        for (int i = 0; i < length; i++) begin
            int factor;
            factor = work[i];
            if (factor != 0) begin
                for (int j = 0; j <= 6; j++) begin
                    work[i + j] = work[i + j] ^ multiply(factor, generator[6 - j]);
                end
            end
        end
        for (int i = 0; i < 6; i++) begin
            parity[5 - i] = work[length + i];
        end
    endfunction

    function automatic int syndrome(int codeword [$], int root);
        int value = 0;
        foreach (codeword[i]) begin
            value = multiply(value, exp_table[root]) ^ codeword[i];
        end
        return value;
    endfunction

endpackage
