r12: wire estimates, gap buffers and rebuffer chains
====================================================

Run r11 left three gaps between what the flow estimated and what the extraction found.
This record gives their causes and the changes made for run r12. The figures of r12
itself are in ``r12_closure_run.rst``.

Global route against extraction
-------------------------------

On r11 the global route put the worst setup path at -0.108 ns after repair, and the
extraction of the detailed route put the same path at -2.388 ns. The router had not
taken a different way: the guides of ``net15484`` already went round the middle macro
row through the east gap, about 1,200 um of wire. The difference was in the wire
capacitance per micron. The platform's layer values give Metal5 0.086 fF/um, and most
of a long detour runs on Metal5.

We fitted the capacitance per layer and per via to r11's nominal extraction, over
8,000 routed nets drawn at random (``scripts/rc_fit.py``). Resistance comes from the
technology LEF (0.103 ohm per square at 0.20 um, 20 ohm a via), which is also what the
extraction uses. Each corner scales the capacitance as sign-off does (1.12 slow, 0.88
fast).

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um)
     - Fitted, nominal (fF/um)
     - Platform (ohm/um)
     - Technology LEF (ohm/um)
   * - Metal2
     - 0.169
     - 0.093
     - 2.54
     - 0.515
   * - Metal3
     - 0.183
     - 0.159
     - 1.54
     - 0.515
   * - Metal4
     - 0.166
     - 0.160
     - 0.63
     - 0.515
   * - Metal5
     - 0.086
     - 0.200
     - 0.68
     - 0.515

A via adds 0.154 fF, and the routed nets carry 0.105 vias per micron. The placement
estimate takes 0.197 fF/um horizontally and 0.143 fF/um vertically with the vias in.
The median error of the fit on a single net is 17%, since coupling to neighbours
varies from net to net. The values are written to ``flow/wire_rc.tcl``, which every
stage reads after the platform's file.

A global route of r11's ``groute.odb`` with the fitted values reads the path as

::

    Net net15484  Wire capacitance: 0.27 pF     (platform values: 0.13 pF, extraction 0.282 pF slow)
    slack (VIOLATED)  -1.996                      (platform values: -0.108, extraction -2.388)

so the repair at global route now sees most of what the detailed route will give.

Nets across the middle row
--------------------------

Placement estimates are Steiner trees, which cross the macros in a straight line.
On r11's routed database, 236 nets had ends on either side of the middle row and a
routed wire more than 300 um longer than their half perimeter (up to 945 um longer,
``net20191``). Placement now gives the loads beyond the row their own buffer in the
channel or the east gap, whichever adds the least wire (``flow/crossings.tcl``).
Nets that already run through a gap are left alone. On r11's global placement, with
the fitted values, this added 251 buffers and the placed setup WNS went from +0.524 ns
to -0.013 ns after repair. The earlier figure was optimistic, and the new one is close
to what the route gives.

Rebuffer chains in the ECO
--------------------------

The second round of r11's ECO (six threads, in a copy of ``build/``) ended at setup
-0.649 ns and hold +0.153 / +0.091 ns, with 0 pins over a limit by the ECO's limit
report, which was broken, so the zero is not a measurement (``r11_closure_run.rst``).
Its worst path
(``u_normalizer.u_isqrt.root[15]`` to ``u_normalizer.rf_write_data[17]``) ran through
26 ``sg13g2_buf_1`` rebuffer cells in a row, each with one load, 2.9 ns in all. Setup
repair had strung them on a side path that then became critical. Repair at global
route and in each ECO round now removes every chain of four or more rebuffer cells and
repairs setup again by sizing alone. On r11's final database the check finds 38 such
cells (chains of 26 and 12).

::

    Routed, round 2, corner slow: setup WNS -0.649 ns, TNS -2.477 ns, hold WNS 0.153 ns
    Routed, round 2, corner fast: setup WNS 3.041 ns, TNS 0.000 ns, hold WNS 0.091 ns
    ECO, corner slow: setup -0.670 ns and hold +0.006 ns against the repair's estimate

Other changes for r12
---------------------

* Hold is repaired at global route with a margin of 0.05 ns, so that hold buffers are
  routed with everything else and the ECO adds few cells.
* The ECO runs up to three rounds while setup or hold is missed or a pin is over a
  limit.

Not checked
-----------

The fit comes from one routed database, and the corner scale is sign-off's, not a
separate extraction per corner. The gap buffers were tried on r11's placement only;
r12 is the first run with them from global placement on.
