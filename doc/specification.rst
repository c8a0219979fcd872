=====================
ponrx specification
=====================

ponrx is the upstream frame receiver of a four-port 1G-EPON OLT line card,
built flat in IHP SG13G2 with a 125 MHz core clock at the slow corner
(1.08 V, 125 C). Four burst-mode SerDes lanes deliver 10-bit code groups on
their recovered clocks. Each lane is aligned on commas, decoded from 8b/10b
and passed through an elastic buffer into core_clk. A parser per port checks
the EPON preamble with its LLID and CRC-8, checks the FCS, stamps the frame
with its arrival time and packs it into 64-bit words. Frames are queued per
LLID in SRAM cells and leave on one 64-bit AXI4-Stream. MPCP REPORT frames go
to the DBA engine on a port of their own. Statistics and configuration sit
behind an AHB-Lite slave. The top module is ``ponrx``, and the signals and
registers seen at its pins are given in the interface document.

The data flow of one port, as a frame travels through it:

1. The lane front end (``ponrx_lane_rx``, rx_clk) finds the comma, decodes
   each code group and writes one entry per rx_clk cycle into the elastic
   buffer.
2. The elastic buffer (``ponrx_elastic_buf``) hands the entries to core_clk
   at the same rate, since rx_clk is frequency-locked to core_clk.
3. The parser (``ponrx_port_parser``) finds /S/, stamps it, checks the
   preamble, runs the CRC-32 and the length count and packs the bytes.
4. The queue manager (``ponrx_queue_mgr``) writes the words into the port's
   data bank, commits the frame to its LLID queue, and the output
   (``ponrx_out_arb``) sends it on the stream.
5. The REPORT extractor (``ponrx_report_extract``) copies a REPORT frame into
   a record buffer and sends it on the REPORT port instead of the stream.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - Clock (SDC name)
     - Port
     - Period
     - Logic
   * - core_clk
     - core_clk
     - 8.0 ns
     - parsers, REPORT path, queue manager, statistics, output, register
       bridge core side, all seven SRAMs, read side of the elastic buffers
   * - rx_clk0 to rx_clk3
     - rx_clk[3:0]
     - 8.0 ns
     - lane front end p and the write side of its elastic buffer
   * - hclk
     - hclk
     - 10.0 ns
     - AHB-Lite slave and the bus side of the register bridge
   * - scan_clk
     - scan_clk
     - 40.0 ns
     - every flip-flop, in shift mode only

The rx clocks are frequency-locked to core_clk, but every burst can bring a
new phase, so all five functional clocks are timed as asynchronous to each
other. Setup uncertainty is 3% of the period (0.24 ns for core_clk and rx_clk,
0.30 ns for hclk, 1.20 ns for scan_clk) and hold uncertainty is 50 ps.
Sign-off derates are 5% early and late.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Mode
     - test_mode, scan_en
     - Clocks defined
   * - func
     - 0, 0
     - core_clk, rx_clk0 to rx_clk3, hclk
   * - shift
     - 1, 1
     - scan_clk only. A clock mux (``ponrx_clock_mux``) at the root of every
       domain selects scan_clk, and the reset synchronizers pass their input
       straight through, so the tester holds every reset inactive.

The design has full scan with eight chains, and a chain never mixes clock
domains: one chain for each lane, one for hclk and three balanced core
chains. Clock gates are ``sg13g2_slgcp_1`` behind ``ponrx_clock_gate``, with
their test enable on scan_en. They sit on register banks with a write enable
(packers, the write-behind buffer, the REPORT buffers, the port counters and
the configuration registers). A gate drives at most six flip-flops, or one
buffer, because with eight loads its output slew at the typical corner reaches
150 to 167 ps, above the 150 ps clock-pin limit.


Resets
======

Every reset is active low and asserted asynchronously. core_rst_n and
rx_lock are released through a two-flop reset synchronizer
(``ponrx_reset_sync``) in each domain that they reach. hrst_n comes from the
AHB fabric already released on an hclk edge and is used directly.

.. list-table::
   :header-rows: 1
   :widths: 18 12 26 14 30

   * - Internal reset
     - Domain
     - Made from
     - Minimum length at the pin
     - Resets
   * - core_rst_sync_n
     - core_clk
     - core_rst_n
     - 16 core_clk cycles
     - all core logic, including the stream and REPORT outputs
   * - rx_core_rst_n[p]
     - rx_clk p
     - core_rst_n
     - (as core_rst_n)
     - the write pointer of elastic buffer p
   * - rx_lane_rst_n[p]
     - rx_clk p
     - core_rst_n and rx_lock[p]
     - rx_lock[p] low for 4 rx_clk cycles
     - lane front end p: aligner, decoder and write enable
   * - hrst_n (used directly)
     - hclk
     - hrst_n, released on an hclk edge by the AHB fabric
     - 4 hclk cycles
     - bus side of the register bridge

lane_up[p] is not a reset. It is rx_lane_rst_n[p] taken into core_clk by a
two-flop synchronizer (``ponrx_sync``), so the core logic sees the lane going
down and coming up as a level that is synchronous on both edges. Core logic
never uses an asynchronous lane reset.

The minimum lengths are derived from what each reset must reach:

* core_rst_n: the bus side of the bridge must see the core in reset to end an
  open access with ERROR. The core's reset reaches it through a two-flop
  synchronizer and one state register, three hclk cycles, plus up to one
  cycle of sampling phase, which makes 40 ns or five core_clk cycles. We ask
  for 16 cycles (128 ns), three times that.
* rx_lock[p]: the lane must be seen down in core_clk. rx_lane_rst_n[p] stays
  low for the time rx_lock[p] is low plus the two edges of its release, at
  least 6 rx_clk cycles (48 ns), where the lane_up synchronizer needs one core
  cycle plus its setup and hold window to be sure to catch it.
* hrst_n: the bus side resets at once and its status synchronizers come out
  of reset at the busy value. A request withdrawn by the reset can still be
  taken by the core for about two core cycles, so the bus side is held for
  four hclk cycles to see the core's busy line before it starts again. The
  AHB fabric releases hrst_n on an hclk edge, so the bridge takes it without
  a synchronizer and a transfer in the first cycle after release is served.

Reset of one domain alone
-------------------------

Each domain can be reset while the others run. The table gives the outcome at
every crossing. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset alone
     - Crossing
     - Outcome
   * - core_rst_n
     - stream and REPORT outputs
     - m_axis_tvalid and rpt_valid fall at once, without TLAST or rpt_last.
       Their receivers are reset with core_rst_n, so no abort marker is sent.
   * - core_rst_n
     - elastic buffer pointers (rx to core)
     - Both sides reset together, the write side through rx_core_rst_n[p] and
       the read side through core_rst_sync_n, so the pointers restart equal.
       The front end is reset too, because rx_lane_rst_n[p] includes
       core_rst_n, and every lane hunts again after release.
   * - core_rst_n
     - register bridge (hclk to core)
     - An access in flight, or one that starts while the bus side sees the
       core in reset, ends with ERROR. The SRAM contents survive, so the
       init sweep rewrites every context and counter entry after release.
   * - rx_lock[p] low
     - elastic buffer p (rx to core)
     - The front end stops writing at once and the write pointer freezes. It
       is not reset. The read side keeps reading every entry already written,
       counts no slip while lane_up[p] is low and closes an open frame as a
       lane-reset discard only once the buffer is drained. Other lanes are
       not affected.
   * - rx_lock[p] low
     - lane_up[p], in_sync[p] (rx to core)
     - lane_up[p] falls two to three core_clk edges later. in_sync[p] reads 0
       while the aligner is in reset.
   * - hrst_n
     - register bridge (hclk to core)
     - The request drops. A core access already issued completes (a write
       lands) and the core drops its acknowledge when it sees the request
       gone. The bus side waits for the core to be idle before its next
       request, because its acknowledge and busy synchronizers reset to 1.
   * - hrst_n
     - anything else
     - No effect on the datapath, the queues or the counters.


Lane front end
==============

The front end has a fixed pipeline on rx_clk. The input register and the
previous-word register run without reset. E0 is the rx_clk edge that captures
word n, and n+1 is the next word.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - E0
     - input register ``code_q`` takes word n
   * - E1
     - ``code_prev`` takes word n and ``code_q`` word n+1. The window is
       {code_q, code_prev}, 20 bits in time order, with bit 0 of code_prev
       the earliest.
   * - E1 to E2
     - comma search at all ten offsets k (bits a to f and i, window[k+6:k],
       equal to 0011111 or 1100000) and selection of window[k+9:k]. While
       hunting, a comma found in this window sets the offset in the same
       cycle.
   * - E2 to E3
     - 8b/10b decode with running disparity
   * - E4
     - the entry is written into the elastic buffer

A selected group always starts in the older word, whatever its offset, so a
code group whose first bit is in word n is written at E4, four rx_clk cycles
after the edge that captured word n, for all ten offsets. Word n is at the
pins from 3.2 ns after the previous edge, 4.8 ns before E0, so the time from
the lane input to the buffer write is 4.6 cycles, within the limit of five.

An entry is {burst_start, code_err, k_flag, data[7:0]}. code_err marks an
invalid code group or a running-disparity error. burst_start marks the first
entry written after the aligner enters SYNC.

The aligner is in HUNT after reset release. In HUNT the first comma at any
offset sets the offset and the state becomes SYNC, and that group is written.
In SYNC, four code groups in a row with code_err return it to HUNT. A rising
edge of rx_sigdet, taken from the second stage of its synchronizer in
rx_clk, also returns it to HUNT, but only in a lane that was already out of
reset before the edge was seen. This rule keeps a lane whose lock and
signal-detect rise together from throwing away the alignment it has just
found.

Realignment budget
------------------

Realignment is counted in code groups. Code group 1 is the first one captured
after rx_sigdet rises at the pin, and the count ends with the group at which
the aligner enters SYNC. The limit is six. The worst case comes from a lane
held in reset by rx_lock, with these steps:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Step
     - Edges
     - Worst edge
   * - rx_sigdet rises, word 1 captured
     - 0
     - E0
   * - rx_lock rises at most 2 rx_clk cycles after rx_sigdet
     - 2
     - E2, missed if coincident
   * - reset synchronizer, two stages
     - 2
     - E4, lane out of reset
   * - first search registers (comma starts in word 4)
     - 1
     - E5
   * - comma spacing of /I2/, one more word (comma in word 5)
     - 1
     - E6, SYNC on group 5

The worst case is code group 5, one group inside the limit. A lane whose lock
is already up reaches SYNC earlier, at group 3 or 4, since only the sigdet
synchronizer and the edge register stand in front of the search.

rx_lock may therefore rise at most 2 rx_clk cycles (16 ns) after rx_sigdet.
At 3 cycles the worst case reaches group 6, at the limit, and at 4 it fails.
The realignment check runs every lane phase and all ten bit offsets with
rx_lock at its latest.


Elastic buffer
==============

The buffer has EB_DEPTH entries of 11 bits in flip-flops. It is written every
rx_clk cycle while the front end is in SYNC and read at most once per
core_clk cycle. The write pointer is kept in binary and as a cyclic Gray code
of length 2 x EB_DEPTH (EB_DEPTH even), registered in rx_clk and taken into
core_clk through a two-stage synchronizer. The array read is a qualified
crossing. The Gray pointer changes on the edge that writes the entry and
needs two core edges to pass the synchronizer, so an entry is written at
least two core cycles before the read side captures it.

The read side computes the seen fill as the synchronized write position less
the read position, modulo 2 x EB_DEPTH. The seen fill lags the true fill by
two to three entries (the synchronizer and the read register), and every
limit below allows for that lag.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Action
   * - IDLE
     - No read. The state becomes RUN when the seen fill reaches EB_DEPTH/2
       and lane_up is high.
   * - RUN
     - One read per cycle while the seen fill is at least one. A seen fill of
       0 with lane_up high is an underflow slip and returns to IDLE. A seen
       fill above EB_DEPTH - 3 is an overflow slip, and the read position is
       set back to the write position less EB_DEPTH/2. When the next entry
       carries burst_start and the seen fill is below EB_DEPTH/2, reading
       holds until it reaches EB_DEPTH/2, which centres the buffer once per
       burst.
   * - drain
     - With lane_up low, reading continues while the seen fill is at least
       one, and no slip is counted. After the seen fill has been 0 for four
       consecutive cycles with lane_up low, ``drained`` is raised and the
       state becomes IDLE. The pointers keep their values.

A slip is a one-cycle pulse (rd_slip) to the parser and the port's slip
counter. rd_fill, given with each entry, is the seen fill in the cycle that
entry was read, counting the entry itself.

Fill window and depth
---------------------

At the centre the seen fill is EB_DEPTH/2 and the true fill EB_DEPTH/2 + 2 to
3. The overflow limit trips at a seen fill of EB_DEPTH - 2, where the true fill
is EB_DEPTH or EB_DEPTH + 1. At EB_DEPTH the next write would overwrite the
oldest unread entry, and at EB_DEPTH + 1 one entry is already lost, which is
why a slip inside a frame marks it as a code error. The headroom in each
direction is:

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 34

   * - EB_DEPTH
     - Centre (seen)
     - Headroom up
     - Headroom down
     - Latency (true fill)
   * - 12
     - 6
     - 4 entries, 32 ns
     - 6 entries, 48 ns
     - 8 to 9 entries, 64 to 72 ns
   * - 16
     - 8
     - 6 entries, 48 ns
     - 8 entries, 64 ns
     - 10 to 11 entries, 80 to 88 ns
   * - 32
     - 16
     - 14 entries, 112 ns
     - 16 entries, 128 ns
     - 18 to 19 entries, 144 to 152 ns

Because the clocks are frequency-locked the fill does not drift within a
burst. It moves by one entry when the sampling edge of the synchronizer
crosses the rx edge, and by the wander that the CDR follows. Every depth from
12 to 32 keeps at least four entries above the centre for that. The depth
therefore sets the latency and the instance count, not correctness, and it is
chosen after the first synthesis (see `Sizes`_).

Lock loss
---------

When rx_lock[p] falls, the front end stops writing and the write pointer
stays where it is. lane_up[p] falls two to three core edges later. The read
side keeps reading what was written, so a frame whose /T/ reached the buffer
before lock loss is delivered normally. At EB_DEPTH 16 the last entry is read
about 11 core cycles after it was written, and at 32 about 19. Only when the
buffer is drained does the parser close a frame that is still open, with the
lane-reset discard reason. After lock returns, the front end writes from the
frozen pointer, and the read side, which is in IDLE, centres on the new burst.

A lock loss can be shorter than the drain. Lock low for the minimum of 4
rx_clk cycles keeps lane_up low for only about five core cycles, and a
buffer holding ten entries is not drained by then. The open frame is then not
closed as a lane-reset discard. It meets the burst_start entry of the next
burst and is discarded as a code error instead.


Parser
======

Frame format on the lane
------------------------

The preamble follows IEEE 802.3, clause 65. Bytes are listed in the order
received.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Field
     - Code group
     - Note
   * - idle /I2/
     - K28.5 D16.2
     - repeated between frames
   * - /S/
     - K27.7 (0xFB)
     - replaces the first preamble byte
   * - preamble
     - 0x55
     -
   * - SLD
     - 0xD5
     -
   * - preamble
     - 0x55, 0x55
     -
   * - LLID field
     - two bytes
     - {LLIDhi, LLIDlo}: bit 15 is the mode bit, bits 14:0 the LLID
   * - CRC-8
     - one byte
     - over SLD, 0x55, 0x55, LLIDhi, LLIDlo
   * - MAC frame
     - DA to FCS
     - 64 to 1,518 bytes
   * - /T/
     - K29.7 (0xFD)
     -
   * - /R/
     - K23.7 (0xF7)
     - one or more, then idles

CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07) with an initial value of
0, over the five bytes named above. Each byte enters least significant bit
first, as on the wire, and the register shifts the same way, so the value is
that of a reflected CRC-8/0x07 with zero initial value. Bit 0 of the register
is compared with bit 0 of the received byte. The FCS is the Ethernet CRC-32 of
IEEE 802.3, clause 3.2.9 (reflected, initial value 0xFFFFFFFF, final
inversion, sent least significant byte first). The parser runs it over DA to
FCS and checks for the residue 0xDEBB20E3. The byte-wide CRC-32 is a one-cycle
loop.

Checks and errors
-----------------

A frame's length counts the bytes from DA to FCS. A runt has fewer than 64
and a giant more than 1,518, and bytes beyond the 1,518th are not passed on.
A K character other than /T/ inside a frame, any code_err, a slip or a
burst_start entry is a code error. A bad preamble (no 0x55 0xD5 0x55 0x55
after /S/, or a bad CRC-8) opens no frame: it is counted as a CRC-8 error, no
word is sent and the parser waits for the next /S/. When several errors apply
to one frame, the reason given is the first in this order: lane reset, code,
giant, runt, FCS. A frame is a REPORT when bytes 12 and 13 hold the EtherType
0x8808 and bytes 14 and 15 the opcode 0x0003.

Packer output
-------------

The parser gives the queue manager and the REPORT extractor one registered
stream per port:

* pk_start with the LLID field and the stamp, after a good preamble.
* pk_valid with 8 bytes of DA to FCS, byte 0 in bits 7:0. The last partial
  word has its unused bytes at zero. A frame has at most 190 words, at most
  one per cycle and normally one every eight cycles.
* pk_end with the length (saturating at 1,519), the error code (0 good, 1
  code, 2 FCS, 3 runt, 4 giant, 5 lane reset) and the REPORT flag. It may
  share a cycle with the last pk_valid. pk_start and pk_end of one frame are
  at least 8 cycles apart, and the next pk_start follows pk_end by at least 8
  cycles.


Arrival timestamp
=================

Every frame is stamped with the MPCP time at which its /S/ code group reached
the block. We take the arrival of a code group to be the rx_clk edge at the
block's pin that captures the word holding its first bit (E0 above). The time
base is exact at the core_clk pin: a value of mpcp_time captured at a core
edge holds for the cycle before it, and mpcp_time steps once every two
core_clk cycles, so every core cycle is one half quantum (8 ns).

The parser keeps H = {time_q, time_phase}, a count of core cycles, where
time_q is mpcp_time registered once and time_phase is 1 in the second cycle
of a quantum. In the cycle in which /S/ appears on the read side with the
seen fill f, it computes::

    stamp_half = H - f - TS_OFFSET
    stamp      = (stamp_half + 1) >> 1        (32 bits, modulo 2^32)

The fill f counts the entries from /S/ to the newest one that the read side
sees, so subtracting it removes the buffer's latency, whatever the fill. The
rest of the path is fixed:

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Step (newest entry seen, entry f)
     - Clock
     - Cycles
   * - /S/ word captured to /S/ written
     - rx_clk
     - 4
   * - /S/ written to the newest seen entry written
     - rx_clk
     - f - 1
   * - write to the first synchronizer edge
     - core_clk
     - 0 to 1, by phase
   * - second synchronizer stage
     - core_clk
     - 1
   * - read register (entry on rd_entry)
     - core_clk
     - 1
   * - time register, H lags the pin by one cycle
     - core_clk
     - -1

H therefore runs f + 4 cycles plus a fraction of one cycle (above 0, up to
1, by phase) ahead of the arrival. TS_OFFSET takes one cycle more than the
whole part, 5, because the rounding adds up to half a quantum: the phase then
spans -8 to 0 ns and the rounding 0 to +8 ns. The timestamp check confirms the
value on the RTL, and the top level sets it.

An example with core_clk edges at 0, 8, 16 ns and so on, a seen fill of 8
and TS_OFFSET 5 shows the whole range. The core cycle from 8n to 8n + 8 ns
has count n at the pins, so H is 13 in the cycle that starts at 112 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 16 10 18

   * - /S/ captured (E0)
     - newest seen entry written
     - synchronizer edges, read register
     - H at the read
     - stamp
     - error
   * - 3.0 ns
     - 91.0 ns
     - 96, 104, 112 ns
     - 13
     - 0
     - -3.0 ns
   * - 7.9 ns
     - 95.9 ns
     - 96, 104, 112 ns
     - 13
     - 0
     - -7.9 ns
   * - 8.1 ns
     - 96.1 ns
     - 104, 112, 120 ns
     - 14
     - 1
     - +7.9 ns
   * - 13.0 ns
     - 101.0 ns
     - 104, 112, 120 ns
     - 14
     - 1
     - +3.0 ns

With H = 13 the sum is 13 - 8 - 5 = 0 half quanta, which rounds to quantum 0,
and with H = 14 it is 1, which rounds up to quantum 1 (16 ns).

Error budget
------------

The error is the stamp, in ns (16 ns per quantum), less the arrival.

.. list-table::
   :header-rows: 1
   :widths: 48 22 30

   * - Term
     - Range
     - Note
   * - rx phase at the synchronizer
     - 8 ns wide
     - the first synchronizer edge falls anywhere in one core cycle
   * - rounding half quanta to quanta
     - 0 or +8 ns
     - (stamp_half + 1) >> 1 rounds up
   * - both together, centred by TS_OFFSET
     - -8 to +8 ns
     - in the RTL, with ideal clocks
   * - bit offset of /S/ in its word
     - 0
     - groups are always selected from the older word
   * - buffer fill
     - 0
     - subtracted exactly
   * - rx_clk insertion less core_clk insertion, plus the Gray path delay
     - -2.7 to +6.0 ns
     - see below
   * - total
     - -10.7 to +14.0 ns
     - limit 16 ns either way

The layout term is the time from an rx_clk edge at the pin to the Gray
pointer bit at the first synchronizer flop, less the core_clk insertion. The
first part is what the Gray bus target calls arrival, taken from the rx_clk
pin with propagated clocks, and it must stay under 6.0 ns. The core_clk
insertion lies between 0 and 2.7 ns. The term is therefore between -2.7 and
+6.0 ns, and since the sampling window of the synchronizer moves by exactly
that amount, the error stays within -10.7 to +14.0 ns for any layout that
meets the clock and Gray bus targets. That is 2.0 ns inside the limit, from
which the setup time of the first synchronizer flop (about 0.3 ns) is still
taken.

The plan's earlier figure, 4 ns of phase and 8 ns of rounding, assumed a
centring that an integer TS_OFFSET cannot always reach and left out the bit
offset, which was worth one rx_clk cycle when a group straddling two words
was selected from the newer one. The timestamp check sweeps the rx phase in
0.5 ns steps, every fill from 1 to EB_DEPTH - 3 and all ten bit offsets. It
fails when its worst RTL error leaves -8 to +8 ns (plus the 0.5 ns step), or
when that error widened by the layout term leaves the limit.


REPORT extraction
=================

The extractor watches the four packer streams and has one record buffer of
seven 64-bit words per port, clock-gated per word. At pk_start of a port whose
buffer is free, it keeps the stamp and LLID field and captures words 2 to 7 of
the frame (bytes 16 to 63). At pk_end the buffer is kept as a record if the
frame is a REPORT with no error, and freed otherwise. A good REPORT whose port
buffer was still holding an unsent record at pk_start is dropped and counted.
Records leave round-robin over the ports, seven beats each, and the buffer is
freed when the last beat is accepted. REPORT frames never enter the stream.
The record format is given in the interface document.


Queue manager
=============

Cells and the header word
-------------------------

Data bank p holds 64 cells of 64 bytes (eight 64-bit words) for port p, at
address {cell[5:0], word[2:0]}. Each port has a free list (a 64-bit map) and
every LLID a linked list of cells. The link table holds, at {port, cell}, the
next cell of the chain. Word 0 of a frame's first cell is a header with the
stamp in bits 31:0, the LLID field in 47:32 and the length in bytes in 58:48,
written at commit. The frame's bytes follow from word 1, so a frame of L
bytes takes ceil((L + 8) / 64) cells: a 64-byte frame takes two and a
1,518-byte frame 24.

The LLID context at {port, llid[6:0]} holds the expected LLID, an enable, a
depth limit in frames, and the queue's head, tail and depth. The OLT assigns
LLIDs so that their low seven bits index the context directly. Entry 127 of
each port is kept for the broadcast LLID 0x7FFF, which discovery frames use.

Commit and discard
------------------

A frame of port p with LLID field L is committed to entry {p, L[6:0]} when
the entry is enabled, its expected LLID equals L[14:0], its depth is below its
limit, the frame has no error and is not a REPORT. Otherwise it is discarded
with its reason, and its cells are returned to the free list at once. A frame
that needs a cell when none is free is discarded whole as no_buffer. A REPORT
is dropped by the queue manager without being counted as a discard. A frame
is committed, that is linked to its LLID and visible to the output, only once
all its words and its header are in the bank.

Read-modify-writes
------------------

Commit, dequeue and AHB accesses update the context, the counter table and
the link table by read-modify-write. A read-modify-write is open for three
cycles: the read is issued at the first edge, the new value formed in the
second cycle and written at the third edge. Every new access to one of these
memories is compared with those in flight on the same entry, and it either
takes the pending value or waits until the write lands, so no update is
lost. A commit and a dequeue on one LLID in the same cycle may be taken in
either order, and both take effect. For example, with LLID 5 holding one
frame, a dequeue followed by a commit leaves depth 0 and then 1 with the new
frame at the head, and a commit followed by a dequeue leaves depth 2 and then
1 with the same result. A commit that finds the queue empty, because a
dequeue in flight has just emptied it, sets the head and writes no link. In
every cycle each cell of a port is free, in an open frame, or in exactly one
queue, and a port always has 64.

Init sweep
----------

After core reset the queue manager writes all 512 context entries and the
statistics unit all 512 counter entries, one per cycle, which takes 512 core
cycles (4.1 us). Context entries are cleared to 0, except entry 127 of each
port, which is set to expected LLID 0x7FFF, enable 1 and limit 127. Counters
are cleared to 0. Until both sweeps end, frames are discarded as no_buffer
and counted in the port's no_buffer counter but in no LLID counter, and AHB
accesses to the tables are held with wait states. STATUS.init_done rises when
both sweeps have ended. Software must then program the LLID contexts again.

Write-behind buffer
-------------------

While the output sends a frame it reads that port's bank every cycle, and the
port's packer still delivers a word every eight cycles. The write-behind
buffer (``ponrx_write_buffer``) holds those words, with their bank and
address, and writes each into its bank in a cycle when the output does not
read that bank. Order is kept within each bank.

The size follows from the longest read. A 1,518-byte frame is 190 words plus
its header, so the output reads its bank for 191 cycles. In 190 of them the
lane delivers 190 bytes, at most 24 words, and at most one header of a frame
that ends in that time. While bank p is read the other three banks are idle
and take their words as they come, so each holds at most one. Two more words
can arrive during the two-cycle read latency before the output can react:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Words held during one long read
     - Entries
   * - data words of the port being read
     - 24
   * - header of a frame that ends meanwhile
     - 1
   * - one word for each other bank
     - 3
   * - arrivals during the read latency
     - 2
   * - total (buffer size 32)
     - 30

One port sending long frames back to back, with the other ports empty, would
bring 48 words in two reads with no idle cycle of its bank between them. To
avoid losing a word, the output yields a read cycle of the bank to the
write-behind buffer, which writes one word in it, whenever the buffer holds
28 words or more. The stream then shows a bubble in one cycle in nine at
most, while that port alone is served. For the second of two long frames the
buffer starts near 25 words and takes 24 more, so about 21 cycles are yielded
over its 191 reads, a drain of about 0.9 beat per cycle for that frame, and no
packer word is lost. The queue manager asserts that no word is ever refused
or overwritten.


Output arbitration
==================

The output serves ports round-robin among those with a committed frame, and
within a port the non-empty LLIDs round-robin (128 per port). A frame is sent
contiguously, one beat per cycle while m_axis_tready is high, and its cells
are freed as they are read. The next frame's header and cell chain are read
from its bank while the current frame is still being sent, so frames of
different ports follow each other without a gap.

With all four ports backlogged the stream drains 1.0 beat per cycle as long
as no bank reaches the yield threshold. Round robin takes a frame from each
port in turn, so bank p is read for its own frame and its next header, and is
idle while the other three frames are sent. In a round of frames of N0 to N3
beats, lane p delivers about (N0 + N1 + N2 + N3) / 8 words for bank p, and
bank p has the other three frames' beats, less one header read, to take
them. With equal frames of N beats that is N / 2 words against 3N - 1 idle
cycles, and the words held for a bank peak at 24 during a long frame.

The worst mix is one port with 1,518-byte frames and three with 64-byte
frames. A round is then 190 + 3 x 8 = 214 cycles, and the long-frame bank
takes about 26.4 words in 23 idle cycles, so it keeps about 3.4 more words at
the end of each round. Its peak, 24 words in the first round, reaches 27 in
the second and 31 in the third, where the yield threshold costs about three
bubbles in 214 cycles. A port can keep complete long frames queued for about
three rounds, because its lane fills a new one only every 1,538 cycles, so
the deficit does not grow further. This is a known limit of the 32-word
buffer: in this mix the stream can drain slightly below 1.0 (about 0.99) for
one round.

The testbench's workload measures the figure with every lane still receiving
at line rate (``FIGURE drain_beats_per_cycle``), as stream transfers divided
by core cycles while all four ports have a complete frame queued and tready
is high.


Statistics and register bridge
==============================

Per-port error counters are 16-bit flip-flop counters. Per-LLID counters are
kept in the counter SRAM and updated by read-modify-write at each commit and
at each discard whose LLID matched an enabled entry. The AHB-Lite slave
reaches the core through a four-phase request and acknowledge handshake whose
payload is held stable while it crosses. Reads of SRAM tables insert wait
states. The register map and the outcome of every collision are in the
interface document.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 20 20

   * - Memory
     - Macro
     - Count
     - Address
     - Accessed by
   * - data bank p
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - cell[5:0], word[2:0]
     - write-behind buffer (write), output (read)
   * - LLID context
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - port[1:0], llid[6:0]
     - commit, dequeue, AHB, init sweep
   * - LLID counters
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - port[1:0], llid[6:0]
     - commit, discard, AHB, init sweep
   * - link table
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 1
     - port[1:0], cell[5:0]
     - enqueue (write), output (read)

All seven are single-port macros on core_clk, behind the wrappers
``ponrx_sram_512x64`` and ``ponrx_sram_256x16``. The wrappers tie the BIST
pins inactive, the bit mask A_BM high and A_DLY to 1. A request sampled at
edge E returns read data from edge E+2 on, and the data holds until the next
read's data arrives. A write and a read cannot share a cycle, and a write
takes effect for reads issued at a later edge.

SRAM timing
-----------

The 512x64 macro's clock-to-output at the slow corner is 6.42 to 6.67 ns over
the Liberty table's slew and load range. The read path is therefore held to
the macro, a short wire and the wrapper's read register, placed at the
macro's pins:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Read path, slow corner
     - ns
   * - clock period
     - 8.00
   * - setup uncertainty
     - -0.24
   * - clock-to-output, 6.6 ns with a 5% late derate
     - -6.93
   * - setup of the read register (scan flop, fast slew)
     - -0.32
   * - left for the wire and the clock difference
     - 0.51

Half a nanosecond leaves no room for a gate. The read register sits in the
macro's halo and shares the macro's clock branch, so the launch and capture
clocks have a common path to within the last buffer. The 256x16 macro's
clock-to-output is 5.0 ns, which leaves 1.9 ns.

The macros' hold times are long, and on the input side the flops that drive
them launch early:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Input pin (512x64)
     - Hold, slow
     - Hold, fast
     - Setup, slow
   * - A_DIN
     - 1.05 ns
     - 0.41 ns
     - -0.94 ns
   * - A_ADDR
     - 0.85 ns
     - 0.34 ns
     - -0.74 ns
   * - A_MEN, A_WEN
     - 0.37 ns
     - 0.18 ns
     - 0.32 ns

A flop's clock-to-output at the slow corner is about 0.3 ns, so each data
input needs about 0.8 ns of added delay at the slow corner (1.05 + 0.05 of
uncertainty - 0.3) and each address input about 0.6 ns. That is one or two
delay cells on each of the 6 x 64 data inputs, 16 link-table data inputs and
62 address inputs, about 1,000 in all, which the flow adds at the macros'
pins. The negative setup times leave room for them.


Sizes
=====

The plan's instance estimate is below. The synthesized count and the chosen
EB_DEPTH follow in this section once the first synthesis has run.

.. list-table::
   :header-rows: 1
   :widths: 40 24 14 22

   * - Unit
     - Module
     - Clock
     - Instances (estimate)
   * - lane front end, x4
     - ponrx_lane_rx
     - rx_clk p
     - 1,200 each
   * - elastic buffer, x4
     - ponrx_elastic_buf
     - rx_clk p, core_clk
     - 900 each at depth 16
   * - port parser, x4
     - ponrx_port_parser
     - core_clk
     - 1,500 each
   * - REPORT extractor
     - ponrx_report_extract
     - core_clk
     - 3,000
   * - queue manager with write-behind buffer
     - ponrx_queue_mgr
     - core_clk
     - 8,500
   * - statistics and AHB-Lite port
     - ponrx_stats, ponrx_ahb_regs
     - core_clk, hclk
     - 4,500
   * - output arbiter
     - ponrx_out_arb
     - core_clk
     - 2,500
   * - wrappers, synchronizers, clock muxes
     - ponrx_sram_*, ponrx_sync, ponrx_reset_sync, ponrx_clock_gate,
       ponrx_clock_mux
     -
     - 1,600
   * - total
     -
     -
     - 34,500

The requirements estimate about 31,000 instances, plus about 1,000 hold delay
cells at the SRAM inputs. EB_DEPTH moves the count most, by about 28
instances per entry and lane, so depth 12 gives about 34,050 and depth 32
about 36,300. EB_DEPTH is set within 12 to 32 to come nearest the estimate
once the cells are counted, and if the count is still off, the estimate here
is corrected. Nothing is padded or cut to reach a number.


Floorplan
=========

The outline is long and narrow, about 3:1 with the long axis east to west,
and is fixed at RTL freeze. The core is about 2,700 um by 900 um. Lanes enter
on the south edge and the stream and REPORT outputs leave on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Band (south to north)
     - Contents
   * - lane band, 200 um
     - four lane slices at their pins, west to east, each with its front end,
       elastic buffer, parser, packer and REPORT detector. The link table sits
       at the centre, between lanes 1 and 2.
   * - macro row S, 191.34 um, flipped (MX) with pins to the north
     - data bank 0 (west), counters (centre), data bank 3 (east)
   * - spine, the rest (317 um on a 900 um core)
     - queue manager, write-behind buffer, statistics, REPORT buffers, output
       arbiter, register bridge. Every macro's pins face it.
   * - macro row N, 191.34 um, R0 with pins to the south, flush with the north
       edge
     - data bank 1 (west), context (centre), data bank 2 (east)

Each 512x64 macro is 784.48 um by 191.34 um, with all its signal pins on
Metal2 along one long edge. A row of three holds 2,353.44 um of macro, and
with the outer macros flush with the core's east and west edges the two inner
gaps are (2,700 - 2,353.44) / 2 = 173.3 um each between macro outlines and
165 um between the 4 um halos. The floorplan keeps every gap at 140 um or
more. The macros block Metal1 to Metal4, so north-south wires cross a row
only in its gaps, on Metal2 and Metal4 (vertical, 0.48 um pitch). A 140 um
gap has 291 tracks on each, 582 in all. The gaps of row N carry the 194
signals of the north edge (124 stream outputs and tready, 66 REPORT outputs
and rpt_ready, core_clk and core_rst_n), a third of the tracks. Each gap of
row S carries the packer streams and lane status of two lanes to the spine,
134 wires per lane, plus some of the link table's 43, about half the
tracks.

The link table (236.8 um by 118.78 um) does not fit in a row: with it, row N
would hold 2,590 um and leave two gaps of about 37 um for those 194 signals.
It sits in the lane band at the centre of the south edge with its pins facing
north into the channel under the counters, which reaches the spine through
the inner gaps of row S. Every macro keeps a wider halo on its pin side for
the read registers and the hold delay cells.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Pins
   * - south (long)
     - rx_code, rx_clk, rx_sigdet and rx_lock of lane p, grouped around
       x = (2p + 1) W / 8, where W is the core width
   * - north (long)
     - m_axis_*, rpt_*, core_clk and core_rst_n, at the gaps of row N
   * - west (short)
     - ahb_*, hclk, hrst_n and the test pins
   * - east (short)
     - mpcp_time

Utilization
-----------

In this project utilization is the standard-cell area, scan flops included,
over the core area less the macro area. The sign-off report's
utilisation_pct counts the macros as used area too, so it reads higher. The
floorplan check prints both. The figures for the planned core are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - core, 2.70 mm x 0.90 mm
     - 2.430 mm2
   * - six 512x64 macros (0.1501 mm2 each) and the link table (0.0281 mm2)
     - 0.929 mm2
   * - core less macros
     - 1.501 mm2
   * - standard cells at 52% of that
     - 0.781 mm2
   * - signoff's figure, (0.781 + 0.929) / 2.430
     - 70%

The 0.781 mm2 of cells corresponds to about 35,500 instances at 22 um2 each,
which is the plan's estimate with the hold cells. At the requirements'
31,000 instances the same average gives 0.68 mm2, which reads as 45% in our
terms and (0.68 + 0.93) / 2.43 = 66% in signoff's. The core is sized for 52%
on the first synthesized netlist.


Clock plan
==========

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Clock
     - Tree
     - Insertion
     - Skew
   * - core_clk
     - balanced trunk of placed buffers along the spine, with branches into
       the lane band (read sides and synchronizers) and to the seven macros
     - under 2.7 ns
     - under 0.6 ns
   * - rx_clk p
     - local tree inside lane slice p
     - under 2.7 ns
     - under 0.5 ns
   * - hclk
     - local tree at the west end of the spine
     -
     -
   * - scan_clk
     - enters every root through the clock muxes
     -
     -

The core-side synchronizers of each elastic buffer sit in the lane slice next
to its write side, so the Gray pointer crosses only a few tens of microns.
Every Gray pointer bus is bounded by set_max_delay of 6.0 ns with hold cut,
and its bit-to-bit skew must stay under 1.0 ns. The elastic buffer's array
and the register bridge's payload are qualified crossings, each bounded too.
The read registers of the SRAMs take the macro's own clock branch, with no
deliberate delay.


Power grid
==========

The grid uses Metal1 rails along the rows, horizontal Metal5 straps and
vertical TopMetal1 straps, and the block's supply pins are on TopMetal1. The
Metal5 straps (2.0 um) and the TopMetal1 straps (2.2 um) repeat every
75.6 um, which is 20 cell rows, and the macros get a finer Metal5 mesh of
their own. The
Metal5 straps cross the SRAMs' supply pins, which are on Metal4 (VDD!, VSS!
and VDDARRAY!, with VDDARRAY! joined to VDD). Signals use Metal1 to Metal5,
and nothing is drawn on TopMetal2, which belongs to the chip. Static IR drop
must stay under 3% on each rail, computed with the feed points placed where
the chip's TopMetal2 straps are expected to cross the TopMetal1 straps.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - setup and hold, both modes, all corners
     - met
   * - core_clk insertion
     - under 2.7 ns
   * - rx_clk insertion, each lane
     - under 2.7 ns
   * - core_clk skew
     - under 0.6 ns
   * - rx_clk skew, each lane
     - under 0.5 ns
   * - Gray pointer bus, bit-to-bit skew
     - under 1.0 ns
   * - Gray pointer bus, arrival
     - under 6.0 ns
   * - static IR drop, each rail
     - under 3%
   * - arrival timestamp error, any lane phase and buffer fill
     - within one 16 ns quantum
   * - comma realignment after signal-detect
     - within six idle code groups
   * - lane input to elastic buffer write
     - at most 5 rx_clk cycles
   * - stream drain, all four ports backlogged
     - 1.0 beat per cycle
   * - utilization at the start (our definition)
     - 52%
