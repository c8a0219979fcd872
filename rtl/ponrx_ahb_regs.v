// AHB-Lite slave and its bridge into core_clk. The hclk side registers the
// address phase, holds write, address and data in its request registers and
// raises request, which the core side answers with ack in a four-phase
// handshake. Besides ack, the core side sends back busy and its own reset, so
// that a request abandoned by hrst_n is never taken for a new one and an
// access to a core in reset ends with ERROR.
`default_nettype none

module ponrx_ahb_regs (
    input  wire        hclk,
    input  wire        hrst_n,
    input  wire        ahb_sel,
    input  wire [15:0] ahb_addr,
    input  wire [1:0]  ahb_trans,
    input  wire        ahb_write,
    input  wire [2:0]  ahb_size,
    input  wire [31:0] ahb_wdata,
    input  wire        ahb_ready,
    output wire        ahb_readyout,
    output wire [31:0] ahb_rdata,
    output wire        ahb_resp,

    input  wire        clk,
    input  wire        rst_n,
    output wire        core_write,
    output wire [15:0] core_addr,
    output wire [31:0] core_wdata,
    output wire        ctx_req,
    input  wire        ctx_done,
    input  wire [31:0] ctx_rdata,
    output wire        reg_req,
    input  wire        reg_done,
    input  wire [31:0] reg_rdata
);

    // hclk side states, encoded as {resp, readyout}
    localparam [1:0] HOST_WAIT   = 2'b00;
    localparam [1:0] HOST_IDLE   = 2'b01;
    localparam [1:0] HOST_ERROR1 = 2'b10;
    localparam [1:0] HOST_ERROR2 = 2'b11;

    reg  [1:0]  host_state;
    reg         request;
    reg  [1:0]  down_count;
    reg         request_write;
    reg  [15:0] request_addr;
    reg  [31:0] request_wdata;
    reg  [31:0] read_data;

    wire        ack_seen;
    wire        busy_seen;
    wire        core_up_seen;

    reg         core_busy;
    reg         core_ack;
    reg  [31:0] response_data;

    // core status into hclk
    // ack and busy reset to 1, so after hrst_n the first request waits until
    // the core has finished any request that the reset abandoned.
    ponrx_sync #(
        .WIDTH       (3),
        .RESET_VALUE (3'b111)
    ) u_host_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     ({core_ack, core_busy, rst_n}),
        .q     ({ack_seen, busy_seen, core_up_seen})
    );

    // address phase
    wire accept  = ahb_sel & ahb_trans[1] & ahb_ready;
    wire aligned = (ahb_size == 3'd2) & (ahb_addr[1:0] == 2'b00);

    wire waiting = (host_state == HOST_WAIT);
    wire start   = waiting & ~request & core_up_seen & ~ack_seen & ~busy_seen;

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            host_state <= HOST_IDLE;
            request    <= 1'b0;
            down_count <= 2'd0;
        end else begin
            case (host_state)
                HOST_WAIT: begin
                    if (request) begin
                        if (ack_seen) begin
                            request    <= 1'b0;
                            host_state <= HOST_IDLE;
                        end else if (!core_up_seen) begin
                            request    <= 1'b0;
                            host_state <= HOST_ERROR1;
                        end
                    end else if (start) begin
                        request <= 1'b1;
                    end else if (!core_up_seen) begin
                        // The core may have left reset up to three edges
                        // before its reset is seen here, so we give it four
                        // before answering ERROR.
                        down_count <= down_count + 2'd1;
                        if (down_count == 2'd3)
                            host_state <= HOST_ERROR1;
                    end
                end
                HOST_ERROR1: begin
                    host_state <= HOST_ERROR2;
                end
                default: begin
                    down_count <= 2'd0;
                    if (accept)
                        host_state <= aligned ? HOST_WAIT : HOST_ERROR1;
                    else
                        host_state <= HOST_IDLE;
                end
            endcase
        end
    end

    // request payload, stable while request is high
    always @(posedge hclk) begin
        if (accept) begin
            request_write <= ahb_write;
            request_addr  <= ahb_addr;
        end
        if (waiting & ~request)
            request_wdata <= ahb_wdata;
    end

    // read data from the core, stable while ack is high
    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n)
            read_data <= 32'd0;
        else if (waiting & request & ack_seen)
            read_data <= response_data;
    end

    assign ahb_readyout = host_state[0];
    assign ahb_resp     = host_state[1];
    assign ahb_rdata    = read_data;

    // request into core_clk
    wire request_seen;

    ponrx_sync u_core_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    reg         issue;
    reg         access_write;
    reg  [15:0] access_addr;
    reg  [31:0] access_wdata;

    wire take    = request_seen & ~core_ack & ~core_busy;
    wire to_ctx  = (access_addr[15:12] == 4'h1);
    wire done    = to_ctx ? ctx_done : reg_done;
    wire finish  = core_busy & done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue     <= 1'b0;
            core_busy <= 1'b0;
            core_ack  <= 1'b0;
        end else begin
            issue <= take;

            if (take)
                core_busy <= 1'b1;
            else if (finish)
                core_busy <= 1'b0;

            if (finish)
                core_ack <= 1'b1;
            else if (!request_seen)
                core_ack <= 1'b0;
        end
    end

    // qualified crossing: the request registers are stable while request_seen is high
    always @(posedge clk) begin
        if (take) begin
            access_write <= request_write;
            access_addr  <= request_addr;
            access_wdata <= request_wdata;
        end
        if (finish)
            response_data <= to_ctx ? ctx_rdata : reg_rdata;
    end

    assign core_write = access_write;
    assign core_addr  = access_addr;
    assign core_wdata = access_wdata;
    assign ctx_req    = issue & to_ctx;
    assign reg_req    = issue & ~to_ctx;

endmodule

`default_nettype wire
