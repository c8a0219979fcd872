// Stand-in for the scan bench: release 2.0's chain shape on twelve flops a chain, with lockup latches between the trees
module ponrx (
    input  wire [3:0]  rx_clk,
    input  wire [39:0] rx_code,
    input  wire [3:0]  rx_sigdet,
    input  wire [3:0]  rx_lock,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire [31:0] mpcp_time,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire [63:0] m_axis_tdata,
    output wire [7:0]  m_axis_tkeep,
    output wire        m_axis_tlast,
    output wire [49:0] m_axis_tuser,
    output wire        rpt_valid,
    input  wire        rpt_ready,
    output wire [63:0] rpt_data,
    output wire        rpt_last,
    input  wire        hclk,
    input  wire        hrst_n,
    input  wire        ahb_sel,
    input  wire [15:0] ahb_addr,
    input  wire [1:0]  ahb_trans,
    input  wire        ahb_write,
    input  wire [2:0]  ahb_size,
    input  wire [31:0] ahb_wdata,
    input  wire        ahb_ready,
    output wire        ahb_readyout,
    output wire [31:0] ahb_rdata,
    output wire        ahb_resp,
    input  wire        scan_clk,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // functional outputs
    assign m_axis_tvalid = 1'b0;
    assign m_axis_tdata = 64'd0;
    assign m_axis_tkeep = 8'd0;
    assign m_axis_tlast = 1'b0;
    assign m_axis_tuser = 50'd0;
    assign rpt_valid = 1'b0;
    assign rpt_data = 64'd0;
    assign rpt_last = 1'b0;
    assign ahb_readyout = 1'b1;
    assign ahb_rdata = 32'd0;
    assign ahb_resp = 1'b0;

    // root muxes, named as in the design, and one buffer a tree
    // far_leaf holds the four lane leaves and hclk's, in chain order.
    wire       core_root;
    wire       core_leaf;
    wire       hclk_root;
    wire [3:0] lane_root;
    wire [4:0] far_leaf;

    sg13g2_mux2_1 \u_core_clk_mux.u_mux (.A0(core_clk), .A1(scan_clk), .S(test_mode), .X(core_root));
    sg13g2_mux2_1 \u_hclk_mux.u_mux (.A0(hclk), .A1(scan_clk), .S(test_mode), .X(hclk_root));
    sg13g2_mux2_1 \g_lane[0].u_rx_clk_mux.u_mux (.A0(rx_clk[0]), .A1(scan_clk), .S(test_mode), .X(lane_root[0]));
    sg13g2_mux2_1 \g_lane[1].u_rx_clk_mux.u_mux (.A0(rx_clk[1]), .A1(scan_clk), .S(test_mode), .X(lane_root[1]));
    sg13g2_mux2_1 \g_lane[2].u_rx_clk_mux.u_mux (.A0(rx_clk[2]), .A1(scan_clk), .S(test_mode), .X(lane_root[2]));
    sg13g2_mux2_1 \g_lane[3].u_rx_clk_mux.u_mux (.A0(rx_clk[3]), .A1(scan_clk), .S(test_mode), .X(lane_root[3]));

    sg13g2_buf_1 core_tree (.A(core_root), .X(core_leaf));
    sg13g2_buf_1 hclk_tree (.A(hclk_root), .X(far_leaf[4]));
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_tree
        sg13g2_buf_1 buffer (.A(lane_root[lane]), .X(far_leaf[lane]));
    end

    // chains 0 to 4
    // Eight core flops, the lockup latch on core's leaf, then four flops of
    // lane k (chain k) or of hclk (chain 4), which drive scan_out. The
    // defines swap the latch for a buffer or for a latch open while its
    // clock is high, for the bench's negative runs.
    for (genvar chain = 0; chain < 5; chain++) begin : g_mixed
        wire [8:0] core_chain;
        wire [4:0] far_chain;

        assign core_chain[0] = scan_in[chain];

        for (genvar position = 0; position < 8; position++) begin : g_core
            sg13g2_sdfrbpq_1 flop (.D(1'b0), .SCD(core_chain[position]), .SCE(scan_en), .RESET_B(1'b1),
                                   .CLK(core_leaf), .Q(core_chain[position + 1]));
        end

`ifdef LOCKUP_NONE
        sg13g2_buf_1 lockup (.A(core_chain[8]), .X(far_chain[0]));
`elsif LOCKUP_HIGH
        sg13g2_dlhrq_1 lockup (.D(core_chain[8]), .GATE(core_leaf), .RESET_B(1'b1), .Q(far_chain[0]));
`else
        sg13g2_dllrq_1 lockup (.D(core_chain[8]), .GATE_N(core_leaf), .RESET_B(1'b1), .Q(far_chain[0]));
`endif

        for (genvar position = 0; position < 4; position++) begin : g_far
            sg13g2_sdfrbpq_1 flop (.D(1'b0), .SCD(far_chain[position]), .SCE(scan_en), .RESET_B(1'b1),
                                   .CLK(far_leaf[chain]), .Q(far_chain[position + 1]));
        end

        sg13g2_buf_1 out_buffer (.A(far_chain[4]), .X(scan_out[chain]));
    end

    // chains 5 to 7, core only
    for (genvar chain = 5; chain < 8; chain++) begin : g_core_only
        wire [12:0] core_chain;

        assign core_chain[0] = scan_in[chain];

        for (genvar position = 0; position < 12; position++) begin : g_core
            sg13g2_sdfrbpq_1 flop (.D(1'b0), .SCD(core_chain[position]), .SCE(scan_en), .RESET_B(1'b1),
                                   .CLK(core_leaf), .Q(core_chain[position + 1]));
        end

        sg13g2_buf_1 out_buffer (.A(core_chain[12]), .X(scan_out[chain]));
    end

endmodule
