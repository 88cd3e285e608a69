r24: one make signoff on the repaired input stage and memory-test port
======================================================================

Run r24 is the release run of release 1.3. A fresh clone of commit a14170c with an
empty ``build/`` ran ``make signoff NUM_CORES=11`` once, from synthesis through the
closing ECO, the views, the project checks and sign-off, without a stop and without a
change of commit. It ran from 11:44 to 13:48 UTC (2 h 4 min). ``make signoff`` reported
``12 passed, 0 failed`` and ``SIGNOFF PASS hog: 28 passed``. The clone was then moved to
commit e7bece0, which changes the bench, the vectors, the documents, ``runs/`` and the
pending rows and no stage's inputs, and ``signoff run signoff/hog.toml --release -j 11``
ran on the same build folder (below).

Commit a14170c changes the RTL of release 1.2 (run r23, 99ea66e) in two places. The
input stage raises ``pix_tready`` between packets only when a first beat taken on the
next edge is decoded on the edge after it, so a reset no longer loses a packet whose
beats were all taken; ``bist_dout`` gets the asynchronous reset of the other outputs.
The flow is that of run r23. The netlist differs, so the stages give other figures from
synthesis on; no stage was compared with run r23's.

.. image:: r24_final.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), 11 threads
     - Result
   * - Synthesis, floorplan, scan, grid
     - 66, 7, 2, 4
     - 97,178 cells after synthesis (47,078 as the size check counts them); starting
       utilization 56.3%
   * - Global placement and placement repair
     - 342 and 77
     - 16 scan chains of 495 to 497 flip-flops (7,928 in all)
   * - Clock tree
     - 443
     - 22 wide leaf nets cut by a copy of the driver and 2 by a level of buf_8, 5 leaf
       drivers moved; registers 2.401 to 2.859 ns after the tree (skew 0.458 ns) and 2.479
       to 2.859 ns (0.380 ns) with 136 leaf nets one buffer later; setup +0.070 ns and
       fast-corner hold +0.046 ns after repair; 725 hold buffers
   * - Global route and reroute
     - 471 and 95
     - 0 overflow, 5,515,408 um after the reroute; setup +0.087 ns and fast-corner hold
       +0.018 ns after repair and antenna repair
   * - Detailed route and extraction
     - 1,339 and 38
     - 0 violations, 4,357,819 um
   * - ECO
     - 2,773
     - three rounds (below); run r23: three rounds in 6,128 s
   * - Views, view check, project checks
     - 130 (views), 62 (view check), 101 (the two bad-input checks), 171 (the other
       project checks)
     - every check passes
   * - Sign-off
     - 1,331
     - ``SIGNOFF PASS hog: 28 passed``

ECO rounds
----------

The routed extraction read setup -0.183 ns at the slow corner and fast-corner hold
-0.012 ns, 46 pins over a slew or capacitance limit at the slow corner, and the
registers at 2.274 to 3.173 ns (skew 0.899 ns). Eight register clock pins were over
0.16 ns at the slow corner, up to 0.205 ns, all on ``clock_branch_p0_p1_leaf_0_net``,
and the ECO put 4 buf_8 beside them. That net is the first of the two leaves of the
P0/P1 branch: ``flow/branches.tcl`` groups the branch's 12 ungated registers into leaves
of eight in order of x, and this leaf took 8 registers of ``u_partial_sums`` from x
1,203 to 1,736 um (741 um in x plus y on the tree database), the other leaf 4 within
32 um (``clock-slew-leaves`` in ``signoff/pending``; run r23 needed no such buffer). The
balance then gave 42 clock buffers for a skew of 0.445 ns on estimates and fed W's clock
buffer from a net of its own branch 57 um away.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, estimate and routed (ns)
     - Fast-corner hold, estimate and routed (ns)
     - Routed slack against the estimate (ps)
     - Cells changed, nets routed again
   * - 1
     - +0.217, +0.080
     - +0.100, +0.033
     - 137 below in setup, 67 below in hold
     - 954, 1,854 (1 read-port net split, 16 long-wire drivers buffered)
   * - 2
     - +0.146, +0.147
     - +0.100, +0.078
     - 1 above in setup, 22 below in hold
     - 97, 191 (8 clock buffers before it)
   * - 3
     - +0.237, +0.235
     - +0.100, +0.100
     - 2 below in setup, 0 in hold
     - 19, 37 (4 clock buffers before it)

After the first and second rounds' routes the register skew was 0.544 and 0.536 ns
(2.723 to 3.266 ns and 2.852 to 3.388 ns), over the ECO's 0.47 ns, against 0.445 and
0.443 ns on the estimates, and each time another round followed. The ECO tests its
conditions in order and logs none after the first that holds, so whether an SRAM
advance was also outside its band then is not in the log. Setup, hold, the limit report
and the read-port nets were met after round 1. The ECO's last lines on the final
extraction::

    Routed, round 3, corner slow: setup WNS 0.235 ns, TNS 0.000 ns, hold WNS 0.111 ns, TNS 0.000 ns
    Routed, round 3, corner fast: setup WNS 2.916 ns, TNS 0.000 ns, hold WNS 0.100 ns, TNS 0.000 ns
    ECO, corner slow: setup -0.002 ns and hold -0.002 ns against the repair's estimate
    ECO, corner fast: setup -0.000 ns and hold -0.000 ns against the repair's estimate
    ECO, corner slow: 0 pins over a slew or capacitance limit (0 slew, 0 capacitance), 0 over a fanout limit
    ECO, corner fast: 0 pins over a slew or capacitance limit (0 slew, 0 capacitance), 0 over a fanout limit

Rounds 2 and 3 came within 50 ps of their estimates; round 1 did not, in setup or in
fast-corner hold (``eco-estimate``). The ECO took 46 minutes in three rounds.

Read-port nets
--------------

``make check-rf-nets`` on the final database::

    rf_net_length: PASS, 6575 read-port nets, longest 215.06 um, 0 over the limit of 250 um

The ECO does not measure the read-port nets after its third round; this check on the
final database does.

Clock
-----

``make clock-report`` on the views' extraction, slow corner::

    sink       count    min ns   mean ns    max ns   skew ns  early ns
    register    7928     2.950     3.158     3.397     0.448     2.669
    gate         187     1.932     2.564     2.800     0.868     1.748
    sram           7     2.504     2.615     2.728     0.224     2.265
    macro                       clock ns   capture   advance
    u_mem_h0.u_sram                2.593     3.060     0.468
    u_mem_h1.u_sram                2.504     2.967     0.463
    u_mem_l0.u_sram                2.596     3.025     0.430
    u_mem_l1.u_sram                2.728     3.201     0.473
    u_mem_p0.u_sram                2.619     3.121     0.501
    u_mem_p1.u_sram                2.605     3.084     0.479
    u_mem_w.u_sram                 2.660     3.070     0.411
    macro                       clock ns launching   mean ns   advance  to first
    u_mem_h0.u_sram                2.593       227     3.082     0.490     0.397
    u_mem_h1.u_sram                2.504       225     3.080     0.577     0.485
    u_mem_l0.u_sram                2.596       121     3.117     0.522     0.468
    u_mem_l1.u_sram                2.728       121     3.118     0.390     0.336
    u_mem_p0.u_sram                2.619       209     3.104     0.485     0.444
    u_mem_p1.u_sram                2.605       209     3.104     0.499     0.459
    u_mem_w.u_sram                 2.660       226     3.111     0.451     0.353
    macro                      branch                    clock ns registers     below   foreign
    u_mem_h0.u_sram            clock_branch_h0_h1           1.932       149       275         0
    u_mem_h1.u_sram            clock_branch_h0_h1           1.932       147       275         0
    u_mem_l0.u_sram            clock_branch_l0              2.258        75        75         0
    u_mem_l1.u_sram            clock_branch_l1              2.261        75        84         0
    u_mem_p0.u_sram            clock_pad_2019087            2.037       131       252         0
    u_mem_p1.u_sram            clock_pad_2019087            2.037       131       252         0
    u_mem_w.u_sram             clock_pad_5019781            1.921       148       148         0
    Clock gates 187, lead min 0.473 ns, mean 0.606 ns, max 1.138 ns
    clock_report slow: PASS, 0 failures

At the fast corner the skew is 0.344 ns (reported only), the registers arrive at 1.251
to 1.595 ns, and the report passes. Sign-off's mean clock arrival at the port registers
is 3.008 ns at the slow corner (run r23: 2.993 ns), 1.924 ns at the typical and 1.320 ns
at the fast corner. The clock report's mean over every register, with the 5% derate,
is 3.158 ns. Sign-off's clock slew is 94.203 ps at worst, with no pin over, after the
ECO's 4 slew buffers.

Cells
-----

``make stage-counts`` on the final database (cells and area in um2)::

    kind                      floorplan             placed                cts             groute             routed              final
      on clock nets           0       0          0       0       2601  111560       2601  111560       2601  111560       2659  112928
      hold repair             0       0          0       0        725   11899       1359   22252       1359   22252       1966   32164
      on scan links           -                 72     802        100    1259        439    6784        439    6784        875   13915
    placed cells          48022  768498      55409  952600      59141 1079630      60169 1093561      60196 1093708      61338 1111714

Against run r23 the final database has 97 fewer placed cells (61,338 against 61,435):
100 fewer on clock nets, 36 fewer hold-repair cells and 178 fewer on scan links.

Project checks and sign-off
---------------------------

``make signoff``::

    PASS  flow (5665 s)
    PASS  views (130 s)
    PASS  views-check (62 s)
    PASS  views-check-bad-input (81 s)
    PASS  gds-check-bad-input (20 s)
    PASS  power-sources (1 s)
    PASS  stage-counts (23 s)
    PASS  crossing-nets (5 s)
    PASS  clock-report (48 s)
    PASS  rf-net-length (6 s)
    PASS  scan-shift (88 s)
    PASS  signoff (1331 s)
    12 passed, 0 failed

``make scan-shift``: ``SCAN SHIFT PASS: 16 chains, 7928 scan flip-flops, longest 497,
900 buffers and 0 inverters on the links, simulated on verilator icarus``.

The pin tables that ``scripts/pin_table.py`` writes from run r24's abstract are
identical to ``doc/pins.rst``. The abstract's MD5 sum is
0168265f4849d1a2fa454605ad71a880; run r23's abstract is no longer on the machine, so
the two files were not compared byte for byte.

Sign-off (``build/signoff/hog/report.json``)::

    SIGNOFF PASS hog: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    setup/func/slow_1p08V_125C   0.23497 ns, u_normalizer.u_isqrt.root[16] to u_normalizer.rf_write_data[31]
    hold/func/slow_1p08V_125C    0.1112 ns, u_partial_sums.slot_valid[3] to u_partial_sums.partial_enable[1]
    hold/func/fast_1p32V_m40C    0.10008 ns, u_record_fifo.gen_entry[5].stored[32] to u_partial_sums.record_count[15]/SCD
    slew/func/typ_1p20V_25C      94.203 ps (at most 150), u_mem_p0.read_issued/CLK; 0 of 7928 pins over
    port_skew/func/slow          0.17819 ns (at most 0.5), mean 3.008; 0 of 504 port registers over
    drop/VSS                     0.12825 % (at most 3), 1.54 mV
    drop/VDD                     0.10267 % (at most 3), 1.23 mV
    total                        53.79 mW on the run test=workload, mode func, corner typ_1p20V_25C
    deck                         ran 590 KLayout rules
    top/hog_engine               compared 363299 instances, 61514 nets and 449 ports
    nets                         0 nets break an antenna rule
    capacitance/func/slow        0 pins over; worst place12002/X 293.6 fF (at most 300)
    cells                        47078 cells (at most 68100), buffers and ties aside; 45400 planned
    mutants                      100 % (at least 85), 30 of 30 caught; control 18 of 20
    lines                        99.368 % (at least 90), 1258 of 1266 covered
    gatesim                      22 of 22 items passed

The figures that ``--record`` wrote to ``runs/signoff.csv``: setup +0.23497 ns, hold
+0.100084 ns, 53.7856 mW, cell area 1.11171e6 um2, wire 4.39299e6 um, 97,178 cells after
synthesis, 238.24 clocks per block position. This sign-off ran the bench of a14170c
(eleven runs); the release run below ran the twelve runs of e7bece0.

Worst setup path at the slow corner in ``func`` (sign-off, +0.235 ns): the square-root
unit's root register to the register-file write data, through the buffers that carry
the write data across the middle macro row (as in runs r14 to r19; in run r23 a column's
carry chain was the worst)::

                    0.0333    0.0012    3.2101 ^ u_normalizer.u_isqrt.root[16]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
     8   45.7093    0.2475    0.5064    3.7165 v u_normalizer.u_isqrt.root[16]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
     (29 cells)
     1   85.1485    0.2301    0.3405   10.0284 v place11264/X (sg13g2_buf_2)
     1  127.0473    0.1813    0.3414   10.3698 v crossing_buffer_2516875/X (sg13g2_buf_4)
                    0.1926    0.0370   10.4068 v u_normalizer.rf_write_data[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                    0.0446    0.0018   11.1978 ^ u_normalizer.rf_write_data[31]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.2500   10.9478   clock uncertainty
                              0.0856   11.0335   clock reconvergence pessimism
                             -0.3917   10.6418   library setup time
                                        0.2350   slack (MET)

Power is 53.79 mW, of which 19.93 mW is the clock (run r23: 55.01 and 21.28 mW). The
worst static IR drop is 0.128% on VSS.

SRAM read paths at the slow corner (OpenSTA on the final database with the views' slow
SPEF, the worst path from each macro's read data; the script was run from a scratch
folder and is not in the project): H0 1.510 ns, H1 1.522 ns, L0 1.553 ns, L1 1.572 ns,
P0 1.550 ns, P1 1.530 ns, W 1.457 ns.

Release run
-----------

After ``make signoff`` ended, the clone was moved from a14170c to e7bece0, which changes
the bench (the ``resetkeep`` run, the check on first beats and the judged reset window),
the vectors, ``design.json``'s list of runs, the documents, ``runs/`` and the pending
rows, and no stage's inputs (``git diff a14170c e7bece0`` touches nothing under
``rtl/``, ``flow/``, ``constraints/``, ``scripts/`` or the Makefile).
``signoff run signoff/hog.toml --release -j 11 --out build/signoff_release`` then ran on
the same build folder from 13:53 to 14:15 UTC::

    PASS  bench        15 of 15 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  gatesim      24 of 24 items passed, 1098 s
    PASS  mutants      2 of 2 items passed, 1148 s
    PASS  rtl          7 of 7 items passed, 1308 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hog: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its bench ran the twelve runs of e7bece0, ``resetkeep`` among them, and its gate-level
runs passed all twelve on the synthesized and the final netlist. The twelve runs cover
99.842% of the RTL's lines (1,264 of 1,266) and 99.575% of its branches (469 of 471).
The mutant check caught 30 of 30 in its main draw (2 more proved equivalent, 1 set aside)
and 18 of 20 in its control draw. Its ``rtl`` check proved 197 of 197 outputs, 8,076 of
8,239 registers' next states and every clock, reset and macro input equal to the RTL,
with ``scan_en`` at 0 and the 16 scan outputs left out. 163 of 26,152 compare points
(bits of the columns' products) rest on 64 random runs of 20,000 cycles, with 0
differences, and 99 registers behind ``[[retimed]]`` never changed in those runs. Its
``record`` check found the figures equal to ``runs/signoff.csv``. The ``lock`` check had
no locked limits to read in the clone; ``signoff run signoff/hog.toml --only lock`` in
the project's checkout passes.

``make ci`` in a clone of e7bece0 with an empty build folder and an empty ``HOME``
ended in ``20 passed, 0 failed``.

Workload and frame
------------------

The bench's ``+test=workload`` in sign-off gives 238.24 clocks per block position at
four columns, as in release 1.2. ``make frame`` at commit eb9a338 (the RTL of a14170c
and the bench of release 1.3), outside this run, gave ``FIGURE frame_cycles 3624914``
and ``FIGURE frame_ms 30.85`` with ``BENCH PASS``: 13 clocks more than the 3,624,901 of
run r15, on the RTL of releases 1.0 to 1.2. The RTL changed since only in a14170c, whose
input stage takes a packet's first beat one to two clocks later than before.

Not run or not judged
---------------------

* The ECO's round-by-round databases are not kept, because each round overwrites
  ``final.odb``. Its figures come from ``build/flow/logs/eco.log`` and its reports.
* No stage of run r24 was compared with run r23's; the netlist differs from synthesis
  on.
* The SRAM read-path figures come from a scratch script, not a project check.
