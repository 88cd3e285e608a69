Benue-HOG release 1.3
=====================

Release 1.3 hands the ``hog`` block (top module ``hog_engine``) to chip integration: its
layout, abstract, timing models, netlists, parasitics, constraints and the records of
the runs that made them. The figures below come from run r24 (``runs/r24_release_run.rst``).

Sign-off passes on run r24's database: ``SIGNOFF PASS hog: 28 passed``, and every project
check passes on the same database, among them the clock report (register skew 0.448 ns,
every macro on a clock branch of its own, every SRAM clock 0.411 to 0.501 ns ahead of
its capture registers and 0.390 to 0.577 ns ahead of the mean of its launching
registers), the read-port net lengths and the scan shift. Three items of the
specification stay open and are listed below.

Changes from release 1.2
------------------------

Release 1.2 came from run r23. Release 1.3 mends two defects of its RTL and lays the
block out again from synthesis with the same flow:

* A reset lost a configuration packet whose every beat the port had taken, when the
  packet waited behind an unfinished level: the input stage took the first two beats
  of a packet into its skid buffer while the engine was busy, and the reset cleared
  them. A one-word weight write queued behind a level kept the old word. The input
  stage now raises ``pix_tready`` between packets only when a first beat taken on the
  next edge is decoded on the edge after it, so every beat that the port takes outside
  memory-test entry is decoded before a reset can reach it. A configuration packet
  whose every beat was taken on an edge before the one on which ``rst_n`` is first
  sampled low takes effect in full, unless memory test leaves what it writes undefined
  (interface, Reset and Memory test).
* ``bist_dout`` kept the last read word on the first edge of the internal reset,
  because its register had no reset. It now has the asynchronous reset of the other
  outputs and is 0 on every edge of the reset.

A DMA that presents a packet right behind a level sees its first beat wait at the port
instead of two beats going into the buffer; a frame and its pyramid take 13 clocks
more (``make frame``: 3,624,914 clocks, 30.85 ms), and the sustained workload is
unchanged at 238.24 clocks per block position. The interface and the integration notes
now also state the row limit of 1,039, ``bist_dout`` on entering memory test, the upper
half of the 32-bit macros' reads, one access type per access, a configuration packet
in progress at memory-test entry, the reset record as the end of the previous level,
and that the DMA must take both outputs while it sends a level.

The bench gains the ``resetkeep`` run, which fails on the RTL of release 1.2 and passes
on this one, and every run now fails on a first beat taken before the previous level
has left and judges the outputs from the first edge of the internal reset
(``doc/verification.rst``).

The floorplan, the pins and the flow are those of release 1.2; the pin tables written
from the new abstract are identical. The timing models, the netlists and the
parasitics change with the new layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r23)
     - Release 1.3 (r24)
   * - Setup WNS, slow corner
     - +0.253 ns
     - +0.235 ns
   * - Hold WNS, fast corner
     - +0.095 ns
     - +0.100 ns
   * - Mean clock arrival at the registers, slow and fast
     - 2.993 ns, 1.304 ns
     - 3.008 ns, 1.320 ns
   * - Clock slew, typical corner
     - 90.4 ps, with no ECO buffer
     - 94.2 ps, with 4 ECO buffers
   * - Power on the sustained workload
     - 55.01 mW
     - 53.79 mW
   * - Placed cells
     - 61,435
     - 61,338

A chip that was balanced to release 1.2 sees the clock arrive 15 ps later at the slow
corner and 16 ps later at the fast corner.

How the release was built
-------------------------

``make signoff NUM_CORES=11`` builds the block from RTL to GDS, writes the views, runs the
project checks and then ``signoff run signoff/hog.toml --record``. Run r24 ran it once
in a fresh clone of commit a14170c with an empty build folder, from synthesis to
sign-off, without a stop and without a change of commit (2 h 4 min; ``12 passed, 0
failed``).

The clone was then moved forward to commit e7bece0, which changes the bench, the
vectors, the documents, ``runs/signoff.csv`` (the figures of that run's ``--record``)
and the pending rows, and no stage's inputs. ``signoff run signoff/hog.toml --release
-j 11`` ran on the same build folder with the release bars applied and ended in
``SIGNOFF PASS hog: 29 passed``. Its bench, gate-level runs, coverage and mutants ran the
twelve runs of release 1.3, its ``rtl`` check compares the final netlist with the RTL,
and its ``record`` check compares the figures with ``runs/signoff.csv``. Its ``lock``
check had no locked limits to read in that clone; in the project's own checkout the
lock check passes.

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

All from run r24; sign-off's figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup WNS, slow corner, func
     - +0.235 ns
     - sign-off
   * - Hold WNS, slow and fast corner
     - +0.111 ns, +0.100 ns
     - sign-off
   * - Clock arrival at the registers (mean), slow and fast
     - 3.008 ns, 1.320 ns
     - sign-off
   * - Register skew, slow corner
     - 0.448 ns
     - ``make clock-report``
   * - SRAM clock advance, slow corner, over the capture registers and over the mean of
       the launching registers
     - 0.411 to 0.501 ns; 0.390 to 0.577 ns
     - ``make clock-report``
   * - Clock slew, typical corner
     - 94.2 ps, no pin over 150 ps
     - sign-off
   * - Pins over a slew, capacitance or antenna limit
     - none
     - sign-off
   * - Power on the sustained workload, typical corner (estimate)
     - 53.79 mW
     - sign-off
   * - Static IR drop, worst rail (estimate)
     - 0.128% (1.54 mV, VSS)
     - sign-off
   * - DRC, LVS
     - 0 markers (main rules); 363,299 instances, 61,514 nets, 449 ports compared
     - sign-off
   * - Placed cells, cell area, wire
     - 61,338; 1.112 mm2; 4.393 m
     - sign-off, ``make stage-counts``
   * - Read-port nets
     - 0 over 250 um, longest 215.06 um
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

* The ECO's first round came 137 ps below its estimate in setup and 67 ps below in
  fast-corner hold, against the specification's 50 ps. Its three rounds came 137 ps
  below, 1 ps above and 2 ps below the estimate in setup, and 67, 22 and 0 ps below in
  fast-corner hold.
* The clock slew is met with 4 buf_8 that the ECO put on one leaf net of the P0/P1
  branch, not by the tree's own leaf buffers as the specification asks
  (``clock-slew-leaves``).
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
* The sign-off inside ``make signoff`` ran the bench of a14170c (eleven runs); the
  twelve runs of release 1.3 ran in the release run on the same database.

Open items
----------

Every open item stands in ``signoff/pending`` with its best figure and cause:

* ``eco-estimate``: the ECO's routed slack against its estimate (above).
* ``clock-slew-leaves``: the clock slew met only with the ECO's 4 buffers (above).
* ``placed-cells``: 61,338 placed cells against the specification's corrected size of
  about 60,000 and its first figure of about 34,000. Nothing is padded or cut.
