r11: closure run to the routed database
=======================================

Run r11 takes the block from synthesis of the changed RTL to the routed database and
through the first round of the new closing ECO, with every change since run r10
that was ready: the memory-test crossing register (``r11_memory_test_crossing.rst``),
capture registers fixed at their pins (``r11_capture_registers.rst``), port buffers and
read-port net splits in placement (``r11_register_file_region.rst``), the tree's own
slew sizing and skew-balancing clock delay buffers (``r11_clock_tree.rst``), and the
incremental ECO (``r11_incremental_eco.rst``). The register-file region was tried first
and is off. ``make final NUM_CORES=12`` ran from synthesis to extraction. The ECO ran with six
threads in a copy of ``build/`` after the attempt with crossing buffers was stopped.
The run has not been through sign-off, so none of its figures is a sign-off figure.

.. image:: r11_placed.png

The picture shows the placement: register file red, columns blue, weight register
yellow, capture registers green along every macro's pin edge, and the memory-test
crossing register magenta at the north mouth of the east gap. Without the region the
placer put the register file under L0, L1 and the channel and the columns under W.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
     - Result
   * - Synthesis
     - 12
     - 202
     - 7,927 flip-flops
   * - Floorplan, scan, grid
     - 12
     - 30
     - core 2,111.52 x 1,508.22 um kept, starting utilization 56.2%
   * - Global placement
     - 12
     - 1,297
     - half-perimeter wire 3.396 m (run r10: 3.391 m)
   * - Placement repair
     - 12
     - 195
     - setup WNS +0.524 ns; 148 read-port split buffers; 378 nets across the middle row
       (run r10: 435)
   * - Clock tree
     - 12
     - 370
     - register skew 0.438 ns on estimates; 959 hold buffers; setup +0.170 ns
   * - Global route
     - 12
     - 196
     - overflow 0 on every layer, 5.436 m; setup -0.885 ns before repair
   * - Repair and reroute
     - 12
     - 174
     - setup -0.108 ns, hold -0.184 / -0.148 ns (slow / fast) on global-route estimates
   * - Detailed route
     - 12
     - 2,485
     - 0 violations after antenna repair
   * - Extraction
     - 12
     - 65
     - setup -2.388 ns, hold -0.166 / -0.153 ns; 0 pins over a limit by the ECO's
       limit report, which was broken (see Second round), so the zero is not a
       measurement
   * - ECO, round 1
     - 6
     - about 75 min
     - estimate setup -0.026 ns, hold +0.143 / +0.100 ns; after its route setup
       -0.836 ns, hold +0.147 / +0.061 ns

::

    Global route:  Total  1702006  588864  34.60%  0 / 0 / 0
    Routed, corner slow: setup WNS -2.388 ns, TNS -46.938 ns, hold WNS -0.166 ns, TNS -0.918 ns
    Routed, corner fast: setup WNS 2.999 ns, TNS 0.000 ns, hold WNS -0.153 ns, TNS -2.245 ns
    Repaired, round 1, corner slow: setup WNS -0.026 ns, TNS -0.026 ns, hold WNS 0.143 ns
    Repaired, round 1, corner fast: setup WNS 3.158 ns, TNS 0.000 ns, hold WNS 0.100 ns
    ECO, round 1: 1278 cells added, resized or moved; 2466 nets to route again
    Routed, round 1, corner slow: setup WNS -0.836 ns, TNS -5.084 ns, hold WNS 0.147 ns, TNS 0.000 ns
    Routed, round 1, corner fast: setup WNS 3.201 ns, TNS 0.000 ns, hold WNS 0.061 ns, TNS 0.000 ns

Worst setup path after the detailed route (slow corner)
-------------------------------------------------------

The route left the worst path 2.39 ns short, where global routing had it 0.108 ns
short. It runs from ``u_scheduler.dot_valid`` in the south band to the enable of
``u_input.u_width_gate`` in the north band, through placement buffers of drive 1 and 2
whose nets detour round the middle macro row: 282 fF on ``place15484/X`` with a slew
of 1.78 ns, 177 fF on ``place12894/X``. The configuration gates' enables
(``u_width_gate``, ``u_height_gate``, ``u_weight_gate``) and the normalizer's
register-file writes fill the rest of the list. These are the nets that the
specification's closing rules want driven from a register or a sized buffer at a gap's
edge, and only the memory-test read
data is so far. Their fix belongs before global placement, where buffers at the gap
mouths can be fixed like the crossing register.

::

    u_scheduler.dot_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)       0.565    3.773
    place15484/X (sg13g2_buf_1)       0.282 pF  1.775 ns       1.386    5.502
    _087487_/Y (sg13g2_nand4_1)                               1.463    6.965
    place12894/X (sg13g2_buf_1)       0.177 pF  1.114 ns       0.915   12.616
    u_input.u_width_gate.u_cell/GATE                          0.055   12.671
    data required time                                                10.283
    slack (VIOLATED)                                                  -2.388

The first round's route moved setup 0.81 ns away from its own estimate, against the
50 ps that the specification allows, on the same kind of nets: repair buffers them by
straight Steiner trees and the router takes them round the row. Hold held. Because setup
was missed the ECO went on to its second round.

Second round
------------

The second round changed 146 cells and routed 275 nets again. It ended at setup
-0.649 ns and hold +0.153 / +0.091 ns, with 0 pins over a slew, capacitance or fanout
limit on the final extraction by the ECO's limit report (not a measurement, see below),
and 0.670 ns short of its own setup estimate. Its worst path ran through a chain of 26
single-load rebuffer cells that setup repair had strung on a side path
(``r12_wire_estimates.rst``). The ECO took 6,892 s for both rounds at six threads.

::

    ECO, round 2: 146 cells added, resized or moved; 275 nets to route again
    Routed, round 2, corner slow: setup WNS -0.649 ns, TNS -2.477 ns, hold WNS 0.153 ns
    Routed, round 2, corner fast: setup WNS 3.041 ns, TNS 0.000 ns, hold WNS 0.091 ns
    ECO: 0 pins over a slew, capacitance or fanout limit on the final extraction

The ECO's limit report in runs r10 to r12 was broken. It called
``with_output_to_variable`` with the report command in place of a variable and a script,
so it counted the text of a caught error and listed no pin. Every "0 pins over a limit"
in this record comes from that report, so the zero is not a measurement. The report is
fixed in the ECO that follows run r12.

``scripts/clock_report.tcl`` on that final database and its extraction fails at the
slow corner: register skew 0.794 ns (2.861 to 3.656 ns), against 0.438 ns on the tree's
estimates. Four leaf nets of ``clk_regs`` (``clknet_leaf_47``, ``49``, ``51`` and ``53``,
21 registers) arrive 0.16 to 0.18 ns after the next latest leaf, and the
earliest registers sit under the normalizer's and the cell accumulator's large clock
gates. A clock net with 9 pins also fails the fanout check. The SRAM advances were 0.438
to 0.514 ns against their capture registers, within 0.3 to 0.6 ns.

Project checks on this run
--------------------------

* ``scripts/check_floorplan.py`` on the placement: every capture register within
  26.0 um of its pin, the seven capture clock gates 41.2 to 48.8 um away, so the check
  fails on the gates (fixed since for the next run).
* ``scripts/clock_report.tcl`` on the tree's estimates: pass at both corners, skew
  0.438 ns, advances 0.395 to 0.451 ns. On the final extraction it fails (above).
* ``scripts/rf_net_length.py`` on ``routed.odb``: 1 of 6,633 read-port nets over 250 um
  (``net19624``, 260.57 um, driven by ``wire19650``, a long-wire buffer of the repair at
  global route). Not yet run on the final database.
* ``scripts/stage_counts.py``: 59,949 placed cells after the detailed route (run r10:
  60,736 after its ECO), 959 hold buffers and 200 buffers on scan links after it.
* Sign-off, scan shift and the views were not run on this run.
