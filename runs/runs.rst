Runs
====

Every run that decided something, newest last. Slacks are at the slow corner (setup)
and at the slow and fast corners (hold), with ideal clocks until the clock tree exists.
Area is the standard-cell area placed in the core, macros excluded.

``runs/signoff.csv`` holds the main figures of the last sign-off run, as
``signoff run signoff/hog.toml --record`` writes them (run r25). It is not edited by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - r01
     - d53b67c
     - Synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 0.78 without ABC buffers
     - ``r01_first_synthesis.rst``
   * - r02
     - d53b67c
     - Detailed placement
     - +0.17
     - 0
     - -0.69 / -0.29
     - not routed
     - not run
     - 0.91
     - ``r02_first_placement.rst``
   * - r03
     - 8ffb5fd
     - Global route
     - +0.096 placed, -3.245 routed
     - 0 placed, -73.5 routed
     - -0.692 / -0.287
     - 0
     - not run
     - 0.929
     - ``r03_placement_and_global_route.rst``
   * - r04
     - 03bc5f6
     - Global route with repair
     - -3.245 routed, -0.145 after repair
     - -73.5 routed, -0.374 after repair
     - -0.685 / -0.285
     - 0 before repair
     - not run
     - 0.93
     - ``r04_repair_on_global_route.rst``
   * - r05
     - the commit that adds r05
     - Global route with repair
     - +0.144 placed, -0.086 after repair
     - 0 placed, -0.217 after repair
     - -0.675 / -0.280
     - 0
     - not run
     - 0.93
     - ``r05_multiplier_operands.rst``
   * - r06
     - the commit that adds r06
     - Clock tree with repair; global route on a scratch copy
     - +0.103 after the tree and repair (estimates); -4.73 on global-route parasitics before the bands were fixed
     - 0 after the tree and repair
     - +0.049 / +0.050
     - 0 after 11 extra iterations (scratch)
     - not run
     - 1.05 (58,658 cells with the tree and hold buffers)
     - ``r06_clock_tree_and_bands.rst``
   * - r07
     - the commit that adds r07
     - Detailed route; the closing ECO crashed
     - +0.103 after the tree; -0.062 at global route; -0.830 extracted after detailed route
     - 0 after the tree; -9.19 extracted
     - +0.049 / +0.050 after the tree; -0.237 / -0.239 extracted
     - 0
     - 0 (router), 0 antenna
     - 1.05 (58,946 cells, fill excluded)
     - ``r07_first_full_run.rst``
   * - r08
     - the commit that adds r08
     - Closing ECO, GDS, first sign-off run (stopped in DRC extra rules)
     - +0.067 flow extraction; -0.446 sign-off
     - -1.90 sign-off
     - -0.240 (shift, sign-off)
     - 0
     - 2 (main rules), 9,533 Min_Area in the router check
     - 1.055 (59,245 cells)
     - ``r08_first_signoff_run.rst``
   * - r09
     - the commit that adds r09
     - Closing ECO on sign-off's parasitics, sign-off run
     - -0.242 sign-off
     - -0.351 sign-off
     - -0.065 / -0.050
     - 0
     - 0
     - 1.063 (59,801 cells)
     - ``r09_signoff_extraction_in_the_eco.rst``
   * - r10
     - the commit that adds r10
     - Closing ECO with repair estimates, limit repair and a second repair round
     - +0.269 sign-off
     - 0
     - +0.066 sign-off (worst corner)
     - 0
     - 0
     - 1.078 (60,736 cells)
     - ``r10_second_repair_round.rst``
   * - r11
     - the commit that adds r11
     - Closure run: changed RTL, fixed capture registers, detailed route, incremental ECO
       (two rounds, in a copy of ``build/``); the register-file region attempt overflowed
       global route
     - -2.388 after the detailed route, -0.649 after the ECO's second round (flow
       extraction)
     - -46.9 routed, -2.48 after the ECO
     - -0.166 / -0.153 routed, +0.153 / +0.091 after the ECO
     - 0 (8,078 with the region)
     - 0 (router)
     - 1.066 (59,949 cells, before the ECO)
     - ``r11_closure_run.rst``
   * - r12
     - b383745 to the routed database, 844c47f for the ECO
     - Closure run: fitted wire estimates, gap buffers, skew balance and read-net split in
       the ECO; ECO stopped in its second round's detailed route
     - -1.142 after the detailed route, -0.419 after the ECO's first round (flow
       extraction)
     - -3.99 routed, -0.61 after the first round
     - +0.061 / -0.046 routed, +0.208 / +0.070 after the first round
     - 0
     - 0 (router)
     - 1.086 routed (60,721 cells), 1.105 after the first round (61,971)
     - ``r12_closure_run.rst``
   * - r13
     - 73e2e65 for the ECO, r12's stages before it
     - ECO with working limit reports, long-wire and clock-pin buffers (two rounds), sign-off
     - +0.072 sign-off
     - 0
     - +0.203 / +0.082 sign-off
     - 0
     - 0
     - 1.107 (62,080 cells)
     - ``r13_eco_limits_and_long_wires.rst``
   * - r14
     - bc68810 for the ECO, r12's stages before it; sign-off configuration of 7b60460
     - ECO with the skew balanced in every round (three rounds), views, sign-off; first release 1.0 documents
     - +0.035 sign-off
     - 0
     - +0.211 / +0.078 sign-off
     - 0
     - 0
     - 1.112 (62,352 cells)
     - ``r14_release_run.rst``
   * - r15
     - 8d99993 to the routed extraction from an empty build folder, 1c1390a for the ECO
       and after
     - Rebuild, ECO with every SRAM advance restored in each round (three rounds), views,
       project checks, sign-off; first release 1.0 run, replaced by r16
     - +0.106 sign-off
     - 0
     - +0.203 / +0.084 sign-off
     - 0
     - 0
     - 1.111 (62,299 cells)
     - ``r15_release_run.rst``
   * - r16
     - 8e3e5d5, one ``make signoff`` from an empty build folder
     - Rebuild, ECO that feeds SRAM clock buffers from other tree nets for the advance
       against both register sets (two rounds), views, project checks, sign-off; release
       1.0
     - +0.094 sign-off
     - 0
     - +0.256 / +0.076 sign-off
     - 0
     - 0
     - 1.109 (62,190 cells)
     - ``r16_release_run.rst``
   * - r17
     - 5f54770, one ``make signoff`` from an empty build folder
     - Rebuild with a clock branch for each group of SRAMs, ECO (two rounds), views,
       project checks, sign-off; SIGNOFF FAIL on a net and a cell of one name and on one
       capacitance pin
     - +0.152 sign-off
     - 0
     - +0.165 / +0.089 sign-off
     - 0
     - 0
     - 1.121 (62,653 cells)
     - ``r17_clock_branches.rst``
   * - r18
     - c2c9eb0 moved to dfbb083 during the clock-tree stage
     - Rebuild with the clock branches and both of run r17's fixes, ECO (three rounds),
       views, project checks, sign-off; the ECO had to be stopped on a second start
       (``r18_branch_signoff.rst``)
     - +0.217 sign-off
     - 0
     - +0.162 / +0.076 sign-off
     - 0
     - 0
     - 1.122 (62,788 cells)
     - ``r18_branch_signoff.rst``
   * - r19
     - 33c7efd, one ``make signoff`` from an empty build folder
     - Rebuild with the clock branches, ECO (three rounds), views, project checks,
       sign-off, unbroken; release 1.1
     - +0.217 sign-off
     - 0
     - +0.162 / +0.076 sign-off
     - 0
     - 0
     - 1.122 (62,788 cells)
     - ``r19_release_run.rst``
   * - r20
     - 0a99af2, one ``make signoff`` from an empty build folder; ECO started again at
       a0ee617
     - Rebuild with buf_16 in the tree and every wide leaf net cut, to the routed
       extraction; ECO stopped (a fault, then by hand)
     - -0.193 routed
     - -0.193
     - +0.131 / -0.255 routed
     - 0
     - 0
     - 1.116 (60,855 cells, routed)
     - ``r20_wide_leaves.rst``
   * - r21
     - 3fe85e6, one ``make signoff`` from an empty build folder
     - Rebuild with buf_16 in the tree and the leaf nets across an SRAM cut, ECO (two
       rounds), views, project checks, sign-off, unbroken; one read-port net over 250 um
     - +0.176 sign-off
     - 0
     - +0.196 / +0.075 sign-off
     - 0
     - 0
     - 1.115 (61,381 cells)
     - ``r21_faster_tree.rst``
   * - r23
     - 99ea66e, one ``make signoff`` from an empty build folder; release run at 48a73bd
     - Rebuild with run r21's tree and a third ECO round for a read-port net, views,
       project checks, sign-off, unbroken; release 1.2
     - +0.253 sign-off
     - 0
     - +0.194 / +0.095 sign-off
     - 0
     - 0
     - 1.116 (61,435 cells)
     - ``r23_release_run.rst``
   * - r24
     - a14170c, one ``make signoff`` from an empty build folder; release run at e7bece0
     - Input stage and ``bist_dout`` repaired in the RTL; synthesis to sign-off with run
       r23's flow, views, project checks, unbroken; release 1.3
     - +0.235 sign-off
     - 0
     - +0.111 / +0.100 sign-off
     - 0
     - 0
     - 1.112 (61,338 cells)
     - ``r24_release_run.rst``
   * - r25
     - c77cff5 to the tree, 69ed23f to the extraction, 9063985 for the ECO and
       ``make signoff`` (one clone and build folder)
     - Diodes at every SRAM input and every gate an SRAM drives; ECO rounds in sessions of
       their own; strict antenna check of the GDS; release 1.4
     - +0.206 sign-off
     - 0
     - +0.101 / +0.042 sign-off
     - 0
     - 0
     - 1.118 (62,890 cells)
     - ``r25_release_run.rst``
