// Behavioral model of the kit's clock gate cell for RTL simulation
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
