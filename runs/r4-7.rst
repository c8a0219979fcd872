r4-7: clock slew repair on the global route
===========================================

``flow/r4/clock_slew.tcl`` runs after global routing, reads the global
route's parasitics with the limit lowered by 40 ps in its own session, and
mends each missing clock net in up to four rounds: the driver takes the
next size of its kind, and a net more than 30 ps over, or with a driver of
the largest size, gets an sg13g2_buf_16 halfway to its loads in another
band, or else to its far loads on each side. A point inside a macro moves
to the macro's nearer end on the loads' side, where the wire turns. A
clock port's wire gets a buffer at its pin. Only the global route is
updated, incrementally.

The margin came from a try at 20 ps, which left one net, driven by an
sg13g2_inv_2, at 0.2205 ns after detailed routing (8 pins). The first
placement of the halfway buffers at the straight midpoint put them inside
a macro, where the legalizer sent them anywhere, and the rounds then
chained buffers in front of each other (0.41 ns); the move to the macro's
end fixed that.

::

    round 1: 316 clock slew misses
    round 2: 13 clock slew misses
    round 3: 2 clock slew misses
    round 4: 2 clock slew misses
    after: 59 drivers resized, 19 buffers, 2 clock slew misses

    before setup_wns_ns 0.504 hold_wns_ns 0.090 limit_misses 0 (slew 0, capacitance 0, fanout 0)
    eco: no miss, nothing changed

The two nets still within 40 ps of the limit on the global route met it
after detailed routing, and the ECO stage, which counts misses from the
timer's printed report at the slow and fast corners in all three modes,
found none. The capture stop check passed at all three corners on the
tree and on the final database. The tree-stage power estimate is 49.18
mW against 3.0's 50.45 mW at the same stage (run r3-3).
