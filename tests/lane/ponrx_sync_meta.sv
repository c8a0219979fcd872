// Two-flop synchronizer for testbenches: a bit that changed less than
// WINDOW ns before the edge settles to its old or new value at random.
`timescale 1ns/1ps

module ponrx_sync #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    localparam real WINDOW = 2.0;

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;
    reg [WIDTH-1:0] d_old;
    reg [WIDTH-1:0] d_last;
    reg [WIDTH-1:0] settle;
    realtime        changed = -100.0;

    always @(d) begin
        d_old   = d_last;
        d_last  = d;
        changed = $realtime;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            settle = WIDTH'($urandom);
            if ($realtime - changed < WINDOW)
                stage1 <= (d & settle) | (d_old & ~settle);
            else
                stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
