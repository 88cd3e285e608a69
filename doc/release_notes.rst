Benue-HOG release 1.0
=====================

Release 1.0 hands the ``hog`` block (top module ``hog_engine``) to chip integration: its
layout, abstract, timing models, netlists, parasitics, constraints and the records of
the runs that made them. The figures below come from run r14 (``runs/r14_release_run.rst``)
at commit bc68810 for the flow, with the sign-off configuration of commit 7b60460,
which changes no input of the flow.

Sign-off passes on run r14's database: ``SIGNOFF PASS hog: 28 passed``. One project
check fails on the same database: ``scripts/clock_report.tcl`` finds L1's SRAM clock
0.138 ns ahead of its capture registers at the slow corner, under the specification's
0.3 to 0.6 ns (the register skew, 0.455 ns, is within its 0.5 ns). The block is
therefore released with that item open, as listed below.

How the release was built
-------------------------

``make signoff NUM_CORES=11`` builds the block from RTL to GDS, writes the views, runs the
project's checks and then ``signoff run signoff/hog.toml --record``. Run r14 ran it in a
fresh clone whose build folder held run r12's stage databases up to the routed
extraction. The Makefile reruns a stage only when the content of its inputs changes, and
those inputs had not changed since run r12 built them in a clean clone of b383745 at 11
threads, so make ran the closing ECO and everything after it. A rebuild of the whole
flow from the release commit was not run; it takes about five hours at 11 threads.
``signoff run signoff/hog.toml --release`` has not been run on it: the session that
made run r14 ended first. It is the first step of the next release run.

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

All from run r14; sign-off's figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup WNS, slow corner, func
     - +0.035 ns
     - sign-off
   * - Hold WNS, fast corner
     - +0.078 ns
     - sign-off
   * - Clock arrival at the registers (mean), slow and fast
     - 3.609 ns, 1.533 ns
     - sign-off
   * - Register skew, slow corner
     - 0.455 ns
     - ``make clock-report``
   * - Clock slew, typical corner
     - 96.6 ps, no pin over 150 ps
     - sign-off
   * - Pins over a slew, capacitance or antenna limit
     - none
     - sign-off
   * - Power on the sustained workload, typical corner (estimate)
     - 50.82 mW
     - sign-off
   * - Static IR drop, worst rail (estimate)
     - 0.104% (1.24 mV, VSS)
     - sign-off
   * - DRC, LVS
     - 0 markers (main rules); 364,353 instances, 62,524 nets, 449 ports compared
     - sign-off
   * - Placed cells, cell area, wire
     - 62,352; 1.112 mm2; 4.467 m
     - sign-off, ``make stage-counts``
   * - Read-port nets
     - 6,588, longest 223.69 um
     - ``make check-rf-nets``
   * - Scan
     - 16 chains, longest 497; shift passes on the final netlist
     - ``make scan-shift``
   * - Clocks per block position at four columns
     - 238.24
     - sign-off's bench

Checks skipped, waived or not met
---------------------------------

* ``scripts/clock_report.tcl`` fails at the slow corner: L1's SRAM clock leads its
  capture registers by 0.138 ns, against 0.3 to 0.6 ns. Sign-off's setup and hold on
  L1's paths pass. The register skew is within its budget (0.455 ns).
* The ECO's routed slack came within 37, 97 and 96 ps of its estimate in its three
  rounds, against the specification's 50 ps.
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
* A full rebuild from the release commit and ``signoff run --release`` were not run
  (see How the release was built).
* The run's project checks after the views were started by hand with the same commands
  that ``make signoff`` runs, beside sign-off, so that the session could land: ``make
  clock-report``, ``make check-rf-nets``, ``make scan-shift``, ``make stage-counts``,
  ``make crossing-nets``, ``tests/views_check_bad.sh`` and ``tests/gds_check_bad.sh``.
  The IR-drop feed-point comparison (``scripts/power_sources.py``) reads only the grid
  database, which is run r12's, and passed in run r13.

Open items
----------

Every open item stands in ``signoff/pending`` with its best figure and cause:

* ``sram-clock-advance``: L1's advance, 0.138 ns against 0.3 to 0.6 ns (above).
* ``sram-input-branch``: each macro's input registers are not on the branch of its
  capture registers; the advance against them is 0.205 to 0.542 ns.
* ``eco-estimate``: the ECO's routed slack against its estimate (above).
* ``placed-cells``: 62,352 placed cells against the specification's corrected size of
  about 60,000 and its first figure of about 34,000.
