// Lane front end. The input register and the two-word window run outside the
// lock reset. The aligner hunts from reset release, and while hunting a comma
// at any of the ten offsets sets the offset and selects its code group in the
// same cycle. The group is then decoded and handed to the elastic buffer,
// which writes it four edges after its first bit was captured.
`default_nettype none

module ponrx_lane_rx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [9:0]  code_in,
    input  wire        sigdet_async,
    output reg         wr_valid,
    output reg  [10:0] wr_entry,
    output wire        in_sync
);

    integer k;

    // input register and window
    reg [9:0] code_q;
    reg [9:0] code_prev;

    always @(posedge clk) begin
        code_q    <= code_in;
        code_prev <= code_q;
    end

    wire [19:0] window = {code_q, code_prev};

    // comma search
    // The literals read from bit k+6 down to bit k, the reverse of wire
    // order, so 1111100 is the comma 0011111 (a first).
    reg [9:0] comma_hit;
    reg [9:0] comma_first;

    always @* begin
        for (k = 0; k < 10; k = k + 1)
            comma_hit[k] = (window[k +: 7] == 7'b1111100) | (window[k +: 7] == 7'b0000011);
    end

    always @* begin
        comma_first = 10'd0;
        for (k = 9; k >= 0; k = k - 1)
            if (comma_hit[k])
                comma_first = 10'd1 << k;
    end

    wire comma_seen = |comma_hit;

    // signal detect
    // The synchronizer and the two flops behind it run outside the lock
    // reset, so the age of a sigdet rise is known at reset release.
    wire      sigdet_sync;
    reg [1:0] sigdet_age;

    ponrx_sync #(
        .WIDTH (1)
    ) u_sigdet_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (sigdet_async),
        .q     (sigdet_sync)
    );

    always @(posedge clk) begin
        sigdet_age <= {sigdet_age[0], sigdet_sync};
    end

    wire sigdet_rise = sigdet_sync & ~sigdet_age[0];

    // Until two cycles after a sigdet rise, the older word of the window can
    // still hold line noise from ahead of the first idle, and a comma
    // pattern there would set a false offset. We take no comma from those
    // windows, whether the lane was in reset or not.
    wire window_noisy = sigdet_sync & ~sigdet_age[1];
    wire comma_take   = comma_seen & ~window_noisy;

    // aligner state
    reg       hunt;
    reg [9:0] offset;
    wire      lose_sync;

    wire       hunting = hunt | sigdet_rise;
    wire [9:0] select  = hunting ? comma_first : offset;

    // group select
    reg [9:0] group_sel;

    always @* begin
        group_sel = 10'd0;
        for (k = 0; k < 10; k = k + 1)
            group_sel = group_sel | ({10{select[k]}} & window[k +: 10]);
    end

    reg [9:0] group;
    reg       group_valid;
    reg       group_first;

    always @(posedge clk) begin
        group <= group_sel;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hunt        <= 1'b1;
            offset      <= 10'd0;
            group_valid <= 1'b0;
            group_first <= 1'b0;
        end else begin
            if (hunting)
                offset <= comma_first;
            hunt        <= hunting ? ~comma_take : lose_sync;
            group_valid <= hunting ? comma_take : ~lose_sync;
            group_first <= hunting & comma_take;
        end
    end

    assign in_sync = ~hunt;

    // decode
    // The group that set sync is a K28 comma, which fixes its own disparity.
    reg  rd;
    wire rd_use = group_first ? group[0] : rd;

    wire [7:0] data;
    wire       k_flag;
    wire       code_err;
    wire       rd_next;

    ponrx_decode_8b10b u_decode (
        .code     (group),
        .rd_in    (rd_use),
        .data     (data),
        .k_flag   (k_flag),
        .code_err (code_err),
        .rd_out   (rd_next)
    );

    // loss of sync after four errored groups in a row
    reg [1:0] err_run;

    assign lose_sync = group_valid & code_err & ~group_first & (err_run == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd       <= 1'b0;
            err_run  <= 2'd0;
            wr_valid <= 1'b0;
        end else begin
            if (group_valid) begin
                rd      <= rd_next;
                err_run <= !code_err ? 2'd0 : group_first ? 2'd1 : err_run + 2'd1;
            end
            wr_valid <= group_valid;
        end
    end

    always @(posedge clk) begin
        wr_entry <= {group_first, code_err, k_flag, data};
    end

endmodule

`default_nettype wire
