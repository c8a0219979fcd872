=================
ponrx interface
=================

This document gives what is seen at the pins of ``ponrx``: the ports, the
stream and REPORT formats, the register map, and the outcome wherever two
requests can meet on one address or resource. The design behind it is in the
specification.

Ports
=====

Buses of the four lanes are flattened, lane p at bits [10p+9:10p] of rx_code
and bit p of the one-bit lane signals. Budgets are the external delays that
the block's timing assumes, against the named clock at the block's pin.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Budget and notes
   * - rx_clk
     - in
     - 4
     -
     - recovered clock of lane p on bit p, 125 MHz
   * - rx_code
     - in
     - 40
     - rx_clk p
     - input 3.2 ns. Bit 10p is the earliest bit received (8b/10b bit a),
       10p+9 the last (bit j).
   * - rx_sigdet
     - in
     - 4
     - async
     - signal detect, synchronized in rx_clk p. In release 1.1 no comma is
       taken while it is low, and it must be low on a dark line. In release
       2.1 a fall also ends SYNC, and once low it stays low for at least 3
       rx_clk cycles.
   * - rx_lock
     - in
     - 4
     - async
     - CDR lock. Low holds front end p in reset.
   * - core_clk
     - in
     - 1
     -
     - 125 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, low active, at least 16 core_clk cycles
   * - mpcp_time
     - in
     - 32
     - core_clk
     - input 4.4 ns. MPCP local time in 16 ns quanta, +1 every second
       core_clk cycle.
   * - m_axis_tvalid
     - out
     - 1
     - core_clk
     - output 3.6 ns
   * - m_axis_tready
     - in
     - 1
     - core_clk
     - input 3.6 ns
   * - m_axis_tdata
     - out
     - 64
     - core_clk
     - output 3.6 ns
   * - m_axis_tkeep
     - out
     - 8
     - core_clk
     - output 3.6 ns
   * - m_axis_tlast
     - out
     - 1
     - core_clk
     - output 3.6 ns
   * - m_axis_tuser
     - out
     - 50
     - core_clk
     - output 3.6 ns
   * - rpt_valid
     - out
     - 1
     - core_clk
     - output 4.0 ns
   * - rpt_ready
     - in
     - 1
     - core_clk
     - input 4.0 ns
   * - rpt_data
     - out
     - 64
     - core_clk
     - output 4.0 ns
   * - rpt_last
     - out
     - 1
     - core_clk
     - output 4.0 ns
   * - hclk
     - in
     - 1
     -
     - 100 MHz
   * - hrst_n
     - in
     - 1
     - hclk
     - AHB bus reset, low active, asserted asynchronously and released on an
       hclk edge, at least 4 hclk cycles
   * - ahb_sel, ahb_addr[15:0], ahb_trans[1:0], ahb_write, ahb_size[2:0],
       ahb_wdata[31:0], ahb_ready
     - in
     -
     - hclk
     - input 5.0 ns. HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY.
   * - ahb_readyout
     - out
     - 1
     - hclk
     - output 5.0 ns, HREADYOUT
   * - ahb_rdata
     - out
     - 32
     - hclk
     - output 5.0 ns, HRDATA
   * - ahb_resp
     - out
     - 1
     - hclk
     - output 5.0 ns, HRESP (1 is ERROR)
   * - scan_clk
     - in
     - 1
     -
     - 25 MHz, shift mode only
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable and test enable of every clock gate, input 10 ns
   * - test_mode
     - in
     - 1
     - static
     - 1 selects scan_clk at every clock root and bypasses the reset
       synchronizers
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs, input 10 ns
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs, output 10 ns

The scan budgets are a quarter of the scan_clk period, since the
requirements give none.


Stream
======

m_axis_* is an AXI4-Stream master without TSTRB, TID or TDEST. A frame leaves
without its preamble and with its FCS, from DA on. Byte 0 of the frame (the
first received) is in tdata[7:0] of the first beat, and byte 8k+i is in
tdata[8i+7:8i] of beat k. tkeep is all ones except on the last beat, where its
low n bits are set for n bytes. tvalid stays high until the beat is taken, and
tdata, tkeep, tlast and tuser do not change meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - m_axis_tuser
     - Content, constant through a frame
   * - [15:0]
     - LLID field of the preamble: [15] mode bit, [14:0] LLID
   * - [17:16]
     - port (lane) number
   * - [49:18]
     - arrival timestamp in MPCP time quanta

Only good frames leave: frames with an error, frames whose LLID is not
programmed, frames over their LLID's depth limit and REPORT frames do not.
A frame is normally sent one beat per cycle while tready is high. tvalid can
fall for one cycle inside a frame when the write-behind buffer holds 28 words
for that frame's bank and the bank is yielded to it. This happens when one
port is served alone with long frames back to back, and can happen in mixes of
long and short frames. Frames of one LLID leave in the order received. Frames of different
LLIDs or ports have no fixed order.


REPORT records
==============

rpt_* carries one record of seven 64-bit beats for each good REPORT frame,
with rpt_last on the seventh. rpt_valid stays high until rpt_ready is high,
and rpt_data and rpt_last do not change meanwhile. Frame bytes are placed as
on the stream, the lowest byte in the lowest bits.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Beat
     - Content
   * - 0
     - [31:0] arrival timestamp, [47:32] LLID field, [49:48] port, [63:50] 0
   * - 1 to 5
     - frame bytes 16 to 55, eight per beat (the MPCPDU from its timestamp
       field on)
   * - 6
     - frame bytes 56 to 59 in [31:0], [63:32] 0 (bytes 60 to 63 hold the
       FCS and are not sent)

Records of different ports leave round-robin. A REPORT frame does not appear
on the stream, whether or not it has an error, and a good one causes no LLID
counter update.


Register map
============

The AHB-Lite slave takes 32-bit transfers (ahb_size = 2) to word-aligned
addresses. Any other size or alignment gets the two-cycle ERROR response and
has no effect. NONSEQ and SEQ transfers are treated alike, and IDLE and BUSY
transfers get a zero-wait OKAY. Unmapped addresses read 0, ignore writes and
answer OKAY. Every
transfer to the block inserts wait states while it crosses to core_clk and
back, and their number depends on the clock phases and on traffic at the
addressed table.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 20 30

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x504F4E58
     - block identifier ("PONX")
   * - 0x0004
     - STATUS
     - RO
     - 0x00000000
     - see below
   * - 0x0100 + 0x40 p + 4 i
     - PORT_COUNTER (p, i)
     - RO, write clears
     - 0x00000000
     - counter i of port p, p = 0 to 3, i = 0 to 11
   * - 0x1000 + 8 e
     - CONTEXT_LOW (e)
     - RW
     - after the init sweep
     - entry e = {port[1:0], llid[6:0]}
   * - 0x1004 + 8 e
     - CONTEXT_HIGH (e)
     - RO
     - after the init sweep
     - queue state of entry e
   * - 0x2000 + 8 e
     - COUNTER_LOW (e)
     - RW
     - 0 after the init sweep
     - frame counts of entry e
   * - 0x2004 + 8 e
     - COUNTER_HIGH (e)
     - RW
     - 0 after the init sweep
     - octets committed for entry e

Addresses 0x0100 + 0x40 p + 4 i with i from 12 to 15 read 0 and ignore
writes. Every register, ID included, is reached through core_clk, so every
access answers ERROR while the core is in reset (see `Collisions and
ordering`_).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - STATUS bits
     - Content
   * - [0]
     - init_done: both init sweeps have ended since the last core reset
   * - [3:1]
     - 0
   * - [7:4]
     - lane_up[3:0]: lane p is out of reset, as seen in core_clk
   * - [11:8]
     - in_sync[3:0]: the aligner of lane p is in SYNC, as seen in core_clk
   * - [31:12]
     - 0

Port counters are 16 bits wide and wrap, and bits [31:16] read 0. A read
returns the value at some cycle during the access. Any write clears the
counter, whatever the data.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - i
     - Counter
     - Counts
   * - 0
     - code_err
     - frames discarded for a code error
   * - 1
     - crc8_err
     - preambles rejected (bad CRC-8 or bad preamble bytes), including a
       /S/ decoded from line noise
   * - 2
     - fcs_err
     - frames discarded for a bad FCS
   * - 3
     - runt
     - frames under 64 bytes
   * - 4
     - giant
     - frames over 1,518 bytes
   * - 5
     - llid_miss
     - frames whose context entry is disabled or expects another LLID
   * - 6
     - no_buffer
     - frames that found no free cell, and every frame without a parser
       error received during the init sweep, good REPORTs aside
   * - 7
     - depth_limit
     - frames that found their LLID at its depth limit
   * - 8
     - lane_reset
     - frames cut by lock loss
   * - 9
     - slip
     - elastic buffer slips. In release 1.1 an empty buffer behind an
       errored group is a burst's end and is not counted.
   * - 10
     - report_drop
     - good REPORTs dropped because the port's record buffer was still busy
   * - 11
     - report_sent
     - REPORT records whose last beat was taken

A discarded frame is counted once, under the first reason that applies, in
this order: lane_reset, code_err, giant, runt, fcs_err, then no_buffer,
llid_miss and depth_limit. A good REPORT is counted in none of them. A
REPORT with a parser error is counted under that error like any other
frame.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Context entry field
     - Bits
     - Content
   * - expected LLID
     - low [14:0]
     - the LLID accepted at this entry
   * - enable
     - low [15]
     - 1 accepts frames
   * - depth limit
     - low [22:16]
     - frames allowed in the queue, 0 to 127
   * - (zero)
     - low [31:23]
     - read 0
   * - head cell
     - high [5:0]
     - first cell of the oldest frame
   * - tail cell
     - high [13:8]
     - last cell of the newest frame
   * - depth
     - high [22:16]
     - frames queued
   * - (zero)
     - other high bits
     - read 0

A write to CONTEXT_LOW replaces bits [22:0] of the entry, stores bits [31:23]
as 0 and leaves the queue state alone. Frames already queued at the entry
still leave. A write to CONTEXT_HIGH is answered
OKAY and ignored. After the init sweep every
entry reads 0, except entry 127 of each port, which reads 0x007FFFFF (expected
LLID 0x7FFF, enable 1, limit 127) for the broadcast LLID. A frame with LLID
field L on port p is accepted at entry {p, L[6:0]} only when the entry is
enabled, its expected LLID equals L[14:0] and its depth is below the limit.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Counter entry field
     - Bits
     - Content
   * - frames committed
     - low [19:0]
     - frames accepted at this entry, wrapping
   * - frames discarded
     - low [31:20]
     - frames discarded while the entry was enabled and expected their LLID,
       wrapping
   * - octets committed
     - high [31:0]
     - bytes from DA to FCS of the accepted frames, wrapping

A write to a counter entry replaces the half written, so writing 0 clears it.
The octet count adds the frame's length from DA to FCS. A discard is counted
at an entry only when the entry was enabled and expected the frame's LLID,
and never for a frame that started before the init sweep ended. Frames
received during the sweep are counted in the port counters only, as
no_buffer or under their parser error.


Collisions and ordering
=======================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - commit and dequeue on one LLID in one cycle
     - The dequeue runs first, then the commit. With one frame queued the
       depth goes to 0 and then 1, with the new frame at the head.
   * - commit and dequeue on one LLID up to three cycles apart
     - The later one waits until the earlier one's write has landed, so both
       take effect in the order of their requests. Every cell of a port is
       free, in an open frame or in exactly one queue, 64 in all.
   * - commit event or AHB read of a queue's depth, against the frame's data
     - The commit, its counter event and the depth seen over AHB can come a
       few cycles before the frame's last words and header are in the bank.
       The frame is not sent before they are.
   * - AHB write of CONTEXT_LOW and a commit or dequeue on that entry in one
       cycle
     - The datapath goes first and the AHB write after it. A commit uses the
       old setting. The queue state written by the datapath is kept.
   * - AHB access to a context entry whose write is in flight
     - The access waits until the write lands, then reads or writes the
       updated entry, never a mix.
   * - AHB access to a counter entry and a commit or discard updating it
     - Neither is lost. Every event up to and including the cycle of the AHB
       request is applied first, so a write of 0 in the same cycle as an
       increment leaves 0, and a read returns the count with that event.
   * - AHB write to a port counter and an increment in one cycle
     - The counter ends at 1: the clear is applied first.
   * - AHB read of a port counter while it counts
     - The value at some cycle during the access.
   * - packer word and output read on one data bank
     - The output reads. The word waits in the write-behind buffer and is
       written in the bank's next idle cycle, in order with the bank's other
       words. When the words held for that bank come near the buffer's free
       space, the output yields one cycle (a stream bubble). No word is lost.
   * - good REPORT while its port's record buffer is busy
     - The new REPORT is dropped and counted in report_drop. The buffer is
       busy until the record's sixth beat is accepted. The record being sent
       is not affected. A REPORT whose pk_start meets the cycle in which the
       buffer frees is dropped too.
   * - two records ready at once
     - Round-robin over the ports.
   * - frames of several ports ready at once
     - Round-robin over the ports, and over the LLIDs within a port.
   * - frame received during the init sweep
     - Discarded and counted as no_buffer, or under its parser error, and in
       no LLID counter. A good REPORT is recorded and sent.
   * - AHB table access during the init sweep
     - Held with wait states until the sweep ends, then done. init_done rises
       512 core_clk cycles after core reset release.
   * - AHB access to ID, STATUS or a port counter during the init sweep
     - Done without waiting for the sweep.
   * - AHB access while the core is in reset, ID included
     - ERROR, after four hclk cycles of wait states. No effect.
   * - core reset during an AHB access, before the core answered
     - ERROR. A write may or may not have taken effect, and the table it
       addressed is rewritten by the init sweep anyway.
   * - core reset during an AHB access, after the core answered
     - OKAY with the right read data, or ERROR.


Resets seen at the ports
========================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Seen at the ports
   * - core_rst_n low
     - m_axis_tvalid and rpt_valid are 0 from the assertion on, so a frame or
       record in progress is cut without tlast or rpt_last. The receivers
       must be reset with core_rst_n. Frames arriving on the lanes are lost.
       Every AHB access ends with ERROR. The flip-flop registers return to
       their reset values, and the tables are rewritten by the init sweep.
   * - after core_rst_n rises
     - The core leaves reset on the second core_clk edge, and the bus side
       sees it within three more hclk edges. An access that starts in the
       first cycle after the rise ends with ERROR if the bus side still sees
       the core in reset after four hclk cycles of waiting, and is done
       otherwise. Later accesses are done, with table accesses held until
       init_done. No frame leaves before init_done, because frames received
       during the sweep are discarded. Every lane hunts for commas again.
   * - rx_lock[p] low
     - Lane p stops writing. A frame whose /T/ is already in the buffer still
       leaves, and a frame still open when the buffer is drained is
       discarded and counted as lane_reset, also when lock returns before
       the buffer is drained. Other lanes, the stream, the REPORT port and
       the registers are not affected. STATUS.lane_up[p] falls.
   * - after rx_lock[p] rises
     - Lane p hunts for a comma and reaches SYNC within six code groups of
       rx_sigdet rising, if rx_lock rises at most 2 rx_clk cycles after
       rx_sigdet. The first frame taken is the one whose /S/ follows.
   * - rx_sigdet[p] falls (release 2.1)
     - The aligner leaves SYNC two or three rx_clk edges later. The two
       groups then in decode and in the write register are written with
       code_err set, and nothing more until the next rise. A frame still
       open is discarded once as code_err, and a frame whose /T/ is in one
       of the last three groups before the fall is discarded as code_err
       too. A preamble still open counts one crc8_err. With rx_lock held
       high the buffer runs empty behind an errored entry and no slip is
       counted, so counters 0 to 9 do not move over the dark time, except
       for that crc8_err when the preamble's entries wait in the buffer
       until a lock loss drains it. STATUS.in_sync[p] falls.
   * - rx_lock[p] high after a burst
     - Release 1.1 counts nothing at the burst's end, provided rx_sigdet[p]
       is low while the line is dark. Noise that arrives while rx_sigdet[p]
       is still high can give a false sync, and a /S/ decoded from it counts
       one crc8_err. In release 1.0, if rx_lock stays high for more than
       about EB_DEPTH/2 core cycles after the burst's last code group while
       the line carries noise, the slip counter of port p counts a slip at
       the end of every burst and at every false sync on the noise, and
       crc8_err counts /S/ groups decoded from it. Release 1.0 therefore
       requires rx_lock to fall with the end of each burst.
   * - hrst_n low
     - ahb_readyout is 1 and ahb_resp 0. An access in progress is abandoned.
       A core access that it had already issued still completes.
   * - after hrst_n rises
     - The bus side leaves reset with the release. A transfer whose address
       phase is sampled at the first hclk edge after the rise is taken. It
       waits until the core has finished any access abandoned by the reset,
       then completes normally. With the core in reset, a transfer sampled
       at the first hclk edge after the rise ends with ERROR after five wait
       states, and a later one after four.

Each reset can be asserted alone at any time, and a reset shorter than its
minimum length has no defined outcome.
