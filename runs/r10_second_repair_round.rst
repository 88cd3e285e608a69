r10: repair estimates and a second repair round in the closing ECO
==================================================================

Run r09 left setup missed by 0.242 ns and hold by 0.065 ns, with slews of 4 ns, although
its repair had met every limit on its own estimates. Two causes showed in the ECO's log
and in the routed wires. Repair had no parasitic estimate for the nets that it changed
(EST-0027, wire-load models, so no wire at all), and the full reroute moves the wires of
nets that cross the middle macro row by hundreds of microns. A two-pin net with a half
perimeter of 292 um took 747 um of wire, and the height clock gate's enable net took
1,702 um for 543 um. Only ``flow/eco.tcl`` changed. The run starts again from run r07's
``routed.odb`` (``make final``, six threads), then ``make signoff NUM_CORES=12``.

.. image:: r10_final.png

Changes
-------

* Every signal wire is cleared first, and a full global route gives the detailed
  route its guides. Port buffers go in ahead of it.
* ``estimate_parasitics -placement`` is loaded under the extracted parasitics, so that
  every net that repair changes is estimated. The global route's estimate was tried
  first: each hold buffer was then legalized and rerouted on insertion, and hold repair
  had not ended after 20 minutes, so that attempt was stopped.
* Design limits of 85% of the PDK's (2.13 ns, 255 fF) for ``repair_design``, then a
  limit repair of our own for the pins that it leaves over: a gate driving such a net
  gets a buffer beside it, a buffer the next size up, and loads over the limit, SRAM
  inputs over 0.5 ns among them, get a buf_4 beside them.
* Each SRAM's clock advance over its capture registers is measured, and a macro more
  than 0.55 ns ahead gets a buf_2 in front of its clock pin. The W macro went from
  0.653 to 0.549 ns with one.
* Repair margins of 0.1 ns for setup and hold.
* A second repair round on the routed design's extraction, in the same session: design
  repair, limit repair, setup with a 0.2 ns margin and hold with 0.1 ns, legalization of
  the changed cells only, and a detailed route of the nets that the incremental global
  route reopened.

A first attempt without the second round (run r10a, same commit otherwise) ended at
setup -0.704 ns and hold -0.075 ns after the reroute, from +0.109 and +0.100 ns on the
repair's estimates. Its worst path was the height clock gate's enable, whose last net
detoured to 1,702 um.

Results
-------

::

    Routed, corner slow: setup WNS -1.519 ns, TNS -53.194 ns, hold WNS -0.304 ns, TNS -1.871 ns
    Repaired, corner slow: setup WNS 0.109 ns, TNS 0.000 ns, hold WNS 0.165 ns, TNS 0.000 ns
    Repaired, corner fast: setup WNS 3.250 ns, TNS 0.000 ns, hold WNS 0.100 ns, TNS 0.000 ns
    Routed in the ECO, corner slow: setup WNS -0.704 ns, TNS -0.748 ns, hold WNS 0.011 ns, TNS 0.000 ns
    Routed in the ECO, corner fast: setup WNS 3.233 ns, TNS 0.000 ns, hold WNS -0.075 ns, TNS -0.148 ns
    Repaired again, corner slow: setup WNS 0.235 ns, TNS 0.000 ns, hold WNS 0.176 ns, TNS 0.000 ns
    Repaired again, corner fast: setup WNS 3.233 ns, TNS 0.000 ns, hold WNS 0.100 ns, TNS 0.000 ns
    ECO, corner slow: setup WNS 0.268 ns, TNS 0.000 ns, hold WNS 0.182 ns, TNS 0.000 ns
    ECO, corner fast: setup WNS 3.233 ns, TNS 0.000 ns, hold WNS 0.095 ns, TNS 0.000 ns

The first round added 47 buffers and resized 38 cells in design repair, 149 limit
buffers, 8 clock buffers, one SRAM clock buffer and 823 hold buffers. The second round
added 8 design-repair buffers, 6 setup buffers and 190 hold buffers and resized 14
cells, 235 cells in all with those that legalization moved. Its detailed route ended
with no marker and no antenna violation. The slack after it stayed within 33 ps of the
second round's estimates, where the full reroute had moved it by 0.8 ns.

The ECO's step that clears the wires of the changed cells' nets found no stored wire
on any of them after the incremental global route, which is taken to have removed them.
The router then routed them (2,737 markers in its first pass, none at the end). That
step has therefore not been seen to clear anything.

Sign-off
--------

``make signoff NUM_CORES=12`` reused the final database and ran the views, the
project's checks and ``signoff run signoff/hog.toml -j 12 --record`` (which wrote
``runs/signoff.csv``). Setup slack is +0.269 ns and hold slack +0.066 ns over every mode
and corner. The verdict was SIGNOFF FAIL only because ``signoff/pending`` still held the
setup and hold rows, which now go, so the same database stands at SIGNOFF OPEN on the
electrical check. DRC (main rules), LVS, IR drop (0.13%), power (47.27 mW), routing,
mutants, the RTL and gate-level simulations (22 items, the two new bench runs on the
netlists included) all passed. Whether the gate-level runs held ``scan_en`` at 0, as
the configuration asks, was not checked.

::

    PASS  lvs          11 of 11 items passed, 1971 s
    PASS  drc          3 of 3 items passed, 2129 s
    PASS  gatesim      22 of 22 items passed, 2259 s
    PASS  ir           2 of 2 items passed, 2886 s
    SIGNOFF FAIL hog (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

With the two rows removed, ``signoff run signoff/hog.toml --only slack`` on the same
database gave ``PASS  slack  42 of 42 items passed``.

::

    OPEN  electrical   11 of 19 items passed, 311 s
            fail slew/func/slow_1p08V_125C: 40 pins over; worst _172735_/B1 3.33 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 20 pins over; worst u_mem_p0.u_sram/A_DOUT[2] 116.4 fF (at most 64), place15355/X 337.8 fF (at most 300)
    FAIL  slack        42 of 44 items passed, 324 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row hog:slack:setup/func/slow_1p08V_125C: remove the row
            fail pending/hold/*: nothing fails under the pending row hog:slack:hold/*: remove the row

.. list-table::
   :header-rows: 1

   * - Item
     - Run r09
     - Run r10
   * - Setup, slow corner (sign-off)
     - -0.242 ns, 3 endpoints
     - +0.269 ns
   * - Hold, every corner (sign-off)
     - -0.065 / -0.063 / -0.050 ns
     - +0.066 ns at the worst corner
   * - Slew over the limit, slow corner
     - 104 pins, worst 4.22 ns
     - 40 pins, worst 3.33 ns
   * - Capacitance over the limit, slow corner
     - 17 pins
     - 20 pins, 13 of them SRAM read-data outputs
   * - W macro clock advance
     - 0.638 ns
     - 0.637 ns
   * - Register skew, slow corner
     - 1.13 ns
     - 1.34 ns
   * - Read-port nets over 250 um
     - 9, longest 335.3 um
     - 8, longest 300.3 um
   * - Placed cells, cell area
     - 59,801; 1.063 mm2
     - 60,736; 1.078 mm2

Project checks: scan shift passed on all 16 chains (1,004 buffers on the links).
``scripts/clock_report.tcl`` failed at the slow corner on the W macro's advance of
0.637 ns. The ECO had measured 0.549 ns after the macro's buf_2, before hold repair and
the reroutes, and the mean clock of its capture registers came out 0.10 ns later than
in run r09, so the buffer gained nothing. ``scripts/rf_net_length.py`` failed with 8
nets over 250 um.

Still open
----------

The slew misses are the same memory-test multiplexer nets as in run r09, two-pin nets
from one sg13g2_a221oi_1 to the next that detour round the middle macro row, and the
capacitance misses are mostly SRAM read-data outputs. The ECO's limit repair never
reported these pins over in its session, so its driver-side branch was never taken;
why the ECO's view of them differs from sign-off's was not found in this run. The next
step is to report the limits after the ECO's final extraction and buffer these drivers
directly, and to measure the SRAM clock advance after hold repair.
