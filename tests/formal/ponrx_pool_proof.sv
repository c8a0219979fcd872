// Write-behind buffer behind four parsers and frame writers, read by an
// output side that is free but for two properties of the output arbiter
`default_nettype none

module ponrx_pool_proof #(
    parameter POOL_BOUND = 31,
    parameter HEADER_GAP = 6,
    parameter YIELD_LEVEL = 28,
    parameter CHECK_POOL = 1,
    parameter CHECK_STAMP = 1,
    parameter CUT_POOL = 0,
    // buffer entry width, 12 with the early bit
    parameter ENTRY = 11
) (
    input  wire         clk,
    input  wire         rst_n,

    // lanes
    input  wire [3:0]   rd_valid,
    input  wire [4*ENTRY-1:0] rd_entry,
    input  wire [23:0]  rd_fill,
    input  wire [3:0]   rd_slip,
    input  wire [3:0]   drained,
    input  wire [31:0]  time_q,
    input  wire         time_phase,

    // parser data, left free
    input  wire [63:0]  pk_llid,
    input  wire [127:0] pk_stamp,
    input  wire [255:0] pk_data,
    input  wire [43:0]  pk_len,
    input  wire [11:0]  pk_error,
    input  wire [3:0]   pk_report,

    // context side of the frame writers
    input  wire         init_done,
    input  wire [3:0]   link_grant,
    input  wire [3:0]   close_grant,
    input  wire [3:0]   close_done,
    input  wire         close_commit,
    input  wire [3:0]   read_free,
    input  wire [23:0]  read_cell,
    input  wire [3:0]   dequeue_free,
    input  wire [23:0]  dequeue_cell,

    // output side
    input  wire         stream_read,
    input  wire [1:0]   stream_bank,
    input  wire         header_read,
    input  wire [1:0]   header_bank,
    input  wire [3:0]   bank_urgent
);

    wire [3:0]   pk_start;
    wire [3:0]   pk_valid;
    wire [3:0]   pk_end;

    wire [3:0]   push_valid;
    wire [3:0]   push_header;
    wire [35:0]  push_addr;
    wire [255:0] push_data;
    wire [3:0]   stage_space;
    wire [3:0]   bank_busy;
    wire [3:0]   bank_heavy;
    wire [3:0]   settled;
    wire         drain_valid;
    wire [1:0]   drain_bank;
    wire [8:0]   drain_addr;
    wire [63:0]  drain_data;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            ponrx_port_parser u_parser (
                .clk        (clk),
                .rst_n      (rst_n),
                .rd_valid   (rd_valid[p]),
                .rd_entry   (rd_entry[ENTRY * p +: ENTRY]),
                .rd_fill    (rd_fill[6 * p +: 6]),
                .rd_slip    (rd_slip[p]),
                .drained    (drained[p]),
                .lane_up    (1'b1),
                .time_q     (time_q),
                .time_phase (time_phase),
                .pk_start   (pk_start[p]),
                .pk_llid    (),
                .pk_stamp   (),
                .pk_valid   (pk_valid[p]),
                .pk_data    (),
                .pk_end     (pk_end[p]),
                .pk_len     (),
                .pk_error   (),
                .pk_report  (),
                .ev_crc8    ()
            );

            ponrx_queue_ingress u_ingress (
                .clk               (clk),
                .rst_n             (rst_n),
`ifdef QUEUE_TEST_ENABLE
                .test_enable       (1'b0),
`endif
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
                .link_request      (),
                .link_cell         (),
                .link_next         (),
                .link_grant        (link_grant[p]),
                .close_request     (),
                .close_llid        (),
                .close_len         (),
                .close_error       (),
                .close_no_buffer   (),
                .close_report      (),
                .close_before_init (),
                .close_head        (),
                .close_tail        (),
                .close_grant       (close_grant[p]),
                .close_done        (close_done[p]),
                .close_commit      (close_commit),
                .read_free         (read_free[p]),
                .read_cell         (read_cell[6 * p +: 6]),
                .dequeue_free      (dequeue_free[p]),
                .dequeue_cell      (dequeue_cell[6 * p +: 6])
            );

            assign bank_busy[p] = (stream_read & (stream_bank == p)) | (header_read & (header_bank == p));
        end
    endgenerate

    ponrx_write_buffer #(
        .YIELD_LEVEL (YIELD_LEVEL)
    ) u_write_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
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

    // reset in the first cycle only
    reg [1:0] age = 2'd0;
    always @(posedge clk)
        if (age != 2'd3)
            age <= age + 2'd1;

    always @(*)
        assume (rst_n == (age != 2'd0));

    // The stream reads only a bank that is not heavy, and header reads are
    // HEADER_GAP cycles apart or more. Both are proved on the output arbiter
    // and the context pipeline (ponrx_output_proof).
    reg [3:0] since_header = 4'd15;
    always @(posedge clk)
        if (header_read)
            since_header <= 4'd0;
        else if (since_header != 4'd15)
            since_header <= since_header + 4'd1;

    always @(*) begin
        assume (!(stream_read && bank_heavy[stream_bank]));
        if (header_read)
            assume (since_header >= HEADER_GAP - 1);
    end

    // words held in the pool, by list
    wire [5:0] list_0 = u_write_buffer.list_count[0];
    wire [5:0] list_1 = u_write_buffer.list_count[1];
    wire [5:0] list_2 = u_write_buffer.list_count[2];
    wire [5:0] list_3 = u_write_buffer.list_count[3];
    wire [7:0] list_sum = list_0 + list_1 + list_2 + list_3;

    // With CUT_POOL the free map is cut away and free_slot_ok is taken as
    // "fewer than 32 words on the lists", the claim of ponrx_pool_lists.
    generate
        if (CUT_POOL) begin : g_cut
            always @(*)
                if (age >= 2'd2)
                    assume (u_write_buffer.free_slot_ok == (list_sum < 8'd32));
                else
                    assume (!u_write_buffer.free_slot_ok);
        end
    endgenerate

    // A push into full staging is safe only while the same word moves out.
    wire [3:0] staged_out = u_write_buffer.move_valid ? (4'd1 << u_write_buffer.move_port) : 4'd0;

    // closing stamp of port 0 as mutant 99 would hold it
    reg [31:0] stamp_shadow;
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            stamp_shadow <= 32'd0;
        else if (!g_port[0].u_ingress.end_frame)
            stamp_shadow <= g_port[0].u_ingress.open_stamp;

    always @(posedge clk)
        if (age != 2'd0) begin
            if (CHECK_POOL) begin
                pool_bound: assert (list_sum <= POOL_BOUND);
                stage_kept: assert ((push_valid & ~stage_space & ~staged_out) == 4'd0);
            end
            if (CHECK_STAMP)
                closing_stamp: assert (!g_port[0].u_ingress.header_push
                                       || stamp_shadow == g_port[0].u_ingress.closing_stamp);
        end

endmodule

`default_nettype wire
