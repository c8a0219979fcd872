# Modes, ports, macros, scan and crossings of release 4.1's block: release
# 4.0's, with the bound on rx_lock's path to the lane's lock sample in the
# functional mode, and the reset entries naming the assertion paths that
# they cover

# modes
[[mode]]
name = "func"
sdc = ["sdc/ponrx_func.sdc", "sdc/ponrx_r4_clock_transition.sdc", "sdc/ponrx_r41_lock.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ponrx_shift.sdc", "sdc/ponrx_r4_clock_transition.sdc"]

# ports
# Drivers and loads of every port, the AHB budget for its reset, the budget
# of the scan outputs in functional mode, and the tester's budgets in shift
# mode.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hrst_n"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL ties scan_out low and leaves scan_in unread"

# resets
[[crossing]]
scheme = "other"
from = ["rx_lock"]
to = ["g_lane*.u_lane_rx.lock_sample"]
modes = ["func"]
reason = "one-stage synchronizer on rx_clk's falling edge, which sign-off's two-stage rule cannot take: it has half a cycle to settle and gates the buffer's write enable, so every write-side register sees that enable change on a rising edge only (the lock split bench tests it)"

[[crossing]]
scheme = "static"
from = ["rx_lock"]
to = ["g_lane*.u_lane_rx.lock_sample"]
modes = ["capture"]
reason = "in capture mode the tester holds rx_lock through the capture pulse, and the lock sample takes it on scan_clk's rising edge like any captured input"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_lock"]
modes = ["func"]
reason = "asynchronous assertion, released through a reset synchronizer in each domain. core_rst_n clears the write pointer and everything that feeds it at once; rx_lock clears the lane front end, whose only path into the write side is the write enable that lock_sample gates"

# lane crossings
[[crossing]]
scheme = "synchroniser"
from = ["rx_sigdet"]
reason = "signal detect from the SerDes, unrelated to rx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_elastic_buf.wr_gray"]
reason = "cyclic Gray write pointer of the elastic buffer, one bit changes per write"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_rx_lane_rst_sync.stage2"]
reason = "lane_up, the level of the lane reset seen from core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane_rx.hunt"]
reason = "in_sync, the aligner's state seen from core_clk for the status register"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_elastic_buf.slots*"]
reason = "an entry is read only once the synchronized Gray pointer shows it, two or more core cycles after it was written"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request"]
reason = "request of the four-phase handshake into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_ack", "u_ahb_regs.core_busy", "u_core_rst_sync.stage2"]
reason = "ack, busy and the core reset of the handshake into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.request_write", "u_ahb_regs.request_addr", "u_ahb_regs.request_wdata"]
reason = "request payload, held from the raise of request until ack returns and copied after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.response_data"]
reason = "read data, held while ack is high and copied after the synchronized ack"

# structure
[[allow]]
what = "constant_output"
names = ["m_axis_tkeep[0]"]
reason = "every beat carries at least its first byte, so the keep bit of byte 0 is always 1"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "an AHB-Lite slave needs only HTRANS[1] to tell a transfer from IDLE or BUSY; NONSEQ and SEQ are served alike"
