// Clock gate for the formal runs: the clock passes ungated
`default_nettype none

module ponrx_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire clk_gated
);

    assign clk_gated = clk;

endmodule

`default_nettype wire
