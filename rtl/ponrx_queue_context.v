// LLID context read-modify-write pipeline, init sweep and events
//
// Every access to the context memory passes through one four-stage pipeline:
// read at issue, data in the third stage, write in the fourth. An access waits
// at issue while a write to the same entry is still in flight, so each
// read-modify-write sees the result of the one before it.
`default_nettype none

module ponrx_queue_context (
    input  wire         clk,
    input  wire         rst_n,

    output wire         ctx_enable,
    output wire         ctx_write,
    output wire [8:0]   ctx_addr,
    output wire [63:0]  ctx_wdata,
    input  wire [63:0]  ctx_rdata,

    output wire         link_enable,
    output wire         link_write,
    output wire [7:0]   link_addr,
    output wire [15:0]  link_wdata,
    input  wire [15:0]  link_rdata,

    output reg          init_done,

    input  wire [3:0]   close_request,
    input  wire [63:0]  close_llid,
    input  wire [43:0]  close_len,
    input  wire [11:0]  close_error,
    input  wire [3:0]   close_no_buffer,
    input  wire [3:0]   close_report,
    input  wire [3:0]   close_before_init,
    input  wire [23:0]  close_head,
    input  wire [23:0]  close_tail,
    output wire [3:0]   close_grant,
    output reg  [3:0]   close_done,
    output reg          close_commit,

    input  wire         fetch_request,
    input  wire [1:0]   fetch_port,
    input  wire [6:0]   fetch_index,
    output wire         fetch_grant,
    output reg          fetch_done,
    output reg          fetch_ok,
    output reg  [5:0]   fetch_head,

    input  wire         dequeue_request,
    input  wire [1:0]   dequeue_port,
    input  wire [6:0]   dequeue_index,
    input  wire [5:0]   dequeue_last,
    output wire         dequeue_grant,
    output reg          dequeue_done,
    output reg  [1:0]   dequeue_done_port,
    output reg  [5:0]   dequeue_done_cell,

    output reg          mark_valid,
    output reg          mark_set,
    output reg  [1:0]   mark_port,
    output reg  [6:0]   mark_index,

    input  wire         host_request,
    input  wire         host_write,
    input  wire [15:0]  host_addr,
    input  wire [31:0]  host_wdata,
    output reg          host_done,
    output reg  [31:0]  host_rdata,

    output reg          ev_valid,
    output reg  [1:0]   ev_port,
    output reg  [6:0]   ev_index,
    output reg  [3:0]   ev_reason,
    output reg  [10:0]  ev_len,
    output reg          ev_match
);

    localparam KIND_CLOSE   = 3'd0;
    localparam KIND_BLIND   = 3'd1;
    localparam KIND_FETCH   = 3'd2;
    localparam KIND_DEQUEUE = 3'd3;
    localparam KIND_READ    = 3'd4;
    localparam KIND_WRITE   = 3'd5;

    localparam [3:0] REASON_LLID_MISS   = 4'd6;
    localparam [3:0] REASON_NO_BUFFER   = 4'd7;
    localparam [3:0] REASON_DEPTH_LIMIT = 4'd8;

    // init sweep
    reg [8:0] sweep;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep <= 9'd0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            sweep <= sweep + 9'd1;
            if (sweep == 9'd511)
                init_done <= 1'b1;
        end
    end

    // Entry 127 of each port belongs to the broadcast LLID.
    wire [63:0] sweep_word = (sweep[6:0] == 7'd127) ? {41'd0, 7'd127, 1'b1, 15'h7fff} : 64'd0;

    // host request, held until issued
    reg        host_pending;
    reg        host_is_write;
    reg [9:0]  host_word;
    reg [22:0] host_data;

    // pipeline stages
    reg        s1_valid;
    reg [2:0]  s1_kind;
    reg [8:0]  s1_entry;
    reg [14:0] s1_llid;
    reg [10:0] s1_len;
    reg [2:0]  s1_error;
    reg        s1_no_buffer;
    reg        s1_report;
    reg [5:0]  s1_head;
    reg [5:0]  s1_tail;
    reg        s1_high;
    reg [22:0] s1_data;

    reg        s2_valid;
    reg [2:0]  s2_kind;
    reg [8:0]  s2_entry;
    reg [14:0] s2_llid;
    reg [10:0] s2_len;
    reg [2:0]  s2_error;
    reg        s2_no_buffer;
    reg        s2_report;
    reg [5:0]  s2_head;
    reg [5:0]  s2_tail;
    reg        s2_high;
    reg [22:0] s2_data;

    reg        s3_write;
    reg [8:0]  s3_entry;
    reg [63:0] s3_word;
    reg        s3_link;
    reg [7:0]  s3_link_addr;
    reg [5:0]  s3_link_next;

    wire s1_writer = s1_valid & (s1_kind == KIND_CLOSE || s1_kind == KIND_DEQUEUE || s1_kind == KIND_WRITE);
    wire s2_writer = s2_valid & (s2_kind == KIND_CLOSE || s2_kind == KIND_DEQUEUE || s2_kind == KIND_WRITE);

    // issue
    wire memory_free = init_done & ~s3_write;

    wire [8:0] dequeue_entry = {dequeue_port, dequeue_index};
    wire [8:0] fetch_entry = {fetch_port, fetch_index};
    wire [8:0] host_entry = host_word[9:1];

    wire dequeue_clash = (s1_writer & (s1_entry == dequeue_entry)) | (s2_writer & (s2_entry == dequeue_entry));
    wire fetch_clash = (s1_writer & (s1_entry == fetch_entry)) | (s2_writer & (s2_entry == fetch_entry));
    wire host_clash = (s1_writer & (s1_entry == host_entry)) | (s2_writer & (s2_entry == host_entry));

    wire dequeue_ready = dequeue_request & memory_free & ~dequeue_clash;
    wire fetch_ready = fetch_request & memory_free & ~fetch_clash;
    wire host_ready = host_pending & memory_free & ~host_clash;

    wire [3:0] close_ready;
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_close
            wire [8:0] entry = {p[1:0], close_llid[16 * p +: 7]};
            wire clash = (s1_writer & (s1_entry == entry)) | (s2_writer & (s2_entry == entry));
            assign close_ready[p] = close_request[p] & (close_before_init[p] | (memory_free & ~clash));
        end
    endgenerate

    reg  [1:0] close_pointer;
    reg        close_pick;
    reg  [1:0] close_port;
    reg  [1:0] slot;
    integer k;
    always @(*) begin
        close_pick = 1'b0;
        close_port = 2'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            slot = close_pointer + k[1:0];
            if (close_ready[slot]) begin
                close_pick = 1'b1;
                close_port = slot;
            end
        end
    end

    wire issue_dequeue = dequeue_ready;
    wire issue_fetch = fetch_ready & ~dequeue_ready;
    wire issue_close = close_pick & ~dequeue_ready & ~fetch_ready;
    wire issue_host = host_ready & ~dequeue_ready & ~fetch_ready & ~close_pick;

    assign dequeue_grant = issue_dequeue;
    assign fetch_grant = issue_fetch;
    assign close_grant = issue_close ? (4'd1 << close_port) : 4'd0;

    wire close_blind = close_before_init[close_port];

    reg [2:0] issue_kind;
    reg [8:0] issue_entry;
    always @(*) begin
        if (issue_dequeue) begin
            issue_kind = KIND_DEQUEUE;
            issue_entry = dequeue_entry;
        end else if (issue_fetch) begin
            issue_kind = KIND_FETCH;
            issue_entry = fetch_entry;
        end else if (issue_close) begin
            issue_kind = close_blind ? KIND_BLIND : KIND_CLOSE;
            issue_entry = {close_port, close_llid[16 * close_port +: 7]};
        end else begin
            issue_kind = (host_is_write & ~host_word[0]) ? KIND_WRITE : KIND_READ;
            issue_entry = host_entry;
        end
    end

    wire issue = issue_dequeue | issue_fetch | issue_close | issue_host;
    wire issue_reads = issue & ~(issue_close & close_blind);

    // memory pins
    assign ctx_enable = ~init_done | s3_write | issue_reads;
    assign ctx_write = ~init_done | s3_write;
    assign ctx_addr = ~init_done ? sweep : (s3_write ? s3_entry : issue_entry);
    assign ctx_wdata = ~init_done ? sweep_word : s3_word;

    assign link_enable = s3_link | issue_dequeue;
    assign link_write = s3_link;
    assign link_addr = s3_link ? s3_link_addr : {dequeue_port, dequeue_last};
    assign link_wdata = {10'd0, s3_link_next};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_pointer <= 2'd0;
            host_pending <= 1'b0;
            host_is_write <= 1'b0;
            host_word <= 10'd0;
            host_data <= 23'd0;
        end else begin
            if (issue_close)
                close_pointer <= close_port + 2'd1;
            if (host_request) begin
                host_pending <= 1'b1;
                host_is_write <= host_write;
                host_word <= host_addr[11:2];
                host_data <= host_wdata[22:0];
            end else if (issue_host) begin
                host_pending <= 1'b0;
            end
        end
    end

    // stage 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_kind <= 3'd0;
            s1_entry <= 9'd0;
            s1_llid <= 15'd0;
            s1_len <= 11'd0;
            s1_error <= 3'd0;
            s1_no_buffer <= 1'b0;
            s1_report <= 1'b0;
            s1_head <= 6'd0;
            s1_tail <= 6'd0;
            s1_high <= 1'b0;
            s1_data <= 23'd0;
        end else begin
            s1_valid <= issue;
            s1_kind <= issue_kind;
            s1_entry <= issue_entry;
            s1_llid <= close_llid[16 * close_port +: 15];
            s1_len <= close_len[11 * close_port +: 11];
            s1_error <= close_error[3 * close_port +: 3];
            s1_no_buffer <= close_no_buffer[close_port];
            s1_report <= close_report[close_port];
            s1_head <= issue_dequeue ? dequeue_last : close_head[6 * close_port +: 6];
            s1_tail <= close_tail[6 * close_port +: 6];
            s1_high <= host_word[0];
            s1_data <= host_data;
        end
    end

    // stage 2
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_kind <= 3'd0;
            s2_entry <= 9'd0;
            s2_llid <= 15'd0;
            s2_len <= 11'd0;
            s2_error <= 3'd0;
            s2_no_buffer <= 1'b0;
            s2_report <= 1'b0;
            s2_head <= 6'd0;
            s2_tail <= 6'd0;
            s2_high <= 1'b0;
            s2_data <= 23'd0;
        end else begin
            s2_valid <= s1_valid;
            s2_kind <= s1_kind;
            s2_entry <= s1_entry;
            s2_llid <= s1_llid;
            s2_len <= s1_len;
            s2_error <= s1_error;
            s2_no_buffer <= s1_no_buffer;
            s2_report <= s1_report;
            s2_head <= s1_head;
            s2_tail <= s1_tail;
            s2_high <= s1_high;
            s2_data <= s1_data;
        end
    end

    // stage 3: decide
    wire [14:0] entry_expected = ctx_rdata[14:0];
    wire        entry_enable = ctx_rdata[15];
    wire [6:0]  entry_limit = ctx_rdata[22:16];
    wire [5:0]  entry_head = ctx_rdata[37:32];
    wire [5:0]  entry_tail = ctx_rdata[45:40];
    wire [6:0]  entry_depth = ctx_rdata[54:48];

    wire is_close = s2_valid & (s2_kind == KIND_CLOSE);
    wire is_blind = s2_valid & (s2_kind == KIND_BLIND);
    wire is_fetch = s2_valid & (s2_kind == KIND_FETCH);
    wire is_dequeue = s2_valid & (s2_kind == KIND_DEQUEUE);
    wire is_read = s2_valid & (s2_kind == KIND_READ);
    wire is_write = s2_valid & (s2_kind == KIND_WRITE);

    wire match = is_close & entry_enable & (entry_expected == s2_llid);
    wire depth_full = entry_depth >= entry_limit;
    wire has_error = s2_error != 3'd0;

    // A REPORT frame leaves the queue without an event.
    wire silent = ~has_error & s2_report;

    reg [3:0] reason;
    always @(*) begin
        if (has_error)
            reason = {1'b0, s2_error};
        else if (s2_no_buffer | is_blind)
            reason = REASON_NO_BUFFER;
        else if (!match)
            reason = REASON_LLID_MISS;
        else if (depth_full)
            reason = REASON_DEPTH_LIMIT;
        else
            reason = 4'd0;
    end

    wire commit = is_close & ~silent & (reason == 4'd0);
    wire [6:0] depth_up = entry_depth + 7'd1;
    wire [6:0] depth_down = entry_depth - 7'd1;
    wire [5:0] commit_head = (entry_depth == 7'd0) ? s2_head : entry_head;
    wire [5:0] dequeue_head = (depth_down == 7'd0) ? entry_head : link_rdata[5:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_write <= 1'b0;
            s3_entry <= 9'd0;
            s3_word <= 64'd0;
            s3_link <= 1'b0;
            s3_link_addr <= 8'd0;
            s3_link_next <= 6'd0;
        end else begin
            s3_write <= commit | is_dequeue | is_write;
            s3_entry <= s2_entry;
            if (commit)
                s3_word <= {9'd0, depth_up, 2'd0, s2_tail, 2'd0, commit_head, ctx_rdata[31:0]};
            else if (is_dequeue)
                s3_word <= {9'd0, depth_down, 2'd0, entry_tail, 2'd0, dequeue_head, ctx_rdata[31:0]};
            else
                s3_word <= {ctx_rdata[63:32], 9'd0, s2_data};
            s3_link <= commit & (entry_depth != 7'd0);
            s3_link_addr <= {s2_entry[8:7], entry_tail};
            s3_link_next <= s2_head;
        end
    end

    // results
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_done <= 4'd0;
            close_commit <= 1'b0;
            fetch_done <= 1'b0;
            fetch_ok <= 1'b0;
            fetch_head <= 6'd0;
            dequeue_done <= 1'b0;
            dequeue_done_port <= 2'd0;
            dequeue_done_cell <= 6'd0;
            mark_valid <= 1'b0;
            mark_set <= 1'b0;
            mark_port <= 2'd0;
            mark_index <= 7'd0;
            host_done <= 1'b0;
            host_rdata <= 32'd0;
            ev_valid <= 1'b0;
            ev_port <= 2'd0;
            ev_index <= 7'd0;
            ev_reason <= 4'd0;
            ev_len <= 11'd0;
            ev_match <= 1'b0;
        end else begin
            close_done <= (is_close | is_blind) ? (4'd1 << s2_entry[8:7]) : 4'd0;
            close_commit <= commit;

            fetch_done <= is_fetch;
            fetch_ok <= entry_depth != 7'd0;
            fetch_head <= entry_head;

            dequeue_done <= is_dequeue;
            dequeue_done_port <= s2_entry[8:7];
            dequeue_done_cell <= s2_head;

            mark_valid <= commit | (is_dequeue & (depth_down == 7'd0));
            mark_set <= commit;
            mark_port <= s2_entry[8:7];
            mark_index <= s2_entry[6:0];

            host_done <= is_read | is_write;
            host_rdata <= s2_high ? ctx_rdata[63:32] : ctx_rdata[31:0];

            ev_valid <= (is_close | is_blind) & ~silent;
            ev_port <= s2_entry[8:7];
            ev_index <= s2_entry[6:0];
            ev_reason <= reason;
            ev_len <= s2_len;
            ev_match <= match;
        end
    end

endmodule

`default_nettype wire
