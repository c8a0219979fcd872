// Elastic buffer from a lane's rx_clk into core_clk. The write side fills a
// flop array and sends its position as a cyclic Gray code of length
// 2*DEPTH through a two-flop synchronizer. The read side starts at half fill,
// holds a burst's first entry until half fill again, and slips and re-centres
// outside its limits. After a lock loss it drains every entry written before
// the loss, counts no slip and reports the lane drained.
`default_nettype none

module ponrx_elastic_buf #(
    parameter DEPTH = 16
) (
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        wr_valid,
    input  wire [10:0] wr_entry,
    input  wire        rd_clk,
    input  wire        rd_rst_n,
    input  wire        lane_up,
    output reg         rd_valid,
    output reg  [10:0] rd_entry,
    output reg  [5:0]  rd_fill,
    output reg         rd_slip,
    output reg         drained
);

    localparam SPAN = 2 * DEPTH;
    localparam PW   = $clog2(SPAN);
    localparam AW   = $clog2(DEPTH);

    // The pointer uses the middle SPAN codes of the 2^PW reflected Gray
    // sequence. Its first and last codes differ in the top bit alone, so the
    // wrap also changes one bit.
    localparam SKIP = ((1 << PW) - SPAN) / 2;

    localparam [PW-1:0] POS_LAST   = SPAN[PW-1:0] - 1'b1;
    localparam [AW-1:0] ADDR_LAST  = DEPTH[AW-1:0] - 1'b1;
    localparam [PW-1:0] POS_DEPTH  = DEPTH[PW-1:0];
    localparam [PW-1:0] POS_SKIP   = SKIP[PW-1:0];
    localparam [PW:0]   SPAN_WIDE  = SPAN[PW:0];
    localparam [PW-1:0] FILL_HALF  = POS_DEPTH >> 1;
    localparam          MAX        = DEPTH - 3;
    localparam [PW-1:0] FILL_MAX   = MAX[PW-1:0];
    localparam [PW-1:0] GRAY_START = POS_SKIP ^ (POS_SKIP >> 1);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] RUN   = 2'd1;
    localparam [1:0] DRAIN = 2'd2;

    function [PW-1:0] next_pos;
        input [PW-1:0] pos;
        next_pos = (pos == POS_LAST) ? {PW{1'b0}} : pos + 1'b1;
    endfunction

    function [AW-1:0] next_addr;
        input [AW-1:0] addr;
        next_addr = (addr == ADDR_LAST) ? {AW{1'b0}} : addr + 1'b1;
    endfunction

    function [AW-1:0] addr_of;
        input [PW-1:0] pos;
        addr_of = pos[AW-1:0] - ((pos >= POS_DEPTH) ? DEPTH[AW-1:0] : {AW{1'b0}});
    endfunction

    // (to - from) mod SPAN
    function [PW-1:0] distance;
        input [PW-1:0] to;
        input [PW-1:0] from;
        reg   [PW:0]   diff;
        begin
            diff     = {1'b0, to} - {1'b0, from};
            diff     = diff[PW] ? diff + SPAN_WIDE : diff;
            distance = diff[PW-1:0];
        end
    endfunction

    function [PW-1:0] to_gray;
        input [PW-1:0] pos;
        reg   [PW-1:0] code;
        begin
            code    = pos + POS_SKIP;
            to_gray = code ^ (code >> 1);
        end
    endfunction

    // Each bit is a reduction of its own, so the conversion is a tree rather
    // than a chain: it heads the longest path of the read side.
    function [PW-1:0] from_gray;
        input [PW-1:0] gray;
        reg   [PW-1:0] code;
        integer        i;
        begin
            for (i = 0; i < PW; i = i + 1)
                code[i] = ^(gray >> i);
            from_gray = code - POS_SKIP;
        end
    endfunction

    // write side
    reg [10:0]   slots [0:DEPTH-1];
    reg [PW-1:0] wr_pos;
    reg [AW-1:0] wr_addr;
    reg [PW-1:0] wr_gray;

    always @(posedge wr_clk) begin
        if (wr_valid)
            slots[wr_addr] <= wr_entry;
    end

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_pos  <= {PW{1'b0}};
            wr_addr <= {AW{1'b0}};
            wr_gray <= GRAY_START;
        end else if (wr_valid) begin
            wr_pos  <= next_pos(wr_pos);
            wr_addr <= next_addr(wr_addr);
            wr_gray <= to_gray(next_pos(wr_pos));
        end
    end

    // write position seen from core_clk
    wire [PW-1:0] wr_gray_seen;

    ponrx_sync #(
        .WIDTH       (PW),
        .RESET_VALUE (GRAY_START)
    ) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_seen)
    );

    wire [PW-1:0] wr_pos_seen = from_gray(wr_gray_seen);

    // read side
    reg [1:0]    state;
    reg [PW-1:0] rd_pos;
    reg [AW-1:0] rd_addr;
    reg [PW-1:0] drain_end;
    reg [1:0]    zero_run;

    // While draining, the fill is counted against the last position seen
    // with the lane down, so entries of the next burst wait for the drain.
    wire [PW-1:0] limit = (state == DRAIN) ? drain_end : wr_pos_seen;
    wire [PW-1:0] fill  = distance(limit, rd_pos);

    // The head entry is read from the array only while the fill covers it,
    // so its burst-start bit has been stable for two core cycles.
    // An AND-OR mux, so an address past DEPTH - 1 reads 0 in every tool.
    reg [10:0] head;
    integer    i;

    always @* begin
        head = 11'd0;
        for (i = 0; i < DEPTH; i = i + 1)
            head = head | ({11{rd_addr == i[AW-1:0]}} & slots[i]);
    end

    wire empty     = (fill == {PW{1'b0}});
    wire below_mid = (fill < FILL_HALF);
    wire above_max = (fill > FILL_MAX);
    wire hold      = head[10] & below_mid;

    reg       read;
    reg       slip;
    reg       recentre;
    reg [1:0] state_next;

    always @* begin
        read       = 1'b0;
        slip       = 1'b0;
        recentre   = 1'b0;
        state_next = state;
        case (state)
            IDLE: begin
                if (!lane_up)
                    state_next = DRAIN;
                else if (!below_mid)
                    state_next = RUN;
            end
            RUN: begin
                if (!lane_up) begin
                    read       = ~empty;
                    state_next = DRAIN;
                end else if (empty) begin
                    slip       = 1'b1;
                    state_next = IDLE;
                end else if (above_max) begin
                    slip       = 1'b1;
                    recentre   = 1'b1;
                end else begin
                    read = ~hold;
                end
            end
            default: begin
                if (!drained)
                    read = ~empty;
                else if (lane_up)
                    state_next = IDLE;
            end
        endcase
    end

    wire [5:0] fill_out;

    assign fill_out[PW-1:0] = fill;

    generate
        if (PW < 6) begin : g_fill_pad
            assign fill_out[5:PW] = {(6 - PW){1'b0}};
        end
    endgenerate

    wire [PW-1:0] centre_pos = distance(wr_pos_seen, FILL_HALF);

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            state     <= IDLE;
            rd_pos    <= {PW{1'b0}};
            rd_addr   <= {AW{1'b0}};
            drain_end <= {PW{1'b0}};
            zero_run  <= 2'd0;
            drained   <= 1'b0;
        end else begin
            state <= state_next;

            if (recentre) begin
                rd_pos  <= centre_pos;
                rd_addr <= addr_of(centre_pos);
            end else if (read) begin
                rd_pos  <= next_pos(rd_pos);
                rd_addr <= next_addr(rd_addr);
            end

            // last position written before the loss
            if (state != DRAIN || !lane_up)
                drain_end <= wr_pos_seen;

            // drained after four empty cycles
            if (state != DRAIN || !empty)
                zero_run <= 2'd0;
            else if (!drained)
                zero_run <= zero_run + 2'd1;

            if (state != DRAIN)
                drained <= 1'b0;
            else if (!drained)
                drained <= empty & (zero_run == 2'd3);
            else if (lane_up)
                drained <= 1'b0;
        end
    end

    // outputs
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_valid <= 1'b0;
            rd_entry <= 11'd0;
            rd_fill  <= 6'd0;
            rd_slip  <= 1'b0;
        end else begin
            rd_valid <= read;
            rd_slip  <= slip;
            if (read) begin
                rd_entry <= head;
                rd_fill  <= fill_out;
            end
        end
    end

endmodule

`default_nettype wire
