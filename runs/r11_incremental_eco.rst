r11: the closing ECO routes only what it changes
================================================

Run r10's ECO cleared every signal wire and routed the whole design again, because the
router misread the stored wires (DRT-1010) once the ECO had extracted them in the same
session. The full reroute then moved the nets across the middle macro row by hundreds
of microns, and the slack after it was 0.8 ns off the repair's estimate, which took a
second repair round to win back.

Cause of DRT-1010
-----------------

Extraction rewrites the stored wires in the database (run r10's ECO already wrote its
database ahead of its last extraction for this reason). A database read fresh from the
detailed route is routed incrementally without error. ``flow/extract.tcl`` therefore
extracts the routed design in a session of its own and writes only the SPEF files, and
``flow/eco.tcl`` reads ``routed.odb`` untouched. A trial on run r10's ``routed.odb`` (four
threads) changed 1,540 cells, cleared the wires of 1,489 nets, rerouted 2,979 nets
with no DRT-1010 and no violation left, and took 64 minutes.

The ECO now
-----------

1. starts the incremental global route, loads the placement estimate with the routed
   extraction over it (in the other order it stops with EST-0104), and reports slack
   and limits;
2. gives any switching port that meets another cell than a buffer a buf_4 beside it;
3. repairs design limits with a 15% margin, then its own limit repair, then setup
   (0.1 ns margin) and hold (0.1 ns margin);
4. legalizes with every unchanged cell locked, the capture and crossing registers
   included;
5. clears the wires of every net of a changed cell, ends the incremental global route and
   runs the detailed route and up to three antenna rounds;
6. writes ``final.odb``, extracts it in the session and reports slack and limits;
7. runs a second round on that extraction only if setup, hold or a limit is missed;
8. ends with the slack against the last round's estimate and the limit report on the
   final extraction (``build/flow/reports/eco_limits.rpt``).

Nothing clears every wire and nothing runs a full global route. ``make`` writes each
stage's run time and thread count to ``build/flow/logs/stage_times.log``.

Attempts that did not serve
---------------------------

* Legalization first failed with one overlap (DPL-0033): the capture and crossing
  registers are FIRM from placement and were not in the locked set. They are now
  recorded and locked like every other unchanged cell.
* A buf_4 in the middle of the nearer gap for every net with pins on both sides of the
  middle row (383 nets) gave the best estimate (setup +0.118 ns), but the incremental
  global route of the 2,970 changed nets had not finished after 40 minutes (maze
  routing in ``FastRouteCore::mazeRouteMSMD`` under ``endIncremental``, one thread), so
  it was stopped and the step taken out. Buffers at the gap mouths, placed before
  global placement, are the next thing to try.

In run r11 the first round changed 1,278 cells and routed 2,466 nets again, and its
route left setup at -0.836 ns against an estimate of -0.026 ns, 0.81 ns off, where the
specification allows about 50 ps (Closing the layout). Hold stayed within 0.05 ns of its
estimate. The miss is the crossing nets again, so the ECO's estimate can only match its
route once those nets start at the gaps' edges. The run's figures are in
``r11_closure_run.rst``.