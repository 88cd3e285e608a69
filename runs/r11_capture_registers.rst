r11: SRAM capture registers at the pins
========================================

Run r10's sign-off listed 13 SRAM read-data pins over their 64 fF limit at every corner,
up to 116.4 fF on ``u_mem_p0.u_sram/A_DOUT[2]``, and 7 repair buffers over 300 fF.
Global placement had put each capture register where its fan-out pulled it, up to
654 um from its pin (``scripts/check_floorplan.py`` on run r10's placement: 7 to 38 of
each macro's registers within 40 um, medians 33 to 70 um). The read-data pins then drove
long wires, and the buffers that repair put on them were loaded past their own limit.

Fix
---

``flow/preplace.tcl`` runs before global placement. It follows each macro's ``A_DOUT``
pins to the capture registers that sample them and fixes each register in the rows
along the macro's pin edge, in the free site nearest its pin, and the clock gate at the
middle of the pins. The registers then drive the long wires through repair buffers,
which are sized for them. The floorplan check in CI now holds each capture register
and each capture clock gate within 40 um of its read-data pin, and
``tests/floorplan_capture_bad.sh`` shows it failing on a register moved 100 um, a
missing register and a moved gate.

Results
-------

On run r11's placement every capture register lies within 26.0 um of its pin (D pin
to macro pin), against up to 654 um in run r10. The clock gates did not: the registers
took the nearest rows first, so each gate landed 41.2 to 48.8 um from the nearest
read-data pin, and the floorplan check failed on those seven gates.

.. list-table::
   :header-rows: 1

   * - Macro
     - Registers
     - Farthest register (um)
     - Clock gate (um)
   * - H0, H1
     - 64 each
     - 24.7
     - 47.8, 47.7
   * - L0, L1
     - 32 each
     - 22.3
     - 41.2, 41.3
   * - P0, P1
     - 64 each
     - 25.1
     - 47.8, 47.7
   * - W
     - 64
     - 26.0
     - 48.8

The script now places the gate first, beside the macro's middle read-data pin, and the
registers after it. A placement with that change (global and detailed placement only,
three threads) put registers and gates within 19.7 um and passed every one of the
check's 1,463 items. That change came after run r11's route and is not in its
database.
