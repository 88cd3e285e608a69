Benue-HOG interface
===================

This document gives everything that can be seen at the ports of ``hog_engine``: the
ports, the stream formats, the configuration packets and registers, the detection
records, the memory-test bus and the reset behaviour. A testbench written from this
document and the arithmetic in the specification can check every output beat.

Ports
-----

All three streams are AXI4-Stream and synchronous to ``clk``. A transfer happens on a
rising edge of ``clk`` where TVALID and TREADY are both high. Every output is driven
from a flip-flop, and no input reaches an output through logic alone.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - west
     - The only clock, 117.5 MHz in ``func`` mode, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - west
     - Reset, active low, asynchronous, synchronized inside (see Reset)
   * - ``pix_tdata[63:0]``
     - in
     - west
     - Pixel and configuration beats
   * - ``pix_tuser[1:0]``
     - in
     - west
     - Bit 0 marks a configuration packet, bit 1 the first beat of every packet
   * - ``pix_tlast``, ``pix_tvalid``
     - in
     - west
     - Last beat of a packet, beat valid
   * - ``pix_tready``
     - out
     - west
     - Beat accepted
   * - ``lvl_tdata[63:0]``, ``lvl_tlast``, ``lvl_tvalid``
     - out
     - east
     - Next pyramid level, in the pixel format
   * - ``lvl_tready``
     - in
     - east
     - Level beat accepted
   * - ``det_tdata[63:0]``, ``det_tlast``, ``det_tvalid``
     - out
     - east
     - Detection records and end-of-level records
   * - ``det_tready``
     - in
     - east
     - Record accepted
   * - ``bist_en``, ``bist_sel[2:0]``
     - in
     - south
     - Memory test on, macro select
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - south
     - Memory-test access enable, write, read
   * - ``bist_addr[8:0]``, ``bist_din[63:0]``, ``bist_bm[63:0]``
     - in
     - south
     - Memory-test address, write data, bit mask
   * - ``bist_dout[63:0]``
     - out
     - south
     - Memory-test read data
   * - ``scan_en``, ``test_mode``
     - in
     - south
     - Scan shift enable, test mode (both 0 in ``func`` mode)
   * - ``scan_in[15:0]``
     - in
     - south
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - south
     - Scan chain outputs (0 in the RTL; the chains are stitched in layout)

Pixel format
------------

A level is an image of ``width`` x ``rows`` 8-bit luma pixels, sent as one packet on
``pix_`` with ``pix_tuser = 2'b10`` on its first beat and ``2'b00`` on the rest.
Pixels are packed eight to a beat, lowest byte first, so pixel ``x`` of a row is byte
``x mod 8`` of beat ``x / 8`` of that row. Every row starts on a new beat and takes
``ceil(width / 8)`` beats. The unused bytes of a row's last beat are ignored on input
and zero on output. ``pix_tlast`` marks the last beat of the level.

``pix_tlast`` alone ends a level. A level has at most 1,039 rows. The number of rows
received, ``rows``, is the number of beats divided by the beats per row, rounded up. When ``pix_tlast`` comes before the
end of a row, that row is completed with zero pixels and the ``row_cut`` flag is set.
The ``height`` register does not frame the level. It sets the row count of the level
output, and it is compared with ``rows``, where a difference sets ``rows_short`` or
``rows_long`` in the end-of-level record.

The level output ``lvl_`` carries the next pyramid level in the same format, one packet
with ``lvl_tlast`` on its last beat, so the DMA can send it back unchanged. It is
produced only when the ``control.next_level`` bit is set. Its width is
``floor(width * 46341 / 65536)`` and its row count ``floor(height * 46341 / 65536)``,
or fewer when the level has fewer rows than ``height`` (see the specification,
Rescaler). A level too short to give one output row gives no output
packet.

Configuration packets
---------------------

A configuration packet has ``pix_tuser = 2'b11`` on its first beat and ``2'b01`` on
the rest. Its first beat is a header:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[3:0]``
     - Operation: 1 writes weight words, 2 writes registers, any other value drops the packet
   * - ``[24:16]``
     - Start address
   * - ``[41:32]``
     - Word count, 0 to 512
   * - other bits
     - Reserved, ignored

Data beat ``i`` (counting from 0 after the header) is written to address
``start + i``, for ``i`` below the word count and ``start + i`` at most 511. Beats past
the count are accepted and dropped. A packet that ends before its count writes only the
beats that it carries. Writes inside one packet happen in beat order, so of two beats
that reach the same address the later one stays.

A packet's first beat is taken only when the engine is idle: the previous level has
left the level output, its last detection record and its end-of-level record have left
``det_``, and no memory test is on. After a reset, the reset record counts as the
previous level's end-of-level record. Until then ``pix_tready`` stays low and the first
beat waits at the port. A first beat that the port takes is decoded on the next edge,
and so is each later beat of a configuration packet. The exception is a beat taken on
the first edge on which ``bist_en`` is sampled high or on the edge after it, which waits
in the input skid buffer until memory test ends (Memory test). Configuration therefore
always takes effect between levels.

Weights
^^^^^^^

The SVM weights are 105 offsets of 36 signed 8-bit weights, 3,780 bytes in 473 words.
Weight byte ``n = 36 * o + f`` (offset ``o``, feature ``f``) is byte ``n mod 8`` of word
``n / 8``, lowest byte first. Word 472 uses its low four bytes. Weights are kept through
reset. The offsets and features are defined in the specification (Scoring).

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 12 50

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - ``width``
     - ``[9:0]``
     - 960
     - Pixels per row; a written value is clamped to 16 to 960
   * - 1
     - ``height``
     - ``[10:0]``
     - 540
     - Expected rows of the level, used only for the flags
   * - 2
     - ``level``
     - ``[2:0]``
     - 0
     - Level index, copied into the records
   * - 3
     - ``threshold``
     - ``[27:0]``
     - 0
     - Signed score threshold; a window whose score is greater is reported
   * - 4
     - ``control``
     - ``[0]``
     - 1
     - ``next_level``: produce the next pyramid level on ``lvl_``

Other addresses are ignored, and so are the bits above each field. Registers cannot be
read back.

Detection stream
----------------

Each level gives a packet on ``det_``: one detection record for every window whose
score is greater than ``threshold``, in raster order of the windows (window row first,
then window column, both ascending), and then one end-of-level record with
``det_tlast`` high. A level with no detections gives the end-of-level record alone.

Detection record (``det_tlast = 0``):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[7:0]``
     - Window column ``wx`` (block units, the window's top-left block)
   * - ``[15:8]``
     - Window row ``wy``
   * - ``[18:16]``
     - Level index
   * - ``[59:32]``
     - Score, 28-bit two's complement
   * - ``[63]``
     - 0
   * - other bits
     - 0

End-of-level record (``det_tlast = 1``):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[10:0]``
     - ``rows``, the rows received
   * - ``[18:16]``
     - Level index
   * - ``[47:32]``
     - Number of detection records of this level
   * - ``[48]``
     - ``rows_short``: fewer rows than ``height``
   * - ``[49]``
     - ``rows_long``: more rows than ``height``
   * - ``[50]``
     - ``row_cut``: ``pix_tlast`` came before the end of a row
   * - ``[51]``
     - ``reset``: this record follows a reset (all other fields 0)
   * - ``[63]``
     - 1
   * - other bits
     - 0

The window at column ``wx`` and row ``wy`` covers pixels ``8 * wx`` to ``8 * wx + 63``
and rows ``8 * wy`` to ``8 * wy + 127`` of its level.

Memory test
-----------

The memory-test bus gives the SoC's memory-test controller the BIST port of every
macro. All its inputs are sampled on each rising edge of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - ``bist_sel``
     - Macro
     - Contents
   * - 0
     - L0 (512 x 32)
     - Rescaler's line store
   * - 1
     - L1 (512 x 32)
     - Gradient unit's line store
   * - 2, 3
     - H0, H1 (512 x 64)
     - Cell histogram ring, bits 0 to 63 and 64 to 125 of each cell
   * - 4, 5
     - P0, P1 (512 x 64)
     - Partial sums of even and odd window columns
   * - 6
     - W (512 x 64)
     - Weights
   * - 7
     - none
     - No macro is accessed

Memory test is entered by raising ``bist_en`` with the engine out of reset and idle,
and left by lowering it. The macros' BIST enable follows ``bist_en`` two clocks later.
While memory test is on, and for at least one clock on each side of every change of the
macros' BIST enable, the engine's own accesses are held off and ``pix_tready`` is low.
A ``bist_men`` access sampled on edge ``E`` is carried out only when ``bist_en`` was
also sampled high on edges ``E - 2`` and ``E - 1``, so no access reaches a macro in the
clock before or after its BIST enable changes. Reads and writes use ``bist_addr``,
``bist_din`` and ``bist_bm`` (bit mask, 1 writes the bit); the 32-bit macros use bits
31 to 0, and their reads give 0 in bits 63 to 32. Every access has exactly one of
``bist_wen`` and ``bist_ren`` high. The data of a read sampled on edge ``E`` is on
``bist_dout`` after edge ``E + 4``, from the macro selected on edge ``E``, and stays
there until the data of the next read replaces it. From the second edge with
``bist_en`` high until the data of the first read arrives, ``bist_dout`` is undefined.
Reads may follow each other on every clock, to one macro or to
different ones, so ``bist_sel`` may change on every clock. ``bist_dout`` is 0 after
every edge that follows an edge on which ``bist_en`` was sampled low, so ``bist_en``
must stay high through edge ``E + 3`` for a read on edge ``E``. A read sampled on edge
100, for example, is on ``bist_dout`` after edge 104 if ``bist_en`` is still sampled
high on edge 103, and ``bist_en`` may be sampled low from edge 104 on.

Memory test overwrites what the engine keeps in the macros. The weights must be loaded
again after it. A level in progress when ``bist_en`` rises gives undefined records. A
configuration packet in progress when ``bist_en`` rises, or with a beat taken on the
first edge on which ``bist_en`` is sampled high or on the edge after it, leaves
undefined what it writes, also across a reset. A reset ends memory test at once, and the
word that was being accessed in that clock is undefined, so the controller lowers
``bist_en`` before it resets the block.

Reset
-----

``rst_n`` is asynchronous at the port. A two-stage synchronizer turns it into the
internal reset, which is asserted and released on a rising edge of ``clk``, so a
transfer is never half taken. ``rst_n`` must stay low for at least 3 rising edges of
``clk``. The internal reset follows ``rst_n`` by two clocks at both ends.

A configuration packet whose every beat was taken on an edge before the one on which
``rst_n`` is first sampled low takes effect in full, unless memory test leaves what it
writes undefined (Memory test). A configuration packet with a beat not taken by then is
cut, and so is a level whose end-of-level record has not left ``det_`` when the internal
reset is asserted.

While the internal reset is asserted:

* ``pix_tready``, ``lvl_tvalid`` and ``det_tvalid`` are low, so no transfer happens on
  any stream, and ``bist_dout`` is 0.
* Every control register, counter, pointer and valid bit is cleared, and the
  configuration registers return to their reset values.
* The SRAM contents, weights included, are kept.

After the internal reset is released:

* The input stage drops every beat until one with ``pix_tuser[1]`` set, so a packet cut
  by the reset is never decoded from its middle. A weight load cut by the reset must be
  sent again.
* The first beat on ``det_`` is an end-of-level record with only ``reset`` set, with
  ``det_tlast`` high. It closes a detection packet that the reset cut, and the receiver
  must discard the packet that it closes (which is this record alone when no packet
  was open).
* A level packet cut on ``lvl_`` ends without TLAST, and the DMA restarts its channel.

In ``test_mode`` the synchronizer is bypassed and ``rst_n`` acts directly, so the
tester controls the reset. ``rst_n`` must be held low while ``test_mode`` changes.

Order and collisions
--------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Where requests meet
     - Outcome
   * - Packet header while a level is in progress
     - Waits at the port, with ``pix_tready`` low, until the engine is idle
   * - Two weight or register writes to one address
     - The later beat of the packet stays
   * - Register write and the level that uses it
     - Never at the same time: a level sees the values written before it started
   * - Level output and detection output
     - Independent streams; no order between their beats
   * - Detection records of one level
     - Raster order of windows, then the end-of-level record
   * - Memory test and the engine's accesses
     - Never at the same time; the engine is held off (see Memory test)
   * - ``bist_sel`` of 7 with ``bist_men``
     - No access
