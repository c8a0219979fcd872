// The output arbiter behind the core clock mux and reset synchronizer, wired
// as in ponrx, with every other input of the arbiter left free.
`default_nettype none

module ponrx_arb_slice (
    input  wire           core_clk,
    input  wire           scan_clk,
    input  wire           test_mode,
    input  wire           core_rst_n,

    input  wire           mark_valid,
    input  wire           mark_set,
    input  wire [1:0]     mark_port,
    input  wire [6:0]     mark_index,
    input  wire [3:0]     settled,
    input  wire [3:0]     bank_heavy,
    output wire           fetch_request,
    output wire [1:0]     fetch_port,
    output wire [6:0]     fetch_index,
    input  wire           fetch_grant,
    input  wire           fetch_done,
    input  wire           fetch_ok,
    input  wire [5:0]     fetch_head,
    output wire           dequeue_request,
    output wire [1:0]     dequeue_port,
    output wire [6:0]     dequeue_index,
    output wire [5:0]     dequeue_last,
    input  wire           dequeue_grant,
    input  wire           dequeue_done,
    input  wire [1:0]     dequeue_done_port,
    output wire           stream_read,
    output wire [1:0]     stream_bank,
    output wire [8:0]     stream_addr,
    output wire           header_read,
    output wire [1:0]     header_bank,
    output wire [8:0]     header_addr,
    output wire [3:0]     bank_urgent,
    input  wire [255:0]   bank_rdata,
    output wire           link_request,
    output wire [7:0]     link_addr,
    input  wire           link_grant,
    input  wire [15:0]    link_rdata,
    output wire           read_free,
    output wire [1:0]     read_free_port,
    output wire [5:0]     read_free_cell,
    output wire           m_axis_tvalid,
    input  wire           m_axis_tready,
    output wire [63:0]    m_axis_tdata,
    output wire [7:0]     m_axis_tkeep,
    output wire           m_axis_tlast,
    output wire [49:0]    m_axis_tuser
);

    wire core_clk_root;
    wire core_rst_sync_n;

    ponrx_clock_mux u_core_clk_mux (
        .clk_func  (core_clk),
        .clk_scan  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk_root)
    );

    ponrx_reset_sync u_core_rst_sync (
        .clk       (core_clk_root),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    ponrx_out_arb u_out_arb (
        .clk               (core_clk_root),
        .rst_n             (core_rst_sync_n),
        .mark_valid        (mark_valid),
        .mark_set          (mark_set),
        .mark_port         (mark_port),
        .mark_index        (mark_index),
        .settled           (settled),
        .bank_heavy        (bank_heavy),
        .fetch_request     (fetch_request),
        .fetch_port        (fetch_port),
        .fetch_index       (fetch_index),
        .fetch_grant       (fetch_grant),
        .fetch_done        (fetch_done),
        .fetch_ok          (fetch_ok),
        .fetch_head        (fetch_head),
        .dequeue_request   (dequeue_request),
        .dequeue_port      (dequeue_port),
        .dequeue_index     (dequeue_index),
        .dequeue_last      (dequeue_last),
        .dequeue_grant     (dequeue_grant),
        .dequeue_done      (dequeue_done),
        .dequeue_done_port (dequeue_done_port),
        .stream_read       (stream_read),
        .stream_bank       (stream_bank),
        .stream_addr       (stream_addr),
        .header_read       (header_read),
        .header_bank       (header_bank),
        .header_addr       (header_addr),
        .bank_urgent       (bank_urgent),
        .bank_rdata        (bank_rdata),
        .link_request      (link_request),
        .link_addr         (link_addr),
        .link_grant        (link_grant),
        .link_rdata        (link_rdata),
        .read_free         (read_free),
        .read_free_port    (read_free_port),
        .read_free_cell    (read_free_cell),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (m_axis_tready),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tkeep      (m_axis_tkeep),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tuser      (m_axis_tuser)
    );

endmodule

`default_nettype wire
