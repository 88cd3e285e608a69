r11: memory-test read data across the middle row
=================================================

Run r10's sign-off listed 40 pins over the slew limit at the slow corner, worst 3.33 ns
against 2.51 ns (``_172731_/Y``). All were two-pin nets between ``sg13g2_a221oi_1``
gates of the memory-test read multiplexer. Flat synthesis had merged the selection of
the north group (L0, L1, H0, H1) with that of the south group (P0, P1, W), so the
multiplexer's gates sat on both sides of the middle macro row and their nets went round
it. Repair sized them by straight Steiner trees, and the route detoured by hundreds of
microns (the same nets as in run r09).

Fix
---

This is an RTL change, made for this report. ``hog_bist_mux`` now selects the north
group's word in the north band and registers it (``north_crossing``), and holds the
south group's word beside it (``south_crossing``), so the word crosses the middle row
from a register. The south word is held as well because a read of the same south macro
one clock later reloads its capture register. ``bist_dout`` follows a read by four
clocks instead of three (``doc/interface.rst``, memory test). The testbench's and the
unit bench's memory-test checks moved to E+4 and gained back-to-back reads of one macro,
and ``tests/bist_latency_bad.sh`` shows the ``bist`` run failing on three broken copies
(the old latency, no south register, ``bist_dout`` cleared a clock late). Sign-off's
design and bench checks passed on the changed RTL (14 of 14 items each), and its mutant
check passed with the one mutant drawn in this module caught.

``flow/preplace.tcl`` fixes the 64 ``north_crossing`` registers at the north mouth of the
east gap before global placement, within 83.4 um of the mouth's middle.

Closure run figures are in ``r11_closure_run.rst``.
