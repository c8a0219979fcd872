#!/usr/bin/env python3
"""Copy the RTL and apply one named mutant to the copy: apply.py NAME RTL_DIR OUT_DIR"""
import pathlib
import shutil
import sys

# Each mutant is a text replacement in one file, written as the change that
# sign-off's mutant check describes. The original text must occur exactly once.
MUTANTS = {
    # u_time_base.time_reg is never reset
    "time_reg": ("ponrx_time_base.v",
        """    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_reg  <= 32'd0;
            time_prev <= 32'd0;
        end else begin
            time_reg  <= mpcp_time;
            time_prev <= time_reg;
        end
    end
""",
        """    always @(posedge clk) begin
        time_reg <= mpcp_time;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            time_prev <= 32'd0;
        else
            time_prev <= time_reg;
    end
"""),

    # u_report_extract.g_port[1].word_count is never reset
    "report_word_count": ("ponrx_report_extract.v",
        """            always @(posedge clk or negedge rst_n) begin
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
""",
        """            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    capture    <= 1'b0;
                    skip       <= 1'b0;
                end else if (pk_start[p]) begin
                    capture    <= ~keep;
                    skip       <= keep;
                end else if (pk_end[p]) begin
                    capture <= 1'b0;
                    skip    <= 1'b0;
                end
            end

            if (p == 1) begin : g_mutant
                always @(posedge clk) begin
                    if (pk_start[p])
                        word_count <= 4'd0;
                    else if (pk_valid[p] & (word_count != 4'd8))
                        word_count <= word_count + 4'd1;
                end
            end else begin : g_original
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        word_count <= 4'd0;
                    else if (pk_start[p])
                        word_count <= 4'd0;
                    else if (pk_valid[p] & (word_count != 4'd8))
                        word_count <= word_count + 4'd1;
                end
            end
"""),

    # u_queue_mgr.u_out_arb.port_busy is never reset
    "arb_port_busy": ("ponrx_out_arb.v",
        """    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 4; k = k + 1)
                nonempty[k] <= 128'd0;
            port_busy <= 4'd0;
        end else begin
            if (mark_valid)
                nonempty[mark_port][mark_index] <= mark_set;
            for (k = 0; k < 4; k = k + 1)
                port_busy[k] <= |nonempty[k];
        end
    end
""",
        """    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 4; k = k + 1)
                nonempty[k] <= 128'd0;
        end else begin
            if (mark_valid)
                nonempty[mark_port][mark_index] <= mark_set;
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1)
            port_busy[k] <= |nonempty[k];
    end
"""),

    # u_queue_mgr.u_out_arb.group_all_first: bit 1 of the value that the
    # search of group 5 carries into its index 13 stuck at 0
    "arb_group_all_first": ("ponrx_out_arb.v",
        """                if (scan_bits[16 * g + b])
                    group_all_first[4 * g +: 4] = b[3:0];
""",
        """                if (g == 5 && b == 13)
                    group_all_first[4 * g + 1] = 1'b0;
                if (scan_bits[16 * g + b])
                    group_all_first[4 * g +: 4] = b[3:0];
"""),

    # u_queue_mgr.g_port[2].u_ingress.open_stamp: start_frame inverted as the
    # condition that loads it. The slice holds one frame writer, so the
    # change stands in every copy of the module.
    "ingress_open_stamp": ("ponrx_queue_ingress.v",
        """                open_llid <= pk_llid;
                open_stamp <= pk_stamp;
            end else if (end_frame) begin
                open <= 1'b0;
                open_mask <= 64'd0;
            end else if (word_drop) begin
                open_drop <= 1'b1;
                open_mask <= 64'd0;
            end else if (word_write) begin
                open_cell <= write_cell;
                open_word <= write_word + 3'd1;
                open_mask <= open_mask | alloc_mask;
            end
        end
    end
""",
        """                open_llid <= pk_llid;
            end else if (end_frame) begin
                open <= 1'b0;
                open_mask <= 64'd0;
            end else if (word_drop) begin
                open_drop <= 1'b1;
                open_mask <= 64'd0;
            end else if (word_write) begin
                open_cell <= write_cell;
                open_word <= write_word + 3'd1;
                open_mask <= open_mask | alloc_mask;
            end
            if (!start_frame)
                open_stamp <= pk_stamp;
        end
    end
"""),

    # u_queue_mgr.g_port[0].u_ingress.closing_stamp: end_frame inverted as
    # the condition that loads it
    "ingress_closing_stamp": ("ponrx_queue_ingress.v",
        """                closing_stamp <= open_stamp;
                closing_len <= pk_len;
                closing_error <= pk_error;
                closing_drop <= end_drop;
                closing_report <= pk_report;
                closing_before_init <= open_before_init;
            end else begin
                if (header_push)
                    closing_header <= 1'b0;
                if (close_grant)
                    closing_granted <= 1'b1;
                if (close_done) begin
                    closing <= 1'b0;
                    closing_mask <= 64'd0;
                end
            end
        end
    end
""",
        """                closing_len <= pk_len;
                closing_error <= pk_error;
                closing_drop <= end_drop;
                closing_report <= pk_report;
                closing_before_init <= open_before_init;
            end else begin
                if (header_push)
                    closing_header <= 1'b0;
                if (close_grant)
                    closing_granted <= 1'b1;
                if (close_done) begin
                    closing <= 1'b0;
                    closing_mask <= 64'd0;
                end
            end
            if (!end_frame)
                closing_stamp <= open_stamp;
        end
    end
"""),

    # g_lane[1].u_rx_lane_rst_sync.stage1 is never reset, so lane 1 leaves
    # the lock reset one rx_clk edge early
    "lane_rst_stage1": ("ponrx.v",
        """            ponrx_reset_sync u_rx_lane_rst_sync (
                .clk       (rx_clk_root[p]),
                .rst_n_in  (core_rst_n & (rx_lock[p] | test_mode)),
                .test_mode (test_mode),
                .rst_n_out (rx_lane_rst_n)
            );
""",
        """            if (p == 1) begin : g_mutant
                wire lane_rst_in = core_rst_n & (rx_lock[p] | test_mode);
                reg  stage1;
                reg  stage2;
                always @(posedge rx_clk_root[p])
                    stage1 <= 1'b1;
                always @(posedge rx_clk_root[p] or negedge lane_rst_in)
                    if (!lane_rst_in)
                        stage2 <= 1'b0;
                    else
                        stage2 <= stage1;
                assign rx_lane_rst_n = test_mode ? lane_rst_in : stage2;
            end else begin : g_original
                ponrx_reset_sync u_rx_lane_rst_sync (
                    .clk       (rx_clk_root[p]),
                    .rst_n_in  (core_rst_n & (rx_lock[p] | test_mode)),
                    .test_mode (test_mode),
                    .rst_n_out (rx_lane_rst_n)
                );
            end
"""),

    # u_queue_mgr.u_write_buffer.lowest: pool_free_next[0] inverted as the
    # condition that picks word 0
    "pool_lowest": ("ponrx_write_buffer.v",
        """        for (k = 31; k >= 0; k = k - 1)
            if (pool_free_next[k])
                lowest = k[4:0];
""",
        """        for (k = 31; k >= 0; k = k - 1)
            if ((k == 0) ? !pool_free_next[k] : pool_free_next[k])
                lowest = k[4:0];
"""),
}


# Not equivalent, for the negative run: port 1 starts each frame's word count
# at 1, so its records take the wrong words.
_file, _old, _new = MUTANTS["report_word_count"]
MUTANTS["report_word_count_one"] = (_file, _old, _new.replace(
    """                    if (pk_start[p])
                        word_count <= 4'd0;
                    else if (pk_valid[p] & (word_count != 4'd8))
                        word_count <= word_count + 4'd1;
                end
            end else begin : g_original""",
    """                    if (pk_start[p])
                        word_count <= 4'd1;
                    else if (pk_valid[p] & (word_count != 4'd8))
                        word_count <= word_count + 4'd1;
                end
            end else begin : g_original"""))


def main():
    name, rtl, out = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    file, old, new = MUTANTS[name]
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(rtl, out)
    text = (out / file).read_text()
    if text.count(old) != 1:
        sys.exit(f"apply.py: the text of mutant {name} occurs {text.count(old)} times in {file}")
    (out / file).write_text(text.replace(old, new))


main()
