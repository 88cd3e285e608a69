r11: register-file region and read-port nets
=============================================

Run r10 left 8 of 6,484 read-port nets over the specification's 250 um of routed wire,
the longest 300.28 um (``net14501``). All of them were nets driven by buffers that
placement had added under ``repair_design -max_wire_length 120``. That limit holds each
wire from a driver to one load, while the specification limits the whole net, so a
buffer whose loads lie within 120 um in several directions can still route to 300 um.

Region
------

We first placed the register file, the four columns, the weight register and the logic
between them (13,374 cells, 0.286 mm2, traced forward from the storage registers and
back from the column registers) in one exclusive region of the south band under W,
x 603 to 2,038 um and y 273 to 635 um, during global placement only
(``flow/preplace.tcl``, ``RF_REGION = 1``). The region had to hold the cells at the
placement density of 0.62, so it came out 1,435 um wide, and the register file spread
along its whole width above the columns. The picture shows that placement, with the
region's outline in white, the register file red, the columns blue, the weight register
yellow, the capture registers green and the memory-test crossing register magenta.

.. image:: r11_region_attempt.png

It made matters worse everywhere. The units that the region pushed out of the south
band went west and north, the nets whose pins lie on both sides of the middle macro row
went from 437 (run r10) to 620, and the global route failed.

::

    [INFO GRT-0096] Final congestion report:
    Metal2          207520        114985           55.41%             1 /  4 / 2331
    Metal3          365172        247555           67.79%             6 /  1 / 2067
    Metal4          511743        179756           35.13%             2 /  5 / 2434
    Metal5          617571        290462           47.03%             6 /  0 / 1246
    Total          1702006        832758           48.93%            15 / 10 / 8078
    [INFO GRT-0018] Total wirelength: 7813900 um
    [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r10
     - Run r11 with the region
   * - Half-perimeter wire after placement
     - 3.391 m
     - 4.135 m
   * - Nets with pins on both sides of the middle row
     - 437
     - 620
   * - Global-route overflow
     - 0
     - 8,078 edges, mostly along the middle row
   * - Global-route wire length
     - 5.43 m
     - 7.81 m (failed)

A trial on run r10's netlist gave the same picture before repair: 311 read-port nets
with pins spanning over 250 um, against 164 without the region. The region is
therefore off (``RF_REGION = 0`` in ``flow/config.mk``).

Wire-length limit in repair
---------------------------

The limit that holds is a split of the nets themselves. After ``repair_design
-max_wire_length 120`` on the read-port nets alone, ``split_read_nets`` in
``flow/read_nets.tcl`` takes every read-port net whose pins span more than 125 um, cuts
its loads in two along the longer side, and gives the half away from the driver a
buf_2 at its centre, or half way to it when that centre lies far from the driver. A
two-pin net gets a buffer half way over 200 um. On run r10's netlist it added 202
buffers in three rounds and left no read-port net spanning over 125 um.

The closure run's figures are in ``r11_closure_run.rst``.
