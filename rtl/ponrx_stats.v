// Port counters in flip-flops, ID and STATUS, and the per-LLID counter table
// in SRAM. Table updates and AHB table accesses share one read-modify-write
// pipeline: read at the issue edge, modify in the second cycle after it,
// write at the third edge, and an access on the entry of one of the two
// before it takes their new value. Events wait in an eight-entry queue, and
// an AHB table access goes after every event up to its own request cycle.
`default_nettype none

module ponrx_stats (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        ev_valid,
    input  wire [1:0]  ev_port,
    input  wire [6:0]  ev_index,
    input  wire [3:0]  ev_reason,
    input  wire [10:0] ev_len,
    input  wire        ev_match,
    input  wire [3:0]  ev_crc8,
    input  wire [3:0]  ev_slip,
    input  wire [3:0]  ev_report_drop,
    input  wire [3:0]  ev_report_sent,
    input  wire [3:0]  lane_up,
    input  wire [3:0]  in_sync,
    input  wire        qm_init_done,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_done,
    output wire [31:0] reg_rdata
);

    localparam [31:0] ID_VALUE = 32'h504F_4E58;

    // op codes of the table pipeline
    localparam [1:0] OP_COMMIT    = 2'd0;
    localparam [1:0] OP_DISCARD   = 2'd1;
    localparam [1:0] OP_AHB_READ  = 2'd2;
    localparam [1:0] OP_AHB_WRITE = 2'd3;

    genvar port;
    genvar index;

    // address decode
    wire local_space   = (reg_addr[15:8] == 8'h00);
    wire counter_space = (reg_addr[15:8] == 8'h01);
    wire table_space   = (reg_addr[15:12] == 4'h2);
    wire counter_clear = reg_req & reg_write & counter_space;

    // port counter events, counter i of port p at 12*p + i
    wire [47:0] count_inc;
    wire [47:0] count_clear;

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            wire here = ev_valid & (ev_port == port);

            assign count_inc[12*port + 0]  = here & (ev_reason == 4'd1);
            assign count_inc[12*port + 1]  = ev_crc8[port];
            assign count_inc[12*port + 2]  = here & (ev_reason == 4'd2);
            assign count_inc[12*port + 3]  = here & (ev_reason == 4'd3);
            assign count_inc[12*port + 4]  = here & (ev_reason == 4'd4);
            assign count_inc[12*port + 5]  = here & (ev_reason == 4'd6);
            assign count_inc[12*port + 6]  = here & (ev_reason == 4'd7);
            assign count_inc[12*port + 7]  = here & (ev_reason == 4'd8);
            assign count_inc[12*port + 8]  = here & (ev_reason == 4'd5);
            assign count_inc[12*port + 9]  = ev_slip[port];
            assign count_inc[12*port + 10] = ev_report_drop[port];
            assign count_inc[12*port + 11] = ev_report_sent[port];

            for (index = 0; index < 12; index = index + 1) begin : g_clear
                assign count_clear[12*port + index] = counter_clear
                                                    & (reg_addr[7:6] == port)
                                                    & (reg_addr[5:2] == index);
            end
        end
    endgenerate

    // port counters
    wire [15:0] counter_word [0:63];

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_bank
            for (index = 0; index < 16; index = index + 1) begin : g_counter
                if (index < 12) begin : g_used
                    wire       gated_clk;
                    reg [15:0] value;

                    ponrx_clock_gate u_gate (
                        .clk         (clk),
                        .enable      (count_inc[12*port + index] | count_clear[12*port + index]),
                        .test_enable (test_enable),
                        .clk_gated   (gated_clk)
                    );

                    // A clear and an increment in one cycle leave 1, so the
                    // increment is never lost.
                    always @(posedge gated_clk or negedge rst_n) begin
                        if (!rst_n)
                            value <= 16'd0;
                        else if (count_clear[12*port + index])
                            value <= {15'd0, count_inc[12*port + index]};
                        else
                            value <= value + 16'd1;
                    end

                    assign counter_word[16*port + index] = value;
                end else begin : g_unused
                    assign counter_word[16*port + index] = 16'd0;
                end
            end
        end
    endgenerate

    // init sweep of the counter table
    reg [8:0] sweep_addr;
    reg       sweep_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_addr <= 9'd0;
            sweep_done <= 1'b0;
        end else if (!sweep_done) begin
            sweep_addr <= sweep_addr + 9'd1;
            if (sweep_addr == 9'd511)
                sweep_done <= 1'b1;
        end
    end

    // ID, STATUS and port counters
    wire [31:0] status = {20'd0, in_sync, lane_up, 3'd0, qm_init_done & sweep_done};

    reg [31:0] local_read;

    always @(*) begin
        local_read = 32'd0;
        if (local_space & (reg_addr[7:2] == 6'd0))
            local_read = ID_VALUE;
        if (local_space & (reg_addr[7:2] == 6'd1))
            local_read = status;
        if (counter_space)
            local_read = {16'd0, counter_word[reg_addr[7:2]]};
    end

    // event queue of {discard, entry, length}
    // It drains one event every second cycle, so it takes a run of seventeen
    // back-to-back events, one less for each AHB table access in the run. A
    // further event would be lost. The queue manager closes at most four
    // frames in sixteen cycles on average.
    wire        table_event = ev_valid & ((ev_reason == 4'd0) | ev_match) & sweep_done;
    reg  [2:0]  queue_write;
    reg  [2:0]  queue_read;
    reg  [3:0]  queue_count;
    wire [20:0] queue_word [0:7];

    wire        queue_full  = queue_count[3];
    wire        queue_empty = (queue_count == 4'd0);
    wire        push        = table_event & ~queue_full;
    wire        pop;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_queue
            wire       gated_clk;
            reg [20:0] entry;

            ponrx_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (queue_write == index)),
                .test_enable (test_enable),
                .clk_gated   (gated_clk)
            );

            always @(posedge gated_clk)
                entry <= {ev_reason != 4'd0, ev_port, ev_index, ev_len};

            assign queue_word[index] = entry;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 3'd0;
            queue_read  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (push)
                queue_write <= queue_write + 3'd1;
            if (pop)
                queue_read <= queue_read + 3'd1;
            queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
        end
    end

    wire [20:0] head         = queue_word[queue_read];
    wire        head_discard = head[20];
    wire [8:0]  head_entry   = head[19:11];
    wire [10:0] head_len     = head[10:0];

    // AHB table access
    reg        table_pending;
    reg        table_write;
    reg        table_half;
    reg [8:0]  table_entry;
    reg [31:0] table_wdata;
    reg [3:0]  table_ahead;

    // pipeline stages
    reg        stage1_valid;
    reg [1:0]  stage1_op;
    reg [8:0]  stage1_entry;
    reg [10:0] stage1_len;
    reg        stage2_valid;
    reg [1:0]  stage2_op;
    reg [8:0]  stage2_entry;
    reg [10:0] stage2_len;
    reg        stage3_valid;
    reg        stage3_write;
    reg [8:0]  stage3_entry;
    reg [63:0] stage3_data;
    reg [63:0] stage4_data;

    // issue
    wire write_slot = stage3_write;
    wire slot_free  = sweep_done & ~write_slot;
    wire table_due  = table_pending & (table_ahead == 4'd0);
    wire table_go   = slot_free & table_due;
    assign pop      = slot_free & ~table_due & ~queue_empty;
    wire issue      = table_go | pop;

    wire [8:0] issue_entry = table_go ? table_entry : head_entry;
    wire [1:0] issue_op    = table_go ? {1'b1, table_write} : {1'b0, head_discard};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_pending <= 1'b0;
            table_ahead   <= 4'd0;
        end else if (reg_req & table_space) begin
            table_pending <= 1'b1;
            table_ahead   <= queue_count + {3'd0, push} - {3'd0, pop};
        end else begin
            if (table_go)
                table_pending <= 1'b0;
            if (pop & (table_ahead != 4'd0))
                table_ahead <= table_ahead - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (reg_req & table_space) begin
            table_write <= reg_write;
            table_half  <= reg_addr[2];
            table_entry <= reg_addr[11:3];
            table_wdata <= reg_wdata;
        end
    end

    // read data of the entry, newest pending value first
    // The entry compares are made a cycle ahead, against the accesses that
    // will be in stages 3 and 4, to keep them off the adder path.
    reg         hit3;
    reg         hit4;
    wire [63:0] sram_rdata;
    wire [63:0] current = hit3 ? stage3_data : (hit4 ? stage4_data : sram_rdata);

    // modify
    wire        is_commit  = (stage2_op == OP_COMMIT);
    wire        is_discard = (stage2_op == OP_DISCARD);
    wire [19:0] frames     = current[19:0] + {19'd0, is_commit};
    wire [11:0] discards   = current[31:20] + {11'd0, is_discard};
    wire [31:0] octets     = current[63:32] + {21'd0, is_commit ? stage2_len : 11'd0};

    reg [63:0] updated;

    always @(*) begin
        updated = {octets, discards, frames};
        if (stage2_op == OP_AHB_WRITE) begin
            if (table_half)
                updated = {table_wdata, current[31:0]};
            else
                updated = {current[63:32], table_wdata};
        end
    end

    wire table_done = stage2_valid & stage2_op[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            hit3         <= 1'b0;
            hit4         <= 1'b0;
            stage3_valid <= 1'b0;
            stage3_write <= 1'b0;
        end else begin
            stage1_valid <= issue;
            stage2_valid <= stage1_valid;
            hit3         <= stage1_valid & stage2_valid & (stage2_entry == stage1_entry);
            hit4         <= stage1_valid & stage3_valid & (stage3_entry == stage1_entry);
            stage3_valid <= stage2_valid;
            stage3_write <= stage2_valid & (stage2_op != OP_AHB_READ);
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            stage1_op    <= issue_op;
            stage1_entry <= issue_entry;
            stage1_len   <= head_len;
        end
        if (stage1_valid) begin
            stage2_op    <= stage1_op;
            stage2_entry <= stage1_entry;
            stage2_len   <= stage1_len;
        end
        if (stage2_valid)
            stage3_entry <= stage2_entry;
        if (stage3_valid)
            stage4_data <= stage3_data;
    end

    // stage3_data resets to zero and is not loaded before the sweep ends, so
    // it is also the sweep's write data.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage3_data <= 64'd0;
        else if (stage2_valid)
            stage3_data <= updated;
    end

    // counter table
    wire       sram_enable = ~sweep_done | write_slot | issue;
    wire       sram_write  = ~sweep_done | write_slot;
    wire [8:0] sram_addr   = ~sweep_done ? sweep_addr : (write_slot ? stage3_entry : issue_entry);

    ponrx_sram_512x64 u_table (
        .clk    (clk),
        .enable (sram_enable),
        .write  (sram_write),
        .addr   (sram_addr),
        .wdata  (stage3_data),
        .rdata  (sram_rdata)
    );

    // answer
    reg        done_q;
    reg [31:0] rdata_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            done_q <= 1'b0;
        else
            done_q <= (reg_req & ~table_space) | table_done;
    end

    always @(posedge clk) begin
        if (table_done)
            rdata_q <= table_half ? current[63:32] : current[31:0];
        else if (reg_req)
            rdata_q <= local_read;
    end

    assign reg_done  = done_q;
    assign reg_rdata = rdata_q;

endmodule

`default_nettype wire
