// 8b/10b code group decoder with running disparity check
`default_nettype none

module ponrx_decode_8b10b (
    input  wire [9:0] code,
    input  wire       rd_in,
    output wire [7:0] data,
    output wire       k_flag,
    output wire       code_err,
    output wire       rd_out
);

    // sub-blocks in wire order, a and f leftmost as in the code tables
    wire [5:0] sub6 = {code[0], code[1], code[2], code[3], code[4], code[5]};
    wire [3:0] sub4 = {code[6], code[7], code[8], code[9]};

    // 5b/6b
    reg [4:0] x;
    reg       valid6;

    always @* begin
        valid6 = 1'b1;
        case (sub6)
            6'b100111, 6'b011000: x = 5'd0;
            6'b011101, 6'b100010: x = 5'd1;
            6'b101101, 6'b010010: x = 5'd2;
            6'b110001:            x = 5'd3;
            6'b110101, 6'b001010: x = 5'd4;
            6'b101001:            x = 5'd5;
            6'b011001:            x = 5'd6;
            6'b111000, 6'b000111: x = 5'd7;
            6'b111001, 6'b000110: x = 5'd8;
            6'b100101:            x = 5'd9;
            6'b010101:            x = 5'd10;
            6'b110100:            x = 5'd11;
            6'b001101:            x = 5'd12;
            6'b101100:            x = 5'd13;
            6'b011100:            x = 5'd14;
            6'b010111, 6'b101000: x = 5'd15;
            6'b011011, 6'b100100: x = 5'd16;
            6'b100011:            x = 5'd17;
            6'b010011:            x = 5'd18;
            6'b110010:            x = 5'd19;
            6'b001011:            x = 5'd20;
            6'b101010:            x = 5'd21;
            6'b011010:            x = 5'd22;
            6'b111010, 6'b000101: x = 5'd23;
            6'b110011, 6'b001100: x = 5'd24;
            6'b100110:            x = 5'd25;
            6'b010110:            x = 5'd26;
            6'b110110, 6'b001001: x = 5'd27;
            6'b001110:            x = 5'd28;
            6'b001111, 6'b110000: x = 5'd28;
            6'b101110, 6'b010001: x = 5'd29;
            6'b011110, 6'b100001: x = 5'd30;
            6'b101011, 6'b010100: x = 5'd31;
            default: begin
                x      = 5'd0;
                valid6 = 1'b0;
            end
        endcase
    end

    // 3b/4b
    reg [2:0] y;
    reg       valid4;

    always @* begin
        valid4 = 1'b1;
        case (sub4)
            4'b1011, 4'b0100: y = 3'd0;
            4'b1001:          y = 3'd1;
            4'b0101:          y = 3'd2;
            4'b1100, 4'b0011: y = 3'd3;
            4'b1101, 4'b0010: y = 3'd4;
            4'b1010:          y = 3'd5;
            4'b0110:          y = 3'd6;
            4'b1110, 4'b0001: y = 3'd7;
            4'b0111, 4'b1000: y = 3'd7;
            default: begin
                y      = 3'd0;
                valid4 = 1'b0;
            end
        endcase
    end

    // running disparity per sub-block
    function [2:0] ones;
        input [5:0] bits;
        integer     i;
        begin
            ones = 3'd0;
            for (i = 0; i < 6; i = i + 1)
                ones = ones + {2'b00, bits[i]};
        end
    endfunction

    wire [2:0] ones6 = ones(sub6);
    wire [2:0] ones4 = ones({2'b00, sub4});

    wire plus6  = (ones6 > 3'd3) | (sub6 == 6'b000111);
    wire minus6 = (ones6 < 3'd3) | (sub6 == 6'b111000);
    wire plus4  = (ones4 > 3'd2) | (sub4 == 4'b0011);
    wire minus4 = (ones4 < 3'd2) | (sub4 == 4'b1100);

    // A sub-block that ends at plus must start at minus unless it is balanced.
    wire even6 = (ones6 == 3'd3);
    wire even4 = (ones4 == 3'd2);
    wire rd_mid = plus6 | (rd_in & ~minus6);
    wire bad_rd6 = even6 ? (plus6 & ~rd_in) | (minus6 & rd_in) : (plus6 & rd_in) | (minus6 & ~rd_in);
    wire bad_rd4 = even4 ? (plus4 & ~rd_mid) | (minus4 & rd_mid) : (plus4 & rd_mid) | (minus4 & ~rd_mid);

    assign rd_out = plus4 | (rd_mid & ~minus4);

    // x.7 forms and control codes
    wire k28      = (sub6 == 6'b001111) | (sub6 == 6'b110000);
    wire primary7 = (sub4 == 4'b1110) | (sub4 == 4'b0001);
    wire alt7     = (sub4 == 4'b0111) | (sub4 == 4'b1000);
    wire alt_data = rd_mid ? (x == 5'd11) | (x == 5'd13) | (x == 5'd14) : (x == 5'd17) | (x == 5'd18) | (x == 5'd20);
    wire alt_k    = (x == 5'd23) | (x == 5'd27) | (x == 5'd29) | (x == 5'd30);

    wire bad_primary = primary7 & (alt_data | k28);
    wire bad_alt     = alt7 & ~alt_data & ~alt_k & ~k28;

    assign k_flag = k28 | (alt7 & alt_k);

    // K28 in the positive column is the complement of the negative one, so
    // its balanced 3b/4b codes read swapped (1 with 6, 2 with 5).
    wire swap4 = k28 & code[0] & even4 & ~(sub4 == 4'b0011) & ~(sub4 == 4'b1100);

    assign data = {swap4 ? ~y : y, x};

    assign code_err = ~valid6 | ~valid4 | bad_rd6 | bad_rd4 | bad_primary | bad_alt;

endmodule

`default_nettype wire
