Benue-HOG specification
=======================

Benue-HOG finds pedestrians in the rear-camera image of the SoC. It takes 8-bit luma
frames of 960 x 540 from the DMA, builds an image pyramid at a step of the square root
of two, computes HOG descriptors on every level and scores every 64 x 128 window of
every level with a linear SVM. Windows whose score is greater than a programmed
threshold leave as 64-bit records. The block ``hog`` (top module ``hog_engine``) is
hardened flat in IHP SG13G2 at 117.5 MHz with seven SRAM macros. Its size was
specified as about 34,000 placed standard cells, and at four columns it comes to about
60,000 (see Size).

The ports, packet formats, registers and reset behaviour are in the interface document.
This document gives the processing, its exact arithmetic, the schedule, the memories,
the clocking, the floorplan and the rules for closing the layout. The reference model
(``model/hog_model.py``) follows the arithmetic below step by step, and the RTL matches
it bit for bit.

Processing
----------

The DMA sends level 0 (the camera frame) on the pixel stream. While the engine computes
the HOG descriptors and scores of a level, the rescaler builds the next level and sends
it back on the level output. The DMA writes it to memory and later sends it in as the
next level, with new ``width``, ``height`` and ``level`` registers. Five levels make the
pyramid of a 960 x 540 frame:

.. list-table::
   :header-rows: 1

   * - Level
     - Size
     - Cells
     - Block positions
     - Windows
     - Clocks at four columns
   * - 0
     - 960 x 540
     - 120 x 67
     - 7,854
     - 5,876
     - 1,871,100
   * - 1
     - 678 x 381
     - 84 x 47
     - 3,818
     - 2,464
     - 912,870
   * - 2
     - 479 x 269
     - 59 x 33
     - 1,856
     - 936
     - 453,600
   * - 3
     - 338 x 190
     - 42 x 23
     - 902
     - 280
     - 228,690
   * - 4
     - 239 x 134
     - 29 x 16
     - 420
     - 22
     - 99,225

The data of a level flows from west to east through these units:

#. The input stage takes beats through a skid buffer, decodes configuration packets and
   unpacks pixel beats into one pixel per clock.
#. The rescaler resamples the level by the square root of two in both directions, using
   the previous input row held in L0, and packs the next level into beats.
#. The gradient unit takes centered differences from rows ``y - 1`` and ``y`` (held in
   L1) and the streaming row ``y + 1``, and gives each pixel a magnitude, two
   orientation bins and their weights.
#. The cell accumulator collects the votes of each pixel row in registers and adds the
   finished row sums into the cell histogram ring (H0, H1).
#. The block normalizer reads 2 x 2 cells from the ring, applies L2-Hys and writes 36
   features to the register file.
#. ``COLUMNS`` columns of four MACs score neighbouring block positions against the
   weights in W, and the partial-sum unit adds each dot product into the window sums in
   P0 and P1, compares finished windows with the threshold and queues records.
#. The detection output sends the records, and the end-of-level record closes the level.

Arithmetic
----------

Every value below is an integer. ``>>`` is an arithmetic shift right (the floor of a
division by a power of two, also for negative numbers), ``isqrt(n)`` is the largest
integer whose square is at most ``n``, and ``/`` between integers is the floor.
``I(x, y)`` is pixel ``x`` of row ``y`` of the level, ``W`` its ``width`` register and
``H`` its rows received.

Rescaler
^^^^^^^^

The step is the square root of two in 16.16 fixed point, ``S = 92682``. The next level
has ``Wn = (W * 46341) >> 16`` pixels per row. Output pixel ``X`` of output row ``Y``
takes its source position from

::

    x0 = (X * S) >> 16        fx = ((X * S) >> 8) & 255
    y0 = (Y * S) >> 16        fy = ((Y * S) >> 8) & 255

and interpolates horizontally, then vertically:

::

    top    = (256 - fx) * I(x0, y0)     + fx * I(x0 + 1, y0)
    bottom = (256 - fx) * I(x0, y0 + 1) + fx * I(x0 + 1, y0 + 1)
    out    = ((256 - fy) * top + fy * bottom + 32768) >> 16

``x0 + 1`` is at most ``W - 1`` for every ``X`` below ``Wn`` and every width from 16 to
960. The rows follow the same rule through the ``height`` register: output row ``Y``
exists when ``Y < (height * 46341) >> 16`` and ``y0 + 1 <= H - 1``. When the level has
the rows that ``height`` gives, the next level has ``(height * 46341) >> 16`` rows (381
for 540); when it has fewer, the rescaler stops at the last row that it can compute.
Output row ``Y`` is computed
while input row ``y0 + 1`` streams in, and output pixel ``X`` when input pixel
``x0 + 1`` of that row arrives. Because the step is greater than one, an input pixel
gives at most one output pixel and an input row at most one output row.

The last beat of the output level carries ``lvl_tlast``. It is known as the last when
it ends row ``((height * 46341) >> 16) - 1``, and otherwise it is held back until the
next output beat exists or the input level has ended.

Gradient
^^^^^^^^

For ``1 <= x <= W - 2`` and ``1 <= y <= H - 2``:

::

    gx = I(x + 1, y) - I(x - 1, y)
    gy = I(x, y + 1) - I(x, y - 1)

Pixels on the border of the level (first and last row and column) have magnitude 0 and
give no vote.

The orientation is unsigned, from 0 up to 180 degrees, in units of 1/256 of a 20-degree
bin, so that 180 degrees is 2,304 units. It comes from eight steps of a vectoring
CORDIC:

::

    if gy < 0 or (gy == 0 and gx < 0):  gx, gy = -gx, -gy
    if gx < 0:  x, y, z = gy * 8, -gx * 8, 1152
    else:       x, y, z = gx * 8,  gy * 8, 0
    for i in 0 .. 7:
        if y > 0:  x, y, z = x + (y >> i), y - (x >> i), z + A[i]
        else:      x, y, z = x - (y >> i), y + (x >> i), z - A[i]
    theta = z mod 2304
    magnitude = min(255, (x * 2487) >> 15)

with ``A = 576, 340, 180, 91, 46, 23, 11, 6`` (the arc tangent of ``2^-i`` in these
units, rounded). The right-hand sides of each step use the values from before the step.
The factor 2487 / 32768 undoes the CORDIC gain of 1.6467 and the three fraction bits.

The pixel votes into the two bins whose centres are nearest:

::

    t  = (theta + 2304 - 128) mod 2304
    b0 = t >> 8                         b1 = (b0 + 1) mod 9
    w1 = (t >> 4) & 15                  w0 = 16 - w1
    m1 = magnitude * w1                 m0 = magnitude * 16 - m1

``m0`` goes to bin ``b0`` and ``m1`` to bin ``b1``.

Cell histograms
^^^^^^^^^^^^^^^

Cells are 8 x 8 pixels. The level has ``NCX = W / 8`` cell columns and ``NCY = H / 8``
cell rows. A pixel votes into the four cells whose centres surround it, with weights in
sixteenths:

::

    dx = 2 * x - 7      cx0 = dx >> 4      fx = dx & 15
    dy = 2 * y - 7      cy0 = dy >> 4      fy = dy & 15

Cell column ``cx0`` gets weight ``16 - fx`` and ``cx0 + 1`` gets ``fx``, and likewise
for the rows. Votes into cells outside ``0 <= cx < NCX``, ``0 <= cy < NCY`` are dropped.

The weights are applied in two stages, and each stage truncates. Along pixel row ``y``,
each cell column ``cx`` sums its votes:

::

    R[y][cx][b] = sum over the pixels x of row y that vote into cx of
                  m(b) * (16 - fx  if cx == cx0  else fx)

where ``m(b)`` is ``m0`` for ``b = b0``, ``m1`` for ``b = b1`` and 0 for the other
bins. At the end of the row, the row sum goes into both cell rows:

::

    hist[cy0][cx][b]     += (R[y][cx][b] * (16 - fy)) >> 12
    hist[cy0 + 1][cx][b] += (R[y][cx][b] * fy) >> 12

The histogram bins are 14-bit unsigned. The largest bin is 16,320, which a cell reaches
only when every pixel that votes into it has magnitude 255 and the same bin. ``R``
needs 19 bits.

Block normalization
^^^^^^^^^^^^^^^^^^^

A block is 2 x 2 cells. Block ``(bx, by)`` holds cells ``(bx, by)``, ``(bx + 1, by)``,
``(bx, by + 1)`` and ``(bx + 1, by + 1)``, in that order, and its 36 values are
``v[9 * c + b]`` for cell ``c`` and bin ``b``. The level has ``NBX = NCX - 1`` block
columns and ``NBY = NCY - 1`` block rows. L2-Hys is computed as:

::

    s1 = sum of v[f]^2                     (up to 34 bits)
    n1 = isqrt(s1)
    clip = (n1 * 13107) >> 16               (0.2 * n1, truncated)
    w[f] = min(v[f], clip)
    s2 = sum of w[f]^2 + 1
    n2 = isqrt(s2)
    L = bit length of n2                    (1 to 17)
    r = 2^(L + 11) / n2                     (2,048 to 4,096)
    feature[f] = min(255, (w[f] * r) >> (L + 3))

Clipping before the first division gives the same features as clipping the normalized
values at 0.2, and needs one square root fewer. ``feature`` approximates
``256 * w / |w|``, so a block whose energy sits in one bin gives 255 there.

Scoring
^^^^^^^

A window of 64 x 128 pixels holds 7 x 15 block positions. The window with its top-left
block at ``(wx, wy)`` exists for ``0 <= wx <= NBX - 7`` and ``0 <= wy <= NBY - 15``.
Offset ``o = 7 * oy + ox`` (``0 <= ox < 7``, ``0 <= oy < 15``) is the block at
``(wx + ox, wy + oy)``. The score is

::

    d(o)  = sum over f of feature[f] of block (wx + ox, wy + oy) * weight[36 * o + f]
    score = sum over o of d(o)

with signed 8-bit weights. A dot product needs at most 22 bits and the score at most 28
bits, so the 28-bit signed sum never wraps. A window is reported when ``score`` is
greater than the signed ``threshold``.

Schedule and throughput
-----------------------

The columns score ``COLUMNS`` neighbouring block positions of one block row at a time,
each against the same weights. A group is ``COLUMNS`` block positions. Each block
position meets all 105 offsets, and each offset is a 36-feature dot product that takes
9 clocks at four features a clock. A group therefore takes 105 x 9 = 945 clocks, and a
block position costs 945 / ``COLUMNS`` clocks, 236.25 at four columns.

The offsets are stepped in the order of ``o``. Block ``(bx, by)`` at offset ``o``
contributes to window ``(bx - ox, by - oy)``. The first contribution to any window is
offset 0 from its top-left block, which writes the partial sum without reading it, and
the last is offset 104 from its bottom-right block, which completes the score. A block
row is scored in groups from west to east, and block rows follow each other from north
to south, so the detection records leave in raster order of windows.

All columns use the same weights in a clock, so one 32-bit weight quad is broadcast to
every column. A 64-bit W word holds two quads, and W is read once every two clocks.
While one half of the register file (four entries at four columns) is scored, the
normalizer fills the other half.

Groups do not span block rows. A block row of level 0 has 119 block positions, which
makes 30 groups, the last one three-quarters full. Level 0 then costs 30 x 66 x 945 =
1,871,100 clocks, or 238.2 per block position, before pipeline fill. The bound is 250
clocks per block position at four columns (1,000 divided by ``COLUMNS``), which leaves
about 12 clocks a block position for the turn between groups and rows and for output
stalls.

The first block row needs 21 pixel rows, about 20,000 clocks at 960 pixels a row. The
sustained figure therefore leaves out the fill. It is measured on full 960-pixel rows
and at least 16 block rows, over whole block rows after the first. The testbench sees
only the ports, so it takes the time between the first detection record of window row
0 and the first detection record of the last window row, with a threshold that reports
every window. Window row ``r`` completes in block row ``r + 14``, so that time covers
whole block rows, and it is divided by the block positions that they hold. The fill
counts in the frame time, which the full-frame run reports. A frame and its pyramid
take 3.57 million clocks, 30.3 ms, and about 30.8 ms with the fill of each level,
against 33.3 ms at 30 frames a second. The full-frame run on the RTL of release 1.3
gave 3,624,914 clocks, 30.85 ms (``make frame`` at commit eb9a338; run r15, on the RTL
of releases 1.0 to 1.2: 3,624,901 clocks).

Memories
--------

All seven macros are PDK SRAMs with a BIST port. Each sits behind a wrapper that ties
``A_DLY`` to 1 and ``A_BM`` high, clocks the macro from ``clk``, and registers
``A_DOUT`` in flip-flops at the macro's pins with no logic between. A read issued in
cycle ``t`` gives its data on the wrapper's output from cycle ``t + 2``. Functional
writes are whole words.

.. list-table::
   :header-rows: 1

   * - Instance
     - PDK macro
     - Holds
     - Organization
   * - L0
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Rescaler's previous input row
     - Pixels ``4a`` to ``4a + 3`` in word ``a``, 240 words at 960 pixels
   * - L1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Gradient unit's rows ``y - 1`` and ``y``
     - Two row slots at word 0 and word 256, 240 words each at 960 pixels
   * - H0, H1
     - RM_IHPSG13_1P_512x64_c2_bm_bist, side by side
     - Four-row ring of cell histograms
     - One cell a 128-bit word, bin ``b`` in bits ``14b + 13`` to ``14b``, H0 bits 0 to
       63, address ``(cy mod 4) * 128 + cx``, 480 of 512 words used
   * - P0, P1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Partial sums of even (P0) and odd (P1) window columns, 15 window rows in flight
     - Two 28-bit sums a word: window ``(wx, wy)`` in word ``(wy mod 15) * 29 + wx / 4``,
       low half for ``(wx / 2)`` even, high half for odd; 435 words
   * - W
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - SVM weights
     - Eight weights a word, 473 words

The ring needs four rows because a pixel row votes into two cell rows. While the
normalizer reads cell rows ``r`` and ``r + 1``, the cell accumulator writes rows
``r + 2`` and ``r + 3``. The ring row and the cell column are separate address fields
with a stride of 128, so a vote never lands in a neighbouring ring row. Cell row ``c``
may be written once block row ``c - 4`` has been read, and the first pixel row that
votes into a cell row writes its sum without reading the old one.

Each 9-clock step gives each partial-sum bank at most two window updates at four
columns. When both fall in the same word they are merged into one read-modify-write,
so that neither overwrites the other.

Register file and columns
-------------------------

The register file holds ``2 * COLUMNS`` block entries of 36 features, eight entries and
2,304 bits of flip-flops at four columns,
with one write port of four features from the normalizer and ``COLUMNS`` read ports of
four features. Entry ``e`` holds quad ``q`` (features ``4q`` to ``4q + 3``, feature
``4q + j`` in bits ``8j + 7`` to ``8j``). It is built in 32 one-bit slices, each holding
its bit of every quad of every entry (72 flip-flops) and the first levels of the read
multiplexers, so most read-port nets stay inside a slice. Each read port has its own
address register. Column ``k`` always scores block ``k`` of a group, so its port reads
only entries ``k`` and ``COLUMNS + k``, and synthesis reduces its multiplexer from 72
quads to 18. A read takes one clock from the address register through that multiplexer
to the column's operand register, and each column's 28-bit accumulator closes its loop
in one clock. Both are fixed by the architecture, and neither can be
pipelined away.

A read-port net is any net from a storage flip-flop output or a read-address register
output to the operand register inputs, buffers included. Every such net must be at
most 250 um of routed wire. Long nets are split by buffers placed for that purpose, and
our own script measures every one on the routed design.

Each column registers the four products (16 bits), their sum (18 bits) and the
accumulated dot product in turn. The partial-sum unit adds a 22-bit dot product to a
28-bit window sum.

Clocks, reset and test
----------------------

There is one clock, ``clk``. The tree is built for the registers and clock gates alone,
with leaf clusters of at most eight sinks under the PDK's fanout limit, and its leaf
buffers are sized so that the tree alone keeps the clock slew within its limit. The
budget of the tree is set at the slow corner on extracted parasitics, and the clock slew
at the typical corner:

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Register skew, over the clock pins of every register, gated or not
     - At most 0.5 ns
   * - Insertion delay, mean arrival at the registers
     - About 3 ns
   * - SRAM clock advance over the macro's capture registers, after hold repair
     - 0.3 to 0.6 ns
   * - Clock slew at every register clock pin, typical corner
     - At most 150 ps

The clock reaches a clock gate earlier than the gate's registers, by the delay of the
gate's own subtree (at least one leaf level). The gates are therefore balanced through
to their registers and not against them, and the gate lead is reported on a line of its
own instead of counting as skew. The aim is that the tree's own leaf buffers meet the
clock slew, and a buffer that goes onto a clock net after the tree is built counts
against the same budget. The tree alone did not meet it. After the first ECO round of
run r12, 43 of 7,927 register clock pins were over 150 ps at the typical corner, on a
leaf net whose wire runs round W. The closing ECO therefore gives every register clock
pin over 0.16 ns at the slow corner a buf_8 beside it (20 buffers in runs r14 to r16,
r18 and r19, where sign-off read 110.16 ps at worst). Since the tree stage cuts the leaf
nets that reach across an SRAM (below), the ECO of runs r21 and r23 found no clock pin
over 0.16 ns and added no such buffer. In run r24 (release 1.3) it found 8, all on one
leaf net of the P0/P1 branch, whose ungated registers the branch stage groups in order
of x alone, and added 4 (``clock-slew-leaves`` in ``signoff/pending``); on run r24's
final database sign-off reads 94.203 ps at worst. Skew above the budget is paid for in
hold buffers on the functional and scan paths, which cost area and power and serve no
function.

The port budgets in the table below count from the mean clock arrival at the registers,
so the insertion delay does not come out of them. Sign-off holds the registers at the
ports close to that mean. In run r24 (release 1.3), with the tree described below, that
mean is 3.008 ns at the slow corner, within the budget of about 3 ns; in run r19
(release 1.1), with the earlier tree, it was 3.889 ns.

The SRAM clock pins are taken from the tree ahead of the register leaves, so that each
macro sees its edge 0.3 to 0.6 ns before its capture registers at the slow corner. The
read data then has more time to reach its register, and hold at the macro inputs (see
Timing budget) needs fewer delay cells.

Each macro's clock, its capture registers and the functional registers that launch into
it hang on one branch of the tree. The advance is stated against the capture registers,
and on a shared branch it also holds against the launching registers, because both sets
see the same buffers down to the branch and the timer takes the derate off that common
part. The H and P pairs share 31 functional launching registers (``make
launch-report``), so each pair has one branch, and the tree has five:

.. list-table::
   :header-rows: 1

   * - Branch
     - Macros
     - Clock gates
     - Ungated registers
   * - ``clock_branch_h0_h1``
     - H0, H1
     - 4
     - 12
   * - ``clock_branch_l0``
     - L0
     - 2
     - 2
   * - ``clock_branch_l1``
     - L1
     - 2
     - 11
   * - ``clock_branch_p0_p1``
     - P0, P1
     - 3
     - 12
   * - ``clock_branch_w``
     - W
     - 2
     - 11

The clock gates are those of the group's capture and launching registers, so a
register that shares a gate with them rides on the branch too. The flow reads the groups
before the tree is built and then moves their gates and ungated registers off the built
tree (``flow/branches.tcl``). A branch is a buf_16 at the centre of its loads: the
gates, one leaf buffer for every eight ungated registers and the macros' clock buffers.
Its input comes from the tree net that brings its earliest load to the arrival the tree
gave it, and every other load gets buf_8 cells in front of it, about 0.1 ns each, up to
its own arrival. The macro's clock buffer hangs on the branch behind as many buf_8
cells as bring its advance to 0.45 ns (3 to 9 per macro in runs r17 to r19).

The memory test's registers stay on the main tree. They launch into several macros at
once (77 into all seven and 64 into five), so no macro's branch can carry them, and
their paths are timed like any other. The clock report names each macro's branch and
fails a macro whose clock shares no buffer with its capture and functional launching
registers, or whose branch also clocks a register that is neither of those nor behind
one of their gates. The advance against the launching registers is reported, not
judged. On run r24's final extraction every macro leads its capture registers by 0.411
to 0.501 ns and the mean of its launching registers by 0.390 to 0.577 ns.

The tree builder works with buf_2 to buf_16 and a buffer at least every 200 um
(``flow/cts.tcl``). With buf_8 at most and a buffer every 100 um, as up to run r19, the
registers arrived 3.140 to 3.807 ns after the tree; with the present settings they
arrive 2.460 to 2.874 ns after it in runs r21 and r23 and 2.401 to 2.859 ns in run r24. The tree builder left three small gated
trees with one buffer for 16 registers, so the flow splits any clock net with more than
eight loads by position behind buffers of its own. Below the clock gates the tree
builder also leaves leaf nets whose registers spread far wider than the 60 um cluster
diameter. Where such a net also overlaps an SRAM, its wire runs round the macro and its
clock pins came out over the slew limit after routing. The flow cuts every register leaf
net that spreads over 150 um (x plus y) and overlaps an SRAM in two by position. The far
half gets a copy of the driving buffer on the same input net, or, where that net already
carries eight loads, each half gets a buf_8 of its own below the driver. A leaf buffer
that stands over 150 um from one of its registers, on a net that overlaps an SRAM, moves
to the register nearest the centre of its loads, so that the long wire lies ahead of the
buffer and not at the clock pins. These buffers are legalized with every other cell
locked. Cutting every wide leaf net, 172 of them in the register file, moved the register
file's logic aside and lengthened its read-port nets (run r20). In runs r21 and r23 the flow
made 20 cuts by a copy and 3 by a level, and 4 moves; in run r24, 22 cuts by a copy and 2
by a level, and 5 moves. A tree buffer whose sinks see more
than 0.17 ns of slew at the slow corner (about the 150 ps of the typical corner) is made
one size larger, so that the tree meets the
clock slew limit with its own buffers where it can. The sizing works on Steiner
estimates, so it misses a leaf net whose wire runs round a macro; the cut above and
the ECO's clock-pin buffers cover those. Leaf nets whose registers see the clock more than
0.38 ns ahead of the latest register get a buf_8 after their driver, in up to three
rounds (runs r17 to r19: from 0.667 ns after the tree to 0.379 ns on estimates, with 515
pads over three rounds; runs r21 and r23: from 0.413 to 0.379 ns, with 32 pads in one
round; run r24: from 0.458 to 0.380 ns, with 136 pads in one round).
Each SRAM's clock pin is then driven by its own buffer beside the pin, on its branch as
above. The flow measures the advance after the buf_8 cells go in and adds more until it
lies between 0.35 and 0.55 ns. ``scripts/clock_report.tcl`` reports the insertion delay
and skew at each corner on one line for each kind of sink (registers, clock gates and
SRAMs), each clock gate's lead over its own registers on a line of its own, the advance
of each macro against its capture registers and against the registers that launch into
it, and each macro's branch. It fails at either corner on a missing or shared branch,
and at the slow corner also when the register skew exceeds 0.5 ns or an advance over
the capture registers leaves 0.3 to 0.6 ns.

``rst_n`` passes through a two-stage synchronizer, and the synchronized reset drives the
asynchronous reset pins of the flip-flops that have a reset. It changes only on a clock
edge, so the reset is both asserted and released on a clock edge. An asynchronous
assertion would clear the ready and valid registers in mid-cycle, so a DMA could count
a beat that the block dropped, and the SRAM inputs would move inside their hold window.

The minimum reset length is 3 clocks with ``clk`` running. The synchronizer takes two
edges to assert the internal reset, and the third edge clears every register with a
reset. Every pipeline and handshake register is cleared in that one edge, because all
of them have the reset. The SRAM contents and the other flip-flops without a reset (the
register file, the SRAM capture registers, the record FIFO storage and the datapath
registers) are kept, and nothing reads them before it has written them again.

Scan is full: every flip-flop becomes a scan flip-flop, stitched by placement into 16
chains of at most 500 flip-flops. Every register bank of four bits or more with an
enable is clocked through a clock-gate wrapper around ``sg13g2_slgcp_1``, whose test
enable is ``scan_en``. In ``test_mode`` the reset synchronizer is bypassed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``, ``test_mode``
     - Port budgets
   * - ``func``
     - 8.51 ns
     - 0, 0
     - pixel and level streams 3.4 ns, detection stream 4.3 ns, memory test and scan
       3.4 ns, in and out
   * - ``shift``
     - 40 ns
     - 1, 1
     - 10 ns in and out on every port

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Path (slow corner)
     - Budget
   * - Period less setup uncertainty
     - 8.51 - 0.25 = 8.26 ns
   * - SRAM clock to read data at 0.19 ns clock slew and 5 fF
     - 6.48 ns, 6.81 ns with 5% derate
   * - Read data to capture register
     - 8.26 - 6.81 - 0.35 (scan flip-flop setup) - 0.12 (derate on unshared clock
       branches) = about 1.0 ns, before the macro clock advance
   * - Pixel input to first register
     - 8.26 - 3.4 = 4.86 ns, less the register's clock offset from the mean arrival
   * - Last register to level output
     - 8.26 - 3.4 = 4.86 ns
   * - Memory-test and scan ports in ``func``, in and out
     - 8.26 - 3.4 = 4.86 ns
   * - Last register to detection output
     - 8.26 - 4.3 = 3.96 ns
   * - Register-file read, MAC, accumulate
     - One clock each, at least 5% of the period left at placement
   * - Hold, fast and slow corners
     - 50 ps of uncertainty, with SRAM data-pin hold times of up to 1.06 ns (slow) and
       0.41 ns (fast)

Setup is checked at the slow corner (1.08 V, 125 C) with maximum RC and 5% OCV, and hold
at the fast and slow corners.

Floorplan
---------

The die is a rectangle of 1.4:1, wider than tall, sized so that the standard cells and
macros fill 56% of the core at the start of placement, with scan flip-flops in. The
RTL is frozen as of run r07, and with it the outline: the die is 2,131.68 x 1,530.90 um
(3.263 mm2) and the core 2,111.52 x 1,508.22 um, inside a margin of about 10 um. The
SRAM macros are 0.91 mm2 (two 416.64 x 191.34 um and five 784.48 x 191.34 um), and the
frozen netlist's cells take 0.87 mm2 with their scan flip-flops, which gives that core at
56%.

The macros form three rows, each facing the logic that uses it, in orientation R0 or
MX only:

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Pins face
   * - North edge, east-aligned
     - H0, H1
     - South, to the front end and the normalizer
   * - Middle
     - L0, L1, a routing channel of about 150 um, W, an east gap of about 334 um
     - L0 and L1 north, W south
   * - South edge, east-aligned
     - P0, P1
     - North, to the partial-sum unit

The band between the north and middle rows holds the input stage, rescaler, gradient
unit, cell accumulator and normalizer, with the pixel input on its west edge and the
level output on its east edge. The band between the middle and south rows holds the
register file and columns, centred under W, with the partial-sum unit along P0 and P1
and the detection output at its east end. The band heights follow the synthesized
areas. The first estimate gave the south band about 1.7 times the cell area of the north
band, but most of the growth at synthesis fell in the front end: 0.46 mm2 of cells
belong to the north band's units and 0.41 mm2 to the south band's (run r06). The south
band is therefore about 0.9 times the height of the north band (442 and 492 um).

The placer counts a net across the middle row at its straight length, although the
router must take it around the row through the channel or the east gap. With bands too
small for their logic the placer spills units across the row: at the first ratio of
1.7, 5,963 cells of front-end units sat south of L0, L1 and W, and a net of the input
stage whose pins were 290 um apart was routed over about 1.3 mm (run r06). At the
measured ratio of 0.9, 1,094 front-end cells and 362 back-end cells are left on the far
side, and the repair on global-route parasitics buffers the nets that cross. Two ways
of holding every cell in its band were tried and dropped (run r06). Placement regions
spread each unit along its band and raised the total wire length by 70%, and mirroring
the stray cells across the row after placement left paths of -1.7 ns at placement.

The SRAMs block Metal1 to Metal4 over their whole area and Metal5 runs east and west,
so no signal crosses a macro row from north to south. Nets between the bands pass the
middle row through the channel between L1 and W, through the east gap or, a few of
them, through the 10 um gap between L0 and L1. The first estimate gave the channel the
configuration bus to W (about 75 nets), and the east gap the normalizer's writes into
the register file (about 45 nets) and the memory-test bus to the four northern macros
(about 210 nets). On the global route of run r07, ``scripts/crossing_nets.py`` counted
303 nets through the channel, 156 through the east gap (333.8 um wide) and 16 between
L0 and L1, with no overflow. On the global route of run r12, which runs r14 to r16
repeated, it counted 300, 210 and 18. The 10 um gaps between paired macros get hard placement
blockages, and the channel a soft one that leaves room for repair buffers.

The power grid uses Metal1 followpins, horizontal Metal5 straps that also cross the
SRAMs' vertical Metal4 supply pins, and vertical TopMetal1 straps that are the block's
supply pins. TopMetal2 is the chip's. Signals route on Metal2 to Metal5 (Metal1 within
cells). Static IR drop stays within 3% on each rail, with the chip's feed at the
TopMetal1 straps' crossings with its TopMetal2 straps at a 150 um pitch.

Closing the layout
------------------

Each SRAM's capture registers and their clock gate are placed ahead of global placement
(``flow/preplace.tcl``) along the macro's pin edge, within about 40 um of the read-data
pins, and they are not moved afterwards. A read-data pin then drives only a few
tens of microns against its limit of 64 fF, and the registers drive the long wires
toward the logic through repair buffers.

The register file and the columns are not held in a region of their own. A region
under W was tried and dropped, because it overflowed the global route (run r11). The
read-port nets are split instead. In placement, repair buffers them at a wire length of
120 um while every other net is held, and any read-port net whose pins still span more
than 125 um is cut in two with a buffer for its far loads. Each round of the closing ECO
then splits every read-port net that routes over 225 um on the database that it starts
from. Run r12's ECO split the long nets once, on the routed database, and left 1 of
6,582 read-port nets over 250 um (251.46 um). In run r19 the ECO split 5 nets in its
first round and 1 in its second, and on the final database every one of the 6,586
read-port nets was within 250 um, the longest 219.69 um. In run r21 the ECO split 5 and
2, and the second round's route took one split net to 319.60 um, which the ECO did not
measure again. A read-port net over 250 um after a round's route now calls for another
round: in run r23 (release 1.2) the same net came out of round 2 at 319.60 um, and a third
round split it again. In run r24 (release 1.3) the ECO split 1 net in its first round and
none in its other two, and the longest of the 6,575 read-port nets on the final database
is 215.06 um. In run r25 (release 1.4) it split 1 net in its first round and none in its
second, and the longest is 216.02 um. The ECO does not measure them after its third round; the project check on
the final database does.

Every net that crosses the middle macro row is to be driven by a register or a sized
buffer at one edge of its gap and run to the other edge, so that the global and detailed
routes take it through the gap in the same way. The memory-test read data of the four
northern macros is selected in the north band and registered before it crosses. The
interface document gives the resulting ``bist_dout`` latency. Placement gives the other
nets whose loads lie across the row from their driver a buffer in the gap (240 gap
buffers in run r12). The normalizer's write data into the register file does not meet
the rule. In run r12 a ``sg13g2_mux2_2`` drove 0.41 pF of wire to its gap buffer, and
that path missed setup. The closing ECO now gives every driver of more than 0.12 pF of
wire on a path within 0.15 ns of failing a buf_8 beside it (23 drivers in run r19's
first round). In runs r14 to r19 this path, from the square-root unit to the
register-file write data, is the worst in sign-off, and in run r19 it meets setup by
0.217 ns. In run r23 the worst was a column's accumulator carry chain (+0.253 ns); in
run r24 (release 1.3) it is this path again, from ``u_normalizer.u_isqrt.root[16]`` to
``u_normalizer.rf_write_data[31]``, at +0.235 ns, and in run r25 (release 1.4) to
``u_normalizer.rf_write_data[18]``, at +0.206 ns.

Every SRAM input and every gate that an SRAM output drives has an ``sg13g2_antennanp`` on its
net (``flow/macro_diodes.tcl``). OpenROAD's antenna check sees an SRAM pin only as the macro's
LEF states it, not the macro's own wires, and a gate driven from inside an SRAM is joined to
a diffusion only at the pin's layer, so a net into or out of an SRAM can break the ratio in
the GDS while that check passes. The diodes go in
before the reroute's global route, at their pins. The SRAM pins stand 0.5 um apart in
places, with the capture registers and memory-test multiplexers in front of them, so the
legalizer spreads the diodes up to about 140 um along the macro's edge. A pin whose diode
lands more than 100 um away, or a gate whose diode lands more than 30 um away, gets
another, in up to three passes. After its last round the closing ECO adds diodes, with
reaches of 150 and 60 um, for the nets that its buffers created, and routes them. Added
inside a round, they stopped the next round's first resizer command (EST-0104).

``make check-antennas`` judges the final GDS, SRAMs included, with a copy of the PDK's
antenna deck that counts a diode or a driver only from the metal layer that joins it to
the gate. The PDK's own deck lets any diffusion on the net raise the limit to Ant.e's
20,000, so it passes most of these nets. The check fails on any gate above a metal ratio of
220 or a via ratio of 20, and lists every gate above 200, since a ratio up to 220 may stand
with this copy of the deck.

The design is detailed-routed once. The closing ECO works on the extraction of the
routed design, changes only the cells that its repair touches and reroutes only their
nets. It first adds the clock-pin buffers and balances the register skew on the
extraction. When the registers spread over more than 0.47 ns, early subtrees get buf_8
cells after their driver until every register lies within 0.45 ns of the latest (run
r19: 39 buffers, skew from 0.846 to 0.460 ns on the ECO's estimates; run r23: 70 buffers,
from 0.960 to 0.475 ns; run r24: 42 buffers, from 0.899 to 0.445 ns; run r25: 42 buffers,
from 0.862 to 0.442 ns).

Every macro's advance over its capture registers and over its launching registers is
then brought into 0.34 to 0.58 ns. Capture registers that arrive more than 0.24 ns
ahead of the launching registers get buffers in front of their clock gate, and the
macro's clock buffer is fed from the nearest ungated net of its own branch whose
arrival puts the clock inside the band against both sets. The buffer is moved only after the
ECO has inserted a buffer since it read the extraction, because a connection changed first
stops the resizer's next command (EST-0104). Where no such net lies within 300 um, or
the buffer may not be moved yet, a macro
that leads by too much gets buffers in front of its clock pin, and one that leads by
too little gets them in front of its capture gate, as long as the registers below that
gate stay ahead of the latest register. In run r19 the second round fed W's clock
buffer from a net of its own branch 94 um away (``clock_branch_w_delay_net_12916953``),
and the third fed L1's from its own delay chain 21 um away.

Each round then splits the long read-port nets, repairs slew and capacitance, buffers
the long wires of near-critical paths, repairs timing and reroutes. The long wires come
after repair_design because a resize ahead of the round's first inserted buffer stops the
resizer's next command (EST-0104). Another round follows, in an OpenROAD session of its
own, up to three in all, when setup,
hold, the limit report or the antenna check still fails after a round's route, when the
register skew is over 0.47 ns, or when an advance over the capture registers lies
outside 0.3 to 0.6 ns, or when a read-port net is over 250 um. It balances the skew and
the advances again and repairs on the round's own extraction. Runs r18 and r19 took
three rounds, run r21 two, run r23 three (its third for a read-port net alone), and run
r24 three: after its first and second rounds' routes the register skew was 0.544 and
0.536 ns, over 0.47 ns, against 0.445 and 0.443 ns on the estimates. Run r25 took two,
the second because the first round's route left 5 pins over a slew limit at each corner. The ECO tests the
conditions in the order above and logs none after the first that holds, so whether an
advance was also outside its band then is not known.

The ECO's slack must come within about 50 ps of its own estimate, and its slew,
capacitance and fanout within a few percent. In run r25 (release 1.4) the routed setup
slack came 20 ps below and 0 ps from the estimate in its two rounds, and fast-corner hold
56 and 58 ps below, so both rounds miss it in hold. In run r24 (release 1.3) the routed setup
slack came 137 ps below, 1 ps above and 2 ps below the estimate in its three rounds, and
fast-corner hold 67, 22 and 0 ps below, so the first round misses it in setup and hold.
In run r23 setup came 34 ps above, 40 ps below and 1 ps below, and hold 130, 25 and 5 ps
below. In run
r19, as in run r18, setup came 49, 173 and 11 ps below and hold 104, 35 and 24 ps below;
in run r16 setup came 92 and 61 ps below in two (``eco-estimate`` in
``signoff/pending``). The flow's last report of slew,
capacitance and fanout, on the final extraction, must list the same pins as sign-off's
electrical check, and it is read before sign-off is run. In runs r13 to r16, r18, r19, r23 and r24 both
listed no pin over a slew or capacitance limit. In run r17 sign-off found one pin at 300.3 fF
against 300 fF that the timer's violator list leaves out, since it takes a difference
under about a femtofarad for none. The report therefore also counts the worst slew and
capacitance pin of each corner when its slack is below zero, and such a pin starts
another round.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells (estimate)
   * - Stream stages, configuration, memory-test mux
     - 900
     - 3,000
   * - Rescaler
     - 300
     - 2,000
   * - Gradient unit and cell accumulator
     - 1,050
     - 6,500
   * - Block normalizer
     - 500
     - 3,500
   * - Register file
     - 2,400
     - 5,500
   * - Four columns
     - 700
     - 5,000
   * - Scheduler, partial sums, record FIFO
     - 900
     - 2,500
   * - SRAM capture registers
     - 384
     - 400
   * - Total after synthesis
     - about 7,100
     - about 28,000

The table is the first estimate, which put the placed count at 34,000 to 40,000
against the specification's size of about 34,000 placed cells. The design came out
larger. Synthesis at ``COLUMNS = 4`` gave 38,647 logic cells and 7,742 flip-flops, and
46,571 cells as the size check counts them, buffers and ties aside (run r03).
Placement gave 54,188 cells before the clock tree (run r03). The unit syntheses of run
r01 show where the growth lies: the normalizer's multipliers (11,200 cells against
3,500), the cell accumulator's row-sum adders and weight multipliers (11,000 against
6,500) and the rescaler's interpolation (3,700 against 2,000).

Five columns would add about 3,500 cells and move further from the specification's
figure, so ``COLUMNS`` is 4. The size at four columns is corrected as follows, with the
specification's figure kept beside it:

.. list-table::
   :header-rows: 1

   * - Count
     - First estimate
     - Corrected
     - Measured
   * - Cells after synthesis, as the size check counts them
     - About 28,000
     - About 46,500
     - 46,571 (run r03), 47,083 (runs r14 to r23), 47,078 (run r24)
   * - Cell area with scan flip-flops
     - 0.72 mm2
     - 0.87 mm2
     - 0.87 mm2 (run r03)
   * - Placed cells, fill excluded
     - About 34,000 (specification), 34,000 to 40,000
     - About 60,000
     - 54,188 before the clock tree (run r03), 61,338 on the final database (run r24)

The placed count adds the clock tree, tie cells for the reset pins of flip-flops without
a reset (one for at most eight pins), the ``scan_en`` and read-select buffer trees under
the PDK's fanout limit of 8, and the repair and hold buffers. No logic is added or
removed to move the count toward 34,000. What can still be recovered lies in buffers
that serve no function, above all the hold buffers and scan-link buffers that follow
from clock skew. On run r24's final database ``scripts/stage_counts.py`` counts 61,338
placed cells, with 1,966 hold-repair cells, 875 cells on scan links and 2,659 on clock
nets (run r23: 61,435, 2,002, 1,053 and 2,759; run r19, with the earlier tree: 62,788,
2,441, 1,209 and 3,726; run r16, before the
clock branches: 62,190, 2,241, 1,060 and 3,292). Run r10
ended at 60,736 placed cells, with 2,056 hold-repair buffers and 974 on scan links by the
same script.

The register file always has two halves of ``COLUMNS`` entries, so at five columns it
would have ten entries and the normalizer would have to deliver a block in at most 189
clocks (945 / 5) to keep the columns busy. With eight entries, five columns would miss
the bound of 200 clocks per block position, because only three entries could fill while
five are scored.
