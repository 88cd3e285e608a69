Benue-HOG release 1.2
=====================

Release 1.2 hands the ``hog`` block (top module ``hog_engine``) to chip integration: its
layout, abstract, timing models, netlists, parasitics, constraints and the records of
the runs that made them. The figures below come from run r23 (``runs/r23_release_run.rst``).

Sign-off passes on run r23's database: ``SIGNOFF PASS hog: 28 passed``, and every project
check passes on the same database, among them the clock report (register skew 0.442 ns,
every macro on a clock branch of its own, every SRAM clock 0.433 to 0.512 ns ahead of
its capture registers and 0.487 to 0.565 ns ahead of the mean of its launching
registers), the read-port net lengths and the scan shift. Two items of the
specification stay open and are listed below.

Changes from release 1.1
------------------------

Release 1.1 came from run r19. Since then the clock tree stage (``flow/cts.tcl``) gives
the tree builder sg13g2_buf_16 with a buffer at least every 200 um, cuts each register
leaf net that spreads over 150 um and overlaps an SRAM, and moves each leaf buffer that
stands over 150 um from its registers across an SRAM. The mean clock arrival at the
registers now meets the specification's budget of about 3 ns, and the tree's own leaf
buffers meet the clock slew: the ECO adds no clock-slew buffer. The closing ECO now also
measures the register-file read-port nets after each round's route and runs another
round while one is over 250 um; in run r23 that took a third round.

The RTL, the floorplan, the pins and the abstract are those of release 1.1 (the abstract
is byte-identical). The timing models, the netlists and the parasitics change with the
tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r19)
     - Release 1.2 (r23)
   * - Setup WNS, slow corner
     - +0.217 ns
     - +0.253 ns
   * - Hold WNS, fast corner
     - +0.076 ns
     - +0.095 ns
   * - Mean clock arrival at the registers, slow and fast
     - 3.889 ns, 1.654 ns
     - 2.993 ns, 1.304 ns
   * - Clock slew, typical corner
     - 110.2 ps, with 20 ECO buffers
     - 90.4 ps, with none
   * - Power on the sustained workload
     - 53.86 mW
     - 55.01 mW
   * - Placed cells
     - 62,788
     - 61,435

A chip that was balanced to release 1.1 must take the earlier clock arrival into its
tree, because the port budgets count from the mean arrival (``doc/integration.rst``).
Power rose by 1.15 mW, of which 1.17 mW is the clock (21.28 mW in run r23, 20.11 mW in
run r19), where the tree now uses buf_16 cells.

How the release was built
-------------------------

``make signoff NUM_CORES=11`` builds the block from RTL to GDS, writes the views, runs the
project checks and then ``signoff run signoff/hog.toml --record``. Run r23 ran it once
in a fresh clone of commit 99ea66e with an empty build folder, from synthesis to
sign-off, without a stop and without a change of commit (3 h 55 min; ``12 passed, 0
failed``).

The clone was then moved forward to commit 48a73bd, which changes only
``runs/signoff.csv`` (the figures of that run's ``--record``) and the pending rows, and
no stage's inputs. ``signoff run signoff/hog.toml --release -j 11`` ran on the same build
folder with the release bars applied and ended in ``SIGNOFF PASS hog: 29 passed``. Its ``rtl`` check
compares the final netlist with the RTL, and its ``record`` check compares the figures
with ``runs/signoff.csv``. Its ``lock`` check had no locked limits to read in that clone;
in the project's own checkout the lock check passes.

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

All from run r23; sign-off's figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup WNS, slow corner, func
     - +0.253 ns
     - sign-off
   * - Hold WNS, slow and fast corner
     - +0.194 ns, +0.095 ns
     - sign-off
   * - Clock arrival at the registers (mean), slow and fast
     - 2.993 ns, 1.304 ns
     - sign-off
   * - Register skew, slow corner
     - 0.442 ns
     - ``make clock-report``
   * - SRAM clock advance, slow corner, over the capture registers and over the mean of
       the launching registers
     - 0.433 to 0.512 ns; 0.487 to 0.565 ns
     - ``make clock-report``
   * - Clock slew, typical corner
     - 90.4 ps, no pin over 150 ps
     - sign-off
   * - Pins over a slew, capacitance or antenna limit
     - none
     - sign-off
   * - Power on the sustained workload, typical corner (estimate)
     - 55.01 mW
     - sign-off
   * - Static IR drop, worst rail (estimate)
     - 0.131% (1.57 mV, VDD)
     - sign-off
   * - DRC, LVS
     - 0 markers (main rules); 362,032 instances, 61,646 nets, 449 ports compared
     - sign-off
   * - Placed cells, cell area, wire
     - 61,435; 1.116 mm2; 4.462 m
     - sign-off, ``make stage-counts``
   * - Read-port nets
     - 0 over 250 um, longest 233.18 um
     - ``make check-rf-nets``
   * - Scan
     - 16 chains, longest 497; shift passes on the final netlist
     - ``make scan-shift``
   * - Clocks per block position at four columns
     - 238.24
     - sign-off's bench

Checks skipped, waived or not met
---------------------------------

* The ECO's first round came 130 ps below its estimate in fast-corner hold, against the
  specification's 50 ps. Its three rounds came 34 ps above, 40 ps below and 1 ps below
  the estimate in setup, and 130, 25 and 5 ps below in fast-corner hold.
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
* ``make frame`` last ran on the RTL in run r15 (30.85 ms a frame); the RTL has not
  changed since.

Open items
----------

Every open item stands in ``signoff/pending`` with its best figure and cause:

* ``eco-estimate``: the ECO's routed slack against its estimate (above).
* ``placed-cells``: 61,435 placed cells against the specification's corrected size of
  about 60,000 and its first figure of about 34,000. Nothing is padded or cut.
