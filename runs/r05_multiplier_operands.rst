r05: registered multiplier operands in the normalizer
=====================================================

Run r04 left three failing endpoints, all products of the normalizer's 14 x 14
multipliers. Their second operand came through a select with 56 loads and its own
buffer tree of about 0.75 ns. The operand now has its own register (56 flip-flops),
loaded with the staged bins, so every multiplier runs from flip-flops with nothing in
front. Splitting the multipliers over two clocks was tried on a scratch copy and gained
no more, for 175 flip-flops, because the select stayed in front of the first stage.

The flow from synthesis through ``make congestion`` was run again on the changed RTL:

::

    Corner slow: setup WNS 0.144 ns, TNS 0.000 ns, hold WNS -0.690 ns      (placement)
    Global route, corner slow: setup WNS -3.770 ns, TNS -170.529 ns
    Repaired, corner slow: setup WNS -0.086 ns, TNS -0.217 ns, hold WNS -0.675 ns
    Repaired, corner fast: setup WNS 2.939 ns, TNS 0.000 ns, hold WNS -0.280 ns
    Total          1706434        586371           34.36%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Setup WNS at placement
     - +0.096 ns
     - +0.144 ns
   * - Setup WNS after repair on global route
     - -0.145 ns
     - -0.086 ns
   * - Failing endpoints after repair
     - 3 (multiplier products)
     - 4 (normalizer ring address and write data, at most -0.09 ns)
   * - Placed standard cells
     - 54,188
     - 54,450
   * - Scan chain lengths
     - 483 to 485
     - 487 to 488
   * - Global-route overflow
     - 0
     - 0

The bench's nine runs, coverage and the mutant check pass on this RTL. The four
endpoints left are within 1.1% of the period, and they come before the clock tree, so
they are left for the timing repair of the full flow.
