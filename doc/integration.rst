=========================
ponrx integration notes
=========================

ponrx is a hard block with a core of 3006.72 um by 1005.48 um (placement run
place-3, before the outline is frozen), long axis east to west. It
sits between the SerDes row, which abuts its south edge, and the packet
processor, which takes the stream and the REPORT records at its north edge.
These notes list what the chip must provide and what it receives. The pins
and registers are specified in the interface document.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Pin
     - Frequency
     - Source and requirements
   * - core_clk
     - 125 MHz
     - the chip's clock unit, the same reference to which the SerDes lanes
       are frequency-locked. It enters at the north edge.
   * - rx_clk[3:0]
     - 125 MHz
     - the recovered clock of each SerDes lane, sent with rx_code. Its phase
       against core_clk is arbitrary and may change with every burst.
   * - hclk
     - 100 MHz
     - the AHB fabric clock, asynchronous to the others. It enters at the
       west edge.
   * - scan_clk
     - 25 MHz
     - the tester's shift clock, west edge. Used only with test_mode high.

The block's own trees keep core_clk and every rx_clk under 2.7 ns of
insertion. The chip needs no balancing against them, because every interface
of the block is timed at its pins against its own clock, and all crossings
between its clocks are inside.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Pin
     - Minimum low time
     - Notes
   * - core_rst_n
     - 16 core_clk cycles
     - Asserted asynchronously, released at any time. It resets every lane
       too. The stream and REPORT receivers must be reset with it.
   * - hrst_n
     - 4 hclk cycles
     - The AHB bus reset (HRESETn). Asserted asynchronously and released on
       an hclk edge by the fabric, as AHB requires. It resets only the bus
       side of the register bridge.
   * - rx_lock[p]
     - 4 rx_clk cycles
     - The CDR lock of lane p. While low, lane p is held in reset.

core_rst_n and rx_lock are synchronized inside the block. hrst_n is used
directly, so a transfer may start in the first hclk cycle after its release.
Each reset can be asserted alone.
core_clk must run while core_rst_n is released, and each rx_clk must run for
its lane to leave reset.

One rule follows from the core reset:

* The stream and REPORT outputs drop valid at once when core_rst_n falls,
  without tlast or rpt_last. The block sends no abort marker. The receivers
  must be reset by the same core_rst_n, so that a cut frame or record is
  thrown away on both sides.

SerDes lanes
============

rx_code carries lane p on bits [10p+9:10p], with bit 10p the earliest bit on
the line (8b/10b bit a). The word boundary may fall anywhere in a code group.
The block finds the comma itself. rx_code is timed with an input delay of
3.2 ns against rx_clk at the block's pin, so the SerDes must launch it within
3.2 ns of the rx_clk edge that it sends with it.

rx_sigdet and rx_lock are asynchronous. rx_lock must rise no later than
2 rx_clk cycles (16 ns) after rx_sigdet, so that the comma realignment ends
within six idle code groups. The SerDes should keep rx_clk and rx_code
running from the start of the idles, before lock, since the block's input
register and comma window run outside the lock reset. When lock is lost, the
frame that was being received is discarded unless it had already ended.

rx_lock must fall with the end of each burst. If it stays high for more than
about EB_DEPTH/2 cycles after the last code group while the line carries
noise, the elastic buffer runs empty with the lane up and the port's slip
counter counts one slip per burst. No frame is affected.

Time base
=========

mpcp_time is the MPCP local time in 16 ns quanta, synchronous to core_clk
with an input delay of 4.4 ns. It must step by one every second core_clk
cycle. Frames are stamped against it at the block's pins, so any delay
between the chip's MPCP counter and this port is the chip's to correct.
With ideal clocks the stamp error lies within -11.80 to +10.90 ns of the
arrival (``make check-timestamp``). The remaining 4.2 ns to the limit of one
quantum must hold the difference between each rx_clk and core_clk insertion
delay inside the block, which is measured only after clock tree synthesis.

Software sequence after core reset
==================================

The SRAM tables keep stale contents through a core reset, so the block
clears them itself after every core reset. Software must:

1. Wait for STATUS.init_done (bit 0 at 0x0004) to read 1. It rises 512
   core_clk cycles (4.1 us) after the release of core_rst_n. Accesses to the
   context and counter tables before then are held with wait states, and
   frames received before then are discarded and counted as no_buffer.
   While core_rst_n is low every access, ID included, ends with ERROR.
2. Program the context of every LLID in use again, by writing CONTEXT_LOW of
   entry {port, llid[6:0]} with the expected LLID, enable and depth limit.
   Entry 127 of each port is preset for the broadcast LLID 0x7FFF.
3. Clear the port counters if the previous counts are wanted elsewhere. They
   are reset to 0 by core_rst_n.

The OLT must assign LLIDs so that the low seven bits of the LLIDs in use on
one port differ, because they index the context directly. A frame whose LLID
does not match its entry is discarded and counted as llid_miss.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - test_mode
     - scan_en
     - Notes
   * - functional
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan_clk drives every flip-flop through the clock muxes, and every
       clock gate is open. The reset synchronizers pass their inputs
       straight through, so core_rst_n, hrst_n and rx_lock must be held
       high.

The block has eight scan chains, scan_in[7:0] to scan_out[7:0]. Four of them
hold one lane each, one the hclk domain and three the core, so no chain mixes
clock domains. The chain lengths are given in the scan report
of the hand-off. Only the shift mode is timed. Capture with the functional
clocks is not part of the block's timing sign-off.

Floorplan and pins
==================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Pins
   * - south
     - rx_code, rx_clk, rx_sigdet and rx_lock of lane p, grouped around
       x = (2p + 1) W / 8, where W is the core width, facing the SerDes
   * - north
     - m_axis_*, rpt_*, core_clk and core_rst_n
   * - west
     - ahb_*, hclk, hrst_n, scan_clk, scan_en, test_mode, scan_in, scan_out
   * - east
     - mpcp_time

Signal pins are on Metal2 (north and south edges) and Metal3 (east and west
edges). The block routes signals on Metal1 to Metal5 only.

Power
=====

The block's grid has Metal1 rails joined to vertical TopMetal1 straps, and
Metal5 straps over the SRAM macros only. Its VDD and VSS pins are the TopMetal1 straps, and the chip
connects to them where its own TopMetal2 straps cross them. The block's IR
analysis places its feed points at those crossings. TopMetal2 is left
entirely to the chip: the block draws nothing on it. The chip's TopMetal2
straps over the block must keep the kit's TopMetal2 spacing rule (5 um
between wide lines that run side by side). The block keeps its static IR drop
under 3% of each rail from its pins inward. The chip's own drop to those pins
adds to it, so the chip must budget its share separately.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - layout with the SRAM macros merged, TopMetal2 empty
   * - LEF
     - abstract with the signal pins, the TopMetal1 supply straps and
       obstructions over the layers that the block uses
   * - Liberty
     - timing view of the block for each sign-off corner, slow (1.08 V,
       125 C) and fast (1.32 V)
   * - netlist
     - routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - parasitics of the routed block for each corner
   * - SDC
     - constraints for each mode, func and shift
   * - reports
     - timestamp error, comma realignment, Gray bus skew and arrival, clock
       insertion and skew, scan chains

The Makefile builds every view from a clean checkout. The README lists the
targets and says whether the block is signed off.
