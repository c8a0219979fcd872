// Close waits of one port, counted inside the queue manager for the close bench
`timescale 1ns / 1ps

module ponrx_close_reach (
    input wire        clk,
    input wire        rst_n,
    input wire        start_frame,
    input wire        end_frame,
    input wire        closing,
    input wire        close_done,
    input wire        close_grant,
    input wire [10:0] pk_len
);

    // The parser's length restarts with the next /S/, about seven cycles
    // after pk_end, so a close granted later than that has outlived the
    // length it was ended with. A pk_start while closing is the later case.
    int        starts_while_closing = 0;
    int        grants_after_restart = 0;
    int        wait_max = 0;
    int        cycles = 0;
    int        end_cycle = 0;
    bit [10:0] end_len = 11'd0;
    bit        grant_open = 0;

    always @(posedge clk) begin
        cycles++;
        if (rst_n) begin
            if (start_frame && closing && !close_done)
                starts_while_closing++;
            if (close_grant && grant_open) begin
                grant_open = 0;
                if (pk_len != end_len)
                    grants_after_restart++;
                if (cycles - end_cycle > wait_max)
                    wait_max = cycles - end_cycle;
            end
            if (end_frame) begin
                end_cycle = cycles;
                end_len = pk_len;
                grant_open = 1;
            end
        end
    end

    final
        $display("FIGURE close_reach %m %0d %0d %0d", starts_while_closing, grants_after_restart, wait_max);

endmodule

bind ponrx_queue_ingress ponrx_close_reach u_close_reach (.*);
