r14: skew balance in every ECO round, and the release run
=========================================================

Run r14 is ``make signoff NUM_CORES=11`` at commit bc68810 in a fresh clone. Its build
folder started from run r12's stage databases up to the routed extraction, whose inputs
the Makefile's content hashes found unchanged, so make ran the closing ECO, the views,
the project's checks and sign-off. Those stages were built by run r12 at 11 threads in a
clean clone of b383745 (``r12_closure_run.rst``); a rebuild of the whole flow from the
release commit was not run (it takes about five hours at 11 threads). The sign-off
configuration and ``signoff/pending`` are those of 7b60460, which changes no
flow input after bc68810.

.. image:: r14_final.png

What changed against run r13
----------------------------

Run r13 met every sign-off limit but left a register skew of 0.683 ns on the final
extraction (``r13_eco_limits_and_long_wires.rst``): the buffers for slow clock pins had
made ``u_input``'s configuration and weight registers late by more than their placement
estimate showed. The ECO now balances the skew again at the start of every later round,
on the extraction of the round before, and runs another round while it is over 0.47 ns.

Stages and rounds
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
     - Result
   * - Synthesis to routed extraction
     - 11
     - 5,064 (run r12)
     - setup -1.142 ns, hold +0.061 / -0.046 ns; 54 pins over a slew or capacitance
       limit at the slow corner
   * - ECO round 1
     - 11
     -
     - 20 clock-pin buffers, 11 skew buffers (0.647 to 0.439 ns on estimates), 35
       long-wire drivers, 1,171 cells changed; estimate +0.133 ns, routed +0.096 ns;
       register skew 0.697 ns on its extraction
   * - ECO round 2
     - 11
     -
     - 33 skew buffers (0.448 ns on estimates), 4 long-wire drivers, 295 cells changed;
       estimate +0.127 ns, routed +0.030 ns, hold +0.013 ns fast; register skew 0.527 ns
       on its extraction
   * - ECO round 3
     - 11
     - 10,017 for the three rounds
     - 9 skew buffers (0.446 ns on estimates), 2 long-wire drivers, 90 cells changed;
       estimate +0.131 ns, routed +0.035 ns, hold +0.211 / +0.078 ns; no pin over a
       slew or capacitance limit, no antenna net; register skew 0.455 ns on the views'
       extraction
   * - Views, views check
     - 11
     - 306 and 141
     - every view read back (``build/views/views_check.rpt``)
   * - Sign-off
     - 11
     - about 2,160 (14:06 to 14:42)
     - SIGNOFF PASS, 28 checks passed

The third round's detailed route spent 20 minutes in one single-threaded guide-tile
iteration (13:05 to 13:25), as run r12's had spent 60.

Sign-off
--------

``make signoff`` ran the flow, ``make views`` and ``make views-check`` (both passed) and
was then stopped, so that the session could land: the rest of its steps were started by
hand with the same commands, sign-off beside the project's checks. Sign-off was
``signoff run signoff/hog.toml -j 11 --record`` in the clone, which wrote
``runs/signoff.csv``::

    SIGNOFF PASS hog: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=1.1118e+06 wire_length_um=4.4673e+06 power_mw=50.819 period_ns=8.51
      setup_slack_ns=0.034952 hold_slack_ns=0.078038 timed_endpoints=36597 ...

Lines of its report (``build/signoff/hog/report.json``):

::

    slack     setup/func/slow_1p08V_125C   0.035 ns, u_normalizer.u_isqrt.root[13] to u_normalizer.rf_write_data[23]
    slack     hold, fast corner            0.078 ns
    clocks    slew/func/typ_1p20V_25C      96.58 ps (at most 150), u_register_file.quad_select[27]/CLK; 0 of 7927 pins over
    clocks    port_skew/func/slow          0.20057 ns (at most 0.5), mean arrival 3.609 ns
    ir        drop/VSS                     0.10367 % (at most 3), 1.24 mV; drop/VDD 0.084333 %, 1.01 mV
    power     total                        50.82 mW on test=workload, func, typ_1p20V_25C
    drc       deck                         590 KLayout rules, 0 markers (extra rules off, over 10,000 cells)
    lvs       top/hog_engine               364353 instances, 62524 nets and 449 ports
    antenna   nets                         0 nets break an antenna rule
    gatesim   22 of 22 items passed (synthesized and final netlists)

Worst setup path at the slow corner (flow and sign-off, +0.035 ns): 30 cells of logic from
the square-root unit to the register-file write data, with its last crossing buffer at
the east gap::

     1    0.313    0.203    0.317   10.649 v wire18330/X (sg13g2_buf_8)
     1    0.109    0.161    0.516   11.165 v crossing_buffer_4616614/X (sg13g2_buf_4)
                   0.169    0.030   11.195 v u_normalizer.rf_write_data[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                     0.035   slack (MET)

Worst hold path at the slow corner: ``u_gradient.line_write_data[9]`` to
``u_mem_l1.u_sram/A_DIN[9]``, +0.211 ns; at the fast corner +0.078 ns.

The project's checks on the same database
-----------------------------------------

::

    PASS  views-check, views-check-bad-input (8 broken views rejected), gds-check-bad-input
    FAIL  clock-report, slow corner: FAIL u_mem_l1.u_sram advance 0.138 ns outside 0.3 to 0.6 ns
          register    7927     3.580     3.790     4.035     0.455     3.239
          Register skew 0.455 ns, at most 0.5 ns
          Clock gates 187, lead min 0.476 ns, mean 0.696 ns, max 1.668 ns
    PASS  clock-report, fast corner (register skew 0.232 ns, reported only)
    PASS  rf-net-length: 6588 read-port nets, longest 223.69 um, 0 over the limit of 250 um
    PASS  scan-shift: 16 chains, 7927 scan flip-flops, longest 497, 1156 buffers on the links,
          on Verilator and Icarus
    PASS  stage-counts: 62,352 placed cells; 2,382 hold-repair cells, 1,129 on scan links,
          3,308 on clock nets, 448 antenna diodes
    PASS  crossing-nets: 18 nets between L0 and L1, 300 through the channel, 210 through the
          east gap

The IR-drop feed-point comparison (``scripts/power_sources.py``) was not run again: it
reads only the grid database, which is run r12's and passed in run r13.

SRAM advance at the slow corner on the final extraction, against the capture registers::

    u_mem_h0 0.396   u_mem_h1 0.481   u_mem_l0 0.442   u_mem_l1 0.138
    u_mem_p0 0.476   u_mem_p1 0.403   u_mem_w  0.399

L1's clock pin came to 3.497 ns where its capture registers sit at 3.636 ns. The ECO's
later rounds add clock delay buffers to early subtrees. Against the routed database, the
half of the tree that feeds L1's clock buffer came out 0.511 ns later and L1's capture
gate, on the other half, only 0.291 ns later. ``restore_sram_advance`` took back only an
advance over its high mark, so nothing restored L1's. The register skew that those
rounds balanced is within budget. Run r13, without the later-round balance, had every
advance in the band and a skew of 0.683 ns. Both come from the ECO's clock-pin buffers
for u_input's registers, whose leaf nets the tree spread across W (``crossing-nets``
lists nine of them in the gaps). The fix made after this run restores every advance in
each round in both directions, with delay buffers in front of the capture gate when the
advance is too small, and starts another round while an advance lies outside the band.

Class records
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before (run r10)
     - Run r14
     - Record
   * - 1. Capacitance
     - 13 SRAM read-data pins up to 116.4 fF, 7 buffers up to 337.8 fF
     - 0 pins over at every corner
     - ``r11_capture_registers.rst``, ``r13_eco_limits_and_long_wires.rst``
   * - 2. Slew
     - 40 pins up to 3.33 ns
     - 0 pins over at every corner
     - ``r11_memory_test_crossing.rst``, ``r13_eco_limits_and_long_wires.rst``
   * - 3. Flow against sign-off
     - ECO reported 0, sign-off 60
     - both list none
     - ``r13_eco_limits_and_long_wires.rst``
   * - 4. Clock tree
     - skew 1.34 ns, W advance 0.637 ns
     - skew 0.455 ns, clock slew 96.6 ps; L1's advance 0.138 ns misses
     - ``r11_clock_tree.rst``, this record
   * - 5. Read-port nets
     - 8 of 6,484 over 250 um, longest 300.28 um
     - 0 of 6,588 over, longest 223.69 um
     - ``r11_register_file_region.rst``, ``r12_closure_run.rst``, this record
   * - 6. Convergence
     - full reroute in the ECO
     - three incremental rounds; estimate within 37, 97 and 96 ps
     - ``r11_incremental_eco.rst``, ``r13_eco_limits_and_long_wires.rst``
   * - 7. Size
     - 60,736 placed cells
     - 62,352 placed cells, against about 60,000
     - ``r11_size.rst``
   * - 8. Test mode
     - not settled
     - settled from sign-off's gate-level logs
     - ``r11_test_mode.rst``

