// Write-behind buffer alone with every input free: the free map and the
// bank lists agree on the words in use
`default_nettype none

module ponrx_pool_lists (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   push_valid,
    input  wire [3:0]   push_header,
    input  wire [35:0]  push_addr,
    input  wire [255:0] push_data,
    input  wire [3:0]   bank_busy,
    input  wire [3:0]   bank_urgent
);

    wire [3:0]  stage_space;
    wire        drain_valid;
    wire [1:0]  drain_bank;
    wire [8:0]  drain_addr;
    wire [63:0] drain_data;
    wire [3:0]  bank_heavy;
    wire [3:0]  settled;

    ponrx_write_buffer u_write_buffer (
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

    wire [31:0] pool_free = u_write_buffer.pool_free;
    integer i;
    reg [5:0] pool_used;
    always @(*) begin
        pool_used = 6'd0;
        for (i = 0; i < 32; i = i + 1)
            pool_used = pool_used + {5'd0, ~pool_free[i]};
    end

    wire [5:0] list_0 = u_write_buffer.list_count[0];
    wire [5:0] list_1 = u_write_buffer.list_count[1];
    wire [5:0] list_2 = u_write_buffer.list_count[2];
    wire [5:0] list_3 = u_write_buffer.list_count[3];
    wire [7:0] list_sum = list_0 + list_1 + list_2 + list_3;

    wire       free_slot_ok = u_write_buffer.free_slot_ok;
    wire       move_valid = u_write_buffer.move_valid;
    wire [4:0] free_slot = u_write_buffer.free_slot;
    wire       take_valid = u_write_buffer.take_valid;
    wire [4:0] take_slot = u_write_buffer.take_slot;

    wire [1:0] move_port = u_write_buffer.move_port;
    wire [1:0] take_bank = u_write_buffer.take_bank;

    // Each word in use carries its list and its place from the list head.
    // A take moves every word of its list one place forward.
    reg [1:0] owner [0:31];
    reg [5:0] place [0:31];
    integer k;
    always @(posedge clk) begin
        for (k = 0; k < 32; k = k + 1)
            if (take_valid && !pool_free[k] && owner[k] == take_bank)
                place[k] <= place[k] - 6'd1;
        if (move_valid) begin
            owner[free_slot] <= move_port;
            place[free_slot] <= u_write_buffer.list_count[move_port]
                              - {5'd0, take_valid && take_bank == move_port};
        end
    end

    genvar w;
    genvar p;
    generate
        for (w = 0; w < 32; w = w + 1) begin : g_word
            wire [5:0] count = u_write_buffer.list_count[owner[w]];
            wire [4:0] next = u_write_buffer.pool_next[w];
            always @(posedge clk)
                if (age != 2'd0 && !pool_free[w]) begin
                    word_place: assert (place[w] < count);
                    word_next: assert (place[w] + 6'd1 == count
                                       || (!pool_free[next] && owner[next] == owner[w]
                                           && place[next] == place[w] + 6'd1));
                end
        end

        // no two words of one list share a place
        for (w = 1; w < 32; w = w + 1) begin : g_pair
            genvar v;
            for (v = 0; v < w; v = v + 1) begin : g_other
                always @(posedge clk)
                    if (age != 2'd0 && !pool_free[w] && !pool_free[v] && owner[w] == owner[v])
                        word_unique: assert (place[w] != place[v]);
            end
        end

        for (p = 0; p < 4; p = p + 1) begin : g_list
            wire [5:0] count = u_write_buffer.list_count[p];
            wire [4:0] head = u_write_buffer.list_head[p];
            wire [4:0] tail = u_write_buffer.list_tail[p];
            always @(posedge clk)
                if (age != 2'd0 && count != 6'd0) begin
                    list_head: assert (!pool_free[head] && owner[head] == p && place[head] == 6'd0);
                    list_tail: assert (!pool_free[tail] && owner[tail] == p && place[tail] + 6'd1 == count);
                end
        end
    endgenerate

    always @(posedge clk)
        if (age != 2'd0) begin
            lists_match: assert ({2'd0, pool_used} == list_sum);
            move_free: assert (!move_valid || pool_free[free_slot]);
            take_used: assert (!take_valid || !pool_free[take_slot]);
            if (age == 2'd1)
                free_ok_reset: assert (!free_slot_ok);
            else begin
                free_any: assert (free_slot_ok == (pool_free != 32'd0));
                free_ok: assert (free_slot_ok == (list_sum < 8'd32));
            end
        end

endmodule

`default_nettype wire
