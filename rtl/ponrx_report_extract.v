// REPORT extractor for the four packer streams
`default_nettype none

// Each port has one record buffer of seven beats. A frame that starts while
// its port's buffer is free is captured (stamp and LLID, then words 2 to 7),
// and at pk_end the buffer is kept if the frame is a good REPORT and freed
// otherwise. Kept records leave round-robin over the ports, seven beats
// each, through a registered valid/ready output.
module ponrx_report_extract (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // packer streams
    input  wire [3:0]   pk_start,
    input  wire [63:0]  pk_llid,
    input  wire [127:0] pk_stamp,
    input  wire [3:0]   pk_valid,
    input  wire [255:0] pk_data,
    input  wire [3:0]   pk_end,
    input  wire [11:0]  pk_error,
    input  wire [3:0]   pk_report,

    // REPORT records
    output wire         rpt_valid,
    input  wire         rpt_ready,
    output wire [63:0]  rpt_data,
    output wire         rpt_last,

    // statistics events
    output wire [3:0]   ev_report_drop,
    output wire [3:0]   ev_report_sent
);

    reg         out_busy;
    reg  [1:0]  out_port;
    reg  [2:0]  out_beat;
    reg         valid_q;
    reg         last_q;
    reg  [63:0] data_q;
    reg  [1:0]  sent_port;
    reg  [3:0]  drop_q;
    reg  [3:0]  sent_q;

    wire [3:0]    full;
    wire [1791:0] records;

    wire slot_free   = ~valid_q | rpt_ready;
    wire beat_load   = out_busy & slot_free;
    wire record_done = beat_load & (out_beat == 3'd6);

    // record buffers
    genvar p;
    genvar b;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            localparam [1:0] PORT = p;

            reg  [3:0]  word_count;
            reg         capture;
            reg         skip;
            reg         keep;
            reg  [47:0] head;
            reg  [31:0] tail;
            wire [6:0]  beat_enable;
            wire [6:0]  beat_clk;

            wire good_report = pk_report[p] & (pk_error[3*p+2:3*p] == 3'd0);

            // frame state
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    word_count <= 4'd0;
                    capture    <= 1'b0;
                    skip       <= 1'b0;
                end else if (pk_start[p]) begin
                    word_count <= 4'd0;
                    capture    <= ~keep;
                    skip       <= keep;
                end else begin
                    if (pk_valid[p] & (word_count != 4'd8))
                        word_count <= word_count + 4'd1;
                    if (pk_end[p]) begin
                        capture <= 1'b0;
                        skip    <= 1'b0;
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    keep <= 1'b0;
                end else if (pk_end[p] & capture) begin
                    keep <= good_report;
                end else if (record_done & (out_port == PORT)) begin
                    keep <= 1'b0;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    drop_q[p] <= 1'b0;
                    sent_q[p] <= 1'b0;
                end else begin
                    drop_q[p] <= pk_end[p] & skip & good_report;
                    sent_q[p] <= valid_q & rpt_ready & last_q & (sent_port == PORT);
                end
            end

            // one clock gate per beat, so the buffer flops need no hold mux
            assign beat_enable[0] = pk_start[p] & ~keep;

            for (b = 1; b < 7; b = b + 1) begin : g_enable
                assign beat_enable[b] = capture & pk_valid[p] & (word_count == b + 1);
            end

            for (b = 0; b < 7; b = b + 1) begin : g_gate
                ponrx_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (beat_enable[b]),
                    .test_enable (test_enable),
                    .clk_gated   (beat_clk[b])
                );
            end

            always @(posedge beat_clk[0]) begin
                head <= {pk_llid[16*p+15:16*p], pk_stamp[32*p+31:32*p]};
            end

            for (b = 1; b < 6; b = b + 1) begin : g_word
                reg [63:0] word;

                always @(posedge beat_clk[b]) begin
                    word <= pk_data[64*p+63:64*p];
                end

                assign records[448*p+64*b+63:448*p+64*b] = word;
            end

            // bytes 60 to 63 are the FCS and are sent as zero
            always @(posedge beat_clk[6]) begin
                tail <= pk_data[64*p+31:64*p];
            end

            assign records[448*p+63:448*p]         = {14'd0, PORT, head};
            assign records[448*p+447:448*p+384]    = {32'd0, tail};
            assign full[p]                         = keep;
        end
    endgenerate

    // round-robin pick, starting after the port served last
    reg [1:0] pick;
    integer   i;

    always @(*) begin
        pick = out_port;
        for (i = 4; i > 0; i = i - 1)
            if (full[out_port + i[1:0]])
                pick = out_port + i[1:0];
    end

    // record sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_busy <= 1'b0;
            out_port <= 2'd0;
            out_beat <= 3'd0;
        end else if (!out_busy) begin
            if (full != 4'd0) begin
                out_busy <= 1'b1;
                out_port <= pick;
                out_beat <= 3'd0;
            end
        end else if (slot_free) begin
            out_beat <= out_beat + 3'd1;
            if (out_beat == 3'd6)
                out_busy <= 1'b0;
        end
    end

    // output register, with an eighth beat of zeros that out_beat never selects
    wire [511:0] out_record = {64'd0, records[448*out_port +: 448]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            last_q  <= 1'b0;
        end else if (slot_free) begin
            valid_q <= out_busy;
            last_q  <= out_busy & (out_beat == 3'd6);
        end
    end

    // The beat loads through a clock gate of its own, so the late rpt_ready
    // drives one gate enable and not the hold muxes of 66 flops.
    wire data_clk;

    ponrx_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (beat_load),
        .test_enable (test_enable),
        .clk_gated   (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q    <= 64'd0;
            sent_port <= 2'd0;
        end else begin
            data_q    <= out_record[64*out_beat +: 64];
            sent_port <= out_port;
        end
    end

    assign rpt_valid      = valid_q;
    assign rpt_data       = data_q;
    assign rpt_last       = last_q;
    assign ev_report_drop = drop_q;
    assign ev_report_sent = sent_q;

endmodule

`default_nettype wire
