r03: placement and global route
===============================

This run (commit 8ffb5fd, ``make congestion``) took the design with the reworked
normalizer from synthesis through detailed placement and a global route.

.. image:: r02_placed.png
   :width: 600

Size
----

.. list-table::
   :header-rows: 1

   * - Count
     - After synthesis
     - After placement
   * - All standard cells
     - 96,021
     - 54,188
   * - ABC and repair buffers
     - 49,436
     - 6,690
   * - Logic cells (no buffers, ties or flip-flops)
     - 38,647
     - 38,642
   * - Flip-flops (scan flip-flops after placement)
     - 7,742
     - 7,742
   * - Clock gates
     - 187
     - 187
   * - Tie cells
     - 2
     - 927
   * - Cell area
     - 0.757 mm2 without ABC buffers
     - 0.929 mm2

The synthesized netlist has 46,571 cells as the size check counts them. The placed count
of 54,188 cells is about 1.6 times the specification's 34,000 before the clock tree and
hold buffers, as r01 explained.

Floorplan
---------

::

    Cells 756697 um2, scan penalty 112377 um2, macros 909952 um2
    Core 2109.12 x 1508.22 um, utilization 55.9%
    Bands: south 589.68 um, north 344.52 um; east gap 331.36 um
    Scan chain 0: 485 flip-flops ... (all 16 chains 483 to 485)
    1434 checks: floorplan and scan targets met

The core is 3.18 mm2, larger than the specification's first estimate of 2,020 x 1,440 um
because the cells are 0.87 mm2 with scan flip-flops instead of 0.72.

Timing at placement
-------------------

::

    Corner slow: setup WNS 0.096 ns, TNS 0.000 ns, hold WNS -0.692 ns
    Corner fast: setup WNS 3.018 ns, TNS 0.000 ns, hold WNS -0.287 ns

Setup is within 5% of the period (no worse than -0.43 ns) at the slow corner with scan flip-flops,
clock gates, OCV and uncertainty in. The worst register paths are the normalizer's
14 x 14 multipliers (+0.10 ns). Hold is repaired after the clock tree. The SRAM read
paths (design review, R8) have 0.63 ns (H1) to 1.07 ns (L0) of slack with ideal clocks,
before the macro clock advance:

::

    SRAM h0 read: slack 0.736 ns    SRAM h1 read: slack 0.628 ns
    SRAM l0 read: slack 1.067 ns    SRAM l1 read: slack 1.054 ns
    SRAM p0 read: slack 0.746 ns    SRAM p1 read: slack 0.732 ns
    SRAM w read:  slack 0.907 ns

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          208334         94514           45.37%             0 /  0 /  0
    Metal3          363876        195586           53.75%             0 /  0 /  0
    Metal4          513870        101415           19.74%             0 /  0 /  0
    Metal5          616334        188390           30.57%             0 /  0 /  0
    Total          1702414        579905           34.06%             0 /  0 /  0

There is no overflow, so the crossings between the bands fit through the 150 um channel
and the 331 um east gap (design review, R5). The congestion heat map was not drawn, because
OpenROAD's display controls do not work in batch mode; the overflow table is the record.

With global-route parasitics the slow corner misses setup by 3.245 ns:

::

    u_input.pixel_data[0]/Q (sg13g2_sdfrbpq_1)  fanout 7, 0.225 pF, slew 1.168 ns
    _113582_/Y (sg13g2_nor2_1)                   0.222 pF, slew 2.850 ns, 2.751 ns
    _113741_/Y (sg13g2_xnor2_1)                  0.204 pF, slew 2.793 ns, 3.360 ns
    ...
    u_rescaler.stage1_step_change[8]/D           slack -3.245 ns (VIOLATED)

The pixel stream's nets from the input stage to the rescaler and the gradient unit are
long, and two weak gates drive more than 0.2 pF each. The placement estimate did not
see that length, so repair did not buffer them. The next run repairs design and timing
on global-route parasitics, as the full flow will, and looks at where the rescaler's
first stage is placed against the input stage.

Not run: clock tree, detailed routing, DRC and the sign-off checks that need a routed
database.
