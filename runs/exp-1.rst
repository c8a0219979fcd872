exp-1: the route-7 netlist on sign-off's wire scale, with shared ties
=====================================================================

Run signoff-1 passed setup at the slow corner by 5 ps while the flow had
read +0.340 ns on route-7. Extracting route-7 again and reading the SPEF
with sign-off's capacitance scale (1.12 at slow, 0.88 at fast) gave
+0.009 ns of setup and +0.099 ns of hold, so the whole gap between the flow
and sign-off was the wire scale. The flow had kept fixed margins of 0.60 ns
before routing and 0.30 ns after it to cover that gap, and repaired hold in
shift mode on functional D pins.

This trial copied the flow with three changes and ran placement, trees,
global and detailed routing on the frozen netlist (47,204 cells) from
route-7's power grid database:

- estimates and extraction per scene with sign-off's scale, and margins cut
  to 0.20 ns of setup before routing and 0.15 ns after it, 0.05 and
  0.03 ns of hold, 10% of slew and load;
- tie cells shared by the tied pins in each 20 um square, at most eight;
- no hold check on the scan flops' D pins in shift mode, where scan_en
  holds every flop on its scan input.

Lines from the flow's reports::

    tie sharing: sg13g2_tiehi, 7286 cells before, 3051 after
    global route: setup -0.062 ns, hold -0.049 ns before repair
    detailed route: setup 0.360 ns, hold 0.047 ns before repair
    ok   utilization                        55.5% of the core less macros (target 52% within 5)
    bank0 DIN worst 0.547479

The write data into the banks, which carried route-7's worst path, now has
+0.55, +0.58, +1.10 and +1.16 ns of setup slack into banks 0 to 3 on
sign-off's scale. The path still runs about 30 logic levels from the
output's ``read_valid_1``, but it has neither route-7's 0.70 ns hold delay
cell nor its weak a22oi_1 driving 173 fF. The worst path of the design is
now the SRAM read into the read registers, at +0.36 ns. A register stage at
the bank inputs was therefore not adopted (the design review's section on
the proposed bank input stage).

The trial ran only the flow's own timing. No sign-off check was run on
it, and the clock trees are the stock builder's.

=================================  ===============  ===============
Figure                             route-7          exp-1
=================================  ===============  ===============
placed cells (no fill)             70,673           64,591
tie cells                          8,193            4,308
hold cells (at SRAM pins)          3,154 (180)      999 (231)
repair buffers                     9,564            9,632
utilization at placement           57.0%            55.5%
setup WNS, slow, sign-off's scale  +0.009 ns        +0.360 ns
hold WNS, fast, sign-off's scale   +0.099 ns        +0.083 ns
=================================  ===============  ===============
