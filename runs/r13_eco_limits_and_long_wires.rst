r13: the ECO's limit report, long wires and clock-pin slews
===========================================================

Run r13 is the closing ECO of commit 73e2e65 on run r12's routed database. The clone of
run r12 was moved to 73e2e65 and ``make signoff NUM_CORES=11`` ran in it again. Only the
ECO's inputs had changed, so only the ECO and what follows it ran; every stage up to the
routed extraction is run r12's (``r12_closure_run.rst``). The sign-off run had the ECO of
run r14 beside it for most of its time.

.. image:: r13_final.png

Flow against sign-off (class 3)
-------------------------------

The cause of the gap between the flow's limit report and sign-off's electrical check
lay in the ECO's own report. It called ``with_output_to_variable report_check_types
-max_slew ...``. That OpenROAD command takes the name of a variable and a script, and
catches the script's error. So it set a variable named ``report_check_types``, ran
``-max_slew`` as a script, caught the error ``invalid command name "-max_slew"``, and
returned the error's text. The ECO counted the lines of that text that read
``VIOLATED``, which is none. Every limit report of the ECO in runs r10 to r12 therefore
read 0, and its limit repair saw only the SRAM inputs that it lists for itself. The
standalone comparison of run r11 (``r11_flow_limits_against_signoff.rst``) called
``report_check_types`` directly and is not affected.

The ECO now takes the report's text through ``report_text`` (``flow/eco.tcl``), which
stops on an error in the command. Every line that reads ``VIOLATED`` must lie in a
section and name a pin, and the pins listed are compared with the timer's own counts
(``sta::max_slew_violation_count`` and the like): a report that lists no pin while the
timer counts pins over, or the other way round, stops the ECO. ``tests/eco_limits_bad.sh``
(in CI) feeds it seven made-up reports. It counts the good one, stops on the five bad
ones and on a failing command, and fails four of the seven cases against the former call.

On run r12's routed design, the report that had read 0 now lists::

    Routed, corner slow: 54 pins over a slew or capacitance limit (49 slew, 5 capacitance), 5 over a fanout limit
    Routed, corner fast: 12 pins over a slew or capacitance limit (10 slew, 2 capacitance), 5 over a fanout limit

After the ECO, the flow's last report on the final extraction and sign-off's electrical
check list the same pins, none::

    flow, build/flow/reports/eco_limits.rpt        corner slow: 0 pins over a slew or capacitance limit, 3 over a fanout limit
                                                   corner fast: 0 pins over a slew or capacitance limit, 3 over a fanout limit
    sign-off, electrical, func and shift           slow: 0 slew, 0 capacitance, 0 fanout pins over
                                                   typ:  0 slew, 0 capacitance, 0 fanout pins over
                                                   fast: 0 slew, 0 capacitance, 0 fanout pins over

The three fanout pins differ: OpenSTA counts 12 loads on ``u_input.cfg_level[2]`` where
sign-off counts 4, against a limit of 8 in both. The ECO reports fanout but does not
count it, and sign-off finds no pin over.

Load buffers for pins on different SRAMs had been placed at the centre of the pins: in
run r12, ``A_BIST_ADDR[2]`` of P0, P1 and W got three stacked buffers at one point far
from each macro and stayed over the slew limit. An SRAM pin now gets a buffer of its own
at the macro's edge, and other pins share one only within 50 um.

Setup (class 6): long wires on near-critical paths
--------------------------------------------------

Run r12's first round estimated +0.121 ns and routed to -0.419 ns: the repair sized the
multiplexer that drives 0.41 pF of wire to its gap buffer, and the resized cell's net was
then timed on its placement estimate, which leaves out the route's detour. The ECO now
reads the extraction for every net on a path within 0.15 ns of failing, and a driver of
more than 0.12 pF of wire gets a buf_8 beside it, or becomes a buf_8 when it is a smaller
buffer. In run r13 that changed 35 drivers before repair, among them ``_152504_``, the
multiplexer of run r12's worst path (0.440 pF). Setup before repair was then -0.036 ns,
where run r12 had -0.531 ns at the same point.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Changed
     - Setup, estimate
     - Setup, routed
     - Hold, routed (slow / fast)
     - Pins over a limit
   * - Routed design (run r12)
     -
     -
     - -1.142
     - +0.061 / -0.046
     - 54 slow, 12 fast
   * - 1
     - 1,171 cells, 2,298 nets routed again
     - +0.133
     - +0.096
     - +0.134 / +0.022
     - 2 slow, 1 fast
   * - 2
     - 111 cells, 212 nets routed again
     - +0.144
     - +0.072
     - +0.203 / +0.082
     - 0

The routed slack came within 37 ps of the estimate in the first round and 72 ps in the
second, against the specification's 50 ps (``eco-estimate`` in ``signoff/pending``).
Round 2 ran because two pins were over a limit after round 1: W's ``A_BIST_DIN[26]``
(0.76 ns against 0.60 ns) and ``fanout18982/X`` (0.30 pF). The ECO took 4,634 s at 11
threads. Its four guide-tile iterations took 0 to 22 s each (run r12: one of 60
minutes); five detailed routes ran in all, three of them after antenna repair.

Worst setup path at the slow corner (sign-off, func): ``u_normalizer.u_isqrt.root[13]``
to ``u_normalizer.rf_write_data[26]``, +0.072 ns, 30 cells of logic with the last
crossing buffer at the east gap::

     4    0.044    0.425    0.460    9.451 v _130436_/Y (sg13g2_nand2_1)
     1    0.017    0.353    0.378    9.977 v _130486_/Y (sg13g2_nand4_1)
     1    0.115    0.308    0.460   10.437 v place11055/X (sg13g2_buf_2)
     1    0.143    0.203    0.395   10.832 v crossing_buffer_3116599/X (sg13g2_buf_4)
                   0.214    0.038   10.870 v u_normalizer.rf_write_data[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                     0.072   slack (MET)

Worst hold path at the slow corner (sign-off, func): ``u_gradient.line_write_data[9]`` to
``u_mem_l1.u_sram/A_DIN[9]``, +0.203 ns; at the fast corner +0.082 ns.

Clock-pin slews (class 4)
-------------------------

Before the skew is balanced, register clock pins over 0.16 ns at the slow corner get a
buf_8 beside them (``split_slow_clock_loads`` in ``flow/clock_balance.tcl``). In run r13
that was 20 buffers on 14 leaf nets, most of them ``u_input``'s configuration and weight
registers, whose leaf nets cross W. Sign-off's clock slew at the typical corner fell
from 316 ps on 43 pins over 150 ps (run r12) to 95.6 ps with none over
(``u_register_file.quad_select[27]``).

A weakness: the pins over the threshold are listed once, before any buffer, so a group
of pins that an earlier buffer on the same net had already relieved still got its own
buffer (six of the 20 had fallen to 0.07 to 0.09 ns).

The register skew broke its budget instead. These buffers sit at their registers, and
the wire to them still runs round W, so their registers came later than the placement
estimate showed: on the final extraction the register skew was 0.683 ns, from 3.248 ns
(``u_mem_l0.read_data[21]``) to 3.931 ns (``u_input.cfg_w_data[27]``), and
``scripts/clock_report.tcl`` failed at the slow corner::

    register    7927     3.248     3.440     3.931     0.683     2.938
    FAIL register skew 0.683 ns over 0.5 ns
    clock_report slow: FAIL, 1 failures

The ECO had balanced the skew only before its first round, on estimates (0.439 ns). Run
r14 balances it again in each later round, on the extraction of the round before.

Sign-off
--------

``signoff run signoff/hog.toml -j 11 --record`` in the clone: SIGNOFF FAIL, 23 checks
passed. Setup, hold, antenna, electrical and clock slew passed. What failed:

* ``gatesim``: the gate-level workload run on the final netlist gave no verdict within
  its 20 minutes, and the runs after it were not started. On an idle machine it takes 14
  minutes (run r12's sign-off: 842 s). Here an ECO ran beside it at 11 threads. The
  configuration now doubles every tool's time-out (``patience = 2`` in
  ``signoff/hog.toml``).
* ``antenna``, ``slack``, ``clocks``, ``electrical``: nothing failed under their rows
  in ``signoff/pending``, so each row had to be removed, and sign-off counts that as a
  failure. The rows are removed.

::

    SIGNOFF FAIL hog (not signed off): 23 passed; failed: gatesim, antenna, slack, clocks, electrical;
      not applicable: lock, frozen, rebuilt, levels, faults, record

Figures (sign-off): setup +0.072 ns at the slow corner; hold +0.082 ns at the fast
corner; clock arrival 3.277 ns slow, 1.389 ns fast; port-register skew 0.207 ns (func,
slow); DRC 0 (590 rules, extra rules off); LVS clean (365,368 instances); static IR drop
0.096% (VSS), 0.080% (VDD); power 50.41 mW on the workload at the typical corner; 62,080
placed cells, 1.107 mm2 of cells, 4.463 m of wire.

The project's checks on the same database, from ``make signoff``:

::

    PASS  flow (4643 s), views (287 s), views-check (150 s), views-check-bad-input (198 s),
          gds-check-bad-input (46 s), power-sources (2 s), stage-counts (54 s), crossing-nets (12 s)
    FAIL  clock-report: register skew 0.683 ns over 0.5 ns at the slow corner; the fast corner passes
    PASS  rf-net-length: 6586 read-port nets, longest 234.50 um, 0 over the limit of 250 um
    PASS  scan-shift: 16 chains, 7927 scan flip-flops, longest 497, 1031 buffers on the links

``scripts/stage_counts.py`` on the final database: 62,080 placed cells, 2,165 of them
hold-repair cells and 1,004 on scan links, 3,266 on clock nets, 442 antenna diodes.
