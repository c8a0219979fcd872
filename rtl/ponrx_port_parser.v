// Port parser of one lane
`default_nettype none

// The parser hunts for /S/ in the entries read from the lane's elastic
// buffer, stamps it, and checks the EPON preamble with its LLID and CRC-8.
// A good preamble opens a frame, whose bytes run through the CRC-32, the
// length count and the REPORT match and are packed into 64-bit words until
// /T/. Every frame then passes one CLOSE state, which picks the error code,
// flushes the last partial word and keeps pk_end eight cycles after pk_start.
module ponrx_port_parser #(
    // Core cycles taken off the stamp, 1 to 192. Time less fill counts from
    // the core edge after the buffer write, 35.2 to 43.2 ns after the /S/
    // group reached the pins, less up to 7.2 ns of bit offset, and rounding
    // adds 0 or 8 ns. 5 cycles centre this at -12 to +11.2 ns.
    parameter TS_OFFSET = 5
) (
    input  wire        clk,
    input  wire        rst_n,

    // elastic buffer read side
    input  wire        rd_valid,
    input  wire [10:0] rd_entry,
    input  wire [5:0]  rd_fill,
    input  wire        rd_slip,
    input  wire        drained,
    // drained alone closes an open frame, also as the one-cycle pulse that
    // follows an early return of lock, so lane_up is not needed here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        lane_up,
    /* verilator lint_on UNUSEDSIGNAL */

    // time base
    input  wire [31:0] time_q,
    input  wire        time_phase,

    // packer output
    output wire        pk_start,
    output wire [15:0] pk_llid,
    output wire [31:0] pk_stamp,
    output wire        pk_valid,
    output wire [63:0] pk_data,
    output wire        pk_end,
    output wire [10:0] pk_len,
    output wire [2:0]  pk_error,
    output wire        pk_report,
    output wire        ev_crc8
);

    localparam [1:0] HUNT     = 2'd0;
    localparam [1:0] PREAMBLE = 2'd1;
    localparam [1:0] FRAME    = 2'd2;
    localparam [1:0] CLOSE    = 2'd3;

    localparam [10:0] LENGTH_MIN   = 11'd64;
    localparam [10:0] LENGTH_MAX   = 11'd1518;
    localparam [10:0] LENGTH_GIANT = 11'd1519;
    localparam [31:0] FCS_RESIDUE  = 32'hDEBB20E3;
    localparam [7:0]  FILL_BIAS    = TS_OFFSET - 1;

    localparam [2:0] ERROR_NONE  = 3'd0;
    localparam [2:0] ERROR_CODE  = 3'd1;
    localparam [2:0] ERROR_FCS   = 3'd2;
    localparam [2:0] ERROR_RUNT  = 3'd3;
    localparam [2:0] ERROR_GIANT = 3'd4;
    localparam [2:0] ERROR_LANE  = 3'd5;

    // Both CRCs take the byte LSB first, as it was sent, so they run
    // reflected (shift right, polynomial bit-reversed).
    function [7:0] crc8_next;
        input [7:0] crc;
        input [7:0] byte_in;
        integer i;
        reg [7:0] c;
        begin
            c = crc;
            for (i = 0; i < 8; i = i + 1)
                c = (c[0] ^ byte_in[i]) ? ((c >> 1) ^ 8'hE0) : (c >> 1);
            crc8_next = c;
        end
    endfunction

    function [31:0] crc32_next;
        input [31:0] crc;
        input [7:0]  byte_in;
        integer i;
        reg [31:0] c;
        begin
            c = crc;
            for (i = 0; i < 8; i = i + 1)
                c = (c[0] ^ byte_in[i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
            crc32_next = c;
        end
    endfunction

    // entry fields
    wire       burst_start = rd_entry[10];
    wire       code_err    = rd_entry[9];
    wire       k_flag      = rd_entry[8];
    wire [7:0] data        = rd_entry[7:0];

    wire start_symbol = rd_valid & k_flag & ~code_err & (data == 8'hFB);
    wire end_symbol   = rd_valid & k_flag & ~code_err & (data == 8'hFD);
    wire data_byte    = rd_valid & ~k_flag & ~code_err & ~burst_start;
    wire bad_entry    = rd_slip | (rd_valid & (code_err | burst_start | (k_flag & ~end_symbol)));

    reg  [1:0]  state;
    reg  [10:0] count;
    reg  [2:0]  guard;
    reg  [7:0]  crc8;
    reg  [31:0] crc32;
    reg         report_match;
    reg         close_code;
    reg         close_lane;
    reg  [32:0] stamp_half;
    reg  [7:0]  fill_biased;
    reg  [2:0]  stamp_step;
    reg         borrow;
    reg  [15:0] llid;
    reg  [63:0] pack;
    reg         start_q;
    reg         valid_q;
    reg         end_q;
    reg  [2:0]  error_q;
    reg         report_q;
    reg         crc8_error_q;

    // preamble byte check, count is the byte index after /S/
    wire [7:0] preamble_expect = (count[2:0] == 3'd1) ? 8'hD5 : 8'h55;
    wire       preamble_fixed  = (count[2:0] < 3'd4);
    wire       preamble_crc    = (count[2:0] == 3'd6);
    wire       preamble_match  = preamble_fixed ? (data == preamble_expect) : (~preamble_crc | (data == crc8));
    wire       preamble_step   = (state == PREAMBLE) & ~drained & ~rd_slip & data_byte & preamble_match;
    wire       preamble_reject = (state == PREAMBLE) & ~drained & (rd_slip | (rd_valid & ~(data_byte & preamble_match)));
    wire       frame_open      = preamble_step & preamble_crc;

    // frame body
    wire frame_byte    = (state == FRAME) & ~drained & ~bad_entry & data_byte;
    wire frame_stop    = (state == FRAME) & (drained | bad_entry | end_symbol);
    wire pack_byte     = frame_byte & (count < LENGTH_MAX);
    wire close_now     = (state == CLOSE) & (guard == 3'd7);

    // state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HUNT;
        end else begin
            case (state)
                HUNT:
                    if (start_symbol)
                        state <= PREAMBLE;
                PREAMBLE:
                    if (drained | preamble_reject)
                        state <= HUNT;
                    else if (frame_open)
                        state <= FRAME;
                FRAME:
                    if (frame_stop)
                        state <= CLOSE;
                default:
                    if (close_now)
                        state <= HUNT;
            endcase
        end
    end

    // byte count, preamble index and then frame length
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 11'd0;
        end else if ((state == HUNT) & start_symbol) begin
            count <= 11'd0;
        end else if (frame_open) begin
            count <= 11'd0;
        end else if (preamble_step) begin
            count <= count + 11'd1;
        end else if (frame_byte & (count != LENGTH_GIANT)) begin
            count <= count + 11'd1;
        end
    end

    // cycles since pk_start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard <= 3'd7;
        end else if (frame_open) begin
            guard <= 3'd0;
        end else if (guard != 3'd7) begin
            guard <= guard + 3'd1;
        end
    end

    // preamble CRC-8 over SLD, 55, 55 and the LLID
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc8 <= 8'd0;
        end else if ((state == HUNT) & start_symbol) begin
            crc8 <= 8'd0;
        end else if (preamble_step & (count[2:0] != 3'd0)) begin
            crc8 <= crc8_next(crc8, data);
        end
    end

    // LLID field
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llid <= 16'd0;
        end else if (preamble_step & (count[2:0] == 3'd4)) begin
            llid[15:8] <= data;
        end else if (preamble_step & (count[2:0] == 3'd5)) begin
            llid[7:0] <= data;
        end
    end

    // FCS, one byte per cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc32 <= 32'hFFFFFFFF;
        end else if (frame_open) begin
            crc32 <= 32'hFFFFFFFF;
        end else if (frame_byte) begin
            crc32 <= crc32_next(crc32, data);
        end
    end

    // EtherType 0x8808 and opcode 0x0003 at bytes 12 to 15
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_match <= 1'b0;
        end else if (frame_byte) begin
            case (count)
                11'd12:  report_match <= (data == 8'h88);
                11'd13:  report_match <= report_match & (data == 8'h08);
                11'd14:  report_match <= report_match & (data == 8'h00);
                11'd15:  report_match <= report_match & (data == 8'h03);
                default: report_match <= report_match;
            endcase
        end
    end

    // close cause
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_code <= 1'b0;
            close_lane <= 1'b0;
        end else if (frame_open) begin
            close_code <= 1'b0;
            close_lane <= 1'b0;
        end else if ((state == FRAME) & drained) begin
            close_lane <= 1'b1;
        end else if ((state == FRAME) & bad_entry) begin
            close_code <= 1'b1;
        end
    end

    // Arrival stamp. The time and the fill are taken with /S/ and combined
    // in three 11-bit steps in the next cycles, well before pk_start, which
    // keeps every borrow chain short. The bias holds TS_OFFSET less one, so
    // the result is already rounded to a whole quantum in bits [32:1].
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stamp_half  <= 33'd0;
            fill_biased <= 8'd0;
            stamp_step  <= 3'd0;
            borrow      <= 1'b0;
        end else if ((state == HUNT) & start_symbol) begin
            stamp_half  <= {time_q, time_phase};
            fill_biased <= {2'b00, rd_fill} + FILL_BIAS;
            stamp_step  <= 3'b001;
        end else begin
            stamp_step <= {stamp_step[1:0], 1'b0};
            if (stamp_step[0])
                {borrow, stamp_half[10:0]} <= {1'b0, stamp_half[10:0]} - {4'd0, fill_biased};
            if (stamp_step[1])
                {borrow, stamp_half[21:11]} <= {1'b0, stamp_half[21:11]} - {11'd0, borrow};
            if (stamp_step[2])
                stamp_half[32:22] <= stamp_half[32:22] - {10'd0, borrow};
        end
    end

    // packing, byte 0 in the low lane
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_pack
            localparam [2:0] LANE = lane;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pack[8*lane+7:8*lane] <= 8'd0;
                end else if (pack_byte & (count[2:0] == LANE)) begin
                    pack[8*lane+7:8*lane] <= data;
                end else if (valid_q) begin
                    pack[8*lane+7:8*lane] <= 8'd0;
                end
            end
        end
    endgenerate

    // outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q      <= 1'b0;
            valid_q      <= 1'b0;
            end_q        <= 1'b0;
            crc8_error_q <= 1'b0;
        end else begin
            start_q      <= frame_open;
            valid_q      <= (pack_byte & (count[2:0] == 3'd7)) | (close_now & (count[2:0] != 3'd0));
            end_q        <= close_now;
            crc8_error_q <= preamble_reject | ((state == CLOSE) & start_symbol);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_q  <= ERROR_NONE;
            report_q <= 1'b0;
        end else if (close_now) begin
            report_q <= report_match & (count[10:4] != 7'd0);
            if (close_lane)
                error_q <= ERROR_LANE;
            else if (close_code)
                error_q <= ERROR_CODE;
            else if (count == LENGTH_GIANT)
                error_q <= ERROR_GIANT;
            else if (count < LENGTH_MIN)
                error_q <= ERROR_RUNT;
            else if (crc32 != FCS_RESIDUE)
                error_q <= ERROR_FCS;
            else
                error_q <= ERROR_NONE;
        end
    end

    assign pk_start  = start_q;
    assign pk_llid   = llid;
    assign pk_stamp  = stamp_half[32:1];
    assign pk_valid  = valid_q;
    assign pk_data   = pack;
    assign pk_end    = end_q;
    assign pk_len    = count;
    assign pk_error  = error_q;
    assign pk_report = report_q;
    assign ev_crc8   = crc8_error_q;

endmodule

`default_nettype wire
