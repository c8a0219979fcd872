// Lane clock edge missed by a testbench always block in the Verilator build
`timescale 1ns/1ps

// Recovered clock and a driver process on its rising edge, as in the lane driver
module lane_source #(parameter real PHASE_NS = 4.1) (
    output logic       clk,
    output logic [7:0] code
);
    longint edges = 0;

    initial begin
        clk = 0;
        code = 0;
        #(PHASE_NS);
        forever begin
            clk = 1;
            #(4.0);
            clk = 0;
            #(4.0);
        end
    end

    // The delayed assignment makes this block a suspended process in Verilator.
    always @(posedge clk) begin
        edges++;
        code <= #(0.5) edges[7:0];
    end
endmodule

// Register banks behind clock gates, which only add edge triggers
module gated_bank #(parameter int WIDTH = 60) (
    input  wire             clk,
    input  wire [WIDTH-1:0] enable,
    output logic [WIDTH-1:0] toggle
);
    wire [WIDTH-1:0] gated_clk;

    initial toggle = 0;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        assign gated_clk[i] = clk & enable[i];
        always @(posedge gated_clk[i])
            toggle[i] <= ~toggle[i];
    end
endmodule

// Lane domain behind its clock root mux
module lane_domain (
    input  wire        clk_func,
    input  wire        clk_scan,
    input  wire        test_mode,
    input  wire [7:0]  code,
    output logic [15:0] edges,
    output logic [7:0]  code_seen
);
    wire clk_root;

    root_mux u_mux (
        .A0 (clk_func),
        .A1 (clk_scan),
        .S  (test_mode),
        .X  (clk_root)
    );

    initial edges = 0;

    always @(posedge clk_root) begin
        edges <= edges + 1;
        code_seen <= code;
    end
endmodule

module missed_edge_dut #(parameter int GATED = 60, parameter int LANES = 4) (
    input  wire              core_clk,
    input  wire [GATED-1:0]  enable,
    input  wire [LANES-1:0]  rx_clk,
    input  wire [8*LANES-1:0] rx_code,
    input  wire              scan_clk,
    input  wire              test_mode,
    output wire [GATED-1:0]  toggle,
    output wire [16*LANES-1:0] edges,
    output wire [8*LANES-1:0] code_seen
);
    gated_bank #(GATED) u_bank (
        .clk    (core_clk),
        .enable (enable),
        .toggle (toggle)
    );

    for (genvar p = 0; p < LANES; p++) begin : g_lane
        lane_domain u_lane (
            .clk_func  (rx_clk[p]),
            .clk_scan  (scan_clk),
            .test_mode (test_mode),
            .code      (rx_code[8*p +: 8]),
            .edges     (edges[16*p +: 16]),
            .code_seen (code_seen[8*p +: 8])
        );
    end
endmodule

module missed_edge_tb;
    parameter int GATED = 60;
    localparam int LANES = 4;

    logic               core_clk = 0;
    logic [GATED-1:0]   enable;
    wire  [LANES-1:0]   rx_clk;
    wire  [8*LANES-1:0] rx_code;
    wire  [GATED-1:0]   toggle;
    wire  [16*LANES-1:0] edges;
    wire  [8*LANES-1:0] code_seen;
    int                 late_waits = 0;

    initial enable = $test$plusargs("gates_off") ? '0 : '1;

    always #(4.0) core_clk = ~core_clk;

    missed_edge_dut #(GATED, LANES) dut (
        .core_clk  (core_clk),
        .enable    (enable),
        .rx_clk    (rx_clk),
        .rx_code   (rx_code),
        .scan_clk  (1'b0),
        .test_mode (1'b0),
        .toggle    (toggle),
        .edges     (edges),
        .code_seen (code_seen)
    );

    for (genvar p = 0; p < LANES; p++) begin : g_source
        lane_source u_source (
            .clk  (rx_clk[p]),
            .code (rx_code[8*p +: 8])
        );
    end

    // Start waiting for a lane edge at the very time of that edge. Each
    // core_clk edge is 0.1 ns ahead of lane 0's, as at 63,156.1 ns in the
    // reset_lane run, where the bench waited 0.1 ns after a core edge.
    initial begin
        repeat (20) begin
            @(posedge core_clk);
            #(0.1);
            @(posedge rx_clk[0]);
            late_waits++;
        end
        #(1.0);
        $display("lane 0: driver edges %0d, DUT edges %0d, late waits %0d, last code %h, gated registers high %0d",
                 g_source[0].u_source.edges, edges[15:0], late_waits, code_seen[7:0], $countones(toggle));
        if (g_source[0].u_source.edges != edges[15:0])
            $display("MISSED EDGE: the driver ran at %0d of %0d rx_clk edges", g_source[0].u_source.edges, edges[15:0]);
        else
            $display("EDGES SEEN");
        $finish;
    end
endmodule
