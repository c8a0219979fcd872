// Output arbiter: frame prefetch, cell-chain streamer and AXI4-Stream FIFO
//
// A search stage picks the next port round robin, then the next non-empty
// LLID of that port round robin, and reads its head cell from the context. A
// collect stage then reads the frame's header and first link while the search
// already works on the following pick. Up to three descriptors wait while the
// streamer reads the current frame at one word per cycle, so frames from
// different ports follow without a gap. A port stays reserved from its pick
// until its dequeue is written back.
`default_nettype none

module ponrx_out_arb (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         mark_valid,
    input  wire         mark_set,
    input  wire [1:0]   mark_port,
    input  wire [6:0]   mark_index,
    input  wire [3:0]   settled,
    input  wire [3:0]   bank_heavy,

    output wire         fetch_request,
    output wire [1:0]   fetch_port,
    output wire [6:0]   fetch_index,
    input  wire         fetch_grant,
    input  wire         fetch_done,
    input  wire         fetch_ok,
    input  wire [5:0]   fetch_head,

    output wire         dequeue_request,
    output wire [1:0]   dequeue_port,
    output wire [6:0]   dequeue_index,
    output wire [5:0]   dequeue_last,
    input  wire         dequeue_grant,
    input  wire         dequeue_done,
    input  wire [1:0]   dequeue_done_port,

    output wire         stream_read,
    output wire [1:0]   stream_bank,
    output wire [8:0]   stream_addr,
    output wire         header_read,
    output wire [1:0]   header_bank,
    output wire [8:0]   header_addr,
    output wire [3:0]   bank_urgent,
    input  wire [255:0] bank_rdata,

    output wire         link_request,
    output wire [7:0]   link_addr,
    input  wire         link_grant,
    input  wire [15:0]  link_rdata,

    output reg          read_free,
    output reg  [1:0]   read_free_port,
    output reg  [5:0]   read_free_cell,

    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [63:0]  m_axis_tdata,
    output wire [7:0]   m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [49:0]  m_axis_tuser
);

    localparam PICK   = 2'd0;
    localparam SCAN   = 2'd1;
    localparam CHOOSE = 2'd2;
    localparam FETCH  = 2'd3;

    // non-empty LLIDs per port
    reg [127:0] nonempty [0:3];
    reg [3:0]   port_busy;
    reg [3:0]   in_service;
    reg [6:0]   last_index [0:3];
    reg [1:0]   port_pointer;

    integer k;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 4; k = k + 1)
                nonempty[k] <= 128'd0;
            port_busy <= 4'd0;
        end else begin
            if (mark_valid)
                nonempty[mark_port][mark_index] <= mark_set;
            for (k = 0; k < 4; k = k + 1)
                port_busy[k] <= |nonempty[k];
        end
    end

    // descriptor FIFO
    reg  [81:0] ready_entry [0:2];
    reg  [1:0]  ready_count;
    reg  [1:0]  ready_read;
    reg  [1:0]  ready_write;
    wire [81:0] ready_head = ready_entry[ready_read];

    // search stage
    reg  [1:0]  fetch_state;
    reg  [1:0]  pick_port;
    reg  [6:0]  pick_index;
    reg  [7:0]  scan_above_any;
    reg  [7:0]  scan_all_any;
    reg  [31:0] scan_above_first;
    reg  [31:0] scan_all_first;

    // collect stage
    reg         fetch_waiting;
    reg         collecting;
    reg  [1:0]  collect_port;
    reg  [6:0]  collect_index;
    reg  [5:0]  collect_head;
    reg  [1:0]  header_wait;
    reg         header_ok;
    reg  [63:0] header_word;
    reg         pick_link_ok;
    reg         pick_link_asked;
    reg  [5:0]  pick_next;

    wire [3:0] eligible = port_busy & ~in_service & settled;

    reg       port_found;
    reg [1:0] port_choice;
    reg [1:0] slot;
    always @(*) begin
        port_found = 1'b0;
        port_choice = 2'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            slot = port_pointer + k[1:0];
            if (eligible[slot]) begin
                port_found = 1'b1;
                port_choice = slot;
            end
        end
    end

    // A pick starts only while a FIFO slot is left for it beside the ready
    // descriptors and the pick being collected, so it always finds room.
    wire collect_busy = fetch_waiting | collecting;
    wire [1:0] slots_used = ready_count + {1'b0, collect_busy};
    wire start_pick = (fetch_state == PICK) & (slots_used != 2'd3) & port_found;

    // LLID search, first stage: per group of 16, any bit and the first bit,
    // among all and among those after the last served index
    wire [127:0] scan_bits = nonempty[pick_port];
    wire [6:0]   scan_from = last_index[pick_port];

    reg [127:0] scan_above;
    integer g;
    integer b;
    always @(*) begin
        for (g = 0; g < 8; g = g + 1)
            for (b = 0; b < 16; b = b + 1)
                scan_above[16 * g + b] = scan_bits[16 * g + b]
                    & ((g[2:0] > scan_from[6:4]) | ((g[2:0] == scan_from[6:4]) & (b[3:0] > scan_from[3:0])));
    end

    reg [7:0]  group_above_any;
    reg [7:0]  group_all_any;
    reg [31:0] group_above_first;
    reg [31:0] group_all_first;
    always @(*) begin
        group_above_any = 8'd0;
        group_all_any = 8'd0;
        group_above_first = 32'd0;
        group_all_first = 32'd0;
        for (g = 0; g < 8; g = g + 1) begin
            group_above_any[g] = |scan_above[16 * g +: 16];
            group_all_any[g] = |scan_bits[16 * g +: 16];
            for (b = 15; b >= 0; b = b - 1) begin
                if (scan_above[16 * g + b])
                    group_above_first[4 * g +: 4] = b[3:0];
                if (scan_bits[16 * g + b])
                    group_all_first[4 * g +: 4] = b[3:0];
            end
        end
    end

    // second stage: first group
    reg       choice_found;
    reg [6:0] choice_index;
    always @(*) begin
        choice_found = 1'b0;
        choice_index = 7'd0;
        for (g = 7; g >= 0; g = g - 1)
            if (scan_all_any[g]) begin
                choice_found = 1'b1;
                choice_index = {g[2:0], scan_all_first[4 * g +: 4]};
            end
        for (g = 7; g >= 0; g = g - 1)
            if (scan_above_any[g])
                choice_index = {g[2:0], scan_above_first[4 * g +: 4]};
    end

    // streamer
    reg         stream_active;
    reg  [1:0]  stream_port;
    reg  [6:0]  stream_index;
    reg  [5:0]  stream_cell;
    reg  [2:0]  stream_word;
    reg  [5:0]  stream_next;
    reg         stream_next_ok;
    reg         stream_link_need;
    reg         stream_link_asked;
    reg         stream_stalled;
    reg  [7:0]  stream_left;
    reg  [2:0]  stream_tail_bytes;
    reg         stream_tag;

    reg         dequeue_pending;
    reg  [1:0]  dequeue_pending_port;
    reg  [6:0]  dequeue_pending_index;
    reg  [5:0]  dequeue_pending_cell;

    // output FIFO and the read pipeline that fills it
    reg  [63:0] out_data [0:3];
    reg  [3:0]  out_last;
    reg  [2:0]  out_bytes [0:3];
    reg  [3:0]  out_tag;
    reg  [1:0]  out_read;
    reg  [1:0]  out_write;
    reg  [2:0]  out_count;
    reg  [49:0] user_slot [0:1];

    reg         read_valid_1;
    reg         read_valid_2;
    reg  [1:0]  read_bank_1;
    reg  [1:0]  read_bank_2;
    reg         read_last_1;
    reg         read_last_2;
    reg  [2:0]  read_bytes_1;
    reg  [2:0]  read_bytes_2;
    reg         read_tag_1;
    reg         read_tag_2;

    wire room = (out_count + {2'd0, read_valid_1} + {2'd0, read_valid_2}) <= 3'd3;
    wire stream_issue = stream_active & room & ~bank_heavy[stream_port] & ~stream_stalled;
    wire frame_last = stream_left == 8'd1;
    wire cell_end = stream_word == 3'd7;
    wire move_now = stream_issue & ~frame_last & cell_end & stream_next_ok;
    wire move_late = stream_stalled & stream_next_ok;
    wire finish = stream_issue & frame_last;
    wire load = (finish | ~stream_active) & (ready_count != 2'd0);
    wire pop = m_axis_tvalid & m_axis_tready;

    assign stream_read = stream_issue;
    assign stream_bank = stream_port;
    assign stream_addr = {stream_cell, stream_word};
    assign bank_urgent = (stream_active & ~stream_stalled) ? (4'd1 << stream_port) & bank_heavy : 4'd0;

    // link reads, streamer first
    wire stream_link_want = stream_link_need & ~stream_link_asked;
    wire collect_start = fetch_done & fetch_ok;
    wire [5:0] collect_head_now = fetch_done ? fetch_head : collect_head;
    wire pick_link_want = (collect_start | collecting) & ~pick_link_ok & ~pick_link_asked;
    assign link_request = stream_link_want | pick_link_want;
    assign link_addr = stream_link_want ? {stream_port, stream_cell} : {collect_port, collect_head_now};
    wire stream_link_granted = link_grant & stream_link_want;
    wire pick_link_granted = link_grant & ~stream_link_want;

    reg [1:0] link_wait_stream;
    reg [1:0] link_wait_pick;

    // search state machine
    assign fetch_request = (fetch_state == FETCH) & ~collect_busy;
    assign fetch_port = pick_port;
    assign fetch_index = pick_index;

    // The header is read in the cycle the head cell comes back. The port is
    // reserved, so the streamer is never in the same bank.
    assign header_read = collect_start;
    assign header_bank = collect_port;
    assign header_addr = {fetch_head, 3'd0};

    // header and link are taken straight from the memories as they arrive
    wire        header_arrive = header_wait[1];
    wire        link_arrive = link_wait_pick[1];
    wire [63:0] header_now = header_arrive ? bank_rdata[64 * collect_port +: 64] : header_word;
    wire [5:0]  next_now = link_arrive ? link_rdata[5:0] : pick_next;

    wire pick_done = collecting & (header_ok | header_arrive) & (pick_link_ok | link_arrive);
    wire search_abort = (fetch_state == CHOOSE) & ~choice_found;
    wire collect_abort = fetch_done & ~fetch_ok;

    wire [7:0] frame_words = header_now[58:51] + {7'd0, header_now[50:48] != 3'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_state <= PICK;
            pick_port <= 2'd0;
            pick_index <= 7'd0;
            port_pointer <= 2'd0;
            scan_above_any <= 8'd0;
            scan_all_any <= 8'd0;
            scan_above_first <= 32'd0;
            scan_all_first <= 32'd0;
            for (k = 0; k < 4; k = k + 1)
                last_index[k] <= 7'd0;
        end else begin
            case (fetch_state)
                PICK: begin
                    if (start_pick) begin
                        pick_port <= port_choice;
                        port_pointer <= port_choice + 2'd1;
                        fetch_state <= SCAN;
                    end
                end
                SCAN: begin
                    scan_above_any <= group_above_any;
                    scan_all_any <= group_all_any;
                    scan_above_first <= group_above_first;
                    scan_all_first <= group_all_first;
                    fetch_state <= CHOOSE;
                end
                CHOOSE: begin
                    pick_index <= choice_index;
                    if (choice_found) begin
                        last_index[pick_port] <= choice_index;
                        fetch_state <= FETCH;
                    end else begin
                        fetch_state <= PICK;
                    end
                end
                default: begin
                    if (fetch_grant)
                        fetch_state <= PICK;
                end
            endcase
        end
    end

    // collect: head cell from the context, then header and first link
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_waiting <= 1'b0;
            collecting <= 1'b0;
            collect_port <= 2'd0;
            collect_index <= 7'd0;
            collect_head <= 6'd0;
            header_wait <= 2'd0;
            header_ok <= 1'b0;
            header_word <= 64'd0;
            pick_link_ok <= 1'b0;
            pick_link_asked <= 1'b0;
            pick_next <= 6'd0;
        end else begin
            if (fetch_grant) begin
                fetch_waiting <= 1'b1;
                collect_port <= pick_port;
                collect_index <= pick_index;
            end else if (fetch_done) begin
                fetch_waiting <= 1'b0;
            end

            if (collect_start) begin
                collecting <= 1'b1;
                collect_head <= fetch_head;
            end else if (pick_done) begin
                collecting <= 1'b0;
            end

            header_wait <= {header_wait[0], header_read};
            if (header_arrive & ~pick_done) begin
                header_word <= header_now;
                header_ok <= 1'b1;
            end else if (pick_done) begin
                header_ok <= 1'b0;
            end

            if (pick_link_granted)
                pick_link_asked <= 1'b1;
            else if (link_arrive)
                pick_link_asked <= 1'b0;
            if (link_arrive & ~pick_done) begin
                pick_next <= next_now;
                pick_link_ok <= 1'b1;
            end else if (pick_done) begin
                pick_link_ok <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_wait_stream <= 2'd0;
            link_wait_pick <= 2'd0;
        end else begin
            link_wait_stream <= {link_wait_stream[0], stream_link_granted};
            link_wait_pick <= {link_wait_pick[0], pick_link_granted};
        end
    end

    // port reservation
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_service <= 4'd0;
        end else begin
            in_service <= (in_service
                           | (start_pick ? (4'd1 << port_choice) : 4'd0))
                        & ~(search_abort ? (4'd1 << pick_port) : 4'd0)
                        & ~(collect_abort ? (4'd1 << collect_port) : 4'd0)
                        & ~(dequeue_done ? (4'd1 << dequeue_done_port) : 4'd0);
        end
    end

    // descriptor FIFO: port, index, head, next, words, tail bytes, user
    wire [49:0] pick_user = {header_now[31:0], collect_port, header_now[47:32]};
    wire [81:0] pick_entry = {collect_port, collect_index, collect_head, next_now, frame_words, header_now[50:48], pick_user};

    always @(posedge clk) begin
        if (pick_done)
            ready_entry[ready_write] <= pick_entry;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count <= 2'd0;
            ready_read <= 2'd0;
            ready_write <= 2'd0;
        end else begin
            if (pick_done)
                ready_write <= (ready_write == 2'd2) ? 2'd0 : ready_write + 2'd1;
            if (load)
                ready_read <= (ready_read == 2'd2) ? 2'd0 : ready_read + 2'd1;
            ready_count <= ready_count + {1'b0, pick_done} - {1'b0, load};
        end
    end

    // streamer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_active <= 1'b0;
            stream_port <= 2'd0;
            stream_index <= 7'd0;
            stream_cell <= 6'd0;
            stream_word <= 3'd0;
            stream_next <= 6'd0;
            stream_next_ok <= 1'b0;
            stream_link_need <= 1'b0;
            stream_link_asked <= 1'b0;
            stream_stalled <= 1'b0;
            stream_left <= 8'd0;
            stream_tail_bytes <= 3'd0;
            stream_tag <= 1'b0;
        end else begin
            if (load) begin
                stream_active <= 1'b1;
                stream_port <= ready_head[81:80];
                stream_index <= ready_head[79:73];
                stream_cell <= ready_head[72:67];
                stream_word <= 3'd1;
                stream_next <= ready_head[66:61];
                stream_next_ok <= 1'b1;
                stream_link_need <= 1'b0;
                stream_stalled <= 1'b0;
                stream_left <= ready_head[60:53];
                stream_tail_bytes <= ready_head[52:50];
                stream_tag <= ~stream_tag;
            end else if (finish) begin
                stream_active <= 1'b0;
            end else begin
                if (stream_issue) begin
                    stream_left <= stream_left - 8'd1;
                    stream_word <= stream_word + 3'd1;
                end
                if (stream_issue & cell_end & ~stream_next_ok)
                    stream_stalled <= 1'b1;
                if (move_now | move_late) begin
                    stream_cell <= stream_next;
                    stream_next_ok <= 1'b0;
                    stream_stalled <= 1'b0;
                    stream_link_need <= (stream_left - {7'd0, move_now}) > 8'd8;
                end
            end

            if (stream_link_granted)
                stream_link_asked <= 1'b1;
            if (link_wait_stream[1]) begin
                stream_next <= link_rdata[5:0];
                stream_next_ok <= 1'b1;
                stream_link_need <= 1'b0;
                stream_link_asked <= 1'b0;
            end
        end
    end

    // cells go back as the streamer leaves them
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_free <= 1'b0;
            read_free_port <= 2'd0;
            read_free_cell <= 6'd0;
        end else begin
            read_free <= move_now | move_late;
            read_free_port <= stream_port;
            read_free_cell <= stream_cell;
        end
    end

    // dequeue of a finished frame; its last cell goes back when it is written
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dequeue_pending <= 1'b0;
            dequeue_pending_port <= 2'd0;
            dequeue_pending_index <= 7'd0;
            dequeue_pending_cell <= 6'd0;
        end else if (finish) begin
            dequeue_pending <= 1'b1;
            dequeue_pending_port <= stream_port;
            dequeue_pending_index <= stream_index;
            dequeue_pending_cell <= stream_cell;
        end else if (dequeue_grant) begin
            dequeue_pending <= 1'b0;
        end
    end

    assign dequeue_request = dequeue_pending;
    assign dequeue_port = dequeue_pending_port;
    assign dequeue_index = dequeue_pending_index;
    assign dequeue_last = dequeue_pending_cell;

    // read pipeline: bank data is registered in the wrapper and taken here
    // two cycles after the read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_1 <= 1'b0;
            read_valid_2 <= 1'b0;
            read_bank_1 <= 2'd0;
            read_bank_2 <= 2'd0;
            read_last_1 <= 1'b0;
            read_last_2 <= 1'b0;
            read_bytes_1 <= 3'd0;
            read_bytes_2 <= 3'd0;
            read_tag_1 <= 1'b0;
            read_tag_2 <= 1'b0;
        end else begin
            read_valid_1 <= stream_issue;
            read_bank_1 <= stream_port;
            read_last_1 <= frame_last;
            read_bytes_1 <= stream_tail_bytes;
            read_tag_1 <= stream_tag;
            read_valid_2 <= read_valid_1;
            read_bank_2 <= read_bank_1;
            read_last_2 <= read_last_1;
            read_bytes_2 <= read_bytes_1;
            read_tag_2 <= read_tag_1;
        end
    end

    // user field of the two frames that can be in the FIFO at once
    always @(posedge clk) begin
        if (load)
            user_slot[~stream_tag] <= ready_head[49:0];
    end

    // output FIFO
    always @(posedge clk) begin
        if (read_valid_2) begin
            out_data[out_write] <= bank_rdata[64 * read_bank_2 +: 64];
            out_bytes[out_write] <= read_bytes_2;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_last <= 4'd0;
            out_tag <= 4'd0;
            out_read <= 2'd0;
            out_write <= 2'd0;
            out_count <= 3'd0;
        end else begin
            if (read_valid_2) begin
                out_last[out_write] <= read_last_2;
                out_tag[out_write] <= read_tag_2;
                out_write <= out_write + 2'd1;
            end
            if (pop)
                out_read <= out_read + 2'd1;
            out_count <= out_count + {2'd0, read_valid_2} - {2'd0, pop};
        end
    end

    wire [2:0] head_bytes = out_bytes[out_read];

    assign m_axis_tvalid = out_count != 3'd0;
    assign m_axis_tdata = out_data[out_read];
    assign m_axis_tlast = out_last[out_read];
    assign m_axis_tkeep = (m_axis_tlast && head_bytes != 3'd0) ? ~(8'hff << head_bytes) : 8'hff;
    assign m_axis_tuser = user_slot[out_tag[out_read]];

endmodule

`default_nettype wire
