.. Insertion delays: sign-off's mean clock arrival at the registers in ``func`` mode
   (clock_arrival_clk_func_slow_1p08V_125C_ns and clock_arrival_clk_func_fast_1p32V_m40C_ns).

.. |figure-insertion-slow| replace::
   2.734 ns (run r25, release 1.4)
.. |figure-insertion-fast| replace::
   1.209 ns (run r25, release 1.4)

Benue-HOG integration notes
===========================

``hog`` (top module ``hog_engine``) is a flat hard block in IHP SG13G2, with one clock
at 117.5 MHz and seven SRAM macros inside. Its outline of 2,131.68 x 1,530.90 um was
fixed at RTL freeze (run r07). The DMA's pixel stream enters on the west edge, the level
and detection streams leave on the east edge, and the memory-test and scan ports are on
the south edge. Signals use Metal2 to Metal5 (Metal1 within cells), the block's supplies are its TopMetal1
straps, and TopMetal2 over the block belongs to the chip. The ports, packet formats and
registers are specified in the interface document, and the budgets are derived in the
specification.

Release 1.4 comes from run r25 (``doc/release_notes.rst``). Sign-off passes on its
database (SIGNOFF PASS, 28 checks), and so does every project check, among them the strict
antenna check of the GDS. Every open item is
in ``signoff/pending``. Its figures are given here where they exist, and each
names its run.

Block views
-----------

``make gds views`` builds the views that the chip needs from the final database into
``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``hog_engine.gds``
   * - Abstract, with the TopMetal1 supply straps as pins
     - ``hog_engine.lef``
   * - Timing, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``hog_engine_slow.lib``, ``hog_engine_fast.lib``
   * - Netlist, without fill cells
     - ``hog_engine.v``
   * - Parasitics
     - ``hog_engine_slow.spef``, ``hog_engine_fast.spef``
   * - Constraints
     - ``hog_func.sdc``, ``hog_shift.sdc``, ``hog_board.sdc``

Each timing view is written in an OpenROAD session that loads only its own corner, so
the fast view carries fast clock-to-output times. Its arcs are referred to the ``clk``
pin with the block's clock tree propagated, so they include the insertion delay. The
views are written without the board's driving cell on the inputs, because the timing
model would otherwise count it into every input arc. The PDK's extraction rules hold one
nominal corner, and the slow and fast parasitics take 1.12 and 0.88 times the extracted
capacitance, with the technology LEF's via resistances.

The mode SDC files source ``/opt/signoff/sdc.tcl``, which sets the port budgets against
the mean clock arrival at the registers (``at_mean_arrival``). A chip flow that reads
them needs that file or its own equivalent.

The abstract carries no antenna areas, because OpenROAD's abstract writer leaves them
out. A chip's antenna check therefore sees no gate behind the block's input pins and
passes any wire to them. Each input drives one cell near its pin, in run r25 an
``sg13g2_buf_4`` (221 inputs, 0.3146 um2 of gate) or an ``sg13g2_dlygate4sd3_1`` (11
inputs, 0.1092 um2), and one input, ``scan_en``, two ``sg13g2_buf_1`` on a net that
already has four antenna diodes. ``clk`` drives two ``sg13g2_buf_16`` of the tree. Each output is driven by an ``sg13g2_buf_4``. The chip should
put an ``sg13g2_antennanp`` beside each of the block's input pins before its global
route, to avoid an antenna break in the GDS that its router does not report.

Pins
----

The floorplan script places the pins in the spans that the macro rows leave free. The
pixel input, ``clk`` and ``rst_n`` are on the west edge above the middle macro row. The
level output is on the east edge between the middle and north rows, and the detection
output on the east edge between the south and middle rows. The memory-test and scan
ports are on the south edge, west of the partial-sum macros. West and east pins are on
Metal3 and south pins on Metal2. The bits of most buses are not in index order along
the edge, so the chip's buses reach the block through its router, not by abutment.

The tables below are generated from the abstract, and they change only with the
floorplan and the power grid:

::

    python3 scripts/pin_table.py --lef build/views/hog_engine.lef --out doc/pins.rst

The committed tables come from the abstract of run r14's final database, which runs r15,
r16 (release 1.0), r18, r19 (release 1.1) and r23 (release 1.2) wrote again byte for byte.
The tables written from the abstracts of run r24 (release 1.3) and run r25 (release 1.4)
are identical to them, and run r25's abstract has the MD5 sum of run r24's.

.. include:: pins.rst

Clock
-----

``clk`` is the only clock. It runs at 117.5 MHz (8.51 ns) in ``func`` mode and at 25 MHz
(40 ns) in scan shift. All three streams are synchronous to it, so the DMA and the vision
interconnect must launch and capture on the same chip clock.

The block's own tree carries ``clk`` from the pin to the registers (7,928 in run r25),
the seven SRAM clock pins and the clock gates. Its insertion delay is taken as the mean
clock arrival at the registers in ``func`` mode, because that is where the port
budgets count from:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay
   * - Slow (1.08 V, 125 C)
     - |figure-insertion-slow|
   * - Fast (1.32 V, -40 C)
     - |figure-insertion-fast|

The specification budgets about 3 ns at the slow corner. Run r25's tree gives 2.734 ns
(release 1.3, run r24: 3.008 ns; release 1.2, run r23: 2.993 ns; release 1.1, run r19:
3.889 ns), so a chip balanced to release 1.3 sees the clock arrive 274 ps earlier at the
slow corner and 111 ps earlier at the fast corner. In ``func`` mode, sign-off
holds every register on a port path within 0.5 ns of the mean at every corner. For the
budgets to hold as the block was signed off, the chip's tree must deliver the edge to
the block's ``clk`` pin earlier than to the chip registers that talk to the block, by
the insertion delay. The insertion delay differs widely between the corners, so a chip
branch balanced at one corner is off at the other unless its delay scales the same
way. Whatever is left comes out of the port budgets, and chip-level timing with the
block's Liberty views shows it.

The Liberty views also give the earliest and latest clock sinks as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``. These include the SRAM
clock pins and the clock gates, which are clocked ahead of the registers by design, so
their midpoint is not the registers' mean.

``scripts/clock_report.tcl`` gives a larger mean at the slow corner (2.871 ns in run
r25, against sign-off's 2.734 ns) because it reads the late arrival with the 5% OCV
derate of the clock path applied.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers. An input
delay is the time that the chip may take from its clock edge to the block's pin, and an
output delay is the time that the chip needs from the pin to its capturing register,
setup included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ns)
     - Output delay (ns)
   * - ``pix_tdata``, ``pix_tuser``, ``pix_tlast``, ``pix_tvalid``, ``pix_tready``
     - 3.4
     - 3.4
   * - ``lvl_tdata``, ``lvl_tlast``, ``lvl_tvalid``, ``lvl_tready``
     - 3.4
     - 3.4
   * - ``det_tdata``, ``det_tlast``, ``det_tvalid``, ``det_tready``
     - 4.3
     - 4.3
   * - Memory test and scan, in ``func`` mode
     - 3.4
     - 3.4
   * - ``rst_n``
     - 3.4, asynchronous
     -
   * - Every port in scan shift
     - 10
     - 10

The minimum delays are 0 ns on every port, and the block's timing includes 0.25 ns
of setup and 0.05 ns of hold uncertainty. Every input is taken as driven by
``sg13g2_buf_4`` and every output as loading 20 fF. Every port that switches has an
``sg13g2_buf_4`` between the pin and the logic, and the 17 record bits that the
interface holds at 0 are driven by tie cells.

``rst_n`` reaches only the first stage of the reset synchronizer. Its path is bounded by
one period without clock latency and has no hold check, so the chip may drive it from
any source.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the vertical
TopMetal1 straps in the table above (28 a net, 75.6 um apart). The block has no shape
on TopMetal2, and the abstract obstructs no layer above TopMetal1, so the chip can use
TopMetal2 over the whole block for its grid and its own routing.

The chip feeds both nets from TopMetal2 straps that run east and west over the block at
a 150 um pitch for each net. Counted from the block's south edge, the ``VDD`` straps are
centred at 37.5 + 150k um and the ``VSS`` straps at 112.5 + 150k um, for k = 0 to 9.
Each crossing with a TopMetal1 strap of the same net takes a TopVia2 array, which gives
280 feed points a net. ``signoff/hog.power.toml`` lists them as the block's IR-drop
analysis uses them, and ``scripts/power_sources.py`` writes that file from the grid. A
chip grid with fewer crossings or another pitch must have the block's drop computed
again.

The block is allowed a static IR drop of 3% of the supply on each rail, counted from
those feed points. The chip's drop from its pads to the feed points adds to the block's,
so the chip's own budget is what is left after the block's 3%.

.. list-table::
   :header-rows: 1

   * - Figure, run r25 sign-off
     - Value
   * - Power on the sustained workload (estimate)
     - 53.69 mW
   * - Clock network
     - 19.85 mW
   * - Registers
     - 13.36 mW
   * - Logic
     - 8.36 mW
   * - SRAM macros
     - 12.13 mW
   * - Leakage, part of the total
     - 0.02 mW
   * - Static IR drop at that power, ``VSS`` (estimate)
     - 0.211% (2.53 mV)
   * - Static IR drop at that power, ``VDD`` (estimate)
     - 0.097% (1.16 mV)

The power comes from the typical corner (1.20 V, 25 C) in ``func`` mode at 8.51 ns, with
extracted parasitics. The activity is that of the testbench's sustained workload
(``+test=workload``: 260 rows of 960 pixels with a threshold that reports every window,
900,473 clocks) simulated on the final netlist without cell delays. Glitch power is
therefore left out, and the slow and fast corners were not run, so the power and the
drop that rests on it are estimates.

Software sequence
-----------------

For every frame the SoC's driver:

#. Loads the weights once after power-up, after every memory test and after a reset
   that cut a weight load (one configuration packet of 473 words).
#. For each level, writes ``width``, ``height``, ``level``, ``threshold`` and
   ``control`` in one register packet, then sends the level as one pixel packet.
#. Collects the level output (when ``control.next_level`` is set) into memory as the
   next level, and the detection packet, which ends with the end-of-level record. The
   DMA takes both outputs while it sends the level, because the engine stops taking
   pixel beats while either output is stalled.

The engine takes the next packet's first beat as soon as the previous level is
finished, so the DMA can present the register packet of the next level right behind
the level: its first beat waits at the port with ``pix_tready`` low.

Reset
-----

``rst_n`` is active low and passes through a two-stage synchronizer, so the internal
reset is asserted and released on a rising edge of ``clk``, two clocks after ``rst_n``
changes. ``rst_n`` must stay low for at least 3 clocks with ``clk`` running. While the
block is in reset every TREADY and TVALID output and ``bist_dout`` are low. The SRAM
contents, weights included, are kept.

A configuration packet whose every beat was taken on an edge before the one on which
``rst_n`` is first sampled low takes effect in full, unless memory test leaves what it
writes undefined (interface, Memory test). A configuration packet with a beat not taken
by then is cut, and so is a level whose end-of-level record has not left ``det_`` when
the internal reset is asserted. After a reset the input stage drops beats until the
first beat of a packet, so the DMA restarts any packet that the reset cut. The first
beat on ``det_`` is an end-of-level record with only its ``reset`` flag set, and the
driver discards the detection packet that it closes. A level packet cut on ``lvl_`` ends
without TLAST, and the DMA restarts that channel.

Memory test
-----------

The SoC's memory-test controller reaches the BIST port of every macro through the
``bist_`` bus, timed at 117.5 MHz in ``func`` mode. The select codes and data widths are
in the interface document (Memory test). A session runs as follows:

#. With the engine out of reset and idle, the controller raises ``bist_en``. The engine
   then keeps off the macros and holds ``pix_tready`` low.
#. The macros' BIST enable follows ``bist_en`` two clocks later. An access sampled on
   edge E is carried out only if ``bist_en`` was also sampled high on edges E - 2 and
   E - 1, so the first access goes on the third edge with ``bist_en`` high.
#. One access can be made every clock, to any macro. The data of a read sampled on edge
   E is on ``bist_dout`` after edge E + 4 and stays there until the next read's data
   replaces it.
#. ``bist_en`` stays high through edge E + 3 of the last read. For example, a read
   sampled on edge 100 is on ``bist_dout`` after edge 104, and ``bist_en`` may be
   sampled low from edge 104 on. ``bist_dout`` is 0 once memory test is off.
#. The driver loads the weights again, because memory test overwrites the macros.

A reset ends memory test at once and leaves the word accessed in that clock undefined,
so the controller lowers ``bist_en`` before the block is reset. The testbench's ``bist``
run checks the read latency on every read, and ``tests/bist_latency_bad.sh`` shows that
run failing on a copy of the memory-test multiplexer with the earlier latency of E + 3.

Scan
----

Scan is full, with 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched at global placement, and runs r24 and r25's placement gave 495 to 497 scan flip-flops
a chain (7,928 in all). Their order follows the placement, so test patterns are built
from the final netlist, and ``scripts/scan_shift.sh`` traces and shifts every chain of
it.

``scan_en`` and ``test_mode`` are both 1 during shift, with ``clk`` at 25 MHz at most,
and both 0 in ``func`` mode. ``scan_en`` is also the test enable of every clock gate, so the
gated registers shift too. ``test_mode`` bypasses the reset synchronizer, so ``rst_n``
drives the register resets directly and the tester controls them. ``rst_n`` must be held
low while ``test_mode`` changes. Capture with ``test_mode`` at 1 uses the ``func``
mode's paths, which are timed at 117.5 MHz, except the reset bypass, which is timed
only in shift mode at 40 ns.
