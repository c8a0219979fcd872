// Exhaustive check of the 8b/10b decoder against the encoder tables
`timescale 1ns/1ps

module tb_decode_8b10b;
    import ponrx_8b10b_model::*;

    logic [9:0] code;
    logic       rd_in;
    wire  [7:0] data;
    wire        k_flag;
    wire        code_err;
    wire        rd_out;

    ponrx_decode_8b10b dut (
        .code     (code),
        .rd_in    (rd_in),
        .data     (data),
        .k_flag   (k_flag),
        .code_err (code_err),
        .rd_out   (rd_out)
    );

    typedef struct {
        bit         valid;
        bit         k;
        logic [7:0] value;
        bit         rd;
    } expect_t;

    expect_t expected [2][1024];
    int      passed = 0;
    int      failed = 0;

    logic [7:0] controls [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                                  8'hF7, 8'hFB, 8'hFD, 8'hFE};

    task automatic enter(input logic [7:0] value, input bit k, input bit rd);
        bit         rd_end = rd;
        logic [9:0] word = encode(value, k, rd_end);
        if (expected[rd][word].valid) begin
            $error("code %b in column %0d given twice", word, rd);
            failed++;
        end
        expected[rd][word] = '{1'b1, k, value, rd_end};
    endtask

    task automatic spot(input string text, input bit rd, input logic [7:0] value, input bit k);
        logic [9:0] word = from_text(text);
        if (!expected[rd][word].valid || expected[rd][word].value != value || expected[rd][word].k != k) begin
            $error("table entry %s (rd %0d) is not %s%0d.%0d", text, rd, k ? "K" : "D", value[4:0], value[7:5]);
            failed++;
        end else
            passed++;
    endtask

    initial begin
        int columns [2];

        // reference tables
        for (int rd = 0; rd < 2; rd++) begin
            for (int v = 0; v < 256; v++)
                enter(v[7:0], 1'b0, rd[0]);
            foreach (controls[i])
                enter(controls[i], 1'b1, rd[0]);
        end

        // known groups, as printed in the standard
        spot("0011111010", 0, 8'hBC, 1);
        spot("1100000101", 1, 8'hBC, 1);
        spot("0011111001", 0, 8'h3C, 1);
        spot("1100000110", 1, 8'h3C, 1);
        spot("0011111000", 0, 8'hFC, 1);
        spot("1101101000", 0, 8'hFB, 1);
        spot("1011101000", 0, 8'hFD, 1);
        spot("1110101000", 0, 8'hF7, 1);
        spot("0111101000", 0, 8'hFE, 1);
        spot("1010101010", 0, 8'hB5, 0);
        spot("0110110101", 0, 8'h50, 0);
        spot("1001000101", 1, 8'h50, 0);
        spot("1001110100", 0, 8'h00, 0);
        spot("0110001011", 1, 8'h00, 0);
        spot("1000110111", 0, 8'hF1, 0);
        spot("1101001000", 1, 8'hEB, 0);
        spot("1100011110", 0, 8'hE3, 0);

        // exhaustive
        for (int rd = 0; rd < 2; rd++) begin
            columns[rd] = 0;
            for (int c = 0; c < 1024; c++) begin
                expect_t e;
                e     = expected[rd][c];
                code  = c[9:0];
                rd_in = rd[0];
                #1;
                if (rd_out !== rd_after(code, rd_in)) begin
                    $error("code %b rd %0d: rd_out %b", code, rd, rd_out);
                    failed++;
                end else if (e.valid && (code_err !== 1'b0 || data !== e.value || k_flag !== e.k || rd_out !== e.rd)) begin
                    $error("code %b rd %0d: got err %b k %b data %h, expected %s %h", code, rd, code_err, k_flag, data,
                           e.k ? "K" : "D", e.value);
                    failed++;
                end else if (!e.valid && code_err !== 1'b1) begin
                    $error("code %b rd %0d: invalid group not flagged", code, rd);
                    failed++;
                end else
                    passed++;
                columns[rd] += e.valid;
            end
        end

        if (columns[0] != 268 || columns[1] != 268) begin
            $error("columns hold %0d and %0d valid groups, expected 268", columns[0], columns[1]);
            failed++;
        end

        $display("tb_decode_8b10b: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "decoder check failed");
        $finish;
    end

endmodule
