// ponrx: upstream frame receiver of a four-port 1G-EPON OLT. Four SerDes
// lanes are aligned, decoded and passed through elastic buffers into
// core_clk, parsed and stamped per port, queued per LLID in SRAM and sent
// on one AXI4-Stream, with REPORTs on their own port.
`default_nettype none

module ponrx #(
    parameter EB_DEPTH  = 12,
    parameter TS_OFFSET = 5
) (
    // lanes
    input  wire [3:0]  rx_clk,
    input  wire [39:0] rx_code,
    input  wire [3:0]  rx_sigdet,
    input  wire [3:0]  rx_lock,

    // core clock, reset and time base
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire [31:0] mpcp_time,

    // stream
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire [63:0] m_axis_tdata,
    output wire [7:0]  m_axis_tkeep,
    output wire        m_axis_tlast,
    output wire [49:0] m_axis_tuser,

    // REPORT records
    output wire        rpt_valid,
    input  wire        rpt_ready,
    output wire [63:0] rpt_data,
    output wire        rpt_last,

    // AHB-Lite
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

    // test
    input  wire        scan_clk,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // chains are stitched in the layout flow
    assign scan_out = 8'd0;

    // clock roots
    wire       core_clk_root;
    wire       hclk_root;
    wire [3:0] rx_clk_root;

    ponrx_clock_mux u_core_clk_mux (
        .clk_func  (core_clk),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk_root)
    );

    ponrx_clock_mux u_hclk_mux (
        .clk_func  (hclk),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (hclk_root)
    );

    // resets
    wire core_rst_sync_n;
    wire hrst_sync_n;

    ponrx_reset_sync u_core_rst_sync (
        .clk       (core_clk_root),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    // hrst_n is the bus reset of the AHB fabric, which already releases it
    // on an hclk edge. Using it directly lets the slave take a transfer in
    // the first cycle after release.
    assign hrst_sync_n = hrst_n;

    // time base
    wire [31:0] time_q;
    wire        time_phase;

    ponrx_time_base u_time_base (
        .clk        (core_clk_root),
        .rst_n      (core_rst_sync_n),
        .mpcp_time  (mpcp_time),
        .time_q     (time_q),
        .time_phase (time_phase)
    );

    // per-lane front end, elastic buffer and parser
    wire [3:0]   lane_up;
    wire [3:0]   lane_in_sync;
    wire [3:0]   lane_slip;

    wire [3:0]   pk_start;
    wire [63:0]  pk_llid;
    wire [127:0] pk_stamp;
    wire [3:0]   pk_valid;
    wire [255:0] pk_data;
    wire [3:0]   pk_end;
    wire [43:0]  pk_len;
    wire [11:0]  pk_error;
    wire [3:0]   pk_report;
    wire [3:0]   ev_crc8;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_lane
            wire        rx_core_rst_n;
            wire        rx_lane_rst_n;
            wire        wr_valid;
            wire [10:0] wr_entry;
            wire        in_sync;
            wire        rd_valid;
            wire [10:0] rd_entry;
            wire [5:0]  rd_fill;
            wire        drained;

            ponrx_clock_mux u_rx_clk_mux (
                .clk_func  (rx_clk[p]),
                .clk_scan  (scan_clk),
                .test_mode (test_mode),
                .clk_out   (rx_clk_root[p])
            );

            ponrx_reset_sync u_rx_core_rst_sync (
                .clk       (rx_clk_root[p]),
                .rst_n_in  (core_rst_n),
                .test_mode (test_mode),
                .rst_n_out (rx_core_rst_n)
            );

            // In test mode the lane leaves reset whatever the CDR says, so
            // that its flops shift with the rest of the chain.
            ponrx_reset_sync u_rx_lane_rst_sync (
                .clk       (rx_clk_root[p]),
                .rst_n_in  (core_rst_n & (rx_lock[p] | test_mode)),
                .test_mode (test_mode),
                .rst_n_out (rx_lane_rst_n)
            );

            ponrx_lane_rx u_lane_rx (
                .clk          (rx_clk_root[p]),
                .rst_n        (rx_lane_rst_n),
                .code_in      (rx_code[10*p+9:10*p]),
                .sigdet_async (rx_sigdet[p]),
                .wr_valid     (wr_valid),
                .wr_entry     (wr_entry),
                .in_sync      (in_sync)
            );

            // lane state seen from core_clk
            ponrx_sync u_lane_up_sync (
                .clk   (core_clk_root),
                .rst_n (core_rst_sync_n),
                .d     (rx_lane_rst_n),
                .q     (lane_up[p])
            );

            ponrx_sync u_in_sync_sync (
                .clk   (core_clk_root),
                .rst_n (core_rst_sync_n),
                .d     (in_sync),
                .q     (lane_in_sync[p])
            );

            ponrx_elastic_buf #(
                .DEPTH (EB_DEPTH)
            ) u_elastic_buf (
                .wr_clk    (rx_clk_root[p]),
                .wr_rst_n  (rx_core_rst_n),
                .wr_valid  (wr_valid),
                .wr_entry  (wr_entry),
                .rd_clk    (core_clk_root),
                .rd_rst_n  (core_rst_sync_n),
                .lane_up   (lane_up[p]),
                .rd_valid  (rd_valid),
                .rd_entry  (rd_entry),
                .rd_fill   (rd_fill),
                .rd_slip   (lane_slip[p]),
                .drained   (drained)
            );

            ponrx_port_parser #(
                .TS_OFFSET (TS_OFFSET)
            ) u_parser (
                .clk        (core_clk_root),
                .rst_n      (core_rst_sync_n),
                .rd_valid   (rd_valid),
                .rd_entry   (rd_entry),
                .rd_fill    (rd_fill),
                .rd_slip    (lane_slip[p]),
                .drained    (drained),
                .lane_up    (lane_up[p]),
                .time_q     (time_q),
                .time_phase (time_phase),
                .pk_start   (pk_start[p]),
                .pk_llid    (pk_llid[16*p+15:16*p]),
                .pk_stamp   (pk_stamp[32*p+31:32*p]),
                .pk_valid   (pk_valid[p]),
                .pk_data    (pk_data[64*p+63:64*p]),
                .pk_end     (pk_end[p]),
                .pk_len     (pk_len[11*p+10:11*p]),
                .pk_error   (pk_error[3*p+2:3*p]),
                .pk_report  (pk_report[p]),
                .ev_crc8    (ev_crc8[p])
            );
        end
    endgenerate

    // REPORT extraction
    wire [3:0] ev_report_drop;
    wire [3:0] ev_report_sent;

    ponrx_report_extract u_report_extract (
        .clk            (core_clk_root),
        .rst_n          (core_rst_sync_n),
        .test_enable    (scan_en),
        .pk_start       (pk_start),
        .pk_llid        (pk_llid),
        .pk_stamp       (pk_stamp),
        .pk_valid       (pk_valid),
        .pk_data        (pk_data),
        .pk_end         (pk_end),
        .pk_error       (pk_error),
        .pk_report      (pk_report),
        .rpt_valid      (rpt_valid),
        .rpt_ready      (rpt_ready),
        .rpt_data       (rpt_data),
        .rpt_last       (rpt_last),
        .ev_report_drop (ev_report_drop),
        .ev_report_sent (ev_report_sent)
    );

    // register bridge
    wire        core_write;
    wire [15:0] core_addr;
    wire [31:0] core_wdata;
    wire        ctx_req;
    wire        ctx_done;
    wire [31:0] ctx_rdata;
    wire        reg_req;
    wire        reg_done;
    wire [31:0] reg_rdata;

    ponrx_ahb_regs u_ahb_regs (
        .hclk         (hclk_root),
        .hrst_n       (hrst_sync_n),
        .ahb_sel      (ahb_sel),
        .ahb_addr     (ahb_addr),
        .ahb_trans    (ahb_trans),
        .ahb_write    (ahb_write),
        .ahb_size     (ahb_size),
        .ahb_wdata    (ahb_wdata),
        .ahb_ready    (ahb_ready),
        .ahb_readyout (ahb_readyout),
        .ahb_rdata    (ahb_rdata),
        .ahb_resp     (ahb_resp),
        .clk          (core_clk_root),
        .rst_n        (core_rst_sync_n),
        .core_write   (core_write),
        .core_addr    (core_addr),
        .core_wdata   (core_wdata),
        .ctx_req      (ctx_req),
        .ctx_done     (ctx_done),
        .ctx_rdata    (ctx_rdata),
        .reg_req      (reg_req),
        .reg_done     (reg_done),
        .reg_rdata    (reg_rdata)
    );

    // queues and output
    wire        qm_init_done;
    wire        ev_valid;
    wire [1:0]  ev_port;
    wire [6:0]  ev_index;
    wire [3:0]  ev_reason;
    wire [10:0] ev_len;
    wire        ev_match;

    ponrx_queue_mgr u_queue_mgr (
        .clk           (core_clk_root),
        .rst_n         (core_rst_sync_n),
        .test_enable   (scan_en),
        .pk_start      (pk_start),
        .pk_llid       (pk_llid),
        .pk_stamp      (pk_stamp),
        .pk_valid      (pk_valid),
        .pk_data       (pk_data),
        .pk_end        (pk_end),
        .pk_len        (pk_len),
        .pk_error      (pk_error),
        .pk_report     (pk_report),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .ctx_req       (ctx_req),
        .ctx_write     (core_write),
        .ctx_addr      (core_addr),
        .ctx_wdata     (core_wdata),
        .ctx_done      (ctx_done),
        .ctx_rdata     (ctx_rdata),
        .init_done     (qm_init_done),
        .ev_valid      (ev_valid),
        .ev_port       (ev_port),
        .ev_index      (ev_index),
        .ev_reason     (ev_reason),
        .ev_len        (ev_len),
        .ev_match      (ev_match)
    );

    // statistics
    ponrx_stats u_stats (
        .clk            (core_clk_root),
        .rst_n          (core_rst_sync_n),
        .test_enable    (scan_en),
        .ev_valid       (ev_valid),
        .ev_port        (ev_port),
        .ev_index       (ev_index),
        .ev_reason      (ev_reason),
        .ev_len         (ev_len),
        .ev_match       (ev_match),
        .ev_crc8        (ev_crc8),
        .ev_slip        (lane_slip),
        .ev_report_drop (ev_report_drop),
        .ev_report_sent (ev_report_sent),
        .lane_up        (lane_up),
        .in_sync        (lane_in_sync),
        .qm_init_done   (qm_init_done),
        .reg_req        (reg_req),
        .reg_write      (core_write),
        .reg_addr       (core_addr),
        .reg_wdata      (core_wdata),
        .reg_done       (reg_done),
        .reg_rdata      (reg_rdata)
    );

endmodule

`default_nettype wire
