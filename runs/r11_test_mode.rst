r11: test mode in sign-off's gate-level runs
=============================================

The pending row ``bench-test-mode`` asked whether sign-off's gate-level simulations of
run r10 had held ``scan_en`` at 0, in which case the ``testmode`` run would never have
shifted the stitched chains. We read ``signoff/hog.toml``, ``signoff help function``,
sign-off's gate-level logs and command files from run r10, the flattened netlists that
it simulated, and ``tb/hog_tb.sv``. Nothing was run again.

* ``[[inserted]]`` holds only inputs that the netlist has and the RTL does not.
  ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are RTL ports of
  ``hog_engine``, so the testbench drove them on both netlists exactly as on the RTL.
  The final netlist wires the port straight to the scan multiplexers.
* ``test_mode`` was 1 in those runs. All eight ``testmode`` logs (synthesized and final
  netlists) print the bypass figures and ``BENCH PASS``, and the check that reads them
  fails when ``test_mode`` stays at 0.
* On the final netlist every one of the 7,798 flip-flops has its scan multiplexer on
  that port, and the testbench raised ``scan_en`` in four bursts of 30 to 59 clocks with
  one or two capture clocks between, so every chain shifted by that much. The chains
  hold 487 to 489 flip-flops, so no bit travelled from ``scan_in`` to ``scan_out``.
* On the synthesized netlist ``scan_en`` reaches only the clock gates' test enable, as in
  the RTL.

Nothing is compared while ``scan_en`` is high: the testbench skips its edge checks in
that window, and no ``scan_out`` or captured value is compared anywhere. The run
therefore shows that shift and capture leave nothing that a reset does not clear, not
what the chains carry. Full-length shift through all 16 chains is simulated by
``scripts/scan_shift.sh`` on the final netlist in ``make signoff``.

The row is settled and leaves ``signoff/pending``. ``doc/verification.rst`` says what
the run covers and what it does not. The burst lengths come from the testbench's
random sequence for that seed and were not observed cycle by cycle.
