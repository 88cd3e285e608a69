r25: antenna diodes at the SRAMs and the strict antenna check
=============================================================

Run r25 lays out release 1.3's RTL (a14170c) again with a diode beside every SRAM input
and every gate that an SRAM output drives, and judges the final GDS with the strict copy
of the PDK's antenna deck (``make check-antennas``). It ran in one clone with one build
folder at 11 threads, on four commits in turn, because its closing ECO stopped three
times in its second round:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages run
     - Result
   * - c77cff5
     - synthesis to the clock tree (``make cts``)
     - as in run r24; the stage inputs are those of every later commit
   * - 69ed23f
     - global route, reroute with the diodes, detailed route, extraction, ECO
     - ECO stopped in round 2 (EST-0104)
   * - 243027d, 37262d5, b806bb5, 7f435a7
     - ECO only
     - each stopped in round 2 (EST-0104)
   * - 9063985
     - ECO (``make final``), then ``make signoff NUM_CORES=11``
     - ECO in two rounds and a diode pass; every later step below

Each stage's inputs are hashed, and no commit after c77cff5 changes an input of the
stages up to the clock tree, nor one after 69ed23f an input of the stages up to the
extraction (``git diff 69ed23f 9063985`` touches ``flow/eco.tcl``,
``flow/clock_balance.tcl`` and the ECO's rule in the Makefile). So the database is the
one that a single ``make signoff`` at 9063985 would build if the stages repeat exactly at
a fixed thread count, as runs r19 and r23 showed for runs r18 and r21. That single run was
not made.

.. image:: r25_final.png

Diodes
------

The reroute added 1,770, 98 and 42 diodes in three passes (``Macro diodes`` in its log),
and its antenna repair 187 more and 29 jumpers. Global route after the reroute: 0
overflow, 5,583,261 um (run r24: 5,515,408 um). Setup after the antenna repair was
-0.018 ns at the slow corner and fast-corner hold -0.014 ns (run r24: +0.087 and
+0.018 ns). The detailed route ended with 0 violations (1,287 s).

The closing ECO's diode pass, after its last round, added 73 diodes for the nets that
its buffers had created, and its antenna repair 6 more.

ECO
---

Before round 1 the ECO put 4 buf_8 beside 8 register clock pins of
``clock_branch_p0_p1_leaf_0_net``, as in run r24 (``clock-slew-leaves``), padded the
skew with 42 clock buffers (0.862 to 0.442 ns on estimates) and fed W's clock buffer
from a net of its own branch 57 um away.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, estimate and routed (ns)
     - Fast-corner hold, estimate and routed (ns)
     - Routed slack against the estimate (ps)
     - Cells changed, nets routed again
   * - 1
     - +0.103, +0.083
     - +0.100, +0.044
     - 20 below in setup, 56 below in hold
     - 758, 1,460 (1 read-port net split, 20 long-wire drivers)
   * - 2
     - +0.208, +0.208
     - +0.100, +0.042
     - 0 in setup, 58 below in hold
     - 81, 158 (2 long-wire drivers)
   * - Diodes
     - routed +0.206
     - routed +0.042
     -
     - 73, 73

Round 1's route left 5 pins over a slew limit at each corner, so round 2 followed.
After it the skew was 0.449 ns and the limit report empty, and the ECO ended. In round
2, L0, P0 and P1 kept their clock buffers, because no buffer had been inserted since the
round read its extraction, and their advances over the capture registers were 0.428,
0.503 and 0.465 ns on estimates. Both rounds missed the 50 ps between estimate and route
in fast-corner hold (``eco-estimate``).

The second round's stops:

* 69ed23f: round 2 moved L0's clock buffer through odb as its first change, then
  stopped in its first resizer command with EST-0104 (inconsistent parasitics state).
* 243027d read the SPEF again after such a move. Round 2 stopped the same way, and the
  reload took round 1's skew on estimates from 0.442 to 0.609 ns, so 37262d5 took it out
  and moves a clock buffer only after a buffer has been inserted since the SPEF was read.
* 37262d5 and b806bb5 (the ECO's diodes moved after its last round): round 2's first
  changes were now four resizes of long-wire drivers, and it stopped at repair_design.
* 7f435a7 ran round 2 in a session of its own; it stopped the same way after 44 s.
* 9063985 runs repair_design ahead of the long-wire resizes, and round 2 went through.

Scratch sessions on run r25's routed database and extraction (not kept) stopped with
EST-0104 whenever a connection changed through odb before the first buffer inserted after
read_spef, and went on when an insert_buffer came first. Why a resize ahead of any
inserted buffer stops the ECO here, and did not in runs r19 to r24, was not found.

Antennas
--------

``make check-antennas`` on the final GDS (1,017 s at 11 threads)::

    stands      212.2 against 200 on Metal4    gate at (933.860, 186.897) u_mem_p0.u_sram (RM_IHPSG13_1P_512x64_c2_bm_bist)
    stands      212.2 against 200 on Metal4    gate at (933.860, 188.710) u_mem_p0.u_sram (RM_IHPSG13_1P_512x64_c2_bm_bist)
    stands      207.7 against 200 on Metal3    gate at (1187.730, 650.510) u_mem_w.u_sram (RM_IHPSG13_1P_512x64_c2_bm_bist)
    stands      207.7 against 200 on Metal3    gate at (1187.730, 652.322) u_mem_w.u_sram (RM_IHPSG13_1P_512x64_c2_bm_bist)
    stands      206.1 against 200 on Metal3    gate at (928.760, 170.097) u_mem_p0.u_sram (RM_IHPSG13_1P_512x64_c2_bm_bist)
    stands      206.1 against 200 on Metal3    gate at (928.760, 171.910) u_mem_p0.u_sram (RM_IHPSG13_1P_512x64_c2_bm_bist)
    6 gates over a limit (6 metal, 0 via); 0 over what may stand (220 for metal, 20 for vias)
    antenna_report: PASS

The gates lie in pairs inside P0 and W, each pair on one SRAM input. By position the pins
are P0's ``A_BIST_WEN`` and ``A_CLK`` or ``A_BIST_MEN`` and W's ``A_BIST_DIN[16]``; the
nets were not traced. The same check on a GDS of the routed database, before the ECO, at
4 threads, gave 8 gates at 201.1 to 212.2 (the same two pairs of P0 and W, and one of L0)
and none over 220. ``tests/antenna_strict_bad.sh`` passed in the same run: the check
rejects its gate at 400 and a missing GDS.

Clock
-----

``make clock-report`` on the views' extraction, slow corner::

    sink       count    min ns   mean ns    max ns   skew ns  early ns
    register    7928     2.699     2.871     3.149     0.449     2.442
    gate         187     1.666     2.268     2.563     0.896     1.508
    sram           7     2.279     2.340     2.420     0.141     2.062
    macro                       clock ns   capture   advance
    u_mem_h0.u_sram                2.420     2.924     0.505
    u_mem_h1.u_sram                2.324     2.801     0.476
    u_mem_l0.u_sram                2.279     2.703     0.425
    u_mem_l1.u_sram                2.403     2.862     0.459
    u_mem_p0.u_sram                2.286     2.792     0.506
    u_mem_p1.u_sram                2.293     2.764     0.471
    u_mem_w.u_sram                 2.376     2.806     0.430
    macro                       clock ns launching   mean ns   advance  to first
    u_mem_h0.u_sram                2.420       227     2.888     0.468     0.390
    u_mem_h1.u_sram                2.324       225     2.886     0.561     0.468
    u_mem_l0.u_sram                2.279       121     2.868     0.589     0.547
    u_mem_l1.u_sram                2.403       121     2.865     0.462     0.371
    u_mem_p0.u_sram                2.286       209     2.866     0.580     0.492
    u_mem_p1.u_sram                2.293       209     2.864     0.571     0.483
    u_mem_w.u_sram                 2.376       226     2.870     0.494     0.336
    macro                      branch                    clock ns registers     below   foreign
    u_mem_h0.u_sram            clock_pad_1919086            1.710       149       275         0
    u_mem_h1.u_sram            clock_pad_1919086            1.710       147       275         0
    u_mem_l0.u_sram            clock_branch_l0              1.924        75        75         0
    u_mem_l1.u_sram            clock_branch_l1              1.917        75        84         0
    u_mem_p0.u_sram            clock_pad_1619083            1.715       131       252         0
    u_mem_p1.u_sram            clock_pad_1619083            1.715       131       252         0
    u_mem_w.u_sram             clock_branch_w               1.656       148       148         0
    Clock gates 187, lead min 0.471 ns, mean 0.608 ns, max 1.140 ns
    clock_report slow: PASS, 0 failures

At the fast corner the skew is 0.368 ns (reported only), the registers arrive at 1.152
to 1.520 ns, and the report passes.

Cells
-----

``make stage-counts`` on the final database (cells and area in um2)::

    kind                      floorplan             placed                cts             groute             routed              final
    antenna diodes            0       0          0       0          0       0       2097   11414       2115   11512       2220   12084
      on clock nets           0       0          0       0       2601  111560       2601  111560       2601  111560       2647  112645
      hold repair             0       0          0       0        725   11899       1359   22252       1359   22252       1741   28490
      on scan links           -                 72     802        100    1259        439    6784        439    6784        724   11431
    placed cells          48022  768498      55409  952600      59141 1079630      61953 1103271      61971 1103369      62890 1117670

Against run r24 the final database has 1,552 more placed cells (62,890 against 61,338).
Of its 2,220 antenna diodes, 1,983 were put beside the SRAM pins and the gates that the
SRAMs drive (1,910 in the reroute, 73 in the ECO) and 237 by antenna repair.

Project checks and sign-off
---------------------------

``make signoff``, after the ECO's ``make final``::

    PASS  flow (4 s)
    PASS  views (132 s)
    PASS  views-check (68 s)
    PASS  views-check-bad-input (93 s)
    PASS  gds-check-bad-input (27 s)
    PASS  power-sources (1 s)
    PASS  stage-counts (32 s)
    PASS  crossing-nets (6 s)
    PASS  clock-report (58 s)
    PASS  rf-net-length (8 s)
    PASS  antennas (1017 s)
    PASS  antennas-bad-input (10 s)
    PASS  scan-shift (107 s)
    PASS  signoff (1487 s)
    14 passed, 0 failed

``make scan-shift``: ``SCAN SHIFT PASS: 16 chains, 7928 scan flip-flops, longest 497,
747 buffers and 0 inverters on the links, simulated on verilator icarus``.

``make check-rf-nets``: ``rf_net_length: PASS, 6575 read-port nets, longest 216.02 um, 0
over the limit of 250 um``.

The abstract's MD5 sum is 0168265f4849d1a2fa454605ad71a880, that of run r24's, and the
pin tables written from it are identical to ``doc/pins.rst``.

Sign-off (``build/signoff/hog/report.json``)::

    SIGNOFF PASS hog: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    setup/func/slow_1p08V_125C   0.20611 ns, u_normalizer.u_isqrt.root[16] to u_normalizer.rf_write_data[18]
    hold/func/slow_1p08V_125C    0.10119 ns, u_partial_sums.column_second[1] to u_partial_sums.partial_enable[1]/SCD
    hold/func/fast_1p32V_m40C    0.041686 ns, u_partial_sums.write_halves[110] to u_mem_p1.u_sram/A_DIN[58]
    slew/func/typ_1p20V_25C      0 pins over; worst u_mem_l1.u_sram/A_BIST_DIN[8] 0.3811 ns (at most 0.476)
    clock slew                   95.278 ps (figure clock_slew_ps)
    port_skew/func/slow          0.18849 ns (at most 0.5), mean 2.734; 0 of 504 port registers over
    drop/VSS                     0.21075 % (at most 3), 2.53 mV at clkbuf_1_0_0_clk (869.52, 744.27)
    drop/VDD                     0.0965 % (at most 3), 1.16 mV
    total                        53.69 mW on the run test=workload, mode func, corner typ_1p20V_25C
    deck                         ran 590 KLayout rules
    top/hog_engine               compared 363122 instances, 61290 nets and 449 ports
    nets                         0 nets break an antenna rule
    capacitance/func/slow        0 pins over; worst place13378/X 298.9 fF (at most 300)
    cells                        47078 cells (at most 68100), buffers and ties aside; 45400 planned

The figures that ``--record`` wrote to ``runs/signoff.csv``: setup +0.206113 ns, hold
+0.041674 ns, 53.6903 mW, cell area 1.11767e6 um2, wire 4.44172e6 um, 97,178 cells after
synthesis, 238.24 clocks per block position. Sign-off's mean clock arrival at the port
registers is 2.734 ns at the slow corner (run r24: 3.008 ns), 1.756 ns at the typical and
1.209 ns at the fast corner. Power is 53.69 mW, of which 19.85 mW is the clock (run r24:
53.79 and 19.93 mW). The worst static IR drop is 0.211% on VSS (run r24: 0.128%).

The worst setup path runs from the square-root unit's root register to the register-file
write data, as in runs r14 to r19 and r24. Fast-corner hold is +0.042 ns, against +0.100
ns in run r24; its worst path ends on P1's ``A_DIN[58]``.

Release run
-----------

``signoff run signoff/hog.toml --release -j 11 --out build/signoff_release`` ran on the
same build folder at 9063985 from 02:47 to 03:17 UTC, alongside a ``make ci`` at nice 19::

    PASS  bench        15 of 15 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 233 s
    PASS  gatesim      24 of 24 items passed, 1551 s
    PASS  mutants      2 of 2 items passed, 1575 s
    PASS  rtl          7 of 7 items passed, 1723 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hog: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Coverage 99.842% of lines (1,264 of 1,266) and 99.575% of branches (469 of 471); mutants
30 of 30 in the main draw (2 more proved equivalent, 1 set aside), 18 of 20 in the control
draw. The ``rtl`` check proved 197 of 197 outputs and 8,076 of 8,239 registers' next
states equal to the RTL, with 0 differences in 64 random runs of 20,000 cycles.

``make ci`` in a fresh clone of 9063985 with an empty ``HOME`` ended in ``21 passed, 0
failed``; at 243027d, before the ECO changes, it also gave 21 passed.

Not run or weak
---------------

* After this run a comment in ``flow/eco.tcl`` was corrected, because it gave the separate
  sessions as the cure for EST-0104, which run r25 disproved. The change is a comment
  only, but the ECO stage hashes its script, so ``make`` at a later commit runs the ECO
  again on this build folder.

* Run r25 is not one unbroken ``make signoff``; see the table at the top.
* The causes of EST-0104 were found by trial in scratch sessions, not in OpenROAD's
  source, and the cause of the stop on a resize ahead of any inserted buffer was not found.
* The six gates that stand between 200 and 220 were matched to SRAM pins by position
  only.
* The ECO missed its 50 ps between estimate and route in fast-corner hold in both rounds
  (56 and 58 ps).
* The insertion delay (2.734 ns) lies 0.27 ns below the specification's figure of about
  3 ns, where run r24's was 3.008 ns; this was not investigated.
* ``make frame`` was not run; the RTL is that of run r24.
