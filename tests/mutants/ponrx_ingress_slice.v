// One port parser feeding one frame writer of the queue manager, as in
// ponrx. The parser's inputs and the writer's other inputs are left free.
`default_nettype none

module ponrx_ingress_slice #(
    parameter TS_OFFSET = 5,
    // buffer entry width, 12 with the early bit
    parameter ENTRY = 11
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rd_valid,
    input  wire [ENTRY-1:0] rd_entry,
    input  wire [5:0]  rd_fill,
    input  wire        rd_slip,
    input  wire        drained,
    input  wire        lane_up,
    input  wire [31:0] time_q,
    input  wire        time_phase,

    input  wire        init_done,
    output wire        push_valid,
    output wire        push_header,
    output wire [8:0]  push_addr,
    output wire [63:0] push_data,
    input  wire        stage_space,
    output wire        link_request,
    output wire [5:0]  link_cell,
    output wire [5:0]  link_next,
    input  wire        link_grant,
    output wire        close_request,
    output wire [15:0] close_llid,
    output wire [10:0] close_len,
    output wire [2:0]  close_error,
    output wire        close_no_buffer,
    output wire        close_report,
    output wire        close_before_init,
    output wire [5:0]  close_head,
    output wire [5:0]  close_tail,
    input  wire        close_grant,
    input  wire        close_done,
    input  wire        close_commit,
    input  wire        read_free,
    input  wire [5:0]  read_cell,
    input  wire        dequeue_free,
    input  wire [5:0]  dequeue_cell
);

    wire        pk_start;
    wire [15:0] pk_llid;
    wire [31:0] pk_stamp;
    wire        pk_valid;
    wire [63:0] pk_data;
    wire        pk_end;
    wire [10:0] pk_len;
    wire [2:0]  pk_error;
    wire        pk_report;
    wire        ev_crc8;

    ponrx_port_parser #(
        .TS_OFFSET (TS_OFFSET)
    ) u_parser (
        .clk        (clk),
        .rst_n      (rst_n),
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

    ponrx_queue_ingress u_ingress (
        .clk               (clk),
        .rst_n             (rst_n),
        .init_done         (init_done),
        .pk_start          (pk_start),
        .pk_llid           (pk_llid),
        .pk_stamp          (pk_stamp),
        .pk_valid          (pk_valid),
        .pk_data           (pk_data),
        .pk_end            (pk_end),
        .pk_len            (pk_len),
        .pk_error          (pk_error),
        .pk_report         (pk_report),
        .push_valid        (push_valid),
        .push_header       (push_header),
        .push_addr         (push_addr),
        .push_data         (push_data),
        .stage_space       (stage_space),
        .link_request      (link_request),
        .link_cell         (link_cell),
        .link_next         (link_next),
        .link_grant        (link_grant),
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
        .read_free         (read_free),
        .read_cell         (read_cell),
        .dequeue_free      (dequeue_free),
        .dequeue_cell      (dequeue_cell)
    );

endmodule

`default_nettype wire
