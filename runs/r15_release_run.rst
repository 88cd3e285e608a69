r15: rebuild from an empty build folder, SRAM advance held in every round
=========================================================================

Run r15 is the release run. A fresh clone of 8d99993 with an empty ``build/`` ran
``make build/flow/extract/slow.spef NUM_CORES=11``, from synthesis to the routed
extraction. The clone was then moved forward to 1c1390a, which changes only the closing
ECO (``flow/eco.tcl``, ``flow/clock_balance.tcl``) and documents, and ran
``make signoff NUM_CORES=11``. The Makefile's content hashes found every stage up to the
extraction unchanged, so make ran the ECO, the views, the project checks and sign-off.
No stage input other than the ECO's differs between the two commits.

The rebuild repeats run r12 exactly at 11 threads: the placement, clock tree, global
route and detailed route report the same figures, and the routed design has the same
4,430,257 um of wire, setup -1.142 ns and 54 pins over a slew or capacitance limit
before the ECO.

.. image:: r15_final.png

What changed against run r14
----------------------------

In run r14 L1's SRAM clock ended 0.138 ns ahead of its capture registers, against 0.3 to
0.6 ns (``r14_release_run.rst``). The ECO's skew balance delays early subtrees, and the
half of the tree that feeds L1's clock buffer came out 0.511 ns later than on the routed
database, while L1's capture gate, on the other half, came out 0.291 ns later. The
balance only took back an advance over its high mark.

The ECO now restores every macro's advance in each round, whatever the skew. A macro
that leads its capture registers by less than 0.34 ns gets buf_8 cells in front of its
capture gate, one at a time and each measured, while the registers below that gate stay
ahead of the latest register. A macro over 0.58 ns gets them in front of its clock pin
as before. The ECO also runs another round while an advance lies outside 0.3 to 0.6 ns.

In this run L1's advance was 0.162 ns on the first round's extraction. The second round
put four buffers in front of ``u_mem_l1.u_capture_gate`` (0.461 ns on estimates), and
on the final extraction L1 leads by 0.529 ns.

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
     - 127
     - as run r12
   * - Floorplan, scan, grid
     - 11
     - 21
     - core 2,111.52 x 1,508.22 um
   * - Global placement
     - 11
     - 595
     - as run r12
   * - Placement repair
     - 11
     - 138
     - as run r12
   * - Clock tree
     - 11
     - 300
     - register skew 0.568 ns, 0.463 ns with 327 leaf delay buffers (estimates); setup
       -0.045 ns after repair, as run r12
   * - Global route and reroute
     - 11
     - 476 and 200
     - as run r12
   * - Detailed route
     - 11
     - 2,469
     - 4,430,257 um, 0 violations, 0 antenna nets
   * - Extraction
     - 11
     - 70
     - setup -1.142 ns, hold +0.061 / -0.046 ns; 54 pins over a slew or capacitance
       limit at the slow corner
   * - ECO round 1
     - 11
     -
     - 20 clock-pin buffers, 11 skew buffers (0.647 to 0.439 ns on estimates), 6
       read-port splits, 35 long-wire drivers, 1,171 cells changed; estimate +0.133 ns,
       routed +0.096 ns; register skew 0.697 ns and L1 0.162 ns on its extraction
   * - ECO round 2
     - 11
     -
     - 37 clock buffers, of which 4 for L1's capture gate; 4 long-wire drivers, 305 cells
       changed; estimate +0.127 ns, routed +0.013 ns, hold +0.018 ns fast; register skew
       0.529 ns on its extraction
   * - ECO round 3
     - 11
     - 5,335 for the three rounds
     - 9 skew buffers (0.449 ns on estimates), 2 long-wire drivers, 50 cells changed;
       estimate +0.131 ns, routed +0.106 ns, hold +0.203 / +0.084 ns; no pin over a
       slew or capacitance limit, no antenna net
   * - Views, views check
     - 11
     - 226 and 114
     - every view read back (``build/views/views_check.rpt``)
   * - Project checks
     - 11
     - 529
     - all pass (below)
   * - Sign-off
     - 11
     - 2,453
     - SIGNOFF PASS, 28 checks passed

The routed slack of each round against its own estimate was -37, -114 and -25 ps at the
slow corner. The second round missed the specification's 50 ps. Its 37 clock buffers
changed many tree nets, and a tree net whose driver or loads change is timed on its
placement estimate until it is routed. On run r14's final database, one buffer in front
of L1's capture gate made the registers on the neighbouring branch of the same leaf net
0.11 ns earlier on the estimate than on the extraction.

The ECO took 89 minutes, against 167 in run r14, whose third round changed 90 cells
where this run's changed 50.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/hog.toml -j 11 --record`` last, which wrote
``runs/signoff.csv``. Its ``signoff/pending`` still held the ``sram-clock-advance`` row
of run r14, under which nothing failed; the row is removed in the commit that adds this
record::

    SIGNOFF PASS hog: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=1.1112e+06 wire_length_um=4.4682e+06 power_mw=50.845 period_ns=8.51
      setup_slack_ns=0.10629 hold_slack_ns=0.084009 timed_endpoints=36597 ...

Lines of its report (``build/signoff/hog/report.json``):

::

    slack     setup/func/slow_1p08V_125C   0.10629 ns, u_normalizer.u_isqrt.root[13] to u_normalizer.rf_write_data[23]
    slack     hold/func/slow_1p08V_125C    0.20293 ns, u_gradient.line_write_data[9] to u_mem_l1.u_sram/A_DIN[9]
    clocks    slew/func/typ_1p20V_25C      96.233 ps (at most 150), u_register_file.quad_select[27]/CLK; 0 of 7927 pins over
    clocks    port_skew/func/slow          0.24206 ns (at most 0.5), mean arrival 3.563 ns; 0 of 503 port registers over
    ir        drop/VSS                     0.10367 % (at most 3), 1.24 mV; drop/VDD 0.084333 %, 1.01 mV
    power     total                        50.85 mW on test=workload, func, typ_1p20V_25C
    drc       deck                         590 KLayout rules (extra rules off, over 10,000 cells; density not checked)
    lvs       top/hog_engine               364465 instances, 62493 nets and 449 ports; 0 opens, 0 shorts
    antenna   nets                         0 nets break an antenna rule
    size      cells                        47083 cells (at most 68100), buffers and ties aside
    mutants   all 30 of 30 caught; control 17 of 20 (the three survivors of run r14, doc/verification.rst)
    gatesim   22 of 22 items passed (synthesized and final netlists)

The clone was then moved to commit 8afab16 (this record, ``runs/signoff.csv``, the
pending rows and documents), and ``signoff run signoff/hog.toml --release -j 11 --out
build/signoff_release`` ran on the same build folder in 40 minutes::

    SIGNOFF PASS hog: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    rtl       ports         the same port bits as the RTL
    rtl       outputs       197 of 197 outputs proved equal to the RTL
    rtl       registers     8076 of 8238 registers' next states proved equal to the RTL
    rtl       random        0 differences from the RTL in 64 random runs of 20000 cycles
    record    18 of 18 items passed
    note: not a full proof: 162 of 26149 compare points rest on 20000 random cycles
    note: the kit's extra rules were not run: this is a release of over 10,000 cells

The lock check had no locked limits in the clone (N/A). ``signoff run signoff/hog.toml
--only lock`` in the project's checkout passed (2 of 2 items).

Worst setup path at the slow corner (flow and sign-off, +0.106 ns): the square-root unit to
the register-file write data, as in run r14, with its last crossing buffer at the east
gap::

     1    0.313    0.203    0.317   10.649 v wire18330/X (sg13g2_buf_8)
     1    0.109    0.161    0.516   11.165 v crossing_buffer_4616614/X (sg13g2_buf_4)
                   0.041    0.001   11.767 ^ u_normalizer.rf_write_data[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                     0.106   slack (MET)

Worst hold path at the slow corner: ``u_gradient.line_write_data[9]`` to
``u_mem_l1.u_sram`` (``A_DIN``), +0.203 ns, against a library hold time of 0.815 ns; at
the fast corner +0.084 ns.

The project checks on the same database
---------------------------------------

``make signoff`` ran every project check after the flow and the views::

    PASS  views-check, views-check-bad-input, gds-check-bad-input, power-sources
    PASS  clock-report, slow corner
          register    7927     3.559     3.741     4.014     0.455     3.220
          Register skew 0.455 ns, at most 0.5 ns
          Clock gates 187, lead min 0.476 ns, mean 0.696 ns, max 1.534 ns
    PASS  clock-report, fast corner (register skew 0.246 ns, reported only)
    PASS  rf-net-length: longest 223.69 um, 0 over the limit of 250 um
    PASS  scan-shift: 16 chains, 7927 scan flip-flops, longest 497, 1155 buffers on the links,
          on Verilator and Icarus
    PASS  stage-counts: 62,299 placed cells; 2,346 hold-repair cells, 1,128 on scan links,
          3,312 on clock nets, 426 antenna diodes
    PASS  crossing-nets: 18 nets between L0 and L1, 300 through the channel, 210 through the
          east gap

SRAM advance at the slow corner on the final extraction, against the capture registers
and against the registers that launch into each macro:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock (ns)
     - Capture (ns)
     - Advance (ns)
     - Launching, mean (ns)
     - Advance (ns)
   * - H0
     - 3.255
     - 3.651
     - 0.396
     - 3.703
     - 0.448
   * - H1
     - 3.146
     - 3.627
     - 0.481
     - 3.694
     - 0.547
   * - L0
     - 3.133
     - 3.575
     - 0.443
     - 3.675
     - 0.543
   * - L1
     - 3.394
     - 3.923
     - 0.529
     - 3.677
     - 0.283
   * - P0
     - 3.288
     - 3.763
     - 0.475
     - 3.713
     - 0.425
   * - P1
     - 3.331
     - 3.733
     - 0.401
     - 3.710
     - 0.379
   * - W
     - 3.262
     - 3.657
     - 0.396
     - 3.665
     - 0.403

Every advance against the capture registers lies in the band. Against its launching
registers L1 leads by only 0.283 ns, because its capture registers were moved later and
its launching registers were not. The launching registers are not on the capture
registers' branch (``sram-input-branch`` in ``signoff/pending``). Traced on run r14's
final database, each macro's launching registers are about 80 to 155 ungated registers
and one gated group: ``u_cell_accumulator.u_sum_gate`` for H0 and H1 (64 and 62),
``u_rescaler.u_request_gate`` for L0 (41), ``u_gradient.u_word_gate`` for L1 (32),
``u_partial_sums.u_write_gate`` for P0 and P1 (56 each) and ``u_input.u_weight_gate``
for W (73). A common branch needs the tree built with a branch for each macro that
carries the macro's clock buffer, its capture gate, those gates and the ungated
launching registers' leaves. That is a change to the clock-tree stage and a rebuild of
every later stage, and it has not been made.

A smaller step would make the advance hold against both sets of registers without the
common branch. Traced on this run's final database (``make tcl`` with the views'
parasitics, not run in the flow), every macro has an ungated tree net within 400 um of
its clock buffer whose arrival would put the macro 0.32 to 0.58 ns ahead of both its
capture and its launching registers, if the clock buffer were fed from there. For L1
that is ``delaybuf_56_clk`` at 137 um (0.578 and 0.331 ns, counting 0.6 ps per um of new
wire). Feeding each macro's clock buffer from such a net in the ECO, ahead of the
capture-gate buffers, has not been run.

Full frame
----------

``make frame NUM_CORES=3`` ran beside the release run on the RTL of commit 1b7fc99, the
frozen RTL with the memory-test crossing registers (2 minutes)::

    FIGURE frame_cycles 3624901
    FIGURE frame_ms 30.85
    SUMMARY test=frame case=frame cycles=3625408 pixel_beats=126019 level_beats=60715 records=1568 resets=1 memory_writes=0 memory_reads=0 errors=0
    BENCH PASS

The frame and its four pyramid levels take 30.85 ms at 8.51 ns, against 33.3 ms, as on
the RTL of commit 8ffb5fd in run r03, and every beat matches the model.

Cell counts
-----------

Run r10 had 823 + 190 hold buffers and 1,004 buffers on the scan links. Run r15 has
2,346 hold-repair cells (1,131 from the clock-tree stage, 221 from global route and 994
from the ECO) and 1,128 cells on scan links, by ``scripts/stage_counts.py``. The
recovery that a tighter tree should bring has not come: the ECO added 994 hold-repair
cells, and why it needed so many has not been traced.

Class records
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before (run r10)
     - Run r15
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
     - skew 0.455 ns, every advance within 0.396 to 0.529 ns; launching registers not on
       the capture branch
     - ``r11_clock_tree.rst``, ``r14_release_run.rst``, this record
   * - 5. Read-port nets
     - 8 of 6,484 over 250 um, longest 300.28 um
     - 0 over, longest 223.69 um
     - ``r11_register_file_region.rst``, ``r12_closure_run.rst``
   * - 6. Convergence
     - full reroute in the ECO
     - three incremental rounds; routed slack within 37, 114 and 25 ps of the estimate
     - ``r11_incremental_eco.rst``, ``r13_eco_limits_and_long_wires.rst``, this record
   * - 7. Size
     - 60,736 placed cells
     - 62,299 placed cells, against about 60,000
     - ``r11_size.rst``
   * - 8. Test mode
     - not settled
     - settled from sign-off's gate-level logs
     - ``r11_test_mode.rst``
