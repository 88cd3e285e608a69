Benue-HOG release 1.0
=====================

Release 1.0 hands the ``hog`` block (top module ``hog_engine``) to chip integration: its
layout, abstract, timing models, netlists, parasitics, constraints and the records of
the runs that made them. The figures below come from run r16 (``runs/r16_release_run.rst``).

Sign-off passes on run r16's database: ``SIGNOFF PASS hog: 28 passed``, and every project check
passes on the same database, among them the clock report (register skew 0.439 ns,
every SRAM clock 0.398 to 0.483 ns ahead of its capture registers and 0.384 to 0.535 ns
ahead of the mean of its launching registers), the read-port net lengths and the scan
shift. Three items of the specification stay open and are listed below.

How the release was built
-------------------------

``make signoff NUM_CORES=11`` builds the block from RTL to GDS, writes the views, runs the
project checks and then ``signoff run signoff/hog.toml --record``. Run r16 ran it once
in a fresh clone of commit 8e3e5d5 with an empty build folder, from synthesis to
sign-off, without a stop (3 h 11 min; ``12 passed, 0 failed``). Up to the routed
extraction its stages gave exactly the figures of runs r12 and r15, which built them in
other clones at 11 threads.

The clone was then moved forward to the commit that adds these documents, the launch
report (``make launch-report``), ``runs/signoff.csv`` and the pending rows of run r16,
and changes no stage's inputs (4faa4dc). ``signoff run signoff/hog.toml --release -j 11``
ran on the same build folder with the release bars applied and ended in ``SIGNOFF PASS
hog: 29 passed``. Its ``rtl`` check compares the
final netlist with the RTL, and its ``record`` check compares the figures with
``runs/signoff.csv``. Its ``lock`` check had no locked limits to read in that clone; in
the project's own checkout the lock check passes.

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
that reads them needs that file or its own equivalent (``doc/integration.rst``).

Figures
-------

All from run r16; sign-off's figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup WNS, slow corner, func
     - +0.094 ns
     - sign-off
   * - Hold WNS, fast corner
     - +0.076 ns
     - sign-off
   * - Clock arrival at the registers (mean), slow and fast
     - 3.576 ns, 1.518 ns
     - sign-off
   * - Register skew, slow corner
     - 0.439 ns
     - ``make clock-report``
   * - SRAM clock advance, slow corner, over the capture registers and over the mean of
       the launching registers
     - 0.398 to 0.483 ns; 0.384 to 0.535 ns
     - ``make clock-report``
   * - Clock slew, typical corner
     - 98.5 ps, no pin over 150 ps
     - sign-off
   * - Pins over a slew, capacitance or antenna limit
     - none
     - sign-off
   * - Power on the sustained workload, typical corner (estimate)
     - 50.65 mW
     - sign-off
   * - Static IR drop, worst rail (estimate)
     - 0.104% (1.25 mV, VSS)
     - sign-off
   * - DRC, LVS
     - 0 markers (main rules); 364,972 instances, 62,352 nets, 449 ports compared
     - sign-off
   * - Placed cells, cell area, wire
     - 62,190; 1.109 mm2; 4.466 m
     - sign-off, ``make stage-counts``
   * - Read-port nets
     - 0 over 250 um, longest 229.39 um
     - ``make check-rf-nets``
   * - Scan
     - 16 chains, longest 497; shift passes on the final netlist
     - ``make scan-shift``
   * - Clocks per block position at four columns
     - 238.24
     - sign-off's bench

Checks skipped, waived or not met
---------------------------------

* The ECO's routed setup slack came 92 and 61 ps below its estimate in its two rounds,
  against the specification's 50 ps, and fast-corner hold 94 ps below in the first.
* The plan's common clock branch for each macro's launching and capture registers is not
  built: 172 registers launch into more than one macro. The ECO holds the advance in
  the band against both sets instead (0.398 to 0.483 ns against the capture registers,
  0.384 to 0.535 ns against the mean of the launching registers). The clock report
  judges only the capture registers.
* DRC ran the PDK's main rules only; the extra rules are left out, as sign-off does at a
  release of over 10,000 cells, and density was not checked (no fill).
* The SRAM macros are black boxes to DRC and LVS: their pins, spacing and shorts to
  their metal are checked, not their inside.
* Equivalence is proved with ``scan_en`` at 0 only, and the scan outputs are not
  compared; the scan chains are checked by ``make scan-shift`` on the final netlist
  instead (16 chains, 7,927 flip-flops, Verilator and Icarus).
* The gate-level runs use the netlist without cell delays; power therefore leaves out
  glitches, and it was run at the typical corner only, so it and the IR drop that rests
  on it are estimates.
* Sign-off's ``lock``, ``frozen``, ``rebuilt``, ``levels``, ``faults`` had nothing to
  judge in this configuration (N/A, each with its reason in the report).
* The release run's comparison of the final netlist with the RTL is not a full proof:
  160 of 26,149 compare points (bits of the columns' products) rest on 64 random runs of
  20,000 cycles, and 99 registers behind ``[[retimed]]`` never changed in those runs.
  It compares with ``scan_en`` at 0 only and leaves the 16 scan outputs out.

Open items
----------

Every open item stands in ``signoff/pending`` with its best figure and cause:

* ``sram-input-branch``: each macro's launching registers are not on the branch of its
  capture registers, since the memory test's registers launch into up to all seven
  macros; the advance against them is held by the ECO instead, 0.384 to 0.535 ns.
* ``eco-estimate``: the ECO's routed slack against its estimate (above).
* ``placed-cells``: 62,190 placed cells against the specification's corrected size of
  about 60,000 and its first figure of about 34,000.
