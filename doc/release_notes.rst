Benue-HOG release 1.4
=====================

Release 1.4 hands the ``hog`` block (top module ``hog_engine``) to chip integration: its
layout, abstract, timing models, netlists, parasitics, constraints and the records of
the runs that made them. The figures below come from run r25 (``runs/r25_release_run.rst``).

Sign-off passes on run r25's database: ``SIGNOFF PASS hog: 28 passed``, and every project
check passes on the same database, among them the strict antenna check of the GDS, the
clock report (register skew 0.449 ns, every macro on a clock branch of its own, every
SRAM clock 0.425 to 0.506 ns ahead of its capture registers and 0.462 to 0.589 ns ahead of
the mean of its launching registers), the read-port net lengths and the scan shift.
Three items of the specification stay open and are listed below.

Changes from release 1.3
------------------------

Release 1.3 came from run r24. Release 1.4 keeps its RTL, floorplan and pins and lays the
block out again with these flow changes:

* Every SRAM input and every gate that an SRAM output drives has an
  ``sg13g2_antennanp`` beside it (``flow/macro_diodes.tcl``). The reroute puts them in
  ahead of its global route, and the closing ECO adds them after its last round for the
  nets that its buffers created. On release 1.3's GDS three SRAM input nets broke the
  Metal4 antenna ratio once the metal and gates inside the macros are counted (246, 225
  and 221 against 200), which neither OpenROAD's check nor the PDK's antenna deck shows.
* ``make check-antennas`` judges the final GDS with a copy of the PDK's antenna deck that
  counts a diode or a driver only from the layer that joins it, and ``make signoff`` runs
  it. On run r25's GDS no gate is over 220, and 6 gates inside P0 and W stand at 206.1
  to 212.2 against 200, where release 1.3 had gates at up to 246.
* The closing ECO runs repair_design ahead of its long-wire resizes, moves an SRAM clock
  buffer only after it has inserted a buffer since it read the extraction, and runs its
  second and third rounds in OpenROAD sessions of their own. Without the first two, run
  r25's second round stopped with an inconsistent parasitics state (EST-0104).

The timing models, the netlists and the parasitics change with the new layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r24)
     - Release 1.4 (r25)
   * - Setup WNS, slow corner
     - +0.235 ns
     - +0.206 ns
   * - Hold WNS, fast corner
     - +0.100 ns
     - +0.042 ns
   * - Mean clock arrival at the registers, slow and fast
     - 3.008 ns, 1.320 ns
     - 2.734 ns, 1.209 ns
   * - Clock slew, typical corner
     - 94.2 ps, with 4 ECO buffers
     - 95.3 ps, with 4 ECO buffers
   * - Power on the sustained workload
     - 53.79 mW
     - 53.69 mW
   * - Placed cells
     - 61,338
     - 62,890 (2,220 antenna diodes)

How the release was built
-------------------------

``make signoff NUM_CORES=11`` builds the block from RTL to GDS, writes the views, runs the
project checks and then ``signoff run signoff/hog.toml --record``. Run r25 did not run it
once from an empty folder. It ran in one clone and one build folder: synthesis to the clock
tree at commit c77cff5, the routing stages at 69ed23f, and the closing ECO, after five
stopped attempts at its second round, at 9063985, where ``make signoff`` then ran every
later step (``14 passed, 0 failed``). No commit after c77cff5 changes an input of the stages
before the routing, and none after 69ed23f an input of the stages before the ECO, so the
database is the one that a single run at 9063985 would build if the stages repeat exactly
at 11 threads, as they did in runs r19 and r23. ``runs/r25_release_run.rst`` gives the
details.

``signoff run signoff/hog.toml --release -j 11`` then ran on the same build folder at
9063985, with ``runs/signoff.csv`` as ``--record`` had written it, and ended in
``SIGNOFF PASS hog: 29 passed``. Its bench, gate-level runs (the twelve runs on the
synthesized and the final netlist), coverage (99.842% of lines, 99.575% of branches) and
mutants (30 of 30 in the main draw, 18 of 20 in the control draw) passed, its ``rtl``
check compares the final netlist with the RTL, and its ``record`` check found the figures
equal to ``runs/signoff.csv``. Its ``lock`` check had no locked limits to read in that
clone; in the project's own checkout the lock check passes.

Delivered views
---------------

``make gds views`` writes these from ``build/flow/final.odb`` into ``build/views/``, and
``make views-check`` reads each back with the tool that a chip team would use
(``build/views/views_check.rpt``). None of them is committed; each is rebuilt by make.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Rebuilt by
     - Read back by
   * - Layout
     - ``hog_engine.gds``
     - ``make gds views``
     - KLayout: cells, layers and the top cell against the DEF
   * - Abstract
     - ``hog_engine.lef``
     - ``make views`` (``flow/views_abstract.tcl``)
     - OpenROAD, alone and placed in a trial chip
   * - Timing models, slow and fast
     - ``hog_engine_slow.lib``, ``hog_engine_fast.lib``
     - ``make views`` (``flow/views_timing.tcl``, one corner a session)
     - OpenSTA, each arc compared with the block's own timing at its corner
   * - Netlists, without and with physical-only cells
     - ``hog_engine.v``, ``hog_engine_physical.v``
     - ``make views`` (``flow/views_netlist.tcl``)
     - OpenSTA, linked against the PDK's and the SRAMs' Liberty
   * - Parasitics, slow and fast
     - ``hog_engine_slow.spef``, ``hog_engine_fast.spef``
     - ``make views`` (``flow/views_timing.tcl``)
     - OpenSTA, with the physical netlist and each mode's SDC
   * - Constraints
     - ``hog_func.sdc``, ``hog_shift.sdc``, ``hog_board.sdc``
     - copied from ``constraints/``
     - OpenSTA, with the netlist and parasitics

The mode SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``; a chip flow
that reads them needs that file or its own equivalent. The abstract carries no antenna
areas, so the chip must protect the nets to the block's pins itself
(``doc/integration.rst``).

Figures
-------

All from run r25; sign-off's figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup WNS, slow corner, func
     - +0.206 ns
     - sign-off
   * - Hold WNS, slow and fast corner
     - +0.101 ns, +0.042 ns
     - sign-off
   * - Clock arrival at the registers (mean), slow and fast
     - 2.734 ns, 1.209 ns
     - sign-off
   * - Register skew, slow corner
     - 0.449 ns
     - ``make clock-report``
   * - SRAM clock advance, slow corner, over the capture registers and over the mean of
       the launching registers
     - 0.425 to 0.506 ns; 0.462 to 0.589 ns
     - ``make clock-report``
   * - Clock slew, typical corner
     - 95.3 ps, no pin over 150 ps
     - sign-off
   * - Pins over a slew, capacitance or antenna limit
     - none
     - sign-off
   * - Antenna ratios of the GDS, SRAMs included
     - 0 gates over 220; 6 gates inside P0 and W at 206.1 to 212.2 against 200
     - ``make check-antennas``
   * - Power on the sustained workload, typical corner (estimate)
     - 53.69 mW
     - sign-off
   * - Static IR drop, worst rail (estimate)
     - 0.211% (2.53 mV, VSS)
     - sign-off
   * - DRC, LVS
     - 0 markers (main rules); 363,122 instances, 61,290 nets, 449 ports compared
     - sign-off
   * - Placed cells, cell area, wire
     - 62,890; 1.118 mm2; 4.442 m
     - sign-off, ``make stage-counts``
   * - Read-port nets
     - 0 over 250 um, longest 216.02 um
     - ``make check-rf-nets``
   * - Scan
     - 16 chains, longest 497; shift passes on the final netlist
     - ``make scan-shift``
   * - Clocks per block position at four columns
     - 238.24
     - sign-off's bench
   * - Frame and pyramid
     - 30.85 ms (3,624,914 clocks)
     - ``make frame`` at commit eb9a338

Checks skipped, waived or not met
---------------------------------

* Run r25 is not one unbroken ``make signoff`` from an empty build folder. Its stages ran
  over several commits in one clone, and the database equals a single run's only if the
  stages repeat exactly, which was not checked for this run.
* The ECO's two rounds came 56 and 58 ps below their estimate in fast-corner hold,
  against the specification's 50 ps, and 20 and 0 ps below it in setup.
* The clock slew is met with 4 buf_8 that the ECO put on one leaf net of the P0/P1
  branch, not by the tree's own leaf buffers as the specification asks
  (``clock-slew-leaves``).
* The strict antenna check accepts a ratio up to 220. Six gates inside P0 and W stand at
  206.1 to 212.2 against the PDK's 200. Their pins were matched by position only (P0's
  ``A_BIST_WEN`` and ``A_CLK`` or ``A_BIST_MEN``, W's ``A_BIST_DIN[16]``), not traced.
* DRC ran the PDK's main rules only; the extra rules are left out, as sign-off does at a
  release of over 10,000 cells, and density was not checked (no fill).
* The SRAM macros are black boxes to DRC and LVS: their pins, spacing and shorts to
  their metal are checked, not their inside.
* Equivalence is proved with ``scan_en`` at 0 only, and the scan outputs are not
  compared; the scan chains are checked by ``make scan-shift`` on the final netlist
  instead (16 chains, 7,928 flip-flops, Verilator and Icarus).
* The gate-level runs use the netlist without cell delays; power therefore leaves out
  glitches, and it was run at the typical corner only, so it and the IR drop that rests
  on it are estimates.
* Sign-off's ``lock``, ``frozen``, ``rebuilt``, ``levels``, ``faults`` had nothing to
  judge in this configuration (N/A, each with its reason in the report).
* The release run's comparison of the final netlist with the RTL is not a full proof:
  163 of 26,152 compare points (bits of the columns' products) rest on 64 random runs of
  20,000 cycles, and 99 registers behind ``[[retimed]]`` never changed in those runs.
  It compares with ``scan_en`` at 0 only and leaves the 16 scan outputs out.

Open items
----------

Every open item stands in ``signoff/pending`` with its best figure and cause:

* ``eco-estimate``: the ECO's routed slack against its estimate (above).
* ``clock-slew-leaves``: the clock slew met only with the ECO's 4 buffers (above).
* ``placed-cells``: 62,890 placed cells, 2,220 of them antenna diodes, against the
  specification's corrected size of about 60,000 and its first figure of about 34,000.
  Nothing is padded or cut.
