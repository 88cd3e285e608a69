r01: first synthesis of the full design
=======================================

The first synthesis of the whole RTL at ``COLUMNS = 4`` used the flow's settings
(flat, ``ABC_AREA = 1``, slow library). Yosys reported:

::

    98068 2.17E+06 cells
    34778 2.52E+05   sg13g2_buf_1
     8247 4.04E+05   sg13g2_dfrbpq_1
      192 5.92E+03   sg13g2_slgcp_1

About 50,500 of the cells are ABC's buffers, which the floorplan stage removes, so the
design has about 47,600 logic cells and 8,247 flip-flops. The specification's first
estimate was about 28,000 cells and 7,100 flip-flops after synthesis. The unit syntheses
show where the difference lies: the normalizer came to 11,200 cells and 1,000 flip-flops
(estimate 3,500 and 500), the gradient unit and cell accumulator to 11,000 cells and
1,550 flip-flops (estimate 6,500 and 1,050), and the rescaler to 3,700 cells (estimate
2,000).
The four normalizer multipliers, the eighteen row-sum adders and nine row-weight
multipliers of the accumulator, and the rescaler's interpolation account for most of it.

Decision
--------

The count at four columns is already well above the specification's 34,000 placed
cells, and five columns would add about 3,500 more, so ``COLUMNS`` stays at 4. No
function was cut or added to move the count. The size check of the sign-off command
allows 68,100 logic cells and passes.

The flip-flop count did not fit the 16 scan chains of at most 500 (8,000 flip-flops),
so the normalizer was changed to read each block's cells from the ring once per pass
instead of keeping them in a 504-bit store (r03).
