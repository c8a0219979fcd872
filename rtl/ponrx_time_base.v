// MPCP time register and core-cycle phase
`default_nettype none

module ponrx_time_base (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] mpcp_time,
    output wire [31:0] time_q,
    output wire        time_phase
);

    reg [31:0] time_reg;
    reg [31:0] time_prev;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_reg  <= 32'd0;
            time_prev <= 32'd0;
        end else begin
            time_reg  <= mpcp_time;
            time_prev <= time_reg;
        end
    end

    // The time base steps every second cycle, so a repeated value marks
    // the second half of a quantum.
    assign time_q     = time_reg;
    assign time_phase = (time_reg == time_prev);

endmodule

`default_nettype wire
