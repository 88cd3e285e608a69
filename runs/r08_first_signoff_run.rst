r08: closing ECO, GDS and the first sign-off run
================================================

This run takes the routed database of run r07 through the closing ECO (``make final``),
streams the GDS and writes the hand-off views (``make gds views``), and runs every
sign-off check on the result (``signoff run signoff/hog.toml -j 8 --record``). It is
the first full run of the block. Every flow stage ran from ``make``, the ECO with
twelve threads.

.. image:: r08_final.png

Closing ECO
-----------

Two tool faults had to be worked around before the ECO ran through:

* ``repair_timing`` crashed in buffer removal on the routed database (run r07). The
  ECO now runs it with ``-skip_buffer_removal``.
* The detailed router could not take up the stored wires of ``routed.odb``. It read
  2,115 nets whose wires hold extended points as non-orthogonal segments (DRT-1010),
  and once those nets were cleared it laid new wires over the old ones (155,220
  markers at 30% of its first pass, against 1,927 in run r07). The ECO therefore clears
  every signal wire after legalization and routes the whole block again from the
  kept guides, down to no marker.

::

    Routed, corner slow: setup WNS -0.830 ns, TNS -9.192 ns, hold WNS -0.237 ns, TNS -1.388 ns
    Routed, corner fast: setup WNS 3.270 ns, TNS 0.000 ns, hold WNS -0.239 ns, TNS -3.243 ns
        final |       0 |       8 |        0 |      0 |     1 |    +0.0% |    0.080 | ...   (setup repair)
    ECO: wires of 58231 nets cleared
    [INFO DRT-0199]   Number of violations = 0.
    ECO, corner slow: setup WNS 0.067 ns, TNS 0.000 ns, hold WNS 0.136 ns, TNS 0.000 ns
    ECO, corner fast: setup WNS 3.258 ns, TNS 0.000 ns, hold WNS 0.032 ns, TNS 0.000 ns

The setup repair reached the clock-gate enable of run r07 by upsizing eight cells, so
the useful-skew step for clock gates inserted nothing. Hold repair and two antenna
rounds added 271 delay cells and 28 diodes (``make stage-counts``: 59,245 cells and
1.055 mm2, fill excluded). The SRAM read paths keep 0.87 to 1.36 ns at the slow corner
on the flow's extraction (design review, R8):

::

    u_mem_h0.read_data[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.81    9.72    1.10 (MET)
    u_mem_p0.read_data[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.91   10.04    0.87 (MET)
    u_mem_w.read_data[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)    11.05    9.69    1.36 (MET)

The GDS check (``flow/gds.py``) first failed on this run: it counted only the first via
of a stack in the DEF (``( x y ) Via1_YY Via2_YX``), and it took KLayout's notice that it
joins paths with short end segments (seven stubs at SRAM pins) as a stream error. Both
were corrected, and the stream then matched the DEF in every cell and via (494,417
vias of 12 kinds).

Sign-off
--------

Every check reported except drc, whose extra rules were still running after 95 minutes
when the run was stopped, so the run gave no verdict and wrote no ``runs/signoff.csv``.
Many checks failed only because ``signoff/pending`` still held rows for checks that had
no final database before; those rows go. The real misses are these.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -0.446 ns on 15 endpoints (TNS -1.90 ns), worst the height clock-gate
       enable; hold -0.240 ns in shift, ``rst_n`` to the synchronizer's first stage
     - The flow extracted at nominal capacitance with the platform's via resistances
       (2 ohm, a tenth of the technology LEF's); sign-off takes 1.12 times the capacitance
       at the slow corner and the LEF's vias. The shift SDC timed hold into a D pin that
       scan_en deselects.
   * - electrical
     - 157 pins over the slew limit at the slow corner (worst 4.38 ns against 2.51), 61
       over 300 fF, SRAM BIST inputs over their 0.38 to 0.60 ns limits, 199 ports without
       a buffer
     - No design repair after detailed route; inputs behind hold delay cells were passed
       over by port buffering
   * - clocks
     - clock-pin slew 378.9 ps at the typical corner (limit 150 ps) on 20 registers
     - Nets high in the tree also drive a few registers across the die
   * - routing
     - Min_Area on Metal2 (7,761), Metal3 (1,205) and Metal4 (567)
     - The ECO wrote the database after extraction, which drops the router's patches
   * - structure
     - 17 constant outputs not listed
     - Reserved record bits, which the interface holds at 0
   * - rtl
     - 143 registers whose next state differs from the RTL
     - 17 register bits that synthesis removed (constant or unread CORDIC angle bits
       and weight bits) were not listed under ``[[retimed]]``
   * - power, ir
     - 47.09 mW on the sustained workload (typical corner); static drop 0.11% on VSS
       and 0.09% on VDD at the 280 feed points of each rail
     - Passed
   * - lvs, antenna, equiv, gatesim, crossings, mutants
     - Passed
     -
   * - drc
     - Main rules: 2 markers (M2.a, M2.b) where a Metal2 stub meets the L1 macro's
       ``A_BIST_DIN[2]`` pin. Extra rules: 63,450 minimum-area markers (M2.d, M3.d,
       M4.d) in the decks that finished
     - The markers lie 5 nm from the macro pin's edge, which the router does not see in
       the LEF; the minimum-area markers are the dropped patches

Project checks on this database: scan shift passed on all 16 chains (426 buffers on the
links). ``scripts/rf_net_length.py`` failed with 8 of 6,484 read-port nets over 250 um
(longest 319.8 um). ``scripts/clock_report.tcl`` failed at the slow corner because the
W macro's clock advance was 0.603 ns (limit 0.6); register skew was 0.81 ns at the slow
corner and 0.44 ns at the fast corner on the extracted parasitics of the views.

Fixed first
-----------

Run r09 changes the closing ECO and the views: extraction with the technology LEF's via
resistances and 1.12 and 0.88 times the capacitance at the slow and fast corners
(``flow/extraction.tcl``), a buffer at every port that switches, design repair with 15%
margins, buf_16 drivers and local buf_8 buffers for registers whose clock slew exceeds
0.17 ns at the slow corner, and the database written before extraction. The shift SDC
drops the hold check of ``rst_n`` at the synchronizer's D pin, and the configuration
lists the constant outputs and the removed registers.
