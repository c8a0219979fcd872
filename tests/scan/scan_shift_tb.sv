// Scan shift through the eight chains of the specification's full scan, on a ponrx netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 8192;
    localparam real HALF_PERIOD = 20.0;

    logic       scan_clk = 1'b0;
    logic       scan_en = 1'b1;
    logic       test_mode = 1'b1;
    logic [7:0] scan_in = 8'd0;
    wire  [7:0] scan_out;

    // functional side held still
    logic        core_clk = 1'b0;
    logic        hclk = 1'b0;
    logic [3:0]  rx_clk = 4'd0;
    logic        core_rst_n = 1'b1;
    logic        hrst_n = 1'b1;
    logic [39:0] rx_code = 40'd0;
    logic [3:0]  rx_sigdet = 4'd0;
    logic [3:0]  rx_lock = 4'd0;
    logic [31:0] mpcp_time = 32'd0;

    wire        m_axis_tvalid;
    wire [63:0] m_axis_tdata;
    wire [7:0]  m_axis_tkeep;
    wire        m_axis_tlast;
    wire [49:0] m_axis_tuser;
    wire        rpt_valid;
    wire [63:0] rpt_data;
    wire        rpt_last;
    wire        ahb_readyout;
    wire [31:0] ahb_rdata;
    wire        ahb_resp;

    ponrx dut (
        .rx_clk        (rx_clk),
        .rx_code       (rx_code),
        .rx_sigdet     (rx_sigdet),
        .rx_lock       (rx_lock),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .mpcp_time     (mpcp_time),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .rpt_valid     (rpt_valid),
        .rpt_ready     (1'b1),
        .rpt_data      (rpt_data),
        .rpt_last      (rpt_last),
        .hclk          (hclk),
        .hrst_n        (hrst_n),
        .ahb_sel       (1'b0),
        .ahb_addr      (16'd0),
        .ahb_trans     (2'd0),
        .ahb_write     (1'b0),
        .ahb_size      (3'd0),
        .ahb_wdata     (32'd0),
        .ahb_ready     (1'b1),
        .ahb_readyout  (ahb_readyout),
        .ahb_rdata     (ahb_rdata),
        .ahb_resp      (ahb_resp),
        .scan_clk      (scan_clk),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(HALF_PERIOD) scan_clk = ~scan_clk;

    // late capture domains
    // The cells run without delays, so every tree takes scan_clk at once and
    // a chain that changes domain without a lockup latch still shifts. With
    // +late_ns=D the lane and hclk trees take scan_clk D ns after core's, by
    // forcing their root muxes' outputs, and such a chain loses a bit.
    real  late_ns;
    logic late_clk = 1'b0;

    always @(scan_clk) late_clk <= #(late_ns) scan_clk;

    initial begin
        late_ns = 0.0;
        if ($value$plusargs("late_ns=%f", late_ns) && late_ns != 0.0) begin
            if (late_ns < 0.0 || late_ns >= HALF_PERIOD) begin
                $display("CHECK FAIL +late_ns=%.3f lies outside 0 to %.1f ns", late_ns, HALF_PERIOD);
                $error("unusable late_ns");
                $finish;
            end
            force dut.\g_lane[0].u_rx_clk_mux.u_mux .X = late_clk;
            force dut.\g_lane[1].u_rx_clk_mux.u_mux .X = late_clk;
            force dut.\g_lane[2].u_rx_clk_mux.u_mux .X = late_clk;
            force dut.\g_lane[3].u_rx_clk_mux.u_mux .X = late_clk;
            force dut.\u_hclk_mux.u_mux .X = late_clk;
            $display("note: the lane and hclk trees take scan_clk %.3f ns after core's", late_ns);
        end
    end

    int unsigned chain_length [CHAINS];
    bit          pattern [CHAINS][MAX_LENGTH];
    int unsigned compared [CHAINS];
    int unsigned mismatches [CHAINS];
    int unsigned ones [CHAINS];
    int unsigned longest;
    int unsigned failures;
    logic [31:0] lfsr [CHAINS];

    // chain lengths from the stitched order
    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, chain_length[chain]) || chain_length[chain] == 0
                || chain_length[chain] >= MAX_LENGTH / 2) begin
                $display("CHECK FAIL no usable +length%0d", chain);
                $error("missing chain length");
                $finish;
            end
            if (chain_length[chain] > longest)
                longest = chain_length[chain];
            lfsr[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
        end
    end

    // Bit k of a chain is driven before scan_clk edge k, so after edge e the
    // last flop of a chain of length L holds bit e - L + 1. Every bit is
    // compared once as it leaves, which is edges L to 2L - 1.
    initial begin
        @(negedge scan_clk);
        for (int edge_count = 0; edge_count <= 2 * longest; edge_count++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int unsigned length;
                length = chain_length[chain];
                if (edge_count >= length && edge_count < 2 * length) begin
                    bit expected;
                    expected = pattern[chain][edge_count - length + 1];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= 4)
                            $display("mismatch chain %0d after edge %0d: scan_out %b, expected %b",
                                     chain, edge_count, scan_out[chain], expected);
                    end
                end
                if (edge_count < 2 * longest) begin
                    bit next;
                    next = lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0];
                    lfsr[chain] = {lfsr[chain][30:0], next};
                    pattern[chain][edge_count + 1] = next;
                    if (edge_count + 1 <= length && next)
                        ones[chain]++;
                    scan_in[chain] = next;
                end
            end
            @(negedge scan_clk);
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d ones, %0d mismatches",
                     chain, chain_length[chain], compared[chain], ones[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || compared[chain] != chain_length[chain]
                || ones[chain] == 0 || ones[chain] == chain_length[chain]) begin
                $display("CHECK FAIL scan chain %0d", chain);
                failures++;
            end
        end
        $display("FIGURE scan_chains_flushed %0d", CHAINS - failures);
        if (failures != 0) begin
            $error("%0d of %0d chains failed", failures, CHAINS);
        end else begin
            $display("CHECK PASS scan shift through %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
