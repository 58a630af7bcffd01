Runs
====

One row per run that decided something. Slack is at ss_100C_1v60 for setup and at
ff_n40C_1v95 for hold, in mode ``func``, on core_clk unless a clock is named. Runs before
commit ``6f4a43a`` used the work tree of the day, so their netlists are named by date. Cell
area counts standard cells without fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1 first synthesis, 22:43
     - synthesis
     - +0.07 (estimate)
     - 0
     -
     -
     -
     - 367,246
     - ``r01_first_synthesis.rst``
   * - R2 first placement
     - detailed placement
     - +0.483; test-mode paths -0.557
     - -
     -
     - 7
     -
     - 411,834 (scan)
     - ``r02_placement.rst``
   * - R3 placement with layout-only test bounds
     - detailed placement
     - +0.355; fabric_clk +4.069
     - 0
     -
     - 8
     -
     - 411,834 (scan)
     - ``r02_placement.rst``
   * - R4 first route
     - global route
     -
     -
     -
     - 8, then 1
     -
     -
     - ``r03_routing.rst``
   * - R5 whole sign-off on a scratch layout
     - GDS, sign-off
     - -0.584 (reset recovery)
     - -
     - +0.086
     - 0
     - 0
     - 463,640
     - ``r04_first_signoff.rst``
   * - R6 sign-off modes in the flow, reset placement
     - GDS, slack and electrical
     - +0.552
     - 0
     - +0.100
     - 0
     - 0
     - 467,068
     - ``r05_signoff_modes.rst``
   * - R7 whole sign-off, commits 4a9f8b0 and 48fc85a
     - GDS, SIGNOFF PASS
     - +0.552
     - 0
     - +0.100
     - 0
     - 0
     - 467,068
     - ``r06_signoff.rst``
   * - R8 reset synchronizers by domain, clock-tree trials A to M
     - clock tree
     - +0.755 (tree M, estimated wires)
     - 0
     - +0.102
     -
     -
     - 462,735
     - ``r07_clock_trees.rst``
   * - R9 whole sign-off on the kept tree, commit ``cfa12ca``
     - GDS, sign-off
     - +1.192
     - 0
     - +0.096
     - 0
     - 0
     - 472,885
     - ``r08_closure.rst``
   * - R10 hand-off package and read-back, on R7's layout (commit ``1b94b44`` and the work tree)
     - GDS, SIGNOFF PASS, read-back
     - +0.552
     - 0
     - +0.100
     - 0
     - 0
     - 467,068
     - ``r09_handoff.rst``
   * - R11 release candidate, clean clone of commit ``21e4216``
     - GDS, SIGNOFF PASS, read-back
     - +1.192
     - 0
     - +0.096
     - 0
     - 0
     - 472,885
     - ``r10_release.rst``
   * - R12 release, clean clone of commit ``55402ad``: make signoff and ``--release``
     - GDS, SIGNOFF PASS twice, read-back
     - +1.192
     - 0
     - +0.096
     - 0
     - 0
     - 472,885
     - ``r10_release.rst``
   * - R13 release 1.1 change, layout stage, placement by centroid (work tree on ``81b0cb5``)
     - change routed, flow timing
     - -0.153 (the new flag)
     - -0.153
     -
     - 0
     - 0
     -
     - ``r11_change_layout.rst``
   * - R14 frozen and goals checks of the change
     - frozen check
     -
     -
     -
     -
     -
     -
     - ``r11_change_layout.rst``
   * - R15 whole sign-off of the change, before the held-wire route (layout inputs rebuilt under it)
     - GDS, sign-off FAIL (equiv, rtl, gatesim, electrical)
     -
     -
     -
     - 0
     -
     -
     - ``r11_change_layout.rst``
   * - R16 release 1.1 change with held wires (commit ``7efee25``)
     - change routed, flow timing
     - +0.983 (flow extraction)
     - 0
     - +0.097 (flow extraction)
     - 0
     - 0
     -
     - ``r11_change_layout.rst``
   * - R17 whole sign-off of the change on R16's layout
     - GDS, sign-off, all passed but record
     - +1.190
     - 0
     - +0.096
     - 0
     - 0
     - 472,955
     - ``r12_change_signoff.rst``
   * - R18 candidate, clean clone of commit ``de291d7``, stopped during the 1.0 sign-off
     - sign-off, stopped
     -
     -
     -
     -
     -
     -
     - ``r12_change_signoff.rst``
   * - R19 release 1.1, clean clone of commit ``b3eb433``: make signoff of both releases and
       ``--release`` of the change
     - GDS, SIGNOFF PASS for both, then ``--release`` SIGNOFF PASS
     - +1.192 (1.0), +1.190 (1.1)
     - 0
     - +0.096
     - 0
     - 0
     - 472,885 (1.0), 472,955 (1.1)
     - ``r12_change_signoff.rst``
   * - R20 release 1.2 trial: five spare clusters on the 1.1 layout, sign-off's logic, timing
       and layout checks
     - GDS, SIGNOFF PARTIAL, 21 checks passed
     - +1.190
     - 0
     - +0.096
     - 0
     - 0
     - 473,336
     - ``r13_spare_cells.rst``
   * - R21 release 1.2: 259 clusters, whole sign-off
     - GDS, all checks passed but ``record``
     - +1.185
     - 0
     - +0.097
     - 0
     - 0
     - 487,242
     - ``r13_spare_cells.rst``
   * - R22 release 1.2: ``--record`` of the checks that give the figures, on R21's layout
     - figures recorded
     - +1.185
     - 0
     - +0.097
     - -
     - -
     - 487,242
     - ``r13_spare_cells.rst``
   * - R23 release 1.2, clean clone of commit ``29ce5ab``: make signoff of the three releases
       and ``--release`` of the spare-cell configuration
     - GDS, SIGNOFF PASS for all three and ``--release`` SIGNOFF PASS; make exited 2, the 1.2
       package not built (scan chain file writer)
     - +1.192 (1.0), +1.190 (1.1), +1.185 (1.2)
     - 0
     - +0.096 (1.0, 1.1), +0.097 (1.2)
     - 0
     - 0
     - 472,885 (1.0), 472,955 (1.1), 487,242 (1.2)
     - ``r13_spare_cells.rst``
   * - R24 release 1.2 package on the fix commit ``62a1cd0``, R23's build
     - 1.2 package built, read-back 5 passed; 1.0 and 1.1 packages built
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r13_spare_cells.rst``
   * - R25 release 1.3 trial: one spare rewired, ``--only logic,timing,layout``
     - trial layout, 19 then 4 checks passed (frozen, equiv, rtl with a rewired spare)
     - +1.185
     - 0
     - +0.097
     - -
     - -
     - 487,242
     - ``r14_metal_fix.rst``
   * - R26 release 1.3, first layout of the fix (commit ``cecae0b``)
     - layout stage, equivalent to the 1.3 RTL; review found H1
     - +0.982 (stage timing)
     - 0
     - +0.099 (fabric_clk, stage timing)
     - -
     - 0 (router)
     - 487,242
     - ``r14_metal_fix.rst``
   * - R27 release 1.3, layout with the data phase held in reset (commit ``073481b``)
     - layout stage, equivalent to the revised RTL; base layers equal to 1.2
     - +0.982 (stage timing)
     - 0
     - +0.099 (fabric_clk, stage timing)
     - -
     - 0 (router)
     - 487,242
     - ``r14_metal_fix.rst``
   * - R28 release 1.3: whole sign-off of R27's layout, then ``--record`` of the checks that
       give the figures
     - GDS; every check passed but the record, which had no rows yet; rows then recorded
     - +1.185
     - 0
     - +0.097
     - 0
     - 0
     - 487,242
     - ``r14_metal_fix.rst``
   * - R29 release 1.3, clean clone of commit ``4a440d6``: make signoff of the four releases
       and ``--release`` of the fix's configuration
     - GDS, SIGNOFF PASS for all four and ``--release`` SIGNOFF PASS; make exited 2, the
       four-state reset check found ``data_open`` unknown after power-up on the 1.3 netlist
     - +1.192 (1.0), +1.190 (1.1), +1.185 (1.2, 1.3)
     - 0
     - +0.096 (1.0, 1.1), +0.097 (1.2, 1.3)
     - 0
     - 0
     - 472,885 (1.0), 472,955 (1.1), 487,242 (1.2, 1.3)
     - ``r14_metal_fix.rst``
   * - R30 release 1.3, the tracker closed by the core reset (commit ``0605fb5``): layout,
       whole sign-off of the fix and the project's 1.3 checks
     - GDS; every check passed, faults in a second run once their patches were made again
     - +1.185
     - 0
     - +0.096
     - 0
     - 0
     - 487,242
     - ``r14_metal_fix.rst``
   * - R31 release 1.3, ``--release`` of the fix's configuration on R30's layout (work tree of
       ``ae46637``)
     - SIGNOFF PASS, 32 passed, nothing open
     - +1.185
     - 0
     - +0.096
     - 0
     - 0
     - 487,242
     - ``r14_metal_fix.rst``
   * - R32 release 2.0 trial, the 1.3 RTL at 10.172 ns on the 1.x floorplan
     - placement
     - -2.189, then +0.362 with the resets at their loads
     - -
     -
     -
     -
     - 424,460 (floorplan, scan)
     - ``r15_speed_grade.rst``
   * - R33 release 2.0, first full layout
     - GDS
     - +0.411
     - 0
     - +0.125
     - 0
     - 0
     -
     - ``r15_speed_grade.rst``
   * - R34 releases 1.0 to 1.3 rebuilt from the grade's flow (``bac423a``)
     - the 1.3 GDS; checksums of every release equal
     -
     -
     -
     -
     -
     -
     - ``r15_speed_grade.rst``
   * - R35 release 2.0, closed layout after four trials (``bac423a``)
     - GDS
     - +0.794
     - 0
     - +0.106
     - 0
     - 0
     - 479,729
     - ``r15_speed_grade.rst``
   * - R36 release 2.0, spare cells on R35
     - GDS; reach and drive pass
     - +0.792
     - 0
     - +0.109
     - 0
     - 0
     - 501,054
     - ``r15_speed_grade.rst``
   * - R37 release 2.0, whole sign-off of ``echo_synthesizer_fast`` on R36, with DRC, LVS and
       the record row again on the same layout
     - every check passed across the two runs
     - +0.896
     - 0
     - +0.095
     - 0
     - 0
     - 501,054
     - ``r15_speed_grade.rst``
   * - R39 release 2.0, clean clone of commit ``bbfa019``: make signoff of the five
       configurations and ``--release`` of the 2.0 configuration
     - GDS, SIGNOFF PASS for all five and ``--release`` SIGNOFF PASS; make exited 0 after
       17,358 s; every own check passed
     - +1.192 (1.0), +1.190 (1.1), +1.185 (1.2, 1.3), +0.896 (2.0)
     - 0
     - +0.096 (1.0, 1.1, 1.3), +0.097 (1.2), +0.095 (2.0)
     - 0
     - 0
     - 472,885 (1.0), 472,955 (1.1), 487,242 (1.2, 1.3), 501,054 (2.0)
     - ``r15_speed_grade.rst``
   * - R40 release 3.0, first outline in the second chip's slot
     - global route at the route stage, stopped on overflow
     - +0.339 (placement), +1.001 (tree)
     - 0
     - +0.100 (tree)
     - 353 at placement, 65 at the route stage
     -
     -
     - ``r16_compact_slot.rst``
   * - R41 release 3.0, west edge zone, east pins level with the channel
     - placement
     -
     -
     -
     - 2,530 at placement
     -
     -
     - ``r16_compact_slot.rst``
   * - R42 release 3.0, fabric zone between columns 2 and 3
     - global route at the route stage, stopped on overflow
     - +0.367 (placement), +1.110 (tree)
     - 0
     - met (tree)
     - 268 at placement; 1,684 at the route stage, 382 after repair
     -
     - 457,591 (placement)
     - ``r16_compact_slot.rst``
   * - R43 release 3.0, density caps beside the macro rows
     - global route at the route stage, stopped on overflow
     - +0.795
     - 0
     - +0.422 (ss, tree)
     - 0 at placement, 1 at the route stage
     -
     - 461,404 (placement)
     - ``r16_compact_slot.rst``
   * - R44 release 3.0, spare sites reserved at the floorplan
     - global route at the route stage, stopped on overflow
     - +0.770
     - 0
     - +0.491 (ss)
     - 2
     -
     -
     - ``r16_compact_slot.rst``
   * - R45 release 3.0, 100 um north strip, north pins over the fabric zone
     - global route at the route stage, stopped on overflow
     - +0.953
     - 0
     - +0.106
     - 10
     -
     -
     - ``r16_compact_slot.rst``
   * - R46 release 3.0, met2 adjustment 0.2; sign-off before the spare stage
     - GDS; SIGNOFF FAIL on drc and lvs, from the empty spare boxes, and on the missing record
       row
     - +0.957 (+1.046 at the route stage), sign-off +1.132
     - 0
     - +0.079 (fabric_clk), +0.098 (core_clk)
     - 0 (1 at placement)
     - 147 (``nwell.2a``)
     - 486,811
     - ``r16_compact_slot.rst``
   * - R47a release 3.0, met1 obstructions over the reserved spare sites
     - global route at the route stage, stopped on overflow
     - +1.040
     - 0
     - +0.121
     - 2
     -
     -
     - ``r16_compact_slot.rst``
   * - R47b release 3.0, met1 adjustment 0.2, met4 0.05
     - global route at the route stage, stopped on overflow
     - +0.978
     - 0
     - +0.116
     - 5
     -
     -
     - ``r16_compact_slot.rst``
   * - R47c release 3.0, met2 adjustment 0.15 (scratch build of the committed settings)
     - GDS
     - +0.991 (route stage)
     - 0
     - +0.125
     - 0
     - 0 (router)
     -
     - ``r16_compact_slot.rst``
   * - R48 release 3.0, make build of R47c with its spare cells (``8d3b0ab``): whole sign-off
       and the project's 3.0 checks
     - GDS; SIGNOFF FAIL on the record check alone (no row for ``timed_endpoints`` in
       ``runs/signoff.csv``), DRC and LVS pass; every own check passed
     - +0.926 (+1.089 in the sign-off)
     - 0
     - +0.080 (fabric_clk), +0.084 in the sign-off
     - 0 (2 at placement, 2 before repair)
     - 0
     - 510,716 (486,366 before the spares)
     - ``r16_compact_slot.rst``
   * - R49 release 3.0, whole sign-off of R48's layout with the record rows of ``ed23f4e``
     - SIGNOFF PASS, 31 passed
     - +1.089
     - 0
     - +0.084
     - 0
     - 0
     - 510,716
     - ``r16_compact_slot.rst``, 4,704 s
   * - R50 ``make release-checksums`` on a clean clone of ``ed23f4e``, empty build folder
     - releases 1.0 to 2.0 rebuilt to GDS
     -
     -
     -
     -
     -
     -
     - ``r16_compact_slot.rst``: 12 of 12 files carry the release checksums, 1,619 s
   * - R51 seed reload fix in metal on the 1.3, 2.0 and 3.0 spare-cell layouts (``8e3f2a7``)
     - three finished layouts, two nets rerouted in each
     - +0.982, +0.792, +0.926 (flow)
     - 0
     - +0.115, +0.113, +0.103 (flow)
     -
     - 0 router
     - 487,242; 501,054; 510,716
     - ``r17_seed_fix.rst``
   * - R52 ``make signoff SIGNOFF_FLAGS=--record`` on ``8e3f2a7``, releases 1.4, 2.1 and 3.0
     - SIGNOFF PASS for each, 31 passed
     - +1.185, +0.896, +1.089
     - 0
     - +0.096, +0.095, +0.084
     - 0
     - 0
     - 487,242; 501,054; 510,716
     - ``r17_seed_fix.rst``, 5,088 s
   * - R53 ``make clean; make signoff`` on a clean clone of ``311bb2f``, empty build folder
     - releases 1.0 to 2.1 rebuilt with checksums; SIGNOFF PASS for 1.4 and 2.1, 32 passed each;
       3.0 not made (no rule for the finish DEF)
     - +1.185, +0.896
     - 0
     - +0.096, +0.095
     - 0
     - 0
     - 487,242; 501,054
     - ``r17_seed_fix.rst``, 4,015 s, exit 2
   * - R54 ``make signoff-3x`` in R53's build folder at ``e32f8b6``
     - 3.0 built from its synthesis, byte for byte as R51; SIGNOFF PASS, 32 passed
     - +1.089
     - 0
     - +0.084
     - 0
     - 0
     - 510,716
     - ``r17_seed_fix.rst``, 3,060 s

``runs/signoff.csv`` is written by the sign-off command with ``--record`` and holds the figures
of R11 for release 1.0, of R17 for release 1.1 (a run of the checks that give them, on
R17's layout, with ``--record``), of R22 for release 1.2, of R28 for release 1.3, of R37 for release 2.0
and, from commit ``ed23f4e``, those of release 3.0 on R48's layout. R52 wrote the rows of
releases 1.4 and 2.1 and renewed that of 3.0 on its fixed layout. ``runs/layout.png`` is drawn by ``make picture`` from R11's final DEF.
``runs/worst_paths.rst`` is written by ``make worst-paths`` from the last run named at its head.
``runs/eco1_layout.png``, ``eco1_status_region.png`` and ``eco1_id_region.png`` are drawn by
``make eco1-pictures`` from R16's final DEF, which R19 rebuilt byte for byte.
``runs/eco2_layout.png`` (each spare cluster as a filled marker) and
``runs/eco2_cluster.png`` (cluster 100 with its tie net) are drawn by ``make eco2-pictures``
from R21's final DEF. ``runs/eco3_fix.png`` (the used spares filled and named, with the wires of
the 56 rerouted nets) is drawn by ``make eco3-pictures`` from R30's final DEF.
``runs/fast_layout.png`` is drawn by ``make fast-picture`` from R36's final DEF,
``runs/worst_paths_2_0.rst`` by ``make fast-worst-paths`` from R37, and
``runs/worst_paths_3_0.rst`` by ``make compact-worst-paths`` from R52, and
``runs/compact_layout.png`` by ``make compact-picture`` from R51's final 3.0 DEF.
