r07: first run through the clock tree, global route and detailed route
======================================================================

This is the first run of the whole flow on the run r06 placement (band ratio 0.9, no
regions), through ``make cts``, ``make groute`` and ``make route``. Global and detailed
placement of this run were made in a scratch copy with six threads and copied into the
build folder; every later stage ran from ``make`` with eight threads, and the detailed
route with twelve.

.. image:: r07_global_route.png

Clock tree
----------

::

    Clock nets split under the fanout limit: 3
    u_mem_h0.u_sram: tap delaybuf_36_clk at 159 um, macro clock 2.808 ns, capture registers 3.225 ns, advance 0.417 ns
    u_mem_p1.u_sram: tap delaybuf_60_clk at 100 um, macro clock 2.712 ns, capture registers 3.218 ns, advance 0.506 ns
    Clock tree, corner slow: setup WNS -0.939 ns, TNS -12.810 ns, hold WNS -0.996 ns, TNS -174.167 ns
    Repaired, corner slow: setup WNS 0.103 ns, TNS 0.000 ns, hold WNS 0.049 ns, TNS 0.000 ns
    Repaired, corner fast: setup WNS 3.187 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns

``make clock-report CLOCK_STAGE=cts`` (placement estimates) passed at both corners:

::

    Clock clk at corner slow, parasitics estimate
    sink       count    min ns   mean ns    max ns   skew ns  early ns
    register    7798     2.985     3.275     3.470     0.485     2.701
    gate         187     1.983     2.678     2.954     0.971     1.794
    sram           7     2.714     2.831     2.963     0.249     2.455
    Widest clock net drives 8 pins
    clock_report slow: PASS, 0 failures

Every SRAM is 0.40 to 0.51 ns ahead of its capture registers at the slow corner (0.17
to 0.24 ns at the fast corner, which is only reported). The register skew of 0.49 ns
comes from the gated branches: registers behind a clock gate arrive later than the
ungated ones, and the tree builder balances them only coarsely.

The scan shift check passed on the netlist of this database, with the tree's and the
hold repair's buffers on the chain links:

::

    SCAN SHIFT PASS: 16 chains, 7798 scan flip-flops, longest 489, 240 buffers and 0 inverters on the links, simulated on verilator icarus

Global route
------------

::

    Global route, corner slow: setup WNS -0.818 ns, TNS -14.228 ns, hold WNS -0.127 ns, TNS -1.085 ns
    Global route, corner fast: setup WNS 3.178 ns, TNS 0.000 ns, hold WNS -0.231 ns, TNS -4.334 ns
        final |       0 |      54 |       20 |      0 |    16 |    +0.0% |    0.052 |        0.0 |   (setup repair)
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          207520         96003           46.26%             0 /  0 /  0
    Metal3          365172        203152           55.63%             0 /  0 /  0
    Metal4          511743        102148           19.96%             0 /  0 /  0
    Metal5          617571        185789           30.08%             0 /  0 /  0
    Total          1702006        587092           34.49%             0 /  0 /  0
    [INFO GRT-0012] Found 223 antenna violations.
    [INFO GRT-0015] Inserted 208 diodes.
    Antennas, corner slow: setup WNS -0.062 ns, TNS -0.121 ns, hold WNS -0.174 ns, TNS -1.346 ns
    Antennas, corner fast: setup WNS 3.173 ns, TNS 0.000 ns, hold WNS -0.323 ns, TNS -7.324 ns

The bands removed the detours of run r06: before repair the slow corner reads
-0.82 ns on global-route parasitics, against -4.73 ns there. The global route has no
overflow on any layer (design review, R5). The two setup misses left are partial-sum
write registers at -0.06 ns; hold misses come from the route's longer wires and are left
for the closing ECO on extracted parasitics.

Cells and area by stage
-----------------------

``make stage-counts`` (areas in um2, fill excluded from the total):

::

    kind                      floorplan             placed                cts             groute
    flip-flops             7798  382015       7798  495455       7798  495455       7798  495467
    clock gates             187    5768        187    5768        187    5768        187    5768
    ties                    936    6793        934    6779        934    6779        934    6779
    antenna diodes            0       0          0       0          0       0        212    1154
    delay cells               0       0          0       0       1028   16787       1028   16787
    buffers                   0       0       6895   57892       9640  156084       9673  156635
    inverters              4771   27399       4771   27401       5066   29264       5066   29266
    logic                 34005  338141      34005  338164      34005  338182      34005  338222
      on clock nets           0       0          0       0       2697   97299       2697   97299
    placed cells          47697  760116      54590  931459      58658 1048319      58903 1050079

The floorplan column is the synthesized netlist before the scan swap. The
specification's size of about 34,000 placed cells is missed by 73% at global route
(design review, R7). The logic alone (34,005 cells) and the flip-flops (7,798) are
already past it, and the clock tree adds 2,697 buffers and 97,000 um2, more than the
specification's first estimate allowed for it.

Nets across the middle row
--------------------------

``scripts/crossing_nets.py`` on the global-route guides of ``groute.odb``:

::

    Middle row at y = 740.6 um
    gap                         width um   nets
    between L0 and L1               10.0     16
    channel between L1 and W       150.0    303
    east gap                       333.8    156

The channel carries four times the specification's first estimate of 75 nets and the
east gap fewer than its 255, without overflow in either. The script counts a net once
for each gap whose guides cross the row's centre line.

Detailed route
--------------

``make route`` (twelve threads) placed fill cells, routed, and repaired antennas in two
more rounds:

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 29 net violations.        (first detailed route)
    [INFO GRT-0015] Inserted 42 diodes.
    [INFO ANT-0002] Found 1 net violations.         (second)
    [INFO ANT-0002] Found 0 net violations.         (third)
    Design area 1960264 um^2 62% utilization.

The routed database has 58,946 cells without fill, 255 of them antenna diodes, and the
router's own check finds no violation. It took 33 minutes.

``scripts/rf_net_length.py`` on ``routed.odb``:

::

    rf_net_length: FAIL, 6484 read-port nets, longest 317.31 um, 9 over the limit of 250 um
    317.31  u_register_file.gen_slice[4].gen_entry[0].gen_quad[3].stored
    288.62  net14501  (from place14501/X)

At placement 167 nets were over the limit on their pin boxes alone; the buffering at
120 um leaves nine. Eight are buffered nets with several loads, whose total routed
wire exceeds 250 um although each branch is short, and one is a storage flip-flop whose
output also runs to the next flip-flop of its scan chain.

Closing ECO
-----------

``flow/eco.tcl`` extracted the routed database with the PDK's rules (one nominal
corner) and timed it:

::

    Routed, corner slow: setup WNS -0.830 ns, TNS -9.192 ns, hold WNS -0.237 ns, TNS -1.388 ns
    Routed, corner fast: setup WNS 3.270 ns, TNS 0.000 ns, hold WNS -0.239 ns, TNS -3.243 ns
    [INFO RSZ-0094] Found 40 endpoints with setup violations.
       0* | ... |   -0.830 |  -4.6 |  -9.2 |  40 | u_input.u_height_gate.u_cell/GATE
    Signal 11 received

The repair round crashed in ``repair_timing`` after ``global_route -start_incremental``
on the database read from disk, so there is no ``final.odb``, no GDS and no sign-off run
of this design yet. The worst endpoint is the enable of a clock gate, whose clock
arrives about 0.6 ns before the registers that it clocks.

Violations by class
-------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Worst
   * - Setup, slow corner, extracted
     - 40 endpoints
     - -0.830 ns
   * - Hold, slow and fast, extracted
     - misses at both corners (TNS -1.39 and -3.24 ns)
     - -0.239 ns
   * - Router design rules
     - 0
     -
   * - Antenna (check_antennas)
     - 0
     -
   * - Read-port nets over 250 um
     - 9 of 6,484
     - 317 um
   * - Placed cells over the specification's size
     - 58,946 against about 34,000
     -

What will be fixed first
------------------------

#. The ECO: repair without the incremental global route (resize and insert on
   extracted parasitics, legalize with the other cells locked, delete the wires of the
   touched nets and route them again in detailed routing only), then fill, GDS and the
   first whole sign-off run.
#. Clock-gate enables: the gate's clock pin is a sink high in the tree, so its enable
   loses the gated branch's delay. The tree can take the gates' clock pins later, or the
   enable logic can be sized first.
#. Read-port nets: split buffered nets by their total length, not their longest
   branch, and keep register-file flip-flops out of long scan links.
