// Frame writer of one port: cell allocation, free bitmap and frame close
`default_nettype none

module ponrx_queue_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        init_done,

    input  wire        pk_start,
    input  wire [15:0] pk_llid,
    input  wire [31:0] pk_stamp,
    input  wire        pk_valid,
    input  wire [63:0] pk_data,
    input  wire        pk_end,
    input  wire [10:0] pk_len,
    input  wire [2:0]  pk_error,
    input  wire        pk_report,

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

    // open frame
    reg        open;
    reg        open_drop;
    reg        open_before_init;
    reg [5:0]  open_head;
    reg [5:0]  open_cell;
    reg [2:0]  open_word;
    reg [63:0] open_mask;
    reg [15:0] open_llid;
    reg [31:0] open_stamp;

    // closing frame
    reg        closing;
    reg        closing_header;
    reg        closing_granted;
    reg [63:0] closing_mask;
    reg [5:0]  closing_head;
    reg [5:0]  closing_tail;
    reg [15:0] closing_llid;
    reg [31:0] closing_stamp;
    reg [10:0] closing_len;
    reg [2:0]  closing_error;
    reg        closing_drop;
    reg        closing_report;
    reg        closing_before_init;

    // free cells and the next one to hand out
    reg [63:0] free_mask;
    reg [5:0]  candidate;
    reg        candidate_ok;

    // link write of the previous cell
    reg        link_pending;
    reg [5:0]  link_from;
    reg [5:0]  link_to;

    // word and start decode
    wire start_frame = pk_start & ~open;
    wire start_alloc = start_frame & init_done & candidate_ok;
    wire data_word = pk_valid & open & ~open_drop;
    wire need_cell = data_word & (open_word == 3'd0);
    wire word_alloc = need_cell & candidate_ok;
    wire word_drop = need_cell & ~candidate_ok;
    wire word_write = data_word & ~word_drop;
    wire [63:0] candidate_bit = 64'd1 << candidate;
    wire [63:0] alloc_mask = (start_alloc | word_alloc) ? candidate_bit : 64'd0;

    // frame end
    wire end_frame = pk_end & open;
    wire [63:0] end_mask = open_mask | (word_alloc ? candidate_bit : 64'd0);
    wire [5:0] end_tail = word_alloc ? candidate : open_cell;
    wire end_drop = open_drop | word_drop;
    wire end_good = (pk_error == 3'd0) & ~pk_report & ~end_drop;

    // write address of this word
    wire [5:0] write_cell = word_alloc ? candidate : open_cell;
    wire [2:0] write_word = word_alloc ? 3'd0 : open_word;

    // header word at the frame's first cell
    wire header_push = closing & closing_header & stage_space & ~word_write;
    wire [63:0] header_word = {5'd0, closing_len, closing_llid, closing_stamp};

    assign push_valid = word_write | header_push;
    assign push_header = ~word_write;
    assign push_addr = word_write ? {write_cell, write_word} : {closing_head, 3'd0};
    assign push_data = word_write ? pk_data : header_word;

    // returned cells
    wire close_discard = close_done & ~close_commit;
    wire [63:0] return_mask = (word_drop ? open_mask : 64'd0)
                            | ((end_frame & ~end_good) ? end_mask : 64'd0)
                            | (close_discard ? closing_mask : 64'd0)
                            | (read_free ? (64'd1 << read_cell) : 64'd0)
                            | (dequeue_free ? (64'd1 << dequeue_cell) : 64'd0);
    wire [63:0] free_next = (free_mask & ~alloc_mask) | return_mask;

    // lowest free cell
    reg [5:0] lowest;
    integer i;
    always @(*) begin
        lowest = 6'd0;
        for (i = 63; i >= 0; i = i - 1)
            if (free_next[i])
                lowest = i[5:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_mask <= {64{1'b1}};
            candidate <= 6'd0;
            candidate_ok <= 1'b0;
        end else begin
            free_mask <= free_next;
            candidate <= lowest;
            candidate_ok <= |free_next;
        end
    end

    // open frame state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
            open_drop <= 1'b0;
            open_before_init <= 1'b0;
            open_head <= 6'd0;
            open_cell <= 6'd0;
            open_word <= 3'd0;
            open_mask <= 64'd0;
            open_llid <= 16'd0;
            open_stamp <= 32'd0;
        end else begin
            if (start_frame) begin
                open <= 1'b1;
                open_drop <= ~start_alloc;
                open_before_init <= ~init_done;
                open_head <= candidate;
                open_cell <= candidate;
                open_word <= 3'd1;
                open_mask <= alloc_mask;
                open_llid <= pk_llid;
                open_stamp <= pk_stamp;
            end else if (end_frame) begin
                open <= 1'b0;
                open_mask <= 64'd0;
            end else if (word_drop) begin
                open_drop <= 1'b1;
                open_mask <= 64'd0;
            end else if (word_write) begin
                open_cell <= write_cell;
                open_word <= write_word + 3'd1;
                open_mask <= open_mask | alloc_mask;
            end
        end
    end

    // closing frame state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing <= 1'b0;
            closing_header <= 1'b0;
            closing_granted <= 1'b0;
            closing_mask <= 64'd0;
            closing_head <= 6'd0;
            closing_tail <= 6'd0;
            closing_llid <= 16'd0;
            closing_stamp <= 32'd0;
            closing_len <= 11'd0;
            closing_error <= 3'd0;
            closing_drop <= 1'b0;
            closing_report <= 1'b0;
            closing_before_init <= 1'b0;
        end else begin
            if (end_frame) begin
                closing <= 1'b1;
                closing_header <= end_good;
                closing_granted <= 1'b0;
                closing_mask <= end_good ? end_mask : 64'd0;
                closing_head <= open_head;
                closing_tail <= end_tail;
                closing_llid <= open_llid;
                closing_stamp <= open_stamp;
                closing_len <= pk_len;
                closing_error <= pk_error;
                closing_drop <= end_drop;
                closing_report <= pk_report;
                closing_before_init <= open_before_init;
            end else begin
                if (header_push)
                    closing_header <= 1'b0;
                if (close_grant)
                    closing_granted <= 1'b1;
                if (close_done) begin
                    closing <= 1'b0;
                    closing_mask <= 64'd0;
                end
            end
        end
    end

    // link write, held until the table is free
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_pending <= 1'b0;
            link_from <= 6'd0;
            link_to <= 6'd0;
        end else if (word_alloc) begin
            link_pending <= 1'b1;
            link_from <= open_cell;
            link_to <= candidate;
        end else if (link_grant) begin
            link_pending <= 1'b0;
        end
    end

    assign link_request = link_pending;
    assign link_cell = link_from;
    assign link_next = link_to;

    // The close waits for the header push and the last link write, so that the
    // frame is complete in the write path before it can be queued.
    assign close_request = closing & ~closing_header & ~closing_granted & ~link_pending;
    assign close_llid = closing_llid;
    assign close_len = closing_len;
    assign close_error = closing_error;
    assign close_no_buffer = closing_drop;
    assign close_report = closing_report;
    assign close_before_init = closing_before_init;
    assign close_head = closing_head;
    assign close_tail = closing_tail;

endmodule

`default_nettype wire
