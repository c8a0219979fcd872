// Write-behind buffer: 32 shared words in one list per bank
`default_nettype none

module ponrx_write_buffer #(
    parameter YIELD_LEVEL = 28
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire [3:0]   push_valid,
    input  wire [3:0]   push_header,
    input  wire [35:0]  push_addr,
    input  wire [255:0] push_data,
    output wire [3:0]   stage_space,

    input  wire [3:0]   bank_busy,
    input  wire [3:0]   bank_urgent,
    output wire         drain_valid,
    output wire [1:0]   drain_bank,
    output wire [8:0]   drain_addr,
    output wire [63:0]  drain_data,

    output reg  [3:0]   bank_heavy,
    output wire [3:0]   settled
);

    // Two staging words per port take the packers' words, since the shared
    // pool accepts only one word per cycle.
    reg  [1:0]  stage_count [0:3];
    reg  [3:0]  stage_read;
    reg  [3:0]  stage_write;

    // pool
    reg  [4:0]  pool_next [0:31];
    reg  [31:0] pool_free;
    reg  [4:0]  list_head [0:3];
    reg  [4:0]  list_tail [0:3];
    reg  [5:0]  list_count [0:3];
    reg  [4:0]  free_slot;
    reg         free_slot_ok;

    // words of each port not yet in its bank, counted from its last header
    reg  [5:0]  header_left [0:3];

    reg  [1:0]  push_pointer;
    reg  [1:0]  drain_pointer;

    // staging to pool, round robin
    wire [3:0] staged;
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_staged
            assign staged[p] = stage_count[p] != 2'd0;
            assign stage_space[p] = stage_count[p] != 2'd2;
        end
    endgenerate

    reg       move_valid;
    reg [1:0] move_port;
    reg [1:0] slot;
    integer k;
    always @(*) begin
        move_valid = 1'b0;
        move_port = 2'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            slot = push_pointer + k[1:0];
            if (staged[slot]) begin
                move_valid = free_slot_ok;
                move_port = slot;
            end
        end
    end

    wire [583:0] stage_flat;
    wire [2:0]   move_index = {move_port, stage_read[move_port]};
    wire [72:0]  move_word = stage_flat[73 * move_index +: 73];

    // pool to bank, urgent bank first, then round robin
    wire [3:0] ready_bank;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_ready
            assign ready_bank[p] = (list_count[p] != 6'd0) & ~bank_busy[p];
        end
    endgenerate

    reg       take_valid;
    reg [1:0] take_bank;
    reg [1:0] bank;
    always @(*) begin
        take_valid = 1'b0;
        take_bank = 2'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            bank = drain_pointer + k[1:0];
            if (ready_bank[bank]) begin
                take_valid = 1'b1;
                take_bank = bank;
            end
        end
        for (k = 3; k >= 0; k = k - 1)
            if (ready_bank[k] & bank_urgent[k]) begin
                take_valid = 1'b1;
                take_bank = k[1:0];
            end
    end

    wire [2335:0] pool_flat;
    wire [4:0]    take_slot = list_head[take_bank];
    wire [72:0]   take_word = pool_flat[73 * take_slot +: 73];

    assign drain_valid = take_valid;
    assign drain_bank = take_bank;
    assign drain_addr = take_word[72:64];
    assign drain_data = take_word[63:0];

    // staging registers, clock gated per word
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_stage
            wire write_enable = push_valid[p / 2] & (stage_write[p / 2] == p[0]);
            wire stage_clock;
            reg [72:0] word;
            ponrx_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable),
                .test_enable (test_enable),
                .clk_gated   (stage_clock)
            );
            always @(posedge stage_clock)
                word <= {push_addr[9 * (p / 2) +: 9], push_data[64 * (p / 2) +: 64]};
            assign stage_flat[73 * p +: 73] = word;
        end
    endgenerate

    integer q;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_read <= 4'd0;
            stage_write <= 4'd0;
            push_pointer <= 2'd0;
            for (q = 0; q < 4; q = q + 1)
                stage_count[q] <= 2'd0;
        end else begin
            for (q = 0; q < 4; q = q + 1) begin
                if (push_valid[q])
                    stage_write[q] <= ~stage_write[q];
                if (move_valid && move_port == q[1:0])
                    stage_read[q] <= ~stage_read[q];
                stage_count[q] <= stage_count[q] + {1'b0, push_valid[q]}
                                - {1'b0, move_valid && move_port == q[1:0]};
            end
            if (move_valid)
                push_pointer <= move_port + 2'd1;
        end
    end


    // pool words, clock gated per word
    generate
        for (p = 0; p < 32; p = p + 1) begin : g_pool
            wire write_enable = move_valid & (free_slot == p);
            wire pool_clock;
            reg [72:0] word;
            ponrx_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable),
                .test_enable (test_enable),
                .clk_gated   (pool_clock)
            );
            always @(posedge pool_clock)
                word <= move_word;
            assign pool_flat[73 * p +: 73] = word;
        end
    endgenerate

    // free slots
    wire [31:0] pool_free_next = (pool_free & ~(move_valid ? (32'd1 << free_slot) : 32'd0))
                               | (take_valid ? (32'd1 << take_slot) : 32'd0);
    reg [4:0] lowest;
    always @(*) begin
        lowest = 5'd0;
        for (k = 31; k >= 0; k = k - 1)
            if (pool_free_next[k])
                lowest = k[4:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pool_free <= {32{1'b1}};
            free_slot <= 5'd0;
            free_slot_ok <= 1'b0;
        end else begin
            pool_free <= pool_free_next;
            free_slot <= lowest;
            free_slot_ok <= |pool_free_next;
        end
    end

    // bank lists
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drain_pointer <= 2'd0;
        else if (take_valid)
            drain_pointer <= take_bank + 2'd1;
    end

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_list
            wire add = move_valid & (move_port == p);
            wire remove = take_valid & (take_bank == p);
            wire [5:0] count_next = list_count[p] + {5'd0, add} - {5'd0, remove};
            wire restart = (list_count[p] == 6'd0) | (remove & (list_count[p] == 6'd1));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    list_head[p] <= 5'd0;
                    list_tail[p] <= 5'd0;
                    list_count[p] <= 6'd0;
                    bank_heavy[p] <= 1'b0;
                end else begin
                    list_count[p] <= count_next;
                    bank_heavy[p] <= count_next >= YIELD_LEVEL;
                    if (add)
                        list_tail[p] <= free_slot;
                    if (add & restart)
                        list_head[p] <= free_slot;
                    else if (remove)
                        list_head[p] <= pool_next[list_head[p]];
                end
            end
        end
    endgenerate

    // An empty list's tail is stale and may name a word of another list.
    always @(posedge clk) begin
        if (move_valid && list_count[move_port] != 6'd0)
            pool_next[list_tail[move_port]] <= free_slot;
    end

    // A port settles once its last header has reached the bank, so every
    // frame that may be queued on it is complete there.
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_settle
            wire drained = take_valid & (take_bank == p);
            wire [5:0] pending = {4'd0, stage_count[p]} + list_count[p];
            wire [5:0] pending_next = pending + {5'd0, push_valid[p]} - {5'd0, drained};
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    header_left[p] <= 6'd0;
                else if (push_valid[p] & push_header[p])
                    header_left[p] <= pending_next;
                else if (drained && header_left[p] != 6'd0)
                    header_left[p] <= header_left[p] - 6'd1;
            end
            assign settled[p] = header_left[p] == 6'd0;
        end
    endgenerate

endmodule

`default_nettype wire
