// 512x64 single-port SRAM with its read register
`default_nettype none

module ponrx_sram_512x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    wire [63:0] macro_dout;
    reg  [63:0] read_q;
    reg         read_pending;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (enable & ~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // The macro's clock-to-output leaves no room for logic, so its data
    // goes straight into this register, placed at the macro's pins.
    always @(posedge clk) begin
        read_pending <= enable & ~write;
        if (read_pending)
            read_q <= macro_dout;
    end

    assign rdata = read_q;

endmodule

`default_nettype wire
