// Port trace of ponrx, one line per core_clk and hclk rising edge
`timescale 1ns / 1ps

module ponrx_port_trace (
    input wire        core_clk,
    input wire        hclk,
    input wire        core_rst_n,
    input wire        hrst_n,

    input wire        m_axis_tvalid,
    input wire        m_axis_tready,
    input wire [63:0] m_axis_tdata,
    input wire [7:0]  m_axis_tkeep,
    input wire        m_axis_tlast,
    input wire [49:0] m_axis_tuser,

    input wire        rpt_valid,
    input wire        rpt_ready,
    input wire [63:0] rpt_data,
    input wire        rpt_last,

    input wire        ahb_readyout,
    input wire        ahb_resp,
    input wire [31:0] ahb_rdata
);

    int    trace = 0;
    string path;
    longint core_edges = 0;
    longint hclk_edges = 0;

    // +trace_file=PATH turns the trace on
    initial begin
        if ($value$plusargs("trace_file=%s", path)) begin
            trace = $fopen(path, "w");
            if (trace == 0)
                $fatal(1, "port trace: cannot open %s", path);
            $fdisplay(trace, "# core edge tvalid tready tdata tkeep tlast tuser rpt_valid rpt_ready rpt_data rpt_last core_rst_n");
            $fdisplay(trace, "# hclk edge readyout resp rdata hrst_n");
        end
    end

    // Each line is written on the edge itself, so it holds the values that
    // the flip-flops behind the edge sample, before any of them updates.
    always @(posedge core_clk) begin
        if (trace != 0)
            $fdisplay(trace, "core %0d %b %b %h %h %b %h %b %b %h %b %b", core_edges,
                      m_axis_tvalid, m_axis_tready, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser,
                      rpt_valid, rpt_ready, rpt_data, rpt_last, core_rst_n);
        core_edges <= core_edges + 1;
    end

    always @(posedge hclk) begin
        if (trace != 0)
            $fdisplay(trace, "hclk %0d %b %b %h %b", hclk_edges, ahb_readyout, ahb_resp, ahb_rdata, hrst_n);
        hclk_edges <= hclk_edges + 1;
    end

    final
        if (trace != 0)
            $fclose(trace);

endmodule

bind ponrx ponrx_port_trace u_port_trace (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hrst_n        (hrst_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .rpt_last      (rpt_last),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (ahb_rdata)
);
