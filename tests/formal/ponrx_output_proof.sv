// Output arbiter and context pipeline with every other input free: the two
// output properties that the pool proof takes as given
`default_nettype none

module ponrx_output_proof #(
    parameter HEADER_GAP = 6
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   settled,
    input  wire [3:0]   bank_heavy,
    input  wire [255:0] bank_rdata,
    input  wire [15:0]  link_rdata,
    input  wire [63:0]  ctx_rdata,
    input  wire         m_axis_tready,

    input  wire [3:0]   close_request,
    input  wire [63:0]  close_llid,
    input  wire [43:0]  close_len,
    input  wire [11:0]  close_error,
    input  wire [3:0]   close_no_buffer,
    input  wire [3:0]   close_report,
    input  wire [3:0]   close_before_init,
    input  wire [23:0]  close_head,
    input  wire [23:0]  close_tail,

    input  wire         host_request,
    input  wire         host_write,
    input  wire [15:0]  host_addr,
    input  wire [31:0]  host_wdata
);

    wire        ctx_enable;
    wire        ctx_write;
    wire [8:0]  ctx_addr;
    wire [63:0] ctx_wdata;
    wire        engine_link_enable;
    wire        engine_link_write;
    wire [7:0]  engine_link_addr;
    wire [15:0] engine_link_wdata;
    wire        init_done;
    wire [3:0]  close_grant;
    wire [3:0]  close_done;
    wire        close_commit;

    wire        fetch_request;
    wire [1:0]  fetch_port;
    wire [6:0]  fetch_index;
    wire        fetch_grant;
    wire        fetch_done;
    wire        fetch_ok;
    wire [5:0]  fetch_head;
    wire        dequeue_request;
    wire [1:0]  dequeue_port;
    wire [6:0]  dequeue_index;
    wire [5:0]  dequeue_last;
    wire        dequeue_grant;
    wire        dequeue_done;
    wire [1:0]  dequeue_done_port;
    wire [5:0]  dequeue_done_cell;
    wire        mark_valid;
    wire        mark_set;
    wire [1:0]  mark_port;
    wire [6:0]  mark_index;

    wire        stream_read;
    wire [1:0]  stream_bank;
    wire [8:0]  stream_addr;
    wire        header_read;
    wire [1:0]  header_bank;
    wire [8:0]  header_addr;
    wire [3:0]  bank_urgent;
    wire        out_link_request;
    wire [7:0]  out_link_addr;
    wire        out_link_grant = out_link_request & ~engine_link_enable;

    ponrx_queue_context u_context (
        .clk               (clk),
        .rst_n             (rst_n),
        .ctx_enable        (ctx_enable),
        .ctx_write         (ctx_write),
        .ctx_addr          (ctx_addr),
        .ctx_wdata         (ctx_wdata),
        .ctx_rdata         (ctx_rdata),
        .link_enable       (engine_link_enable),
        .link_write        (engine_link_write),
        .link_addr         (engine_link_addr),
        .link_wdata        (engine_link_wdata),
        .link_rdata        (link_rdata),
        .init_done         (init_done),
        .close_request     (close_request),
        .close_llid        (close_llid),
        .close_len         (close_len),
        .close_error       (close_error),
        .close_no_buffer   (close_no_buffer),
        .close_report      (close_report),
        .close_before_init (close_before_init),
        .close_head        (close_head),
        .close_tail        (close_tail),
        .close_grant       (close_grant),
        .close_done        (close_done),
        .close_commit      (close_commit),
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
        .dequeue_done_cell (dequeue_done_cell),
        .mark_valid        (mark_valid),
        .mark_set          (mark_set),
        .mark_port         (mark_port),
        .mark_index        (mark_index),
        .host_request      (host_request),
        .host_write        (host_write),
        .host_addr         (host_addr),
        .host_wdata        (host_wdata),
        .host_done         (),
        .host_rdata        (),
        .ev_valid          (),
        .ev_port           (),
        .ev_index          (),
        .ev_reason         (),
        .ev_len            (),
        .ev_match          ()
    );

    ponrx_out_arb u_out_arb (
        .clk               (clk),
        .rst_n             (rst_n),
`ifdef QUEUE_TEST_ENABLE
        .test_enable       (1'b0),
`endif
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
        .link_request      (out_link_request),
        .link_addr         (out_link_addr),
        .link_grant        (out_link_grant),
        .link_rdata        (link_rdata),
        .read_free         (),
        .read_free_port    (),
        .read_free_cell    (),
        .m_axis_tvalid     (),
        .m_axis_tready     (m_axis_tready),
        .m_axis_tdata      (),
        .m_axis_tkeep      (),
        .m_axis_tlast      (),
        .m_axis_tuser      ()
    );

    // reset in the first cycle
    reg first = 1'b1;
    always @(posedge clk)
        first <= 1'b0;

    always @(*)
        if (first)
            assume (!rst_n);

    reg [3:0] since_header = 4'd15;
    always @(posedge clk)
        if (header_read)
            since_header <= 4'd0;
        else if (since_header != 4'd15)
            since_header <= since_header + 4'd1;

    always @(posedge clk)
        if (rst_n && !first) begin
            stream_yield: assert (!(stream_read && bank_heavy[stream_bank]));
            header_gap: assert (!header_read || since_header >= HEADER_GAP - 1);
        end

endmodule

`default_nettype wire
