r02: first placement
====================

The first run of the flow through detailed placement on the full RTL found the chain
limit broken: with 8,272 flip-flops the 16 chains came out at 516 to 518 flip-flops,
and the flow stopped after global placement, as it should. For a look at timing the run
was repeated once with the chain limit raised on the command line only.

::

    Core 2132.6 x 1523.3 um, utilization 56.0%
    Corner slow: setup WNS 0.170 ns, TNS 0.000 ns, hold WNS -0.690 ns
    Corner fast: hold WNS -0.290 ns

The SRAM read paths to their capture registers had 1.19 ns of slack, close to the
specification's budget of about 1.0 ns before the macro clock advance. The placer's
congestion estimate was 1.24, so a global route was added to the flow (r03).

What followed: the normalizer's value store was removed (see r01), and the global-route
stage was written.
