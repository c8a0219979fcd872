`timescale 1ns / 1ps
// AHB-Lite master, one transfer at a time
module ponrx_ahb_master
    import ponrx_tb_pkg::*;
(
    input  logic        hclk,
    input  logic        hrst_n,
    output logic        ahb_sel,
    output logic [15:0] ahb_addr,
    output logic [1:0]  ahb_trans,
    output logic        ahb_write,
    output logic [2:0]  ahb_size,
    output logic [31:0] ahb_wdata,
    input  logic        ahb_readyout,
    input  logic [31:0] ahb_rdata,
    input  logic        ahb_resp
);

    initial begin
        ahb_sel = 0;
        ahb_addr = 16'd0;
        ahb_trans = 2'd0;
        ahb_write = 0;
        ahb_size = 3'd2;
        ahb_wdata = 32'd0;
    end

    // A transfer cut by hrst_n returns AHB_ABORTED, since the master is
    // reset with the slave.
    task automatic transfer(input bit write, input bit [15:0] addr, input bit [2:0] size,
                            input bit [31:0] wdata, output bit [31:0] rdata, output int result,
                            input bit immediate = 0);
        int waited = 0;

        rdata = 32'd0;
        result = AHB_OKAY;
        if (!immediate) begin
            @(posedge hclk);
            while (!hrst_n || !ahb_readyout)
                @(posedge hclk);
        end
        ahb_sel <= #(1) 1;
        ahb_trans <= #(1) 2'b10;
        ahb_addr <= #(1) addr;
        ahb_write <= #(1) write;
        ahb_size <= #(1) size;

        // address phase, taken at an edge with HREADY high
        do begin
            @(posedge hclk);
            if (!hrst_n) begin
                idle();
                result = AHB_ABORTED;
                return;
            end
        end while (!ahb_readyout);
        ahb_sel <= #(1) 0;
        ahb_trans <= #(1) 2'b00;
        ahb_wdata <= #(1) write ? wdata : 32'd0;

        // data phase
        forever begin
            @(posedge hclk);
            if (!hrst_n) begin
                idle();
                result = AHB_ABORTED;
                return;
            end
            if (ahb_readyout)
                break;
            waited++;
            if (waited > 4000) begin
                idle();
                result = AHB_HUNG;
                return;
            end
        end
        rdata = ahb_rdata;
        result = ahb_resp ? AHB_ERROR : AHB_OKAY;
        ahb_wdata <= #(1) 32'd0;
    endtask

    // Address phase for the next edges hclk edges, then the data phase for
    // one edge, whatever readyout and hrst_n say.
    task automatic present(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input int edges);
        ahb_sel <= #(1) 1;
        ahb_trans <= #(1) 2'b10;
        ahb_addr <= #(1) addr;
        ahb_write <= #(1) write;
        ahb_size <= #(1) 3'd2;
        repeat (edges)
            @(posedge hclk);
        ahb_sel <= #(1) 0;
        ahb_trans <= #(1) 2'b00;
        ahb_wdata <= #(1) write ? wdata : 32'd0;
        @(posedge hclk);
        idle();
    endtask

    task automatic idle();
        ahb_sel <= #(1) 0;
        ahb_trans <= #(1) 2'b00;
        ahb_write <= #(1) 0;
        ahb_wdata <= #(1) 32'd0;
    endtask

endmodule
