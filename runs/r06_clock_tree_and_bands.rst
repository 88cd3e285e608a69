r06: clock tree, read-port buffering and placement bands
========================================================

This run took the r05 design through the new clock-tree stage (``flow/cts.tcl``) and a
global route with repair on a scratch copy, to find what the full flow must fix before
detailed routing. Three changes came out of it, and one fix of the flow constraints.

Clock tree
----------

The tree for the registers and clock gates has 539 buffered nets, with 164 delay
buffers that balance the gated branches. The SRAM clock pins were taken off before the
tree and joined to it afterwards through a buffer at each pin, from the ungated tree net
that puts the macro about 0.45 ns ahead of its capture registers:

::

    u_mem_h0.u_sram: tap delaybuf_105_clk at 203 um, macro clock 2.700 ns, capture registers 3.197 ns, advance 0.497 ns
    u_mem_l0.u_sram: tap delaybuf_127_clk at 47 um, macro clock 2.874 ns, capture registers 3.290 ns, advance 0.416 ns
    u_mem_p1.u_sram: tap delaybuf_33_clk at 251 um, macro clock 2.832 ns, capture registers 3.213 ns, advance 0.380 ns
    u_mem_w.u_sram: tap delaybuf_1_clk at 29 um, macro clock 2.905 ns, capture registers 3.357 ns, advance 0.452 ns

Every advance lies between 0.38 and 0.51 ns at the slow corner, inside the
specification's 0.3 to 0.6 ns. The insertion delay to the registers is about 3.2 ns at
the slow corner.

Right after the tree the slow corner read -2.05 ns, most of it on 500 reset pins:

::

    Clock tree, corner slow: setup WNS -2.046 ns, TNS -1027.022 ns, hold WNS -0.854 ns
    u_level_output.u_skid.out_data[0]$_DFF_PN0_/RESET_B   8.30   8.70   -0.40 (VIOLATED)

The flow constraints leave ``test_mode`` free, so ``rst_n`` also reached every reset pin
through the synchronizer bypass under the functional mode's (``func``) one-period bound,
which ignores the 3.2 ns of clock latency. Shift mode times that route at 40 ns, so
``constraints/hog_flow.sdc`` now bounds it at 30 ns (the period less the shift-mode
input delay). With that fix, setup and hold repair after the tree met both corners on
placement estimates:

::

    Repaired, corner slow: setup WNS 0.033 ns, TNS 0.000 ns, hold WNS 0.087 ns
    Repaired, corner fast: setup WNS 2.790 ns, TNS 0.000 ns, hold WNS 0.047 ns

Hold repair added 1,108 delay buffers.

Read-port nets
--------------

``scripts/rf_net_length.py`` found 5,572 register-file read-port nets in the placed
database. On pin bounding boxes, 167 of them were already longer than the
specification's 250 um, mostly the last multiplexer stage into operand registers placed
up to 800 um away, and the ``quad_select`` fanout. ``flow/place.tcl`` now traces these
nets from the storage and read-address registers and buffers them at 120 um while every
other net is held, before the general repair.

Global route and placement bands
--------------------------------

The global route of this placement had no overflow after 11 extra iterations, but the
slow corner read -4.73 ns on its parasitics. The worst path started in the input stage:

::

    4    0.271    4.809    3.657   11.049 v _109776_/Y (sg13g2_nand4_1)
    -4.680   slack (VIOLATED)

The driver sits at y = 1062 um, just north of L0 and L1, and its four loads at
y = 771 um, just south of them. The placer counts that net as 290 um, but the macros
block Metal1 to Metal4, so the route runs east through the channel and back, about
1.3 mm. The input stage, rescaler and gradient unit had cells on both sides of the
middle row.

The north band was also too small for the front end. Tracing every cell to its nearest
registers gives 0.46 mm2 of cells to the north band's units and 0.41 mm2 to the south
band's, against the specification's first estimate of 1 to 1.7, and 5,963 cells of
front-end units sat beside the middle row on its south side. ``BAND_RATIO`` is now 0.9,
which makes the bands 492 um (north) and 442 um (south).

Two ways of holding every cell in its band were tried. Each cell was given the band of
its nearest registers through its nets (0.46 mm2 north, 0.41 mm2 south, as above).

- Inclusive placement regions. At the old band ratio the placer diverged (GPL-0307) in
  the overfull north band. With 226 cells left outside both regions, the placer's
  region for them had not converged after 6,700 iterations. With every cell in a band
  it converged, but spread each unit along its band (the cell accumulator over
  1,500 um instead of 620 um), the total pin-box wire length rose from 3,372 mm to
  5,758 mm, and repair started at -9.9 ns.
- Plain placement, then the stray cells mirrored across the row (666 north, 2,160
  south). The pin-box wire length was 4,931 mm, and repair at placement stopped at
  -1.71 ns on the input stage's configuration logic, whose cells the mirror had pulled
  apart.

Both were dropped. At the new band ratio the plain placement leaves 1,094 front-end
cells and 362 back-end cells on the far side of the middle row, with 3,194 mm of
pin-box wire length, and the nets that cross are buffered by the repair on global-route
parasitics. The placement for the full run was made with six threads.

The first repair on global-route parasitics stopped with
``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (109, 142) usage=65535``;
the tree is now built with ``-apply_ndr none``, and the scratch repair then ran
through. Its incremental global route of the repaired nets then ran for over an hour
without finishing and was stopped, so ``flow/groute.tcl`` now routes the whole design
again after repair, which takes about ten minutes.

What was not run: detailed routing of this placement, since it was superseded.
