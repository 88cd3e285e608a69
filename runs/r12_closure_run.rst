r12: closure run with fitted wire estimates
===========================================

Run r12 rebuilt the block from the floorplan with the changes in
``r12_wire_estimates.rst``: wire capacitance fitted to r11's extraction, buffers in the
gaps for nets across the middle row, rebuffer chains removed at global route, and hold
repaired there too. ``make signoff NUM_CORES=11`` ran in a clean clone of b383745 up to
the routed extraction. Its closing ECO was then stopped twice to add the register-skew
balance (5ad2511) and the split of long read-port nets (844c47f), and ``make signoff``
ran again in the same clone, which rebuilt only the ECO because no other stage's inputs
had changed. Commit d0c7794 has the same flow files as 844c47f.

.. image:: r12_placed.png

The placement picture shows the register file red, the columns blue, the weight register
yellow, the capture registers green along every macro's pin edge and the memory-test
crossing register magenta. The gap buffers, not coloured, sit in the channel and the east gap of the
middle row.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
     - Result
   * - Synthesis
     - 11
     - 136
     - as r11
   * - Floorplan, scan, grid
     - 11
     - 27
     - core 2,111.52 x 1,508.22 um
   * - Global placement
     - 11
     - 806
     - half-perimeter wire 3.228 m (r11: 3.396 m)
   * - Placement repair
     - 11
     - 173
     - setup WNS +0.094 ns; 240 gap buffers; 110 read-port split buffers
   * - Clock tree
     - 11
     - 311
     - register skew 0.568 ns, 0.463 ns with 327 clock delay buffers on leaf nets
       (estimates); 1,131 hold buffers; setup -1.490 ns before repair, -0.045 ns after
   * - Global route and repair
     - 11
     - 515
     - overflow 0, 5.573 m; setup -1.429 ns before repair, +0.004 ns after; 0
       rebuffer chains; 1 hold buffer
   * - Reroute and antennas
     - 11
     - 272
     - overflow 0, 5.593 m; setup -1.136 ns, hold +0.103 / +0.019 ns
   * - Detailed route
     - 11
     - 2,714
     - 0 violations, 0 antenna violations after two repair passes
   * - Extraction
     - 11
     - 101
     - setup -1.142 ns, hold +0.061 / -0.046 ns; 0 pins over a limit by the ECO's
       limit report, which was broken, so the zero is not a measurement
   * - ECO
     - 11
     - see below
     - see below

The global route and the extraction now agree: -1.136 ns after the reroute and
-1.142 ns on the extraction, where r11 had -0.108 ns and -2.388 ns. The worst path
at both is the same net, the normalizer's write data from a ``sg13g2_mux2_1`` across the
east gap (``_152504_/X``, 0.416 pF into a gap buffer).

::

    Antennas, corner slow: setup WNS -1.136 ns, TNS -2.033 ns, hold WNS 0.103 ns
    Routed, corner slow: setup WNS -1.142 ns, TNS -3.991 ns, hold WNS 0.061 ns, TNS 0.000 ns
    Routed, corner fast: setup WNS 3.368 ns, TNS 0.000 ns, hold WNS -0.046 ns, TNS -0.046 ns
    Routed, corner slow: 0 pins over a slew, capacitance or fanout limit

The last line comes from the ECO's limit report, which was broken in runs r10 to r12 and
listed no pin. On this routed design the corrected report of run r13 lists 54 pins over
a slew or capacitance limit at the slow corner (``r13_eco_limits_and_long_wires.rst``).

Project checks before the ECO
-----------------------------

* ``scripts/check_floorplan.py`` on the placement: all 1,463 checks pass, capture
  registers at most 26.0 um from their pins and the seven capture clock gates 12.5 to
  15.8 um.
* ``scripts/clock_report.tcl`` on the routed extraction, slow corner: register skew
  0.647 ns (3.047 to 3.694 ns), against 0.463 ns on the tree's estimates, so it fails.
  SRAM advances 0.362 to 0.475 ns against the capture registers and 0.294 to 0.646 ns
  against the launching registers; widest clock net 8 pins.
* ``scripts/rf_net_length.py`` on ``routed.odb``: 2 of 6,578 read-port nets over 250 um
  (``net13727`` 275.43 um and ``net13860`` 263.68 um, both behind placement repair
  buffers).

ECO
---

The ECO now balances the register skew first (``flow/clock_balance.tcl``). From the
clock port down, the first net whose registers all lie more than 0.45 ns ahead of the
latest register, and whose spread fits inside 0.45 ns, gets buf_8 cells after its
driver. On r12 this took 11 buffers, and the
skew on the ECO's estimates went from 0.647 ns to 0.439 ns. It then splits the three
read-port nets that route over 235 um, and adds a buffer at 233 ports whose first cell
was a hold delay cell from the tree's hold repair (216), a tie cell (16) or an SRAM
pin (1).

::

    Routed: register skew 0.647 ns, 3.047 to 3.694 ns
    ECO: 11 clock buffers, register skew 0.439 ns on estimates, 3.255 to 3.694 ns
    ECO: 3 read-port nets over 235 um routed, each split
    ECO: round 1 of limit repair, 149 pins over
    Repaired, round 1, corner slow: setup WNS 0.121 ns, TNS 0.000 ns, hold WNS 0.204 ns
    ECO, round 1: 1176 cells added, resized or moved; 2263 nets to route again
    Routed, round 1, corner slow: setup WNS -0.419 ns, TNS -0.612 ns, hold WNS 0.208 ns
    Routed, round 1, corner fast: setup WNS 3.300 ns, TNS 0.000 ns, hold WNS 0.070 ns
    Repaired, round 2, corner slow: setup WNS 0.116 ns, TNS 0.000 ns, hold WNS 0.208 ns
    ECO, round 2: 67 cells added, resized or moved; 126 nets to route again

Most of the limit repair's 149 pins were SRAM inputs over 0.5 ns at the slow corner
(the ECO's own mark, below the SRAM's 0.595 ns limit). Nine stayed over after the
first round's three passes, and the second round's repair cleared them. Setup repair in the ECO sizes and swaps only, and the first round's route came
0.54 ns short of its estimate on the same net as before: the mux was already at
``sg13g2_mux2_2``, and its net still carried 0.41 pF. Resizing a cell drops the
extracted parasitics of its nets for a straight Steiner estimate, which is where the
estimate goes wrong.

The detailed route of each round spent most of its time in one guide-tile iteration
that runs on a single thread: 64 min in round 1's antenna pass, with 77 violations
left after the second iteration.

Other attempts in this run
--------------------------

* ECO as committed in b383745 (setup repair with buffering and chain removal): round 1
  repaired to +0.129 ns with 1,045 cells and found no rebuffer chain. It was stopped
  during its route to add the skew balance.
* Antenna repair on the global route ahead of the ECO's detailed route (8976912, in a
  copy of this build): the detailed route stopped with DRT-1231, a pin without an
  access point, and the change was reverted (d0c7794).
* r11's final database through three more ECO rounds with the sizing-only repair (four
  threads, a copy of r11's build): round 1 estimate +0.006 ns, routed -0.155 ns; round 2
  estimate +0.108 ns, routed -0.018 ns. It was stopped in round 3.

Database after the first ECO round
----------------------------------

The first round wrote ``final.odb`` before its extraction, and the second round was
stopped in its detailed route (below). That database was streamed to GDS in a
separate folder (``make gds`` with ``VIEW_ODB`` set to a copy) and run through
``signoff run signoff/hog.toml -j 12`` and the project's checks. Because the ECO had not
ended, these are the figures of an intermediate database, not of a finished run.

Project checks on it:

* ``scripts/clock_report.tcl`` on the ECO's extraction: pass at both corners. Slow
  corner register skew 0.430 ns (3.248 to 3.678 ns, mean 3.448 ns), SRAM advances 0.373
  to 0.481 ns against the capture registers and 0.289 to 0.554 ns against the launching
  registers, clock-gate leads 0.476 to 1.367 ns, widest clock net 8 pins. Fast corner
  skew 0.261 ns, mean insertion 1.462 ns.
* ``scripts/rf_net_length.py``: fails, 1 of 6,582 read-port nets over 250 um
  (``net13727`` at 251.46 um, from 275.43 um before the ECO's split).
* ``scripts/scan_shift.sh`` on its netlist: pass on Verilator and Icarus, 16 chains,
  7,927 scan flip-flops, longest 497, 957 buffers on the links (209 s).
* ``scripts/stage_counts.py``: 61,971 placed cells, fill excluded, with 2,067 hold
  buffers and 930 buffers on scan links (routed database: 60,721, 1,352 and 474).

Sign-off of that database (``-j 12``, 2,072 s): SIGNOFF FAIL, 24 checks passed, among
them DRC, LVS, IR drop (0.097%, 1.17 mV), power (50.37 mW on the sustained workload,
typical corner), equivalence, the gate-level simulations and mutants.

::

    FAIL  antenna      net14739 on Metal4 at u_mem_w.u_sram/A_BIST_DIN[28] (ratio 421.91, at most 200.00)
    OPEN  electrical   slew: 6 pins over; worst u_mem_p1.u_sram/A_BIST_ADDR[2] 0.6788 ns (at most 0.5952)
                       capacitance: 2 pins over; worst place13120/X 320.6 fF (at most 300)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.41837 ns, u_normalizer.u_isqrt.root[13]$_SDFF_PP0_/Q
                       to u_normalizer.rf_write_data[3]$_DFF_P_/D; 3 of 17343 endpoints miss
    FAIL  clocks       slew/func/typ_1p20V_25C: 316.27 ps (at most 150), u_input.config_registers$_DFFE_PN0P_/CLK;
                       43 of 7927 pins over
    FAIL  record       cell area, power, setup slack and wire length differ from runs/signoff.csv (run r10)

Hold was met at every corner (worst +0.070 ns, fast corner), and the mean clock arrival
at the registers in ``func`` mode was 3.284 ns slow and 1.392 ns fast. The ``record``
check compares with ``runs/signoff.csv``, which still holds run r10, because this run
was not recorded. The lock check had nothing to compare in that folder.

The clock-slew miss is a leaf net of the input stage's configuration clock with
registers on both sides of the middle row (``clknet_2_0_0_u_input.config_clk``, 0.30 pF
of wire round W, 0.408 ns at the slow corner). The tree's slew sizing works on Steiner
estimates, which cross the macro, and the ECO no longer splits clock nets as run r10's
did.

Open after this run
-------------------

* The ECO's setup repair cannot buffer, and a resized cell's net falls back to a
  straight estimate. Buffering at the driver of a long extracted net on a failing path,
  and keeping the extraction for nets whose route does not change, are the next
  changes.
* Clock leaf nets must not span the middle row: the tree's clusters are to be split by
  band, or the ECO must split clock nets whose pins are over 0.18 ns at the slow corner.
* The read-port split in the ECO must run again on each round's own database.
* The single-threaded guide-tile iteration of the ECO's detailed route took 64 min in
  round 1, and round 2 was stopped after 58 min in it, with 91 violations left after
  the second iteration. No database of round 2 exists.
