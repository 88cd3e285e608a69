r04: repair on global-route parasitics
======================================

Run r03 met setup at placement but missed it by 3.245 ns on global-route parasitics,
on long nets of the pixel stream that two weak gates drove. The global-route stage
(``flow/congestion.tcl``, ``make congestion``) now repairs slew, load and setup on the
routed parasitics and routes the changed nets again. The run is that of commit 03bc5f6,
whose RTL is that of 8ffb5fd.

::

    Global route, corner slow: setup WNS -3.245 ns, TNS -73.543 ns, hold WNS -0.685 ns
    [INFO RSZ-0038] Inserted 92 buffers in 64 nets.
    [INFO RSZ-0040] Inserted 120 buffers.
    [INFO RSZ-0051] Resized 94 instances: 94 up, 0 up match, 0 down, 0 VT
    Repaired, corner slow: setup WNS -0.145 ns, TNS -0.374 ns, hold WNS -0.685 ns
    Repaired, corner fast: setup WNS 3.218 ns, TNS 0.000 ns, hold WNS -0.285 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS, slow
     - -3.245 ns
     - -0.145 ns
   * - Setup TNS, slow
     - -73.5 ns
     - -0.374 ns
   * - Failing endpoints
     - many, led by the rescaler's first stage
     - 3, all in the normalizer's multiplier

The three endpoints left are bits 52 to 55 of the normalizer's 14 x 14 products,
which had +0.10 ns at placement:

::

    u_normalizer.product[55]/D (sg13g2_sdfrbpq_1)    7.92    8.06   -0.15 (VIOLATED)
    u_normalizer.product[54]/D (sg13g2_sdfrbpq_1)    7.92    8.06   -0.14 (VIOLATED)
    u_normalizer.product[52]/D (sg13g2_sdfrbpq_1)    7.90    7.99   -0.09 (VIOLATED)

The normalizer has time to spare (99 clocks a block against 236), so the next RTL
change splits each multiplier over two clocks. The clock tree and hold repair are not
in this run, and the overflow after the incremental route was not printed separately.
