// One lane of ponrx from its pins to the parser's packer outputs, with the
// time base and the core reset synchronizer, wired as in ponrx. The time
// base reaches no other unit, so an equivalence of this slice at its
// outputs holds for the whole block.
`default_nettype none

module ponrx_time_slice #(
    parameter EB_DEPTH  = 12,
    parameter TS_OFFSET = 5,
    // buffer entry width, 12 with the early bit
    parameter ENTRY     = 11
) (
    input  wire        rx_clk,
    input  wire [9:0]  rx_code,
    input  wire        rx_sigdet,
    input  wire        rx_lock,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire [31:0] mpcp_time,
    input  wire        scan_clk,
    input  wire        test_mode,

    output wire        lane_up,
    output wire        pk_start,
    output wire [15:0] pk_llid,
    output wire [31:0] pk_stamp,
    output wire        pk_valid,
    output wire [63:0] pk_data,
    output wire        pk_end,
    output wire [10:0] pk_len,
    output wire [2:0]  pk_error,
    output wire        pk_report,
    output wire        ev_crc8,
    output wire        rd_slip
);

    wire core_clk_root;
    wire rx_clk_root;
    wire core_rst_sync_n;
    wire rx_core_rst_n;
    wire rx_lane_rst_n;

    ponrx_clock_mux u_core_clk_mux (
        .clk_func  (core_clk),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk_root)
    );

    ponrx_clock_mux u_rx_clk_mux (
        .clk_func  (rx_clk),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (rx_clk_root)
    );

    ponrx_reset_sync u_core_rst_sync (
        .clk       (core_clk_root),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    wire [31:0] time_q;
    wire        time_phase;

    ponrx_time_base u_time_base (
        .clk        (core_clk_root),
        .rst_n      (core_rst_sync_n),
        .mpcp_time  (mpcp_time),
        .time_q     (time_q),
        .time_phase (time_phase)
    );

    ponrx_reset_sync u_rx_core_rst_sync (
        .clk       (rx_clk_root),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_core_rst_n)
    );

    ponrx_reset_sync u_rx_lane_rst_sync (
        .clk       (rx_clk_root),
        .rst_n_in  (core_rst_n & (rx_lock | test_mode)),
        .test_mode (test_mode),
        .rst_n_out (rx_lane_rst_n)
    );

    wire        wr_valid;
    wire [ENTRY-1:0] wr_entry;
    wire             in_sync;

    ponrx_lane_rx u_lane_rx (
        .clk          (rx_clk_root),
        .rst_n        (rx_lane_rst_n),
        .code_in      (rx_code),
        .sigdet_async (rx_sigdet),
        .wr_valid     (wr_valid),
        .wr_entry     (wr_entry),
        .in_sync      (in_sync)
    );

    ponrx_sync u_lane_up_sync (
        .clk   (core_clk_root),
        .rst_n (core_rst_sync_n),
        .d     (rx_lane_rst_n),
        .q     (lane_up)
    );

    wire             rd_valid;
    wire [ENTRY-1:0] rd_entry;
    wire [5:0]       rd_fill;
    wire             drained;

    ponrx_elastic_buf #(
        .DEPTH (EB_DEPTH)
    ) u_elastic_buf (
        .wr_clk    (rx_clk_root),
        .wr_rst_n  (rx_core_rst_n),
        .wr_valid  (wr_valid),
        .wr_entry  (wr_entry),
        .rd_clk    (core_clk_root),
        .rd_rst_n  (core_rst_sync_n),
        .lane_up   (lane_up),
        .rd_valid  (rd_valid),
        .rd_entry  (rd_entry),
        .rd_fill   (rd_fill),
        .rd_slip   (rd_slip),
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
        .rd_slip    (rd_slip),
        .drained    (drained),
        .lane_up    (lane_up),
        .time_q     (time_q),
        .time_phase (time_phase),
        .pk_start   (pk_start),
        .pk_llid    (pk_llid),
        .pk_stamp   (pk_stamp),
        .pk_valid   (pk_valid),
        .pk_data    (pk_data),
        .pk_end     (pk_end),
        .pk_len     (pk_len),
        .pk_error   (pk_error),
        .pk_report  (pk_report),
        .ev_crc8    (ev_crc8)
    );

endmodule

`default_nettype wire
