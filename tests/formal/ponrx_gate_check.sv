// Registers behind the kit's clock gate against enable registers on the same clock
`default_nettype none

module ponrx_gate_check (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       enable,
    input  wire [3:0] data
);

    wire gated_clock;

    ponrx_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (1'b0),
        .clk_gated   (gated_clock)
    );

    // gated, without and with a reset
    reg [3:0] plain = 4'd0;
    reg [3:0] reset;

    always @(posedge gated_clock)
        plain <= data;

    always @(posedge gated_clock or negedge rst_n)
        if (!rst_n)
            reset <= 4'd0;
        else
            reset <= data;

    // the same registers with an enable
    reg [3:0] plain_reference = 4'd0;
    reg [3:0] reset_reference;

    always @(posedge clk)
        if (enable)
            plain_reference <= data;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_reference <= 4'd0;
        else if (enable)
            reset_reference <= data;

    // reset in the first cycle
    reg started = 1'b0;
    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    always @(posedge clk)
        if (started) begin
            plain_held: assert (plain == plain_reference);
            reset_held: assert (reset == reset_reference);
        end

endmodule

`default_nettype wire
