// 8b/10b encoder for the lane testbenches (IEEE 802.3 clause 36 code tables)
`timescale 1ns/1ps
package ponrx_8b10b_model;

    // negative-disparity column, a first (leftmost)
    function automatic logic [5:0] code6_minus(input int x);
        case (x)
            0: return 6'b100111;   1: return 6'b011101;   2: return 6'b101101;
            3: return 6'b110001;   4: return 6'b110101;   5: return 6'b101001;
            6: return 6'b011001;   7: return 6'b111000;   8: return 6'b111001;
            9: return 6'b100101;  10: return 6'b010101;  11: return 6'b110100;
           12: return 6'b001101;  13: return 6'b101100;  14: return 6'b011100;
           15: return 6'b010111;  16: return 6'b011011;  17: return 6'b100011;
           18: return 6'b010011;  19: return 6'b110010;  20: return 6'b001011;
           21: return 6'b101010;  22: return 6'b011010;  23: return 6'b111010;
           24: return 6'b110011;  25: return 6'b100110;  26: return 6'b010110;
           27: return 6'b110110;  28: return 6'b001110;  29: return 6'b101110;
           30: return 6'b011110;  default: return 6'b101011;
        endcase
    endfunction

    // f first; index 8 is the alternate form of x.7
    function automatic logic [3:0] code4_minus(input int y);
        case (y)
            0: return 4'b1011;  1: return 4'b1001;  2: return 4'b0101;
            3: return 4'b1100;  4: return 4'b1101;  5: return 4'b1010;
            6: return 4'b0110;  7: return 4'b1110;  default: return 4'b0111;
        endcase
    endfunction

    function automatic int ones(input logic [9:0] v, input int n);
        int c = 0;
        for (int i = 0; i < n; i++)
            c += v[i];
        return c;
    endfunction

    // running disparity at the end of a group, sub-block by sub-block
    function automatic bit rd_after(input logic [9:0] word, input bit rd);
        logic [5:0] s6 = {word[0], word[1], word[2], word[3], word[4], word[5]};
        logic [3:0] s4 = {word[6], word[7], word[8], word[9]};
        int n6 = ones({4'b0, s6}, 6);
        int n4 = ones({6'b0, s4}, 4);
        if (n6 > 3 || s6 == 6'b000111) rd = 1;
        else if (n6 < 3 || s6 == 6'b111000) rd = 0;
        if (n4 > 2 || s4 == 4'b0011) rd = 1;
        else if (n4 < 2 || s4 == 4'b1100) rd = 0;
        return rd;
    endfunction

    function automatic bit is_control(input logic [7:0] value);
        return value[4:0] == 28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
    endfunction

    // Encodes one group; returns it with bit 0 = a, and updates rd (1 = plus).
    function automatic logic [9:0] encode(input logic [7:0] value, input bit k, inout bit rd);
        int          x = int'(value[4:0]);
        int          y = int'(value[7:5]);
        logic [5:0]  s6;
        logic [3:0]  s4;
        logic [9:0]  word;
        bit          alt;
        if (k && x == 28) begin
            logic [3:0] k4 [8] = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b1000};
            s6 = 6'b001111;
            s4 = k4[y];
            for (int i = 0; i < 6; i++) word[i] = s6[5-i];
            for (int i = 0; i < 4; i++) word[6+i] = s4[3-i];
            if (rd) word = ~word;
            rd = rd_after(word, rd);
            return word;
        end
        s6 = code6_minus(x);
        if (rd && (ones({4'b0, s6}, 6) != 3 || s6 == 6'b111000))
            s6 = ~s6;
        if (ones({4'b0, s6}, 6) != 3)
            rd = ~rd;
        alt = (y == 7) && (k || (!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14)));
        s4 = code4_minus(alt ? 8 : y);
        if (rd && (ones({6'b0, s4}, 4) != 2 || s4 == 4'b1100))
            s4 = ~s4;
        if (ones({6'b0, s4}, 4) != 2)
            rd = ~rd;
        for (int i = 0; i < 6; i++) word[i] = s6[5-i];
        for (int i = 0; i < 4; i++) word[6+i] = s4[3-i];
        return word;
    endfunction

    // Builds a 10-bit word from a string written a..j left to right.
    function automatic logic [9:0] from_text(input string text);
        logic [9:0] word;
        for (int i = 0; i < 10; i++)
            word[i] = (text[i] == "1");
        return word;
    endfunction

endpackage
