realign-1: a false comma in the noise when rx_lock rises with rx_sigdet
=======================================================================

The top-level testbench's run ``test=lock_at_once`` raises rx_lock in the
same rx_clk cycle as rx_sigdet after a lock loss, which the specification's
integration rule allows (lock at most 2 cycles after sigdet). On the RTL
frozen at 24c2751 it lost the first frame after the six idles without any
counter showing it::

    ERROR at cycle 1617: port 1 LLID 6509 serial 51 was lost: a later frame of its queue came first
    BENCH FAIL port 1 LLID 6509 serial 51 was lost: a later frame of its queue came first (4 errors)

The aligner leaves the lock reset two edges after lock, and its 20-bit
comma window, which runs outside that reset, can then still hold bits from
ahead of the first idle: line noise, or the previous burst's idles at their
old offset. A trace of the realignment bench with lock at 0 cycles showed
the first comma taken inside the noise (offset 9 at bit 4, offset 8 at
bit 0) in every failing trial, and the top-level run showed one in the
second window after release. Four bad groups in a row return the aligner to
HUNT, but by then /S/ had passed. The realignment check had swept only the
latest lock (2 cycles), where the window is already clean.

Skipping only the first window after release mended the unit bench but
still lost 4 frames at the top level, where the first idle can reach the
pins one word after the sigdet rise. The fix counts from the rise instead:
the sigdet synchronizer and two age flops now run outside the lock reset,
and no comma is taken until two cycles after the synchronized rise. A rise
seen after the aligner has already aligned now restarts the hunt, which the
lane bench's sigdet case reflects. The pipeline is unchanged, so a group
still reaches the buffer four edges after its first bit and the timestamp
constant holds.

==================================  ====================  ====================
Check                               frozen RTL            with the fix
==================================  ====================  ====================
check-realign, lock 0 / 1 / 2       57 of 1,920 trials    4 / 4 / 4 idle
cycles after sigdet                 fail                  groups, all pass
lock 3 / 4 cycles (by hand)         not run               5 / 6 groups
check-realign-late (lock 6)         8, CHECK FAIL         8, CHECK FAIL
sigdet hunt, make test-lane         55 of 640 fail        all pass, at most 4
bench test=lock_at_once             2 to 5 frames lost    pass
check-timestamp                     11.80 ns              11.80 ns
lane to buffer                      4 cycles              4 cycles
==================================  ====================  ====================

Not run on the change: a sigdet synchronizer that resolves on its third
edge (worst case argued at 5 groups), and noise that lasts past the word
after the sigdet rise, which the two skipped windows do not cover. The
three new flops have no reset, so they are unknown in a four-state run until
rx_clk has run four edges; the four-state bench runs pass.
