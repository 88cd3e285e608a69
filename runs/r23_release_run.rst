r23: one make signoff with the faster tree and a third ECO round for a read-port net
====================================================================================

Run r23 is the release run of release 1.2. A fresh clone of commit 99ea66e with an
empty ``build/`` ran ``make signoff NUM_CORES=11`` once, from synthesis through the
closing ECO, the views, the project checks and sign-off, without a stop and without a
change of commit. It ran from 21:58 to 01:53 UTC (3 h 55 min). ``make signoff`` reported
``12 passed, 0 failed`` and ``SIGNOFF PASS hog: 28 passed``. The clone was then moved to
commit 48a73bd, which changes only ``runs/signoff.csv`` and the pending rows, and
``signoff run signoff/hog.toml --release -j 11`` ran on the same build folder (below).

The flow of 99ea66e is run r21's (``runs/r21_faster_tree.rst``) with one change
(761c403): the ECO measures the read-port nets after a round's route, and a net over
250 um calls for another round. Every stage up to the routed extraction gave what run
r21 gave: the three corners' SPEF files of the routed extraction are run r21's byte for
byte (date line aside), and the ECO's first two rounds repeat run r21's figures. After
round 2, net13727 was again 319.60 um, and the ECO ran a third round that split it and
one other net. The longest read-port net on the final database is 233.18 um.

.. image:: r23_final.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), 11 threads
     - Result
   * - Synthesis, floorplan, scan, grid
     - 118, 11, 3, 6
     - as run r21
   * - Global placement and placement repair
     - 489 and 116
     - as run r21
   * - Clock tree
     - 695
     - as run r21: 23 wide leaf nets cut and 4 leaf drivers moved; registers 2.460 to
       2.874 ns after the tree, 2.495 to 2.874 ns (skew 0.379 ns) after 32 pads; setup
       +0.090 ns and fast-corner hold +0.050 ns after repair; 741 hold buffers
   * - Global route and reroute
     - 321 and 146
     - 0 overflow, 5,586,408 um; setup -0.227 ns and fast-corner hold -0.115 ns after
       antenna repair (as run r21)
   * - Detailed route and extraction
     - 1,940 and 64
     - 0 violations, 4,422,660 um, 0 antenna nets; the extraction equals run r21's
   * - ECO
     - 6,128
     - three rounds (below); run r21: two rounds in 4,228 s
   * - Views, view check, project checks
     - 277 (views), 161 (view check), 226 (the two bad-input checks), 452 (the other
       project checks)
     - every check passes
   * - Sign-off
     - 2,911
     - ``SIGNOFF PASS hog: 28 passed``

ECO rounds
----------

The routed extraction read setup -0.378 ns at the slow corner and fast-corner hold
-0.063 ns, with the registers at 2.278 to 3.238 ns (skew 0.960 ns). No register clock pin
was over 0.16 ns at the slow corner, so the ECO added no clock-slew buffer. Its balance
gave 70 clock buffers for a skew of 0.475 ns on estimates and fed W's clock buffer from
a net of its own branch, as in run r21.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, estimate and routed (ns)
     - Fast-corner hold, estimate and routed (ns)
     - Routed slack against the estimate (ps)
     - Read-port nets split
   * - 1
     - +0.203, +0.237
     - +0.100, -0.030
     - 34 above in setup, 130 below in hold
     - 5
   * - 2
     - +0.216, +0.176
     - +0.100, +0.075
     - 40 below in setup, 25 below in hold
     - 2
   * - 3
     - +0.254, +0.253
     - +0.100, +0.095
     - 1 below in setup, 5 below in hold
     - 2

After round 2 every other condition of the ECO's loop was met (0 pins over a limit,
slack met, no antenna left, register skew 0.442 ns, every SRAM advance in the band), and
the read-port report after that round's route gave::

    length_um	net	driver
    319.60	net13727	place13727/X
    226.53	net13675	place13675/X
    221.87	net13912	place13912/X

so round 3 ran for the read-port net alone
(``build/flow/reports/rf_net_length_after_round2.txt``). It split net13727 and net13675 (both over 225 um),
added no clock buffer, changed 52 cells and routed 105 nets again. Its repair also
brought setup from +0.176 to +0.254 ns on estimates. The ECO's last lines on the final
extraction::

    Routed, round 3, corner slow: setup WNS 0.253 ns, TNS 0.000 ns, hold WNS 0.194 ns, TNS 0.000 ns
    Routed, round 3, corner fast: setup WNS 3.104 ns, TNS 0.000 ns, hold WNS 0.095 ns, TNS 0.000 ns
    ECO, corner slow: setup -0.001 ns and hold -0.002 ns against the repair's estimate
    ECO, corner fast: setup -0.000 ns and hold -0.005 ns against the repair's estimate
    ECO, corner slow: 0 pins over a slew or capacitance limit (0 slew, 0 capacitance), 0 over a fanout limit
    ECO, corner fast: 0 pins over a slew or capacitance limit (0 slew, 0 capacitance), 0 over a fanout limit

Rounds 2 and 3 came within 50 ps of their estimates; round 1 did not in fast-corner
hold, as in run r21 (``eco-estimate``). The ECO took 102 minutes in three rounds.

Read-port nets
--------------

``make check-rf-nets`` on the final database::

    rf_net_length: PASS, 6586 read-port nets, longest 233.18 um, 0 over the limit of 250 um

The longest three are net13675 (233.18 um), net13912 (221.87 um) and net13727
(220.16 um). The ECO does not measure the read-port nets after its third and last round;
this check on the final database does.

Clock
-----

``make clock-report`` on the views' extraction, slow corner::

    sink       count    min ns   mean ns    max ns   skew ns  early ns
    register    7927     2.936     3.142     3.378     0.442     2.656
    gate         187     2.027     2.530     2.838     0.812     1.834
    sram           7     2.564     2.594     2.629     0.065     2.320
    macro                       clock ns   capture   advance
    u_mem_h0.u_sram                2.578     3.058     0.481
    u_mem_h1.u_sram                2.564     3.054     0.491
    u_mem_l0.u_sram                2.601     3.035     0.433
    u_mem_l1.u_sram                2.571     3.029     0.458
    u_mem_p0.u_sram                2.628     3.139     0.512
    u_mem_p1.u_sram                2.629     3.097     0.468
    u_mem_w.u_sram                 2.585     3.023     0.438
    macro                       clock ns launching   mean ns   advance  to first
    u_mem_h0.u_sram                2.578       227     3.130     0.553     0.394
    u_mem_h1.u_sram                2.564       225     3.128     0.565     0.408
    u_mem_l0.u_sram                2.601       121     3.098     0.497     0.370
    u_mem_l1.u_sram                2.571       121     3.085     0.514     0.400
    u_mem_p0.u_sram                2.628       209     3.116     0.489     0.344
    u_mem_p1.u_sram                2.629       209     3.115     0.487     0.343
    u_mem_w.u_sram                 2.585       226     3.104     0.519     0.386
    macro                      branch                    clock ns registers     below   foreign
    u_mem_h0.u_sram            clock_branch_h0_h1           1.984       149       275         0
    u_mem_h1.u_sram            clock_branch_h0_h1           1.984       147       275         0
    u_mem_l0.u_sram            clock_branch_l0              2.251        75        75         0
    u_mem_l1.u_sram            clock_pad_4118484            2.186        75        84         0
    u_mem_p0.u_sram            clock_branch_p0_p1           2.077       131       252         0
    u_mem_p1.u_sram            clock_branch_p0_p1           2.077       131       252         0
    u_mem_w.u_sram             clock_branch_w               1.562       148       148         0
    Clock gates 187, lead min 0.475 ns, mean 0.627 ns, max 1.127 ns
    clock_report slow: PASS, 0 failures

At the fast corner the skew is 0.391 ns (reported only), the registers arrive at 1.240
to 1.630 ns, and the report passes. Sign-off's mean clock arrival at the port registers
is 2.993 ns at the slow corner (run r19, release 1.1: 3.889 ns), 1.907 ns at the typical
and 1.304 ns at the fast corner. The clock report's mean over every register, with the
5% derate, is 3.142 ns. Sign-off's clock slew is 90.403 ps at worst, with no pin over,
and the ECO added no slew buffer.

Cells
-----

``make stage-counts`` on the final database (cells and area in um2)::

    kind                      floorplan             placed                cts             groute             routed              final
      on clock nets           0       0          0       0       2675  116920       2675  116920       2675  116920       2759  118901
      hold repair             0       0          0       0        741   12204       1102   18099       1102   18099       2002   32795
      on scan links           -                 66     751        125    1716        425    6628        425    6628       1053   16879
    placed cells          48035  766254      55365  949813      59211 1083307      59964 1092842      59984 1092951      61435 1116217

Against run r19, release 1.1, the final database has 1,353 fewer placed cells (61,435
against 62,788): 967 fewer on clock nets, 439 fewer hold-repair cells and 156 fewer on
scan links. Round 3 added 54 cells to run r21's count, 47 of them hold-repair cells.

Project checks and sign-off
---------------------------

``make signoff``::

    PASS  flow (10047 s)
    PASS  views (277 s)
    PASS  views-check (161 s)
    PASS  views-check-bad-input (183 s)
    PASS  gds-check-bad-input (43 s)
    PASS  power-sources (2 s)
    PASS  stage-counts (54 s)
    PASS  crossing-nets (11 s)
    PASS  clock-report (135 s)
    PASS  rf-net-length (15 s)
    PASS  scan-shift (235 s)
    PASS  signoff (2911 s)
    12 passed, 0 failed

``make scan-shift``: ``SCAN SHIFT PASS: 16 chains, 7927 scan flip-flops, longest 497,
1080 buffers and 0 inverters on the links, simulated on verilator icarus``.

Sign-off (``build/signoff/hog/report.json``)::

    SIGNOFF PASS hog: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    setup/func/slow_1p08V_125C   0.25299 ns, gen_column[2].u_column.product[0] to gen_column[2].u_column.sum[16]
    hold/func/slow_1p08V_125C    0.19441 ns, u_input.cfg_w_data[62] to u_mem_w.u_sram/A_DIN[62]
    hold/func/fast_1p32V_m40C    0.095372 ns, u_rescaler.row_start_word[4] to u_rescaler.previous_word[4]
    slew/func/typ_1p20V_25C      90.403 ps (at most 150), u_register_file.quad_select[27]/CLK; 0 of 7927 pins over
    port_skew/func/slow          0.20012 ns (at most 0.5), mean 2.993; 0 of 503 port registers over
    drop/VDD                     0.13067 % (at most 3), 1.57 mV
    drop/VSS                     0.10775 % (at most 3), 1.29 mV
    total                        55.01 mW on the run test=workload, mode func, corner typ_1p20V_25C
    deck                         ran 590 KLayout rules
    top/hog_engine               compared 362032 instances, 61646 nets and 449 ports
    nets                         0 nets break an antenna rule
    capacitance/func/slow        0 pins over; worst place13118/X 291.2 fF (at most 300)
    cells                        47083 cells (at most 68100), buffers and ties aside; 45400 planned
    mutants                      100 % (at least 85), 30 of 30 caught
    lines                        99.363 % (at least 90), 1248 of 1256 covered
    gatesim                      22 of 22 items passed

The figures that ``--record`` wrote to ``runs/signoff.csv``: setup +0.25299 ns, hold
+0.095372 ns, 55.0137 mW, cell area 1.11622e6 um2, wire 4.46241e6 um, 97,166 cells after
synthesis, 238.24 clocks per block position.

Worst setup path at the slow corner in ``func`` (sign-off, +0.253 ns): a column's
product register through its accumulator's carry chain to its sum register::

                    0.0382    0.0040    3.1992 ^ gen_column[2].u_column.product[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     3   30.9872    0.2109    0.4559    3.6552 ^ gen_column[2].u_column.product[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     (3 cells)
     2   65.0509    0.8571    0.8147    5.0814 ^ _091524_/X (sg13g2_xor2_1)
     (20 cells of the carry chain)
     1    7.1736    0.1244    0.1208    8.8348 v _091804_/Y (sg13g2_a22oi_1)
     1  137.5130    1.7680    1.4176   10.2524 ^ _091806_/Y (sg13g2_xnor2_1)
                    1.7689    0.0349   10.2873 ^ gen_column[2].u_column.sum[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                    0.0359    0.0002   11.3110 ^ gen_column[2].u_column.sum[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.2500   11.0610   clock uncertainty
                              0.1385   11.1995   clock reconvergence pessimism
                             -0.6592   10.5403   library setup time
                                        0.2530   slack (MET)

The last xnor2_1 drives 137.5 fF of wire at a 1.77 ns slew, within the slew limit.

Worst hold path at the slow corner (sign-off, +0.194 ns): a weight register of
``u_input``, on W's branch, to W's data input, as in run r21::

                    0.0407    0.0011    2.7821 ^ u_input.cfg_w_data[62]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     2   19.6991    0.1494    0.3643    3.1463 ^ u_input.cfg_w_data[62]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2  215.9443    0.1741    0.2125    3.3589 ^ place13091/X (sg13g2_buf_8)
                    0.3433    0.0913    3.4502 ^ u_mem_w.u_sram/A_DIN[62] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                    0.0563    0.0005    2.5851 ^ u_mem_w.u_sram/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                              0.0500    2.6351   clock uncertainty
                             -0.1488    2.4863   clock reconvergence pessimism
                              0.7695    3.2558   library hold time
                                        0.1944   slack (MET)

Power is 55.01 mW, of which 21.28 mW is the clock (run r19: 53.86 mW). IR drop is
0.131% (VDD).

Release run
-----------

After ``make signoff`` ended, the clone was moved from 99ea66e to 48a73bd, which
changes only ``runs/signoff.csv`` (the figures that this run's ``--record`` wrote) and
``signoff/pending``, and no stage's inputs. ``signoff run signoff/hog.toml --release -j 11
--out build/signoff_release`` then ran on the same build folder from 01:54 to 02:36 UTC::

    PASS  rtl          7 of 7 items passed, 2460 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hog: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its ``rtl`` check proved 197 of 197 outputs, 8,078 of 8,238 registers' next states and
every clock, reset and macro input equal to the RTL, with ``scan_en`` at 0 and the 16
scan outputs left out. 160 of 26,149 compare points (bits of the columns' products)
rest on 64 random runs of 20,000 cycles, with 0 differences, and 99 registers behind
``[[retimed]]`` never changed in those runs. Its ``record`` check found the figures
equal to ``runs/signoff.csv``. The ``lock`` check had no locked limits to read in the
clone; ``signoff run signoff/hog.toml --only lock`` in the project's checkout passes.

Not run or not judged
---------------------

* ``make frame`` was not run; the RTL is unchanged since run r15.
* The ECO's round-by-round databases are not kept, because each round overwrites
  ``final.odb``. Its figures come from ``build/flow/logs/eco.log`` and its reports.
* The ECO does not measure the read-port nets after its third round; the project check
  on the final database does, and passed.
* Run r22, a trial of 761c403's ECO alone on a copy of run r21's build folder, was
  stopped before its first round ended. It decided nothing and has no record.
