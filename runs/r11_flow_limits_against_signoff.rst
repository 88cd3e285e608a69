r11: the flow's limit report against sign-off's
================================================

Sign-off's electrical check on run r10 listed 40 pins over the slew limit and 20 over
the capacitance limit at the slow corner, while the closing ECO had reported none in
its session. We read run r10's ``final.odb`` again in a session of its own, extracted it
with ``flow/extraction.tcl`` (the same rules and via resistances as sign-off's
parasitics step) and ran ``report_check_types -max_slew -max_capacitance -max_fanout
-violators`` at both corners.

The flow's list was the same as sign-off's, pin for pin: the sorted lists of 40 slew
pins and of 20 capacitance pins compared equal, first lines below. So the extraction and
the limits agree, and the ECO's silence had two other causes.

* The ECO never reported the limits after its last detailed route. Its last limit
  check ran in the second repair round, before the route that followed it.
* Its repair saw those nets on estimates. In run r10 the second round found 44 slew
  violations on the routed extraction and repaired them, but a net that repair touches
  is timed on its placement estimate, a Steiner tree that goes straight across the
  middle macro row. The route then went round the row again, and the slews came back
  (the memory-test multiplexer's a221oi_1 nets, 3.33 ns against 2.51 ns).

::

    sign-off, func, slow_1p08V_125C, max_slew.rpt      flow, report_check_types on run r10's final.odb
    _172735_/B1   2.507400  3.329623  -0.822223        _172735_/B1   2.51  3.33  -0.82 (VIOLATED)
    _172731_/Y    2.507400  3.327736  -0.820336        _172731_/Y    2.51  3.33  -0.82 (VIOLATED)
    u_mem_p0.u_sram/A_DOUT[2]  64.0  116.379601        u_mem_p0.u_sram/A_DOUT[2]  0.06  0.12  -0.05
    40 slew pins, 20 capacitance pins                   40 slew pins, 20 capacitance pins (diff empty)

Fix
---

* The ECO ends with ``report_limits "ECO"``, the same command at both corners on the
  final extraction, written to ``build/flow/reports/eco_limits.rpt`` and counted in the
  log (``ECO: N pins over a slew, capacitance or fanout limit on the final
  extraction``). It also reports them on the routed design before repair and after each
  round's route.
* The nets that detoured are gone from the design: the memory-test read data now
  crosses the middle row from a register at the east gap (see
  ``r11_memory_test_crossing.rst``), so its estimate and its route follow the same
  path.
* If the first round's route leaves a limit over, a second round repairs it on that
  route's own extraction (``r11_incremental_eco.rst``).

The closure run's lists are in ``r11_closure_run.rst``.
