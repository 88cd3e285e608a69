Benue-HOG micro-architecture
============================

This document gives the modules of the RTL and the signals between them. The
specification gives what they compute. Every module is in ``rtl/``, one module a file,
named after the module.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Instance in ``hog_engine``
     - Function
   * - ``hog_reset_sync``
     - ``u_reset_sync``
     - Two-stage reset synchronizer, bypassed in ``test_mode``
   * - ``hog_clock_gate``
     - many
     - Clock gate around ``sg13g2_slgcp_1``, test enable ``scan_en``
   * - ``hog_skid_buffer``
     - in the stream stages
     - Two-entry skid buffer with registered outputs
   * - ``hog_sram_512x32``
     - ``u_mem_l0``, ``u_mem_l1``
     - Wrapper of RM_IHPSG13_1P_512x32_c2_bm_bist (instance ``u_sram``)
   * - ``hog_sram_512x64``
     - ``u_mem_h0``, ``u_mem_h1``, ``u_mem_p0``, ``u_mem_p1``, ``u_mem_w``
     - Wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist (instance ``u_sram``)
   * - ``hog_bist_mux``
     - ``u_bist``
     - Memory-test bus, read-data selection, engine hold
   * - ``hog_input_stage``
     - ``u_input``
     - Pixel skid buffer, packet framing, configuration decoder and registers, unpacking
   * - ``hog_rescaler``
     - ``u_rescaler``
     - Bilinear resampling by the square root of two, L0 line store port
   * - ``hog_level_output``
     - ``u_level_output``
     - Packs the next level into beats, holds the last beat for TLAST, skid buffer
   * - ``hog_gradient``
     - ``u_gradient``
     - Centered differences, CORDIC, vote weights, L1 line store port
   * - ``hog_cordic``
     - ``u_gradient.u_cordic``
     - Vectoring CORDIC, gradient magnitude and orientation
   * - ``hog_cell_accumulator``
     - ``u_cell_accumulator``
     - Row sums in registers, ring read-modify-write, ring flow control
   * - ``hog_ring_port``
     - ``u_ring_port``
     - Shares H0 and H1 between the cell accumulator and the normalizer
   * - ``hog_block_normalizer``
     - ``u_normalizer``
     - L2-Hys, quantization, register-file writes
   * - ``hog_isqrt``
     - ``u_normalizer.u_isqrt``
     - Integer square root, one root bit a clock
   * - ``hog_reciprocal``
     - ``u_normalizer.u_reciprocal``
     - Scaled reciprocal ``2^(L + 11) / n2``, one quotient bit a clock
   * - ``hog_register_file``
     - ``u_register_file``
     - Eight entries, one write port, ``COLUMNS`` read ports
   * - ``hog_column``
     - ``gen_column[k].u_column``
     - Four MACs, adder, 28-bit accumulator
   * - ``hog_scheduler``
     - ``u_scheduler``
     - Steps groups and offsets, reads W, drives the read addresses
   * - ``hog_partial_sums``
     - ``u_partial_sums``
     - Window-sum read-modify-write in P0 and P1, threshold, records
   * - ``hog_record_fifo``
     - ``u_record_fifo``
     - Eight-entry record FIFO
   * - ``hog_detection_output``
     - ``u_detection_output``
     - Reset record, end-of-level record, skid buffer to ``det_``
   * - ``hog_pkg``
     - none (package)
     - ``COLUMNS``, the engine's default column count

``COLUMNS`` is a parameter of ``hog_engine`` (default 4) passed down to the register
file, the scheduler and the partial-sum unit. Its default comes from ``hog_pkg``.

Every SRAM wrapper has the same functional port: ``enable``, ``write``,
``address[8:0]``, ``write_data``, and ``read_data`` two cycles after the request. The
units drive these from registers. W is written by the input stage (configuration) and
read by the scheduler; the two never overlap, so ``hog_engine`` ORs their requests.

Signals between units
---------------------

Configuration
^^^^^^^^^^^^^

The input stage holds the registers and drives them to every unit as static values:
``cfg_width[9:0]``, ``cfg_height[10:0]``, ``cfg_level[2:0]``,
``cfg_threshold[27:0]`` and ``cfg_next_level``. They change only while the engine is
idle. It also writes W through ``cfg_w_enable``, ``cfg_w_address[8:0]`` and
``cfg_w_data[63:0]`` (always a write).

Engine idle
^^^^^^^^^^^

``frontend_idle`` (rescaler, level output, gradient and cell accumulator have finished
the level, the level output's last beat has left) and ``backend_idle`` (normalizer,
scheduler, partial sums and detection output have finished the level, the end-of-level
record has left) are combined in ``hog_engine``. Between packets the input stage
raises ``pix_tready`` only when both are high, ``engine_hold`` from the memory-test mux
is low, its skid buffer is empty and no level starts on that edge, so a first beat that
the port takes is decoded on the next edge. The exception is a beat taken on the edge on
which ``engine_hold`` rises or on the edge after it (``pix_tready`` follows
``engine_hold`` one edge later): it waits in the skid buffer until ``engine_hold``
falls. It follows the framing at the port with ``port_expect``, which is high where the
next beat may begin a packet.

Pixel stream
^^^^^^^^^^^^

From the input stage to the rescaler and the gradient unit, one pixel a transfer:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``pixel_valid``
     - A pixel is offered
   * - ``pixel_ready_rescaler``, ``pixel_ready_gradient``
     - Each consumer can take it; the pixel moves when valid and both readies are high
   * - ``pixel_data[7:0]``
     - The pixel, zero for pixels that complete a cut row
   * - ``pixel_x[9:0]``, ``pixel_y[10:0]``
     - Its position
   * - ``pixel_row_end``
     - Last pixel of a row (``x = width - 1``)
   * - ``pixel_level_end``
     - Last pixel of the level
   * - ``level_start``
     - One-clock pulse before the first pixel of a level

At the end of a level the input stage also drives ``level_rows[10:0]``,
``level_row_cut``, ``level_rows_short`` and ``level_rows_long``, which stay valid until
the next ``level_start``.

Ring
^^^^

``hog_ring_port`` owns the functional ports of H0 and H1 and gives the cell accumulator
priority. The normalizer reads a cell with a request and a grant, and receives its data
with a valid:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``ring_read_request``, ``ring_read_address[8:0]``
     - From the normalizer; held until granted
   * - ``ring_read_grant``
     - The request is taken in this cycle
   * - ``ring_read_valid``, ``ring_read_data[125:0]``
     - The cell, some clocks after the grant, in grant order

Ring flow
^^^^^^^^^

The cell accumulator counts the cell rows that are complete in the ring,
``cell_rows_complete[7:0]``: cell row ``c`` is complete when every pixel row that votes
into it has been added. ``cells_final`` rises when the level's last row has been added,
with ``level_cell_rows[7:0]`` (``NCY``) valid from then on. Both are cleared by
``level_start``. The normalizer counts the block rows that it has finished reading,
``block_rows_read[7:0]``, cleared by ``level_start``. The cell accumulator writes cell
row ``c`` only when ``block_rows_read >= c - 3``.

The normalizer starts block row ``b`` when ``cell_rows_complete >= b + 2`` or
``cells_final`` is high, for ``b <= NCY - 2``. It keeps no copy of a block: it reads the
block's four cells once for each of its three passes (sums of squares, clipped sums of
squares, features), twelve reads a block with one read in flight, and it counts a block
row in ``block_rows_read`` after the last read of its last pass.

Register file and groups
^^^^^^^^^^^^^^^^^^^^^^^^

The normalizer writes features through ``rf_write_enable``, ``rf_write_entry[3:0]``,
``rf_write_quad[3:0]`` and ``rf_write_data[31:0]``. Block ``k`` of a group goes into
entry ``half * 4 + k`` at four columns (``half * COLUMNS + k`` in general, with eight
entries for four columns and ten for five). The register file's half ``h`` is free at
the start of a level, and again after the scheduler pulses ``half_released[h]``.

When a group's blocks are all written, the normalizer offers it with ``group_valid``
and the scheduler takes it with ``group_ready``. The payload is ``group_half``,
``group_count[2:0]`` (1 to ``COLUMNS`` blocks, 0 only for the empty last group of a
level with no block), ``group_bx[6:0]`` (block column of its first block),
``group_by[6:0]`` (block row) and ``group_level_end`` (the last group of the level).
Groups never span block rows.

Records
^^^^^^^

The partial-sum unit pushes detection records into the record FIFO. After the last
group of a level it waits until the FIFO is empty and asks the detection output for the
end-of-level record, with the record count and the flags of the input stage. The
detection output sends one reset record after every reset before anything else.

Memory-test read data
^^^^^^^^^^^^^^^^^^^^^

The memory-test mux registers the bus at the south edge and drives the BIST pins of
every macro from those registers. The read data comes back in two groups. A 4:1
multiplexer in the north band selects the word of L0, L1, H0 or H1 into the 64-bit
register ``north_crossing``, and a second multiplexer selects P0, P1 or W into
``south_crossing``. Both registers load on every clock from the capture registers,
under the select of the read in flight, and ``bist_dout`` takes one of them a clock
later. A read sampled on edge ``E`` therefore reaches ``bist_dout`` after edge ``E + 4``
(the bus registers on edge ``E``, the macro on ``E + 1``, its capture register on
``E + 2``, a group register on ``E + 3`` and ``bist_dout`` on ``E + 4``). The
``bist_dout`` register has the asynchronous reset of the other output registers, so it
is 0 from the edge on which the internal reset is asserted.

We register the north word before it crosses the middle macro row because the
multiplexer's own gate-to-gate nets, left to cross the row, detoured round it and went
over the slew limit. The flow places ``north_crossing`` at the north mouth of the
east gap, so every crossing net runs from that register through the gap and its route
is the same at global and detailed routing. The south word is held in ``south_crossing``
as well, because a back-to-back read of the same south macro reloads its capture
register one clock later.
