r11: clock tree against the amended budget
==========================================

Run r10's final database had a register skew of 1.336 ns at the slow corner on its
extracted parasitics, the latest registers at 4.23 ns (``u_input.config_address``), and
the W macro's clock 0.637 ns ahead of its capture registers. Most of the spread came
from the closing ECO: 22 registers hung behind buf_8 cells that it had added for clock
slew, and it had given the W macro a buf_2 before hold repair and the reroutes moved
the capture registers' clock. On the tree's own placement estimates the skew had been
0.485 ns.

Fix
---

* The ECO no longer touches clock nets. The tree stage meets the clock slew with its own
  buffers: a tree buffer whose sinks see more than 0.17 ns at the slow corner (about the
  150 ps that sign-off allows at the typical corner) is made one size larger, up to
  buf_16 (6 buffers in run r11).
* Leaf nets more than 0.38 ns ahead of the latest register get a buf_8 after their
  driver, about 0.1 ns, and the buffers are taken out again if the skew widens (90 leaf
  nets in run r11).
* ``scripts/clock_report.tcl`` fails on a register skew over 0.5 ns at the slow corner,
  reports each clock gate's lead over its registers on its own line, and each SRAM's
  advance against its capture registers (pass or fail) and against the registers that
  launch into it.
* The capture registers sit at their macro's pins (``r11_capture_registers.rst``), so
  the subtree under each capture gate is short and local.

An attempt that gave a clock delay buffer to every leaf net more than 0.3 ns early, in
the run with the register-file region, added 736 buffers for a skew of 0.436 ns; the
threshold of 0.38 ns took 90 buffers for 0.438 ns.

Each macro's input registers are not yet put on the branch of its capture registers.
The report gives the advance against them: on the tree's estimates it lies between
0.295 ns (W) and 0.530 ns (L1) against their mean, and down to 0.194 ns against the
earliest of them (W).

Results on the tree's placement estimates (slow corner)
--------------------------------------------------------

::

    sink       count    min ns   mean ns    max ns   skew ns  early ns
    register    7927     3.052     3.235     3.490     0.438     2.761
    gate         187     1.992     2.585     2.902     0.910     1.802
    sram           7     2.688     2.778     2.910     0.222     2.432
    Register skew 0.438 ns, at most 0.5 ns
    Clock gates 187, lead min 0.471 ns, mean 0.662 ns, max 1.144 ns
    macro                       clock ns   capture   advance
    u_mem_h0.u_sram                2.778     3.173     0.395
    u_mem_h1.u_sram                2.724     3.136     0.413
    u_mem_l0.u_sram                2.910     3.327     0.417
    u_mem_l1.u_sram                2.688     3.133     0.445
    u_mem_p0.u_sram                2.759     3.204     0.444
    u_mem_p1.u_sram                2.729     3.180     0.451
    u_mem_w.u_sram                 2.857     3.296     0.439

The tree stage inserted 959 hold buffers (run r10: 1,043), and 199 buffers and delay
cells stood on scan links after it (run r10: 231), counted by ``scripts/stage_counts.py``. The figures on the final
extraction are in ``r11_closure_run.rst``.
