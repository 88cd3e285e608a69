r16: one make signoff from an empty build folder, SRAM advance against both register sets
=======================================================================================

Run r16 is the release run. A fresh clone of commit 8e3e5d5 with an empty ``build/``
ran ``make signoff NUM_CORES=11`` once, from synthesis through the closing ECO, the
views, the project checks and sign-off, without a stop and without a change of commit.
It took 3 h 11 min (20:32 to 23:44 UTC), and ``make signoff`` reported
``12 passed, 0 failed``. Commit 8e3e5d5 differs from run r15's flow only in the closing ECO
(``flow/clock_balance.tcl``, ``flow/eco.tcl``) and in a comment of
``flow/floorplan.tcl``. Up to the routed extraction the run repeats runs r12 and r15
exactly at 11 threads: the same 4,430,257 um of wire, setup -1.142 ns and 54 pins over a
slew or capacitance limit before the ECO.

.. image:: r16_final.png

What changed against run r15
----------------------------

In run r15 every macro's clock led its capture registers by 0.396 to 0.529 ns, but L1's
led its launching registers by only 0.283 ns. The ECO had put four buffers in front of
L1's capture gate, so L1's capture registers ended 0.246 ns after its launching
registers. No single clock could then lead both sets by 0.3 to 0.6 ns.

A branch of the tree for each macro, which the plan asks for, cannot hold the launching
registers. ``scripts/launching_registers.tcl``, the script of ``make launch-report``, run with
``make tcl`` on this run's final database, finds the registers whose outputs reach a
macro's signal inputs::

    u_mem_h0.u_sram     227 launching registers: u_bist 142, u_cell_accumulator 75, u_normalizer 10
    u_mem_h1.u_sram     225 launching registers: u_bist 142, u_cell_accumulator 73, u_normalizer 10
    u_mem_l0.u_sram     121 launching registers: u_bist 78, u_rescaler 43
    u_mem_l1.u_sram     121 launching registers: u_bist 78, u_gradient 43
    u_mem_p0.u_sram     209 launching registers: u_bist 142, u_partial_sums 67
    u_mem_p1.u_sram     209 launching registers: u_bist 142, u_partial_sums 67
    u_mem_w.u_sram      226 launching registers: u_bist 142, u_input 74, u_scheduler 10
    registers launching into 1 macro(s): 417
    registers launching into 2 macro(s): 31
    registers launching into 5 macro(s): 64
    registers launching into 7 macro(s): 77

The memory test's registers launch into five or all seven macros, and the H and P pairs
share 31 functional launching registers. A branch for one macro would have to carry
registers of the others.

The ECO now holds the advance against both sets by measurement (``flow/clock_balance.tcl``,
``restore_sram_advance``). In each round, a macro whose advance over its capture
registers or over the mean of its launching registers lies outside 0.34 to 0.58 ns is
handled in three steps:

1. If its capture registers arrive more than 0.24 ns ahead of its launching registers,
   buf_8 cells go in front of its capture gate until they arrive with them.
2. Its clock buffer is fed from the nearest ungated tree net within 300 um whose arrival
   puts the clock inside the band against both sets. Each candidate is connected and
   measured, and the next is tried when the measurement misses.
3. Only when no net serves, the capture-only restore of run r15 applies.

The two nets between which a clock buffer moved are rerouted with the round's changed
nets. A trial of this step on run r15's final database, with L1's four capture-gate
buffers taken out, put three buffers back and fed L1's clock buffer from
``delaynet_116_clk`` (0.513 and 0.476 ns on estimates). That trial was run with
``make tcl`` and is not part of the flow.

In this run the first round fed two clock buffers from other nets, and no macro needed
capture-gate buffers::

    Clock balance: u_mem_l1 clock buffer fed from delaynet_116_clk at 66 um, clock 2.886 ns,
      0.561 ns ahead of its capture and 0.476 ns of its launching registers
    Clock balance: u_mem_p1 clock buffer fed from delaynet_67_clk at 46 um, clock 2.986 ns,
      0.480 ns ahead of its capture and 0.437 ns of its launching registers

On the final extraction every advance lies in the band against both sets (below).

Stages and rounds
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
     - Result
   * - Synthesis
     - 11
     - 112
     - as run r15
   * - Floorplan, scan, grid
     - 11
     - 19
     - core 2,111.52 x 1,508.22 um, utilization 56.2%
   * - Global placement
     - 11
     - 509
     - as run r15
   * - Placement repair
     - 11
     - 115
     - as run r15
   * - Clock tree
     - 11
     - 276
     - register skew 0.568 ns, 0.463 ns with 327 leaf delay buffers (estimates); setup
       -0.045 ns after repair, as run r15
   * - Global route and reroute
     - 11
     - 401 and 157
     - as run r15
   * - Detailed route
     - 11
     - 2,154
     - 4,430,257 um, as run r15
   * - Extraction
     - 11
     - 69
     - setup -1.142 ns, hold +0.061 / -0.046 ns; 54 pins over a slew or capacitance
       limit at the slow corner, as run r15
   * - ECO round 1
     - 11
     -
     - 20 clock-pin buffers, 11 skew buffers (0.647 to 0.439 ns on estimates), L1's and
       P1's clock buffers fed from other nets, 6 read-port splits, 35 long-wire drivers,
       1,135 cells changed; estimate +0.133 ns, routed +0.041 ns, hold +0.006 ns fast;
       register skew 0.758 ns, 1 capacitance pin and 1 antenna net on its extraction
   * - ECO round 2
     - 11
     - 4,872 for the two rounds
     - 1 antenna buffer, 26 skew buffers (0.424 ns on estimates), 1 read-port split, 3
       long-wire drivers, 246 cells changed; estimate +0.155 ns, routed +0.094 ns, hold
       +0.256 / +0.076 ns; no pin over a slew or capacitance limit, no antenna net
   * - Views, views check and their bad-input tests
     - 11
     - 212, 102, 127 and 30
     - every view read back (``build/views/views_check.rpt``)
   * - Project checks
     - 11
     - 318
     - all pass (below)
   * - Sign-off
     - 11
     - 1,982
     - SIGNOFF PASS, 28 checks passed

The routed setup slack of each round came 92 and 61 ps below its own estimate at the
slow corner, against the specification's 50 ps (``eco-estimate`` in
``signoff/pending``). Hold at the fast corner came 94 and 24 ps below the estimate of
+0.100 ns. Run r15's rounds were 37, 114 and 25 ps below in setup and 78, 82 and 16 ps
in hold. Round 1 here starts from the same database
as run r15's round 1 and differs in the two clock buffers' new feeds and in what repair
did after them (1,135 cells changed against 1,171). Its gap grew from 37 to 92 ps, and
where the extra 55 ps come from has not been traced. The ECO took 81 minutes, against 89 in run
r15. Its second round was started by the first round's register skew (0.758 ns), one
capacitance pin and one antenna net, and left nothing for a third.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/hog.toml -j 11 --record`` last, which wrote
``runs/signoff.csv``::

    SIGNOFF PASS hog: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: cell_area_um2=1.10895e+06 wire_length_um=4.46621e+06 power_mw=50.6486 period_ns=8.51
      setup_slack_ns=0.094444 hold_slack_ns=0.076396 timed_endpoints=36597 ...

Lines of its report (``build/signoff/hog/report.json``):

::

    slack     setup/func/slow_1p08V_125C   0.094444 ns, u_normalizer.u_isqrt.root[14] to u_normalizer.rf_write_data[8]
    slack     hold/func/slow_1p08V_125C    0.25605 ns, u_bist.sram_bist_mask[21] to u_mem_p1.u_sram/A_BIST_BM[21]
    slack     hold/func/fast_1p32V_m40C    0.076396 ns, u_bist.sram_bist_data[38] to u_mem_p0.u_sram/A_BIST_DIN[38]
    clocks    slew/func/typ_1p20V_25C      98.514 ps (at most 150), u_register_file.quad_select[27]/CLK; 0 of 7927 pins over
    clocks    port_skew/func/slow          0.21592 ns (at most 0.5), mean arrival 3.576 ns; 0 of 503 port registers over
    clocks    port_skew/shift/slow         0.23254 ns (at most 1.2), mean arrival 3.576 ns; 0 of 1058 port registers over
    ir        drop/VSS                     0.10383 % (at most 3), 1.25 mV; drop/VDD 0.081083 %, 0.973 mV
    power     total                        50.65 mW on test=workload, func, typ_1p20V_25C
    drc       deck                         590 KLayout rules (extra rules off, over 10,000 cells; density not checked)
    lvs       top/hog_engine               364972 instances, 62352 nets and 449 ports; 0 opens, 0 shorts
    antenna   nets                         0 nets break an antenna rule
    size      cells                        47083 cells (at most 68100), buffers and ties aside
    mutants   all 30 of 30 caught; control 17 of 20 (the three survivors of runs r14 and r15, doc/verification.rst)
    gatesim   22 of 22 items passed (synthesized and final netlists)

Worst setup path at the slow corner (the ECO's last report and sign-off, +0.094 ns): the
square-root unit to the register-file write data, as in runs r14 and r15, through a
placement buffer and the crossing buffer at the east gap::

     1    0.081    0.224    0.437   10.888 v place11039/X (sg13g2_buf_2)
     1    0.067    0.113    0.285   11.173 v crossing_buffer_4416612/X (sg13g2_buf_4)
                   0.114    0.012   11.185 v u_normalizer.rf_write_data[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                   0.043    0.001   11.801 ^ u_normalizer.rf_write_data[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                     0.094   slack (MET)

Worst hold path at the slow corner (the same in both): ``u_bist.sram_bist_mask[21]`` to
P1's memory-test mask input::

                   0.302    0.058    4.920 ^ u_mem_p1.u_sram/A_BIST_BM[21] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                            0.799    4.664   library hold time
                                     0.256   slack (MET)

At the fast corner the worst hold path is ``u_bist.sram_bist_data[38]`` to
``u_mem_p0.u_sram`` (``A_BIST_DIN``), +0.076 ns in sign-off.

The clone was then moved to commit 4faa4dc (the first version of this record,
``runs/signoff.csv``, the pending rows, the launch report and documents, with no stage
input changed), and ``signoff run signoff/hog.toml --release -j 11 --out
build/signoff_release`` ran on the same build folder in 34 minutes::

    SIGNOFF PASS hog: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    rtl       ports         the same port bits as the RTL
    rtl       outputs       197 of 197 outputs proved equal to the RTL
    rtl       registers     8078 of 8238 registers' next states proved equal to the RTL
    rtl       random        0 differences from the RTL in 64 random runs of 20000 cycles
    record    18 of 18 items passed
    note: not a full proof: 160 of 26149 compare points rest on 20000 random cycles
    note: the kit's extra rules were not run: this is a release of over 10,000 cells

The 160 compare points are bits of the columns' products, and 99 registers behind
``[[retimed]]`` never changed in the random runs. The lock check had no locked limits
in the clone (N/A). ``signoff run signoff/hog.toml --only lock`` in the project's
checkout at that commit passed (2 of 2 items).

The project checks on the same database
---------------------------------------

``make signoff`` ran every project check after the flow and the views::

    PASS  views-check, views-check-bad-input, gds-check-bad-input, power-sources
    PASS  clock-report, slow corner
          register    7927     3.573     3.755     4.012     0.439     3.232
          Register skew 0.439 ns, at most 0.5 ns
          Clock gates 187, lead min 0.476 ns, mean 0.695 ns, max 1.538 ns
    PASS  clock-report, fast corner (register skew 0.249 ns, reported only)
    PASS  rf-net-length: 6586 read-port nets, longest 229.39 um, 0 over the limit of 250 um
    PASS  scan-shift: 16 chains, 7927 scan flip-flops, longest 497, 1087 buffers and 0
          inverters on the links, simulated on verilator icarus
    PASS  stage-counts: 62,190 placed cells; 2,241 hold-repair cells, 1,060 on scan links,
          3,292 on clock nets, 458 antenna diodes
    PASS  crossing-nets: 18 nets between L0 and L1, 300 through the channel, 210 through the
          east gap (groute database, as run r15)

SRAM advance at the slow corner on the final extraction, against the capture registers
and against the mean of the registers that launch into each macro:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock (ns)
     - Capture (ns)
     - Advance (ns)
     - Launching, mean (ns)
     - Advance (ns)
     - To the earliest (ns)
   * - H0
     - 3.277
     - 3.675
     - 0.398
     - 3.708
     - 0.431
     - 0.361
   * - H1
     - 3.163
     - 3.646
     - 0.483
     - 3.699
     - 0.535
     - 0.474
   * - L0
     - 3.242
     - 3.682
     - 0.440
     - 3.709
     - 0.467
     - 0.395
   * - L1
     - 3.208
     - 3.649
     - 0.441
     - 3.681
     - 0.473
     - 0.430
   * - P0
     - 3.288
     - 3.771
     - 0.482
     - 3.709
     - 0.420
     - 0.349
   * - P1
     - 3.242
     - 3.725
     - 0.482
     - 3.707
     - 0.465
     - 0.395
   * - W
     - 3.287
     - 3.689
     - 0.402
     - 3.671
     - 0.384
     - 0.294

Every advance lies in 0.3 to 0.6 ns against both sets. Against its earliest launching
register W leads by 0.294 ns; the clock report gives that column for information and
judges the capture registers only, as the specification does. At the fast corner the
advances are 0.156 to 0.199 ns against the capture registers and 0.156 to 0.218 ns
against the launching registers (reported only).

Cell counts
-----------

By ``scripts/stage_counts.py`` run r10 had 2,056 hold-repair cells and 974 cells on scan
links (its ECO log counted 823 + 190 hold buffers and its scan-shift check 1,004 link
buffers). Run r16 has 2,241 hold-repair cells (1,131 from the clock-tree stage, 221 from global route and 889
from the ECO) and 1,060 cells on scan links, by ``scripts/stage_counts.py``, against
2,346 and 1,128 in run r15. The scan-shift check, which traces the chains itself, counts
1,087 buffers on the links (run r15: 1,155). Why its count differs from the stage count
has not been traced.

Not run or not judged
---------------------

* ``make frame`` was not run again. The RTL has not changed since run r15's full-frame
  run on the RTL of commit 1b7fc99 (30.85 ms).
* The clock report judges the advance over the capture registers only. The advance over
  the launching registers is reported, and the ECO starts no further round for it.
* The trial of the clock-buffer feed on run r15's final database ran on estimates only.
* The comment above the skew balance in ``flow/eco.tcl`` still says that the SRAM clocks
  follow their capture registers. It is a stage input, so it is left as it is until the
  next rebuild.

Class records
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before (run r10)
     - Run r16
     - Record
   * - 1. Capacitance
     - 13 SRAM read-data pins up to 116.4 fF, 7 buffers up to 337.8 fF
     - 0 pins over at every corner
     - ``r11_capture_registers.rst``, ``r13_eco_limits_and_long_wires.rst``
   * - 2. Slew
     - 40 pins up to 3.33 ns
     - 0 pins over at every corner
     - ``r11_memory_test_crossing.rst``, ``r13_eco_limits_and_long_wires.rst``
   * - 3. Flow against sign-off
     - ECO reported 0, sign-off 60
     - both list none
     - ``r13_eco_limits_and_long_wires.rst``
   * - 4. Clock tree
     - skew 1.34 ns, W advance 0.637 ns
     - skew 0.439 ns; every advance 0.398 to 0.483 ns against the capture registers and
       0.384 to 0.535 ns against the launching registers; no common branch
     - ``r11_clock_tree.rst``, ``r14_release_run.rst``, ``r15_release_run.rst``, this
       record
   * - 5. Read-port nets
     - 8 of 6,484 over 250 um, longest 300.28 um
     - 0 over, longest 229.39 um
     - ``r11_register_file_region.rst``, ``r12_closure_run.rst``
   * - 6. Convergence
     - full reroute in the ECO
     - two incremental rounds; routed slack within 92 and 61 ps of the estimate
     - ``r11_incremental_eco.rst``, ``r13_eco_limits_and_long_wires.rst``,
       ``r15_release_run.rst``, this record
   * - 7. Size
     - 60,736 placed cells
     - 62,190 placed cells, against about 60,000
     - ``r11_size.rst``
   * - 8. Test mode
     - not settled
     - settled from sign-off's gate-level logs
     - ``r11_test_mode.rst``
