r21: one make signoff with the faster tree and the cut leaf nets
================================================================

Run r21 builds commit 3fe85e6, whose tree stage has buf_16 in the tree builder's buffer
list with a buffer at least every 200 um, cuts the register leaf nets that spread over
150 um and overlap an SRAM, and moves the leaf buffers that stand over 150 um from a
register across an SRAM (``runs/r20_wide_leaves.rst``). A fresh clone of 3fe85e6 with an
empty ``build/`` ran ``make signoff NUM_CORES=11`` once, from synthesis through the
closing ECO, the views, the project checks and sign-off, without a stop and without a
change of commit. It ran from 18:12 to 21:23 UTC (3 h 11 min).
``make signoff`` reported ``11 passed, 1 failed`` and ``SIGNOFF PASS hog: 28 passed``:
sign-off passes, and so does every project check except the read-port net lengths, where
one net of 6,584 is over 250 um (below). Run r21 is therefore not a release run. It
meets the two clock budgets that run r19 missed: the mean clock arrival at the port
registers is 2.992 ns at the slow corner in sign-off (run r19: 3.889 ns), and the tree's
own leaves meet the clock slew, with no slew buffer from the ECO and 90.434 ps at worst
in sign-off (run r19: 110.16 ps with 20 ECO buffers).

.. image:: r21_final.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), 11 threads
     - Result
   * - Synthesis, floorplan, scan, grid
     - 107, 10, 2, 5
     - as run r19
   * - Global placement and placement repair
     - 499 and 117
     - as run r19
   * - Clock tree
     - 695
     - 23 wide leaf nets cut (20 by a copy of the driver, 3 by a level of buf_8) and 4
       leaf drivers moved; registers 2.460 to 2.874 ns after the tree (run r19: 3.140 to
       3.807 ns), skew 0.413 ns, 0.379 ns after 32 pads (run r19: 515); setup +0.090 ns
       (+0.028 ns) and fast-corner hold +0.050 ns after repair; 741 hold buffers (1,141)
   * - Global route and reroute
     - 385 and 161
     - 0 overflow, 5,586,408 um; setup -0.227 ns and fast-corner hold -0.115 ns after
       antenna repair (run r19: -0.748 ns and -0.098 ns)
   * - Detailed route and extraction
     - 2,178 and 63
     - 0 violations, 4,422,660 um, 0 antenna nets; 59,984 cells, 1.093 mm2 (run r19:
       61,140 cells, 1.096 mm2)
   * - ECO
     - 4,228
     - two rounds (below)
   * - Views, view check, project checks
     - 196 (views), 103 (view check), 154 (the two bad-input checks), 319 (the other
       project checks)
     - every check passes except ``rf-net-length`` (below)
   * - Sign-off
     - 2,222
     - ``SIGNOFF PASS hog: 28 passed``

The tree stage's own lines (``build/flow/logs/cts.log``)::

    Wide leaf nets, round 1: 11 over 150 um across an SRAM
    Wide leaf nets, round 2: 9 over 150 um across an SRAM
    Wide leaf nets, round 3: 3 over 150 um across an SRAM
    Wide leaf nets: 20 cut by a copy of the driver, 3 by a level of buf_8, 0 remain
    Far leaf drivers: 4 moves, 0 remain
    Register skew after the tree: 2.460 to 2.874 ns, skew 0.413 ns
    Register skew with 32 leaf nets one buffer later: 2.495 to 2.874 ns, skew 0.379 ns

Every SRAM clock needed 2 or 3 buf_8 cells to come to about 0.45 ns ahead of its capture
registers (run r19: 3 to 9).

ECO rounds
----------

On the routed extraction, before any change::

    Routed, corner slow: setup WNS -0.378 ns, TNS -1.131 ns, hold WNS 0.088 ns, TNS 0.000 ns
    Routed, corner fast: setup WNS 3.228 ns, TNS 0.000 ns, hold WNS -0.063 ns, TNS -1.121 ns
    Routed, corner slow: 52 pins over a slew or capacitance limit (49 slew, 3 capacitance), 1 over a fanout limit
    ECO: 0 clock buffers for register clock pins over 0.16 ns at the slow corner
    Routed: register skew 0.960 ns, 2.278 to 3.238 ns

No register clock pin was over 0.16 ns at the slow corner, so the ECO added no
clock-slew buffer (run r19: 20). Run r19's routed extraction read setup -0.871 ns and
fast-corner hold -0.127 ns, and its registers arrived at 3.169 to 4.015 ns. The ECO's
balance then gave 70 clock buffers (run r19: 39), for a skew of 0.475 ns on estimates
(2.792 to 3.267 ns), and fed W's clock buffer from a net of its own branch.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, estimate and routed (ns)
     - Fast-corner hold, estimate and routed (ns)
     - Routed slack against the estimate (ps)
     - Register skew after the route (ns)
   * - 1
     - +0.203, +0.237
     - +0.100, -0.030
     - 34 above in setup, 130 below in hold
     - 0.551
   * - 2
     - +0.216, +0.176
     - +0.100, +0.075
     - 40 below in setup, 25 below in hold
     - 0.442 (clock report)

Before round 2 the ECO's balance added 14 clock buffers (skew 0.450 ns on estimates) and
fed W's clock buffer again from ``clock_branch_w_delay_net_9416918``, 93 um away; no
tree net near H1's clock buffer put it in the band against both register sets, and H1
kept its 0.491 ns. Round 1 split 5 read-port nets over 225 um and round 2 split 2. The
ECO's last limit report on the final extraction::

    ECO, corner slow: setup -0.039 ns and hold -0.008 ns against the repair's estimate
    ECO, corner fast: setup -0.011 ns and hold -0.025 ns against the repair's estimate
    ECO, corner slow: 0 pins over a slew or capacitance limit (0 slew, 0 capacitance), 0 over a fanout limit
    ECO, corner fast: 0 pins over a slew or capacitance limit (0 slew, 0 capacitance), 0 over a fanout limit

The last round came within 50 ps of its estimate, the first did not in fast-corner hold
(``eco-estimate``). The ECO took 70 minutes in two rounds (run r19: 124 minutes in three).

Read-port nets
--------------

``make check-rf-nets`` failed on the final database::

    longer than 250 um: net13727 319.60 um
    rf_net_length: FAIL, 6584 read-port nets, longest 319.60 um, 1 over the limit of 250 um

``net13727`` is the output of the placement buffer ``place13727`` at (638.4, 478.3) um,
whose loads lie 60 to 150 um north of it. It was 297.75 um on the routed database and
287.61 um after round 1, and each round split it (``flow/split_net.tcl``: the half of
the loads away from the driver moves behind a buf_2). After round 2's split it drives two
split buffers and one gate, at up to 151 um north of it, and round 2's route took it to
319.60 um. The ECO does not measure the read-port nets after its last route, so it
stopped with this net over. The next net is 226.53 um. Every other read-port net is
under 250 um (6,583 of 6,584). Commit 761c403 makes a read-port net over 250 um after
a round's route call for another round, whose split starts from that route; it has not
been run.

Clock
-----

``make clock-report`` on the views' extraction, slow corner::

    sink       count    min ns   mean ns    max ns   skew ns  early ns
    register    7927     2.936     3.141     3.378     0.442     2.656
    gate         187     2.027     2.529     2.838     0.811     1.834
    sram           7     2.561     2.592     2.628     0.066     2.317
    Register skew 0.442 ns, at most 0.5 ns
    Clock gates 187, lead min 0.475 ns, mean 0.627 ns, max 1.127 ns
    macro                       clock ns   capture   advance
    u_mem_h0.u_sram                2.575     3.056     0.481
    u_mem_h1.u_sram                2.561     3.052     0.491
    u_mem_l0.u_sram                2.601     3.035     0.433
    u_mem_l1.u_sram                2.571     3.029     0.458
    u_mem_p0.u_sram                2.627     3.138     0.512
    u_mem_p1.u_sram                2.628     3.094     0.467
    u_mem_w.u_sram                 2.584     3.022     0.438
    macro                       clock ns launching   mean ns   advance  to first
    u_mem_h0.u_sram                2.575       227     3.129     0.553     0.396
    u_mem_h1.u_sram                2.561       225     3.127     0.565     0.410
    u_mem_l0.u_sram                2.601       121     3.098     0.496     0.370
    u_mem_l1.u_sram                2.571       121     3.085     0.514     0.400
    u_mem_p0.u_sram                2.627       209     3.116     0.489     0.345
    u_mem_p1.u_sram                2.628       209     3.115     0.487     0.344
    u_mem_w.u_sram                 2.584       226     3.104     0.520     0.387
    macro                      branch                    clock ns registers     below   foreign
    u_mem_h0.u_sram            clock_branch_h0_h1           1.982       149       275         0
    u_mem_h1.u_sram            clock_branch_h0_h1           1.982       147       275         0
    u_mem_l0.u_sram            clock_branch_l0              2.251        75        75         0
    u_mem_l1.u_sram            clock_pad_4118484            2.186        75        84         0
    u_mem_p0.u_sram            clock_branch_p0_p1           2.076       131       252         0
    u_mem_p1.u_sram            clock_branch_p0_p1           2.076       131       252         0
    u_mem_w.u_sram             clock_branch_w               1.562       148       148         0
    clock_report slow: PASS, 0 failures

At the fast corner the skew is 0.391 ns (reported only), the registers arrive at 1.240
to 1.631 ns, and the report passes. The mean register arrival in the report, which
applies the 5% derate, is 3.141 ns (run r19: 4.084 ns). Every macro leads its capture
registers by 0.433 to 0.512 ns and the mean of its launching registers by 0.487 to
0.565 ns.

Cells
-----

``make stage-counts`` on the final database (cells and area in um2)::

    kind                      floorplan             placed                cts             groute             routed              final
      on clock nets           0       0          0       0       2675  116920       2675  116920       2675  116920       2759  118901
      hold repair             0       0          0       0        741   12204       1102   18099       1102   18099       1955   32028
      on scan links           -                 66     751        125    1716        425    6628        425    6628       1021   16357
    placed cells          48035  766254      55365  949813      59211 1083307      59964 1092842      59984 1092951      61381 1115382

Against run r19 the final database has 1,407 fewer placed cells (61,381 against 62,788):
967 fewer on clock nets, 486 fewer hold-repair cells and 188 fewer on scan links.

Project checks and sign-off
---------------------------

``make signoff``::

    PASS  flow (8459 s), views (196 s), views-check (103 s), views-check-bad-input (123 s)
    PASS  gds-check-bad-input (31 s), power-sources (1 s), stage-counts (36 s), crossing-nets (6 s)
    PASS  clock-report (86 s)
    FAIL  rf-net-length (10 s), see build/signoff-logs/rf-net-length.log
    PASS  scan-shift (180 s), signoff (2222 s)
    11 passed, 1 failed

Sign-off (``build/signoff/hog/report.json``)::

    SIGNOFF PASS hog: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    slack     setup/func/slow_1p08V_125C   0.17634 ns, u_level_output.scaled_ready to u_rescaler.l0_address[7]
    slack     hold/func/slow_1p08V_125C    0.19625 ns, u_input.cfg_w_data[62] to u_mem_w.u_sram/A_DIN[62]
    slack     hold/func/fast_1p32V_m40C    0.074699 ns, u_level_output.u_skid.out_valid to u_level_output.held_data[34]/SCD
    clocks    slew/func/typ_1p20V_25C      90.434 ps (at most 150), u_register_file.quad_select[27]/CLK; 0 of 7927 pins over
    clocks    port_skew/func/slow          0.20246 ns (at most 0.5), mean 2.992 ns; 0 of 503 port registers over
    ir        drop/VDD                     0.13067 % (at most 3), 1.57 mV
    power     total                        55.01 mW on test=workload, func, typ_1p20V_25C
    drc       deck                         590 KLayout rules
    lvs       top/hog_engine               362209 instances, 61595 nets and 449 ports
    antenna   nets                         0 nets break an antenna rule
    electrical capacitance/func/slow       0 pins over; worst place13118/X 290.3 fF (at most 300)
    size      cells                        47083 cells (at most 68100), buffers and ties aside
    mutants   all 30 of 30 caught; control 17 of 20
    coverage  lines 1248 of 1256
    gatesim   22 of 22 items passed

The figures in ``report.json``: 61,381 placed cells, cell area 1.115 mm2, wire 4,460,639
um, 0 router violations, clock skew 0.421 ns. Sign-off's mean clock arrival is 2.992 ns
(slow), 1.907 ns (typical) and 1.304 ns (fast). The file ``runs/signoff.csv`` stays at
run r19, the release: run r21 is not a release run and was not recorded with
``--record``.

Worst setup path at the slow corner in ``func`` (sign-off, +0.176 ns): the level
output's ready register through the rescaler's address logic, all within the south
band::

                    0.0270    0.0003    3.0608 ^ u_level_output.scaled_ready$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
     2   95.9489    0.3244    0.5885    3.6493 ^ u_level_output.scaled_ready$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     4  124.9927    1.5911    1.3689    5.9012 ^ _091866_/Y (sg13g2_nor2_1)
     2   45.7533    0.9388    0.9908    7.7506 ^ _091878_/Y (sg13g2_nor3_1)
     1   83.3015    1.0925    0.9246   10.3166 ^ _110136_/Y (sg13g2_xnor2_1)
                    1.0928    0.0170   10.3336 ^ u_rescaler.l0_address[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                    0.0348    0.0013   11.3396 ^ u_rescaler.l0_address[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.2500   11.0896   clock uncertainty
                             -0.5797   10.5099   library setup time
                                        0.1763   slack (MET)

Worst hold path at the slow corner (sign-off, +0.196 ns): a weight register of
``u_input``, on W's branch, to W's data input::

                    0.0407    0.0011    2.7812 ^ u_input.cfg_w_data[62]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     2   19.9557    0.1510    0.3656    3.1468 ^ u_input.cfg_w_data[62]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2  215.9334    0.1741    0.2132    3.3600 ^ place13091/X (sg13g2_buf_8)
                    0.3433    0.0913    3.4513 ^ u_mem_w.u_sram/A_DIN[62] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                    0.0563    0.0005    2.5843 ^ u_mem_w.u_sram/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                              0.0500    2.6343   clock uncertainty
                              0.7695    3.2550   library hold time
                                        0.1963   slack (MET)

Power rose from 53.86 to 55.01 mW, of which 21.28 mW is the clock (buf_16 cells in the
tree). IR drop is 0.131% (VDD) against 0.103% in run r19.

Not run or not judged
---------------------

* ``make frame`` was not run; the RTL is unchanged since run r15.
* ``signoff run --release`` was not run: a project check fails on this database.
* The fix for the read-port net (761c403) has not been run.
* The ECO's round-by-round databases are not kept, because each round overwrites
  ``final.odb``.
