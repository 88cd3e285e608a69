r20: a faster tree with every wide leaf net cut, stopped in the ECO
===================================================================

Run r20 tried the two clock items that run r19 left open (``insertion-delay`` and
``clock-slew-leaves`` in ``signoff/pending``) in one change of ``flow/cts.tcl``, commit
0a99af2:

* the tree builder gets ``sg13g2_buf_16`` in its buffer list and a buffer at least every
  200 um (run r19: buf_8 at most, every 100 um), as in run r19's trial;
* every register leaf net whose loads spread over 150 um (x plus y) is cut in two by
  position, the far half behind a copy of the driving buffer on the same input net, or,
  where that net already carries eight loads, each half behind a buf_8 of its own;
* every leaf buffer that stands over 150 um from one of its registers moves to the
  register nearest the centre of its loads;
* the new and moved buffers are legalized with ``detailed_placement`` among all other
  cells.

A fresh clone of 0a99af2 with an empty ``build/`` ran ``make signoff NUM_CORES=11`` from
16:48 UTC. It did not reach sign-off. The ECO stopped on a fault of its own after 100 s, a
fix was committed, and the ECO was started again in the same clone. It was then stopped
by hand, because the tree stage had been found to move register-file logic (below), and
the tree change was narrowed for run r21.

.. image:: r20_groute.png

The picture is the global route's congestion map after the reroute: no overflow on any
layer.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), 11 threads
     - Result
   * - Synthesis, floorplan, scan, grid
     - 110, 13, 3, 6
     - as run r19
   * - Global placement and placement repair
     - 578 and 134
     - as run r19
   * - Clock tree
     - 646
     - registers 2.460 to 2.956 ns after the tree (run r19: 3.140 to 3.807 ns), skew
       0.496 ns, 0.379 ns after padding; 740 hold buffers (1,141); setup +0.027 ns
       (+0.028 ns) and fast-corner hold +0.050 ns after repair
   * - Global route and reroute
     - 317 and 172
     - 0 overflow, 5,685,840 um; setup -0.088 ns and fast-corner hold -0.295 ns after
       antenna repair (run r19: -0.748 ns and -0.098 ns)
   * - Detailed route and extraction
     - 1,614 and 65
     - 0 violations, 4,500,328 um, 0 antenna nets; 60,855 cells, 1.116 mm2 (run r19:
       61,140 cells, 1.096 mm2)
   * - ECO at 0a99af2
     - 100
     - stopped in round 1 (below)
   * - ECO at a0ee617
     - about 780, stopped by hand
     - round 1 had repaired and was routing its 1,647 changed nets

The tree stage's own lines (``build/flow/logs/cts.log``)::

    Wide leaf nets, round 1: 249 over 150 um
    Wide leaf nets, round 2: 78 over 150 um
    Wide leaf nets, round 3: 8 over 150 um
    Wide leaf nets: 262 cut by a copy of the driver, 73 by a level of buf_8, 0 over 150 um remain
    Far leaf drivers: 64 moves, 1 over 150 um from a register remain
    Register skew after the tree: 2.460 to 2.956 ns, skew 0.496 ns
    Register skew with 248 leaf nets one buffer later: 2.564 to 2.956 ns, skew 0.392 ns
    Register skew with 16 leaf nets one buffer later: 2.577 to 2.956 ns, skew 0.379 ns

The 73 cuts by a level put one more buffer in front of registers that were among the
latest, so the latest register came 0.08 ns later than with the new tree settings alone
(2.874 ns in run r19's trial) and 264 leaf nets took a skew pad (trial: 32).

What the routed database showed
-------------------------------

The ECO's first lines, on the routed extraction::

    Routed, corner slow: setup WNS -0.193 ns, TNS -0.193 ns, hold WNS 0.131 ns, TNS 0.000 ns
    Routed, corner fast: setup WNS 2.964 ns, TNS 0.000 ns, hold WNS -0.255 ns, TNS -1.266 ns
    Routed, corner slow: 45 pins over a slew or capacitance limit (42 slew, 3 capacitance), 6 over a fanout limit
    ECO: 0 clock buffers for register clock pins over 0.16 ns at the slow corner
    Routed: register skew 0.975 ns, 2.406 to 3.382 ns
    ECO: 90 clock buffers, register skew 0.440 ns on estimates, 2.942 to 3.382 ns

* Clock slew: no register clock pin was over 0.16 ns at the slow corner on the routed
  extraction, so the ECO added no clock-slew buffer (run r19: 20). The cut leaves meet
  the aim of ``clock-slew-leaves`` on this database. Sign-off's own figure at the
  typical corner was not reached.
* Insertion delay: the registers arrived at 2.406 to 3.382 ns on the extraction, before
  the ECO's balance (run r19: 3.169 to 4.015 ns). The balance brought the earliest to
  2.942 ns with 90 clock buffers, so the mean after the ECO would lie near 3.1 ns on
  these figures; it was not measured, because the ECO did not finish.
* Setup on the extraction: -0.193 ns (run r19: -0.871 ns); fast-corner hold -0.255 ns
  (-0.127 ns).
* Register-file read-port nets: 31 over 225 um and 19 over 250 um on the routed
  database, the longest 468.75 um (``net13728``), against 5 and 2 in run r19
  (``build/flow/reports/rf_net_length_round1.txt``). The specification keeps every
  read-port net under 250 um before routing (Closing the layout).

Cause of the read-port regression
---------------------------------

The tree stage moved logic cells. Compared with the placed database, 716 logic cells
(buffers and macros aside) moved over 20 um in run r20's tree stage and 311 over 50 um,
against 449 and 164 in run r19's (location dumps of ``placed.odb`` and ``cts.odb`` with
scripts that are not committed). Two loads of ``net13728`` moved 138 um (``_169049_``,
from (663.4, 557.3) to (525.6, 557.3) um) and 156 um (``_162475_``) in the tree stage,
against 0 and 29 um in run r19's. Of the 249 cut leaf nets, 172 belong to the register
file's bank gates, whose registers fill the designed region under W densely. About 400
new and moved buffers went to register positions there, and the legalizer made room for
them by pushing the register file's logic aside (its largest move after the first round
of cuts: 110.4 um).

A scratch run of the same section on run r19's placement with every other cell locked
while the buffers are legalized moved no other cell, but then the copies for the bank
gates found no free site near their registers: with the leaves over 300 um cut as well,
three copies stood 272 to 292 um from their registers. Only 10 of the 249 wide leaf nets
overlap an SRAM, and these, with clknet_6_18/19/57_0_clk_regs among them, are the nets
that took the ECO's slew buffers in run r19, except ``clknet_6_30_0_clk_regs`` (393 um
through the channel between L1 and W). Commit 3fe85e6 therefore cuts only leaf nets
that overlap an SRAM, moves only far drivers whose net overlaps one, and legalizes only
the buffers it adds or moves. On run r19's placement (``make tcl``, 4 threads): 23 cuts
(3 by a level), 4 moves, no other cell moved, registers 2.460 to 2.874 ns after the
tree. Run r21 builds that commit from an empty folder.

The ECO's fault
---------------

The first ECO start stopped in ``split_read_nets`` with ``can't use empty string as
operand of "-"``. ``flow/split_net.tcl`` compared the first half of a net's loads with
its driver before it took the case of a single load, whose first half is empty. No
earlier run had a read-port net over 225 um with one load. Commit a0ee617 takes the
single load first; no stage before the ECO reads that file, so the second start began
at the ECO. The make of the first start went on to other targets, which started the ECO
twice more (97 s and 102 s, the same fault) before it was stopped.

Not run or not judged
---------------------

* The ECO, the views, the project checks and sign-off did not finish, so run r20 has no
  sign-off figure, no clock report and no final picture.
* ``make frame`` was not run; the RTL is unchanged since run r15.
* The location comparison and the scratch legalization ran on copies of the databases
  with scripts that are not in the repository.
