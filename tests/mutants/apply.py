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
