r11: size against the first estimate
====================================

The specification first put the block at about 34,000 placed cells. Run r01's synthesis
and run r03's placement at ``COLUMNS`` = 4 showed where the estimate fell short: the
normalizer's four multipliers, the cell accumulator's row sums and weight multipliers
and the rescaler's interpolation. Run r03 gave 46,571 cells as the size check counts
them after synthesis (0.87 mm2 with scan flip-flops) and 54,188 placed cells before the
clock tree, and run r10 ended at 60,736 placed cells with the tree, ties, repair and
hold buffers.

The specification's size section now gives the corrected estimate, about 46,500 cells
after synthesis and about 60,000 placed, beside the first estimate, and the README's
targets table shows the first estimate, the corrected one and the measured figure
together. The ``placed-cells`` row in ``signoff/pending`` compares with the corrected
estimate. Nothing is padded or cut. What can be recovered lies in buffers that serve no
function, above all the hold buffers and the delay cells on scan links that a wide clock
skew calls for (run r10: 2,056 hold-repair buffers, 1,043 of them from the tree stage,
and 974 buffers on scan links, counted by ``scripts/stage_counts.py``).

The memory-test crossing registers added in this run (``r11_memory_test_crossing.rst``)
bring 131 flip-flops more. The closure run's counts are in ``r11_closure_run.rst``.
