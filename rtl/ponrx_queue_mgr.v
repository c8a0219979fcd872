// Queue manager: cells, per-LLID queues, write-behind buffer and output
//
// Each port writes its frames into 64 cells of 8 words in its own bank through
// a write-behind buffer, and links the cells of a frame in the link table. At
// the frame's end the header goes to word 0 of its first cell and one pass
// through the context pipeline either appends the frame to its LLID's queue or
// discards it and returns its cells. The output arbiter reads queued frames
// back from the banks, one word per cycle, and the write-behind buffer drains
// into each bank in the cycles the output leaves it free.
`default_nettype none

module ponrx_queue_mgr (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire [3:0]   pk_start,
    input  wire [63:0]  pk_llid,
    input  wire [127:0] pk_stamp,
    input  wire [3:0]   pk_valid,
    input  wire [255:0] pk_data,
    input  wire [3:0]   pk_end,
    input  wire [43:0]  pk_len,
    input  wire [11:0]  pk_error,
    input  wire [3:0]   pk_report,

    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [63:0]  m_axis_tdata,
    output wire [7:0]   m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [49:0]  m_axis_tuser,

    input  wire         ctx_req,
    input  wire         ctx_write,
    input  wire [15:0]  ctx_addr,
    input  wire [31:0]  ctx_wdata,
    output wire         ctx_done,
    output wire [31:0]  ctx_rdata,

    output wire         init_done,

    output wire         ev_valid,
    output wire [1:0]   ev_port,
    output wire [6:0]   ev_index,
    output wire [3:0]   ev_reason,
    output wire [10:0]  ev_len,
    output wire         ev_match
);

    // port side
    wire [3:0]   push_valid;
    wire [3:0]   push_header;
    wire [35:0]  push_addr;
    wire [255:0] push_data;
    wire [3:0]   stage_space;

    wire [3:0]   cell_link_request;
    wire [23:0]  cell_link_cell;
    wire [23:0]  cell_link_next;
    wire [3:0]   cell_link_grant;

    wire [3:0]   close_request;
    wire [63:0]  close_llid;
    wire [43:0]  close_len;
    wire [11:0]  close_error;
    wire [3:0]   close_no_buffer;
    wire [3:0]   close_report;
    wire [3:0]   close_before_init;
    wire [23:0]  close_head;
    wire [23:0]  close_tail;
    wire [3:0]   close_grant;
    wire [3:0]   close_done;
    wire         close_commit;

    wire         read_free;
    wire [1:0]   read_free_port;
    wire [5:0]   read_free_cell;
    wire         dequeue_done;
    wire [1:0]   dequeue_done_port;
    wire [5:0]   dequeue_done_cell;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            ponrx_queue_ingress u_ingress (
                .clk               (clk),
                .rst_n             (rst_n),
                .init_done         (init_done),
                .pk_start          (pk_start[p]),
                .pk_llid           (pk_llid[16 * p +: 16]),
                .pk_stamp          (pk_stamp[32 * p +: 32]),
                .pk_valid          (pk_valid[p]),
                .pk_data           (pk_data[64 * p +: 64]),
                .pk_end            (pk_end[p]),
                .pk_len            (pk_len[11 * p +: 11]),
                .pk_error          (pk_error[3 * p +: 3]),
                .pk_report         (pk_report[p]),
                .push_valid        (push_valid[p]),
                .push_header       (push_header[p]),
                .push_addr         (push_addr[9 * p +: 9]),
                .push_data         (push_data[64 * p +: 64]),
                .stage_space       (stage_space[p]),
                .link_request      (cell_link_request[p]),
                .link_cell         (cell_link_cell[6 * p +: 6]),
                .link_next         (cell_link_next[6 * p +: 6]),
                .link_grant        (cell_link_grant[p]),
                .close_request     (close_request[p]),
                .close_llid        (close_llid[16 * p +: 16]),
                .close_len         (close_len[11 * p +: 11]),
                .close_error       (close_error[3 * p +: 3]),
                .close_no_buffer   (close_no_buffer[p]),
                .close_report      (close_report[p]),
                .close_before_init (close_before_init[p]),
                .close_head        (close_head[6 * p +: 6]),
                .close_tail        (close_tail[6 * p +: 6]),
                .close_grant       (close_grant[p]),
                .close_done        (close_done[p]),
                .close_commit      (close_commit),
                .read_free         (read_free & (read_free_port == p)),
                .read_cell         (read_free_cell),
                .dequeue_free      (dequeue_done & (dequeue_done_port == p)),
                .dequeue_cell      (dequeue_done_cell)
            );
        end
    endgenerate

    // write-behind buffer
    wire [3:0]  bank_busy;
    wire [3:0]  bank_urgent;
    wire [3:0]  bank_heavy;
    wire [3:0]  settled;
    wire        drain_valid;
    wire [1:0]  drain_bank;
    wire [8:0]  drain_addr;
    wire [63:0] drain_data;

    ponrx_write_buffer u_write_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push_valid  (push_valid),
        .push_header (push_header),
        .push_addr   (push_addr),
        .push_data   (push_data),
        .stage_space (stage_space),
        .bank_busy   (bank_busy),
        .bank_urgent (bank_urgent),
        .drain_valid (drain_valid),
        .drain_bank  (drain_bank),
        .drain_addr  (drain_addr),
        .drain_data  (drain_data),
        .bank_heavy  (bank_heavy),
        .settled     (settled)
    );

    // context pipeline
    wire        ctx_enable;
    wire        ctx_write_enable;
    wire [8:0]  ctx_mem_addr;
    wire [63:0] ctx_mem_wdata;
    wire [63:0] ctx_mem_rdata;

    wire        engine_link_enable;
    wire        engine_link_write;
    wire [7:0]  engine_link_addr;
    wire [15:0] engine_link_wdata;
    wire [15:0] link_rdata;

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

    wire        mark_valid;
    wire        mark_set;
    wire [1:0]  mark_port;
    wire [6:0]  mark_index;

    ponrx_queue_context u_context (
        .clk               (clk),
        .rst_n             (rst_n),
        .ctx_enable        (ctx_enable),
        .ctx_write         (ctx_write_enable),
        .ctx_addr          (ctx_mem_addr),
        .ctx_wdata         (ctx_mem_wdata),
        .ctx_rdata         (ctx_mem_rdata),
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
        .host_request      (ctx_req),
        .host_write        (ctx_write),
        .host_addr         (ctx_addr),
        .host_wdata        (ctx_wdata),
        .host_done         (ctx_done),
        .host_rdata        (ctx_rdata),
        .ev_valid          (ev_valid),
        .ev_port           (ev_port),
        .ev_index          (ev_index),
        .ev_reason         (ev_reason),
        .ev_len            (ev_len),
        .ev_match          (ev_match)
    );

    ponrx_sram_512x64 u_context_mem (
        .clk    (clk),
        .enable (ctx_enable),
        .write  (ctx_write_enable),
        .addr   (ctx_mem_addr),
        .wdata  (ctx_mem_wdata),
        .rdata  (ctx_mem_rdata)
    );

    // output
    wire         stream_read;
    wire [1:0]   stream_bank;
    wire [8:0]   stream_addr;
    wire         header_read;
    wire [1:0]   header_bank;
    wire [8:0]   header_addr;
    wire [255:0] bank_rdata;

    wire         out_link_request;
    wire [7:0]   out_link_addr;
    wire         out_link_grant;

    ponrx_out_arb u_out_arb (
        .clk               (clk),
        .rst_n             (rst_n),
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

    // data banks: output reads first, then the header read, then the drain
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_bank
            wire stream_here = stream_read & (stream_bank == p);
            wire header_here = header_read & (header_bank == p);
            wire drain_here = drain_valid & (drain_bank == p);

            assign bank_busy[p] = stream_here | header_here;

            ponrx_sram_512x64 u_bank (
                .clk    (clk),
                .enable (stream_here | header_here | drain_here),
                .write  (~stream_here & ~header_here),
                .addr   (stream_here ? stream_addr : (header_here ? header_addr : drain_addr)),
                .wdata  (drain_data),
                .rdata  (bank_rdata[64 * p +: 64])
            );
        end
    endgenerate

    // link table: context pipeline, then output, then the ports' cell links
    reg  [1:0] link_pointer;
    reg        cell_link_pick;
    reg  [1:0] cell_link_port;
    reg  [1:0] slot;
    integer k;
    always @(*) begin
        cell_link_pick = 1'b0;
        cell_link_port = 2'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            slot = link_pointer + k[1:0];
            if (cell_link_request[slot]) begin
                cell_link_pick = 1'b1;
                cell_link_port = slot;
            end
        end
    end

    assign out_link_grant = out_link_request & ~engine_link_enable;
    wire cell_link_take = cell_link_pick & ~engine_link_enable & ~out_link_request;
    assign cell_link_grant = cell_link_take ? (4'd1 << cell_link_port) : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            link_pointer <= 2'd0;
        else if (cell_link_take)
            link_pointer <= cell_link_port + 2'd1;
    end

    wire        link_enable = engine_link_enable | out_link_request | cell_link_pick;
    wire        link_write = engine_link_enable ? engine_link_write : ~out_link_request;
    wire [7:0]  link_addr = engine_link_enable ? engine_link_addr
                          : (out_link_request ? out_link_addr
                                              : {cell_link_port, cell_link_cell[6 * cell_link_port +: 6]});
    wire [15:0] link_wdata = engine_link_enable ? engine_link_wdata
                           : {10'd0, cell_link_next[6 * cell_link_port +: 6]};

    ponrx_sram_256x16 u_link_mem (
        .clk    (clk),
        .enable (link_enable),
        .write  (link_write),
        .addr   (link_addr),
        .wdata  (link_wdata),
        .rdata  (link_rdata)
    );

endmodule

`default_nettype wire
