Benue-HOG integration notes
===========================

These notes are for the chip team that places ``hog`` in the SoC. The ports, formats
and reset behaviour are in the interface document, and the budgets in the
specification.

Block views
-----------

``make views`` builds the views that the chip needs from the final database into
``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``hog_engine.gds``
   * - Abstract, with the TopMetal1 supply straps as pins
     - ``hog_engine.lef``
   * - Timing, slow and fast
     - ``hog_engine_slow.lib``, ``hog_engine_fast.lib``
   * - Netlist, without fill cells
     - ``hog_engine.v``
   * - Parasitics
     - ``hog_engine_slow.spef``, ``hog_engine_fast.spef``
   * - Constraints
     - ``hog_func.sdc``, ``hog_shift.sdc``, ``hog_board.sdc``

Each timing view is written in an OpenROAD session that loads only its own corner, so
the fast view carries fast clock-to-output times. The views are written without the
board's driving cell on the inputs, because the timing model would otherwise count it
into every input arc. The kit's extraction rules hold one nominal corner. The slow
view's parasitics take 1.12 times the extracted capacitance and the fast view's 0.88
times, with the technology LEF's via resistances, which is how sign-off extracts them.

The mode SDC files source ``/opt/signoff/sdc.tcl``, which sets the port budgets against
the mean clock arrival at the registers (``at_mean_arrival``). A chip flow that reads
them needs that file or its own equivalent.

Clock and reset
---------------

``clk`` is the only clock, 117.5 MHz in function and 25 MHz in scan shift. All three
streams are synchronous to it, and the DMA and the interconnect must launch and capture
on the same clock. ``rst_n`` may come from any source; it is synchronized inside and must
stay low for at least 3 clocks with ``clk`` running. Lower ``bist_en`` before resetting
the block.

Port timing
-----------

The block's budgets count from the mean clock arrival at its registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``pix_``, ``lvl_``, memory test and scan
     - 3.4 ns
     - 3.4 ns
   * - ``det_``
     - 4.3 ns
     - 4.3 ns
   * - every port in scan shift
     - 10 ns
     - 10 ns

Every input is assumed driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.
The chip's clock tree must deliver ``clk`` to the block's pin with the insertion delay
that the block's Liberty view gives, so that these budgets hold at the chip level.

Pins and power
--------------

The pixel input, ``clk`` and ``rst_n`` are on the west edge, both output streams on the
east edge, and the memory-test and scan ports on the south edge. Signals use Metal1 to
Metal5. The block's supply pins are its vertical TopMetal1 straps; the chip feeds them
from its TopMetal2 straps. The block's IR-drop analysis assumes a feed at every crossing
of a TopMetal1 strap with a TopMetal2 strap at a 150 um pitch, and it holds the drop
within 3% of each rail. With those feeds the static drop on the sustained workload is
0.13% on VSS and 0.09% on VDD (run r09). The chip's own drop on TopMetal2 and above
adds to it.

Every port that switches has an ``sg13g2_buf_4`` between the pin and the logic. The
17 record bits that the interface holds at 0 are driven by tie cells.

Software sequence
-----------------

For every frame the SoC's driver:

#. Loads the weights once after power-up, after every memory test and after a reset
   that cut a weight load (one configuration packet of 473 words).
#. For each level, writes ``width``, ``height``, ``level``, ``threshold`` and
   ``control`` in one register packet, then sends the level as one pixel packet.
#. Collects the level output (when ``control.next_level`` is set) into memory as the
   next level, and the detection packet, which ends with the end-of-level record.

The engine takes the next packet as soon as the previous level is finished, so the
register packet of the next level can be queued behind the level.

Memory test
-----------

The SoC's memory-test controller runs with the engine out of reset and idle. It raises
``bist_en``, waits two clocks, and then accesses the macro selected by ``bist_sel``
through the BIST port of that macro. Read data is on ``bist_dout`` four clocks after
the read is sampled, so the controller keeps ``bist_en`` high for three more clock edges
after its last read. The weights must be loaded again after memory test.

Scan
----

Full scan, 16 chains of at most 500 flip-flops, from ``scan_in[i]`` to ``scan_out[i]``
on the south edge. ``scan_en`` and ``test_mode`` are held at 1 during shift, at 25 MHz.
``test_mode`` bypasses the reset synchronizer; hold ``rst_n`` low while it changes.
