r19: one make signoff from an empty build folder with the clock branches
=========================================================================

Run r19 is the release run of release 1.1. A fresh clone of commit 33c7efd with an empty
``build/`` ran ``make signoff NUM_CORES=11`` once, from synthesis through the closing ECO,
the views, the project checks and sign-off, without a stop and without a change of
commit. It took 4 h 12 min (10:10 to 14:23 UTC), and ``make signoff`` reported ``12 passed,
0 failed`` and ``SIGNOFF PASS hog: 28 passed``. The flow of 33c7efd is the one that run
r18 (``runs/r18_branch_signoff.rst``) ran in the end, with the clock branches and both of
run r17's fixes. Run r18 was moved between commits while it ran. Run r19 repeats it
unbroken and gives the same database: the routed extraction is byte for byte run r18's
(date line aside), and every figure of the ECO, the clock report and sign-off below
equals run r18's.

.. image:: r19_final.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), 11 threads
     - Result
   * - Synthesis, floorplan, scan, grid
     - 160, 14, 5, 8
     - as runs r16 to r18
   * - Global placement and placement repair
     - 548 and 125
     - as runs r16 to r18
   * - Clock tree
     - 651
     - skew 0.667 ns after the tree, 0.379 ns after padding; setup +0.028 ns and hold
       +0.034 ns at the fast corner after repair; 1,141 hold buffers
   * - Global route and reroute
     - 413 and 194
     - 0 overflow; setup -0.748 ns after antenna repair
   * - Detailed route and extraction
     - 1,699 and 87
     - 0 violations, 0 antenna nets
   * - ECO
     - 7,439
     - three rounds (below)
   * - Views, view check, project checks
     - 259 (views), 126 (view check), 187 (the two bad-input checks), 387 (the other
       project checks)
     - every check passes
   * - Sign-off
     - 2,813
     - ``SIGNOFF PASS hog: 28 passed``; the trial below ran beside it at 4 threads
       (run r18: 2,301 s)

ECO rounds
----------

Before round 1 the ECO gave 20 groups of register clock pins a slew buffer, and 39
clock buffers took the register skew from 0.846 ns on the extraction to 0.460 ns on
estimates. Before round 2 it fed W's clock buffer from a net of its own branch 94 um
away (``clock_branch_w_delay_net_12916953``), and before round 3 L1's from its own delay
chain 21 um away (``u_mem_l1_clock_delay_net_16917508``).

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, estimate and routed (ns)
     - Fast-corner hold, estimate and routed (ns)
     - Routed slack below the estimate (ps)
     - Register skew after the route (ns)
   * - 1
     - +0.163, +0.114
     - +0.100, -0.004
     - 49 setup, 104 hold
     - 0.723
   * - 2
     - +0.114, -0.059
     - +0.100, +0.065
     - 173 setup, 35 hold
     - 0.477
   * - 3
     - +0.228, +0.217
     - +0.100, +0.076
     - 11 setup, 24 hold
     - 0.447 (clock report)

The ECO's last limit report on the final extraction::

    ECO, corner slow: 0 pins over a slew or capacitance limit (0 slew, 0 capacitance), 1 over a fanout limit
    ECO, corner fast: 0 pins over a slew or capacitance limit (0 slew, 0 capacitance), 1 over a fanout limit

The one fanout pin is ``fanout20216/X``, which sign-off counts at 7 against 8 (antenna
diodes are not fanout there). Only the last round came within 50 ps of its estimate
(``eco-estimate``). The read paths from the SRAMs keep 1.32 ns (W) to 1.65 ns (L1) at
the slow corner in the ECO's last report.

Clock
-----

``make clock-report`` on the views' extraction, slow corner::

    sink       count    min ns   mean ns    max ns   skew ns  early ns
    register    7927     3.889     4.084     4.336     0.447     3.519
    gate         187     2.588     3.417     3.794     1.206     2.341
    sram           7     3.525     3.596     3.665     0.140     3.189
    Register skew 0.447 ns, at most 0.5 ns
    Clock gates 187, lead min 0.475 ns, mean 0.702 ns, max 1.437 ns
    macro                       clock ns   capture   advance
    u_mem_h0.u_sram                3.616     4.046     0.430
    u_mem_h1.u_sram                3.597     4.019     0.422
    u_mem_l0.u_sram                3.525     4.000     0.475
    u_mem_l1.u_sram                3.649     4.208     0.560
    u_mem_p0.u_sram                3.571     4.028     0.457
    u_mem_p1.u_sram                3.665     4.051     0.385
    u_mem_w.u_sram                 3.552     3.903     0.351
    macro                       clock ns launching   mean ns   advance  to first
    u_mem_h0.u_sram                3.616       227     4.000     0.384     0.333
    u_mem_h1.u_sram                3.597       225     4.001     0.404     0.331
    u_mem_l0.u_sram                3.525       121     4.020     0.495     0.427
    u_mem_l1.u_sram                3.649       121     4.053     0.404     0.304
    u_mem_p0.u_sram                3.571       209     4.032     0.461     0.381
    u_mem_p1.u_sram                3.665       209     4.029     0.363     0.287
    u_mem_w.u_sram                 3.552       226     4.003     0.451     0.337
    macro                      branch                    clock ns registers     below   foreign
    u_mem_h0.u_sram            clock_branch_h0_h1           2.434       149       275         0
    u_mem_h1.u_sram            clock_branch_h0_h1           2.434       147       275         0
    u_mem_l0.u_sram            clock_branch_l0              3.083        75        75         0
    u_mem_l1.u_sram            clock_pad_5919333            3.135        75        84         0
    u_mem_p0.u_sram            clock_branch_p0_p1           2.781       131       252         0
    u_mem_p1.u_sram            clock_branch_p0_p1           2.781       131       252         0
    u_mem_w.u_sram             clock_branch_w               2.119       148       148         0
    clock_report slow: PASS, 0 failures

At the fast corner the skew is 0.272 ns (reported only) and the report passes.

Two budgets of the clock are not met, and both stand in ``signoff/pending``. The mean
arrival at the registers is 3.889 ns in sign-off (4.084 ns in the report, which applies
the 5% derate), against about 3 ns (``insertion-delay``). The tree's leaves alone do
not meet the clock slew, so the ECO's 20 slew buffers stay (``clock-slew-leaves``).
Their leaf nets belong to ``u_input``'s weight and configuration gates and to the
ungated tree, and reach registers on both sides of the middle macro row:
``make crossing-nets`` counts 10 clock nets of ``u_input`` among the nets through the
channel between L1 and W (6) and the east gap (4).

Cells
-----

``make stage-counts`` on the final database::

    kind                      floorplan             placed                cts             groute             routed              final
      on clock nets           0       0          0       0       3626  116468       3626  116468       3626  116468       3726  118827
      hold repair             0       0          0       0       1141   18882       1391   22965       1391   22965       2441   40111
      on scan links           -                 66     751        324    4973        527    8295        527    8295       1209   19420
    placed cells          48035  766254      55365  949813      60490 1088074      61123 1095693      61140 1095785      62788 1122284

Project checks and sign-off
---------------------------

``make signoff``::

    PASS  flow (11358 s), views (259 s), views-check (126 s), views-check-bad-input (154 s)
    PASS  gds-check-bad-input (33 s), power-sources, stage-counts, crossing-nets
    PASS  clock-report (101 s), rf-net-length (longest 219.69 um, 0 over 250 um)
    PASS  scan-shift (217 s), signoff (2813 s)
    12 passed, 0 failed

Sign-off (``build/signoff/hog/report.json``), which wrote ``runs/signoff.csv``::

    SIGNOFF PASS hog: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    slack     setup/func/slow_1p08V_125C   0.21735 ns, u_normalizer.u_isqrt.root[15] to u_normalizer.rf_write_data[11]
    slack     hold/func/slow_1p08V_125C    0.16228 ns, u_input.cfg_w_data[22] to u_mem_w.u_sram/A_DIN[22]
    slack     hold/func/fast_1p32V_m40C    0.076092 ns, u_level_output.u_skid.out_valid to u_level_output.held_data[34]/SCD
    clocks    slew/func/typ_1p20V_25C      110.16 ps (at most 150), u_input.cfg_w_data[13]/CLK; 0 of 7927 pins over
    clocks    port_skew/func/slow          0.13469 ns (at most 0.5), mean 3.889 ns; 0 of 503 port registers over
    ir        drop/VSS                     0.10317 % (at most 3), 1.24 mV
    power     total                        53.86 mW on test=workload, func, typ_1p20V_25C
    drc       deck                         590 KLayout rules (extra rules off, over 10,000 cells; density not checked)
    lvs       top/hog_engine               361868 instances, 62978 nets and 449 ports; 0 opens, 0 shorts
    antenna   nets                         0 nets break an antenna rule
    electrical capacitance/func/slow       0 pins over; worst place13120/X 275 fF (at most 300)
    size      cells                        47083 cells (at most 68100), buffers and ties aside
    mutants   all 30 of 30 caught; control 17 of 20
    coverage  lines 1248 of 1256, branches 458 of 462
    gatesim   22 of 22 items passed (synthesized and final netlists)

Wire is 4,489,533 um and the cell area 1.122 mm2 (sign-off's figures). The file
``runs/signoff.csv`` that this run wrote is the one that run r18 wrote, figure for
figure.

Worst setup path at the slow corner in ``func`` (sign-off, +0.217 ns): the square-root
unit to the register-file write data, as in runs r14 to r18, through placement buffers
and the crossing buffer at the east gap::

     7   45.1603    0.2449    0.5087    4.4822 v u_normalizer.u_isqrt.root[15]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
     1   99.9766    0.5179    0.5707   10.9604 v place11042/X (sg13g2_buf_1)
     1  112.3114    0.1673    0.4254   11.3858 v crossing_buffer_4516613/X (sg13g2_buf_4)
                    0.1759    0.0311   11.4169 v u_normalizer.rf_write_data[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                    0.0520    0.0035   12.1694 ^ u_normalizer.rf_write_data[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.2500   11.9194   clock uncertainty
                             -0.3836   11.6342   library setup time
                                        0.2174   slack (MET)

Worst hold path at the slow corner (sign-off, +0.162 ns): a weight register of
``u_input``, which shares W's branch, to W's data input::

                    0.0427    0.0025    3.6343 ^ u_input.cfg_w_data[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                    0.1102    0.0004    4.5348 ^ u_mem_w.u_sram/A_DIN[22] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                    0.0559    0.0005    3.5521 ^ u_mem_w.u_sram/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                              0.9723    4.3726   library hold time
                                        0.1623   slack (MET)

Release run
-----------

The clone was then moved to commit 4c24201 (the first version of this record, the
pending rows and documents, with no stage input changed), and ``signoff run
signoff/hog.toml --release -j 11 --out build/signoff_release`` ran on the same build
folder in 56 minutes (14:27 to 15:23 UTC)::

    SIGNOFF PASS hog: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    rtl       ports         the same port bits as the RTL
    rtl       outputs       197 of 197 outputs proved equal to the RTL
    rtl       registers     8078 of 8238 registers' next states proved equal to the RTL
    rtl       random        0 differences from the RTL in 64 random runs of 20000 cycles
    record    18 of 18 items passed
    note: not a full proof: 160 of 26149 compare points rest on 20000 random cycles
    note: the kit's extra rules were not run: this is a release of over 10,000 cells

The ``lock`` check had no locked limits in the clone. ``signoff run signoff/hog.toml
--only lock`` in the project's checkout passes (2 of 2 items).

Trial: a tree with buf_16 and a buffer every 200 um
---------------------------------------------------

The insertion delay comes from the way the tree is balanced. Traced with ``make tcl`` on
run r18's final database (the same tree), 0.93 to 2.56 ns of each register's arrival
(mean 1.53 ns) is delay buffers of the tree builder, leaf padding and branch chains, which
bring every register to the latest. The latest registers hang below clock gates with
four or five levels of their own, behind a tree of buf_8 cells placed every 100 um
(``-distance_between_buffers 100``).

A trial ran ``flow/cts.tcl`` with ``sg13g2_buf_16`` added to the buffer list and a buffer
every 200 um, on run r19's placement at 4 threads in a scratch clone, then the global
route, reroute, detailed route and extraction, all with ``make tcl``. The routed figures
are read as the ECO reads them first, without the derate. It is not in the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r19
     - Trial
   * - Registers after the tree, estimates (ns)
     - 3.140 to 3.807
     - 2.460 to 2.874
   * - Skew after the tree, after padding (ns)
     - 0.667, 0.379
     - 0.413, 0.379
   * - Leaf nets padded
     - 515
     - 32
   * - Hold buffers in the tree stage
     - 1,141
     - 752
   * - Setup and fast-corner hold after the tree stage's repair (ns)
     - +0.028, +0.034
     - +0.108, +0.050
   * - Setup and fast-corner hold after the reroute and antenna repair (ns)
     - -0.748, -0.098
     - -0.178, -0.102
   * - Global-route wire (um)
     - 5,619,254
     - 5,586,746
   * - Detailed route (trial at 4 threads, 99 min)
     - 0 violations, 4,442,110 um
     - 0 violations, 4,433,342 um
   * - Setup, slow-corner hold and fast-corner hold on the routed extraction (ns)
     - -0.871, -0.180, -0.127
     - -0.478, +0.089, -0.151
   * - Registers on the routed extraction, slow corner (ns)
     - 3.169 to 4.015, mean 3.463
     - 2.281 to 3.077, mean 2.582

The SRAM clocks needed 2 or 3 buf_8 cells each to come to about 0.45 ns (run r19: 3 to
9). The trial leaves the same 228 leaf nets that spread over more than 150 um as run
r19's tree, so it does not touch ``clock-slew-leaves``.

Not run or not judged
---------------------

* ``make frame`` was not run; the RTL is unchanged since run r15.
* The ECO's round-by-round databases are not kept, because each round overwrites
  ``final.odb``.
* The trial above ran at 4 threads and did not go through the ECO or sign-off. Its
  register skew on the routed extraction, 0.796 ns before the ECO's balance, and its
  clock slew were not taken further.
