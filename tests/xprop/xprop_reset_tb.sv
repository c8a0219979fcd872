// Four-state run of a ponrx netlist: no control output is X or Z after resets of the specification's minimum lengths
`timescale 1ns/1ps

module xprop_reset_tb;

    localparam real CORE_PERIOD = 8.0;
    localparam real HCLK_PERIOD = 10.0;
    localparam real RX_PERIOD = 8.0;
    localparam int  RUN_CYCLES = 1200;

    logic        core_clk = 1'b0;
    logic        hclk = 1'b0;
    logic [3:0]  rx_clk = 4'd0;
    logic        core_rst_n = 1'b1;
    logic        hrst_n = 1'b1;
    logic [3:0]  rx_lock = 4'hf;
    logic [3:0]  rx_sigdet = 4'hf;
    logic [39:0] rx_code = 40'd0;
    logic [31:0] mpcp_time = 32'd0;

    wire        m_axis_tvalid;
    wire [63:0] m_axis_tdata;
    wire [7:0]  m_axis_tkeep;
    wire        m_axis_tlast;
    wire [49:0] m_axis_tuser;
    wire        rpt_valid;
    wire [63:0] rpt_data;
    wire        rpt_last;
    wire        ahb_readyout;
    wire [31:0] ahb_rdata;
    wire        ahb_resp;
    wire [7:0]  scan_out;

    ponrx dut (
        .rx_clk        (rx_clk),
        .rx_code       (rx_code),
        .rx_sigdet     (rx_sigdet),
        .rx_lock       (rx_lock),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .mpcp_time     (mpcp_time),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .rpt_valid     (rpt_valid),
        .rpt_ready     (1'b1),
        .rpt_data      (rpt_data),
        .rpt_last      (rpt_last),
        .hclk          (hclk),
        .hrst_n        (hrst_n),
        .ahb_sel       (1'b0),
        .ahb_addr      (16'd0),
        .ahb_trans     (2'd0),
        .ahb_write     (1'b0),
        .ahb_size      (3'd0),
        .ahb_wdata     (32'd0),
        .ahb_ready     (1'b1),
        .ahb_readyout  (ahb_readyout),
        .ahb_rdata     (ahb_rdata),
        .ahb_resp      (ahb_resp),
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // clocks, each lane at its own phase
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(HCLK_PERIOD / 2) hclk = ~hclk;
    initial begin
        #1.0 forever #(RX_PERIOD / 2) rx_clk[0] = ~rx_clk[0];
    end
    initial begin
        #3.0 forever #(RX_PERIOD / 2) rx_clk[1] = ~rx_clk[1];
    end
    initial begin
        #5.0 forever #(RX_PERIOD / 2) rx_clk[2] = ~rx_clk[2];
    end
    initial begin
        #7.0 forever #(RX_PERIOD / 2) rx_clk[3] = ~rx_clk[3];
    end

    logic core_phase = 1'b0;
    always @(posedge core_clk) begin
        core_phase <= ~core_phase;
        mpcp_time <= mpcp_time + {31'd0, core_phase};
    end

    // Each reset is held from time 0 for the minimum length that the
    // specification gives, and a shorter length can be asked for to see the
    // check fail.
    int unsigned core_reset_cycles = 16;
    int unsigned host_reset_cycles = 4;
    int unsigned lock_low_cycles = 4;
    realtime     released;

    initial begin
        void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
        void'($value$plusargs("host_reset_cycles=%d", host_reset_cycles));
        void'($value$plusargs("lock_low_cycles=%d", lock_low_cycles));
        $display("resets: core_rst_n %0d core_clk cycles, hrst_n %0d hclk cycles, rx_lock %0d rx_clk cycles",
                 core_reset_cycles, host_reset_cycles, lock_low_cycles);
        fork
            if (core_reset_cycles > 0) begin
                core_rst_n = 1'b0;
                #(core_reset_cycles * CORE_PERIOD) core_rst_n = 1'b1;
            end
            // The AHB fabric releases hrst_n just after an hclk edge.
            if (host_reset_cycles > 0) begin
                hrst_n = 1'b0;
                #(host_reset_cycles * HCLK_PERIOD - 0.5);
                @(posedge hclk) #0.5 hrst_n = 1'b1;
            end
        join_none
        for (int lane = 0; lane < 4; lane++) begin
            fork
                automatic int index = lane;
                if (lock_low_cycles > 0) begin
                    rx_lock[index] = 1'b0;
                    #(lock_low_cycles * RX_PERIOD) rx_lock[index] = 1'b1;
                end
            join_none
        end
    end

    // checks
    // Each output is watched from four edges of its clock after the last
    // release to the end of the run, past the init sweep of the tables.
    localparam int OUTPUTS = 6;
    string       output_name [OUTPUTS] = '{"m_axis_tvalid", "m_axis_tlast", "rpt_valid", "rpt_last",
                                           "ahb_readyout", "ahb_resp"};
    logic        watching_core = 1'b0;
    logic        watching_host = 1'b0;
    int unsigned unknown_count [OUTPUTS];
    realtime     first_unknown [OUTPUTS];
    logic        last_value [OUTPUTS];
    int unsigned samples [OUTPUTS];

    function automatic logic [OUTPUTS-1:0] control_outputs();
        return {ahb_resp, ahb_readyout, rpt_last, rpt_valid, m_axis_tlast, m_axis_tvalid};
    endfunction

    task automatic sample(input int first, input int last);
        logic [OUTPUTS-1:0] values;
        values = control_outputs();
        for (int index = first; index <= last; index++) begin
            samples[index]++;
            last_value[index] = values[index];
            if ($isunknown(values[index])) begin
                if (unknown_count[index] == 0)
                    first_unknown[index] = $realtime;
                unknown_count[index]++;
            end
        end
    endtask

    always @(negedge core_clk)
        if (watching_core)
            sample(0, 3);

    always @(negedge hclk)
        if (watching_host)
            sample(4, 5);

    initial begin
        int failures;
        #0.1 wait (core_rst_n === 1'b1 && hrst_n === 1'b1 && rx_lock === 4'hf);
        released = $realtime;
        $display("last reset released at %0.1f ns", released);
        fork
            begin
                repeat (4) @(posedge core_clk);
                watching_core = 1'b1;
            end
            begin
                repeat (4) @(posedge hclk);
                watching_host = 1'b1;
            end
        join
        repeat (RUN_CYCLES) @(posedge core_clk);
        @(negedge core_clk);

        failures = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (samples[index] == 0) begin
                $display("CHECK FAIL %s was never sampled", output_name[index]);
                failures++;
            end else if (unknown_count[index] != 0) begin
                $display("CHECK FAIL %s is X or Z in %0d of %0d samples, first at %0.1f ns",
                         output_name[index], unknown_count[index], samples[index], first_unknown[index]);
                failures++;
            end else begin
                $display("ok   %s known in all %0d samples, last %b", output_name[index], samples[index],
                         last_value[index]);
            end
        end
        $display("FIGURE xprop_unknown_outputs %0d", failures);
        if (failures != 0)
            $error("%0d control outputs unknown after reset", failures);
        else
            $display("CHECK PASS no control output is X or Z after reset");
        $finish;
    end

    initial begin
        #200000.0;
        $display("CHECK FAIL watchdog: the run did not end");
        $error("watchdog");
        $finish;
    end

endmodule
