R40 to R48: release 3.0 in the second chip's slot
=================================================

Release 3.0 lays out the release 1.3 function in the 2,828 x 1,414 um slot of the second chip,
with ``GRADE=compact`` (plan, section Release 3.0 compact outline). Seven trials
(R40 to R46) shaped the outline and its routing, and three scratch runs (R47a to R47c) kept met1
off the spare sites and set the global-route adjustments. Each that went past placement was judged at the route
stage's global route, where the flow stops on any overflow after repair (FLW-81). R46 went on
through the finish stage and was signed off before the spare stage. R48 is the make build of the
committed settings (``8d3b0ab``) in ``build/compact/flow``, with its spare stage in
``build/compact/spares``, and is the release layout.

Every trial build folder was overwritten by the next run. The figures of R40, R41, R44, R45,
R47a and R47b were copied from their reports while they ran. R42, R43 and R46 also kept their
placed DEF, floorplan report, congestion summaries and route guides in
``build/zones/compact_trials`` (R42 and R43 under the times of their runs, ``023137`` and
``023800``), and R47c its whole folder in ``build/compact_r47``.

R40: first outline
------------------

A 40 um logic zone at the west edge, four 60 um gaps and a 128.48 um east zone, strip targets of
90 um north (94.82 um) and 60 um south, north pins from x = 180 to 1,240 um and east pins over the
full east edge. Placement repaired the core from -1.07 ns after global placement to +0.339 ns,
at 61.04% utilization, and the tree stage reached +1.001 ns (ss) and +0.100 ns hold (ff). Global
route went 353 tracks over at placement (met2 305, met4 47) and 65 over at the route stage after
repair (met2 59, met4 6), 51 of them in the east zone at x = 2,600 to 2,828 um, y = 900 to
1,000 um, and 8 in the west zone at y = 900 to 1,100 um.

The east pins spread over the whole edge, so the ramp bus entered at the north-east corner and
ran down the east zone past the corner of F2 into the channel, where the butterfly's wiring met
it. The 40 um west zone took tile FIFO storage, whose vertical wiring filled it. For R41 the east
pins moved within the channel's height (y = 480 to 895 um), and the west zone became an edge zone,
soft-blocked over the core height.

R41: east pins level with the channel
-------------------------------------

Global route at placement went 2,530 tracks over (met2 2,334, met4 194), at the gap between
columns 2 and 3 (x = 1,000 to 1,200 um, y = 900 to 1,300 um) and in the east zone (x = 2,650 to
2,828 um, y = 900 to 1,200 um). The nets of the congestion report showed core logic (control
registers, ramp control, weight-table writes, histogram port-0 drivers) placed in the 90 um north
strip under the AHB-Lite pins and talking to the channel through that 60 um gap. The capture of
``dout1`` of F0 and F2 in the north strip fed the transform buffer's read logic down the east
zone. The run went no further than placement.

R42 got a 140 um fabric zone over the full height between columns 2 and 3, with the north pins
above it (x = 955 to 1,305 um), a north strip target of 80 um for the captures only, and a 60 um
east zone.

R42: fabric zone between columns 2 and 3
----------------------------------------

Fabric zone 138.94 um, north strip 92.10 um (the edge grid widened the 80 um target), east zone
59.54 um, west edge zone 30 um. Placement met +0.367 ns at 61.02% utilization, with 268 tracks
over at global route (met2 230, met4 35, met3 2, met1 1). The tree stage reached +1.110 ns with
hold met. The route stage's first global route went 1,684 tracks over (met2 1,573, met4 110), and
the kept congestion summary of its second, after repair, shows 382 (met2 334, met4 46, met1 2).
The worst areas were the east zone (x = 2,700 to 2,828 um, y = 900 to 1,000 um) and the fabric
zone (x = 1,000 to 1,200 um, y = 900 to 1,100 um).

The guides showed 368 nets crossing y = 1,000 um in the fabric zone, at least 76 of them from the
weight tables, which the placer had spread up the zone between the north macros. In the east zone
122 nets ran along it, 18 of them from playout to the echo pins and most of the rest from the
transform and its buffer, and the zone's own cells used its met2. For R43 the west edge zone
shrank to 10 um (the halo of column 1 only), the fabric zone to 120 um, the east zone grew to
100 um, and the logic zones took a 20% density cap beside both macro rows in global placement,
so that they stay routing passages with the fabric logic near the top.

R43: density caps beside the macro rows
---------------------------------------

No overflow at placement (+0.125 ns, 61.12%), +0.904 ns at the tree stage with +0.422 ns hold
at ss, and after repair one track over on met2 at the route stage, at a single gcell edge at the
mouth of gap 45 (x = 2,215 um, y = 918 um) with a clock net among its sources. Setup at global
route was +0.795 ns. The zone table of the plan was first drafted on this placement. Spare sites
were not yet reserved.

R44: spare sites reserved
-------------------------

R43 with the spare cluster sites reserved at the floorplan (236 boxes, 3,167 cells, 22,060
sites). Global route at the route stage went two tracks over (met1 1, met3 1), horizontal, in the
north strip at x = 1,283 to 1,304 um, y = 1,366 to 1,394 um, at the east end of the north pin
span. The nets were those of the AHB-Lite slave, the register bridge, the tile FIFO storage and
the fabric clock. Setup was +0.770 ns (core_clk) and +3.024 ns (fabric_clk), hold +0.491 ns at
ss.

For R45 the north strip target went to 100 um (105.70 um, with a 434.82 um channel; 95 um finds
no north row within the three rows that it may move), and the north pin span was centred on the
fabric zone (x = 925 to 1,275 um).

R45: wider north strip
----------------------

The north strip cleared the spots of R44, but global route at the route stage went 10 tracks over
(met2 6, met4 3, met1 1). They were single gcell edges along the west faces of H_even, F0 and F2
at the bottom of the north row (x = 1,152, 1,697 and 2,235 um, y = 890 to 931 um), where a gcell
lies mostly under the macro and has a capacity of 3 or 4 tracks, and one edge in gap 34. Setup
was +0.953 ns, hold +0.106 ns at ff.

Release 2.0 had met such single edges with tracks free by easing the adjustment of met1 and met3.
met2 carries under 40% of its resource in global route (38.63% in R46), so R46 takes a met2
adjustment of 0.2 in place of 0.3 with ``GRADE=compact``.

R46: met2 adjustment 0.2
------------------------

The floorplan report of R46, which R48 repeats line for line
(``build/compact/flow/reports/1_floorplan/floorplan.txt``):

::

   core of the fixed die                           3924941.8 um2
   slot's budget, release 1.3 + 3%                  428642.6 um2
   core                                              2807.38 x 1398.08 um
   die                                               2828.00 x 1414.00 um
   rows                                                  514 rows of 6103 sites
   north strip, core edge to macros                   105.70 um
   south strip, core edge to macros                    62.56 um
   channel between macro rows                         434.82 um
   north row moved toward the channel                      1 rows
   logic zone scale                                    0.993
   utilization with taps and macros                    59.97 %

Placement met +0.378 ns at 61.15%, with one track over at global route on met3 at
(1,152.3, 876.3) to (1,159.2, 883.2) um, beside the west face of H_even below the north row. The
route stage's first global route found one track over on met1 at the same gcell, and its second,
after repair, none. Detailed routing ended with no violations. At the route stage setup was
+1.046 ns (core_clk) and +2.878 ns (fabric_clk) at ss and hold +0.106 ns and +0.101 ns at ff, with
486,811 um2 of cells at 61.77%. After the finish stage setup was +0.957 ns and the path-delay
group +8.184 ns at ss, and hold +0.098 ns (core_clk) and +0.079 ns (fabric_clk) at ff.

Sign-off of R46 before the spare stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R46 was signed off with ``-D layout=build/compact/flow``, on the finish stage with the reserved
boxes still empty (``build/signoff/compact_r46``, 3,991 s). Every check passed except these::

   FAIL  lvs          9 of 10 items passed, 1460 s
           fail opens: 1 opens: vccd1 is in 7 pieces, the smallest with FILLER_18_0/VPB (12.88, 53.04), FILLER_18_12/VPB (18.40, 53.04) and 1 more
   FAIL  drc          3 of 4 items passed, 2597 s
           fail rule/nwell.2a: 147 of 'nwell.2a : min. nwell spacing (merged if less) : 1.27um' at (2605.67, 1311.04) in echo_synthesizer, (2315.64, 881.28) in echo_synthesizer, (2011.81, 712.64) in echo_synthesizer and 144 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for echo_synthesizer_compact: run once with --record, and commit it
   figures: bench_ramp_cycles=3795 synth_cells=34399 die_area_um2=3.9988e+06 core_area_um2=3.9249e+06 cell_area_um2=4.8681e+05 wire_length_um=3.1747e+06 power_mw=149.68 period_ns=12.207 setup_slack_ns=1.132 hold_slack_ns=0.082908 timed_endpoints=36504 exceptions=16 excepted_endpoints=6040 max_delays_ns=36.837
   SIGNOFF FAIL echo_synthesizer_compact (not signed off): 28 passed; failed: drc, lvs, record; not applicable: frozen, rebuilt, levels

Both failures come from the empty boxes. The fill cells west of an empty box have their n-well
cut off from every tap, so ``vccd1`` falls apart at their wells, and the 147 spacing markers
stand at the ends of the empty boxes. The spare stage fills the boxes, so a layout of release 3.0
is signed off only after it. The record rows were missing because the configuration had never
run with ``--record``. The run measured 0.44% static drop on ``vccd1``
(7.96 mV), 149.68 mW, and a mean ``core_clk`` arrival of 4.131 ns at ss and 1.546 ns at ff.

R47: met1 kept off the reserved sites
-------------------------------------

In a trial the route ran met1 over the empty boxes, where the spare stage needs it
free for a spare flop and beside every gate input. R47 is R46 with a met1 obstruction over each
row of every box, added at the end of the power grid stage (``flow/spare_reserve_met1.tcl``, 717
obstructions), which the spare stage removes with the blockages. The obstructions stop a site
short of the box's ends, since the router kept met1 spacing to them from the pins of the cells
beside a box. The three runs were scratch builds outside make:

- R47a, the adjustments of R46: two tracks over, on met1 at the bottom-west corner of H_even
  (x = 1,152 um, y = 890 um, a horizontal edge of capacity 23) and on met4 at that of F2
  (x = 2,235 um, y = 890 um, capacity 10). Setup +1.040 ns, hold +0.121 ns at ff. met1 took 0.2
  as in release 2.0, and met4 0.05.
- R47b, met1 0.2 and met4 0.05: five tracks over, on met4 and met2 at the corner of F2
  (capacity 10) and on four edges of the fabric zone at x = 1,083 um, y = 918 to 1,042 um. Setup
  +0.978 ns, hold +0.116 ns at ff. met2 carries 39% of its resource, and the vertical edges at
  the corner were met2's, so met2 took 0.15.
- R47c, met1 0.2, met2 0.15, met3 0.1 and met4 0.05: no overflow after repair, setup +0.991 ns at
  ss, hold +0.125 ns at ff, no detailed-route violation and no antenna violation. These are the
  committed settings.

R48: the release layout
-----------------------

``make compact-finish`` and ``make compact-spares`` rebuilt R47c from the committed settings. Its
``5_route.def`` and ``6_finish.def`` are byte for byte those of R47c (``cmp`` against
``build/compact_r47``), and its placement is that of R46 component for component, so placement
figures of R46 hold for R48. The route stage's first global route went two tracks over, on met2
at (1,152.3, 869.4) um beside the west face of H_even and on met4 at (2,235.6, 890.1) um at the
bottom-west corner of F2, with free tracks on both edges. Its second, after repair, had none:

::

   Global route, adjustments met1 0.2 met2 0.15 met3 0.1 met4 0.05

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            484882        123592           25.49%             0 /  0 /  0
   met2            457096        170557           37.31%             0 /  0 /  0
   met3            298686        123196           41.25%             0 /  0 /  0
   met4            240795         42471           17.64%             0 /  0 /  0
   Total          1481459        459816           31.04%             0 /  0 /  0

From the stages' ``figures.txt`` (spare stage from ``build/compact/spares/reports``):

::

   3_place     global-route overflow 2 (met1 1, met3 1), setup +0.378 at ss, utilization 61.15 %
   4_cts       setup_wns_func_slow_core_clk             0.947
               hold_wns_func_fast_core_clk              0.104
               hold_wns_func_fast_fabric_clk            0.101
               clock_buffers / hold_buffers             903 / 35
   5_route     global_route_overflow                    0
               setup_wns_func_slow_core_clk             0.991
               setup_wns_func_slow_fabric_clk           2.870
               hold_wns_func_fast_core_clk              0.125
               hold_wns_func_fast_fabric_clk            0.099
               router_violations                        0
               antenna_violations                       0
               cell_area_um2                            486366
               utilization_pct                          61.76
   6_finish    setup_wns_func_slow_core_clk             0.927
               setup_wns_func_slow_path_delay           8.150
               hold_wns_func_fast_core_clk              0.104
               hold_wns_func_fast_fabric_clk            0.080
   fast_spares clusters                                 607
               reserve_boxes_used                       232
               cells_added                              4636
               spare_cells_outside_reserve              1877
               untappable_nets                          21
               nets_touched                             651
   finish      router_violations                        0
               setup_wns_func_slow_core_clk             0.926
               hold_wns_func_fast_core_clk              0.103
               hold_wns_func_fast_fabric_clk            0.080
               cell_area_um2                            510716
               utilization_pct                          62.38

The reach and drive reports of the spare stage pass (``REACH PASS``: flops within 1,007.64 of
1,050 um, gates within 99.73 of 120 um; ``DRIVE PASS``). Four of the 236 boxes took no cluster,
and 1,877 spare cells stand outside the boxes, on sites that fill held. The mean ``core_clk``
arrival at the registers is 4.058 ns at ss and 1.480 ns at ff, and that of ``fabric_clk`` 1.600
and 0.604 ns.

Sign-off of R48
~~~~~~~~~~~~~~~

R48 was signed off on the spare stage's folder with ``-D flow=build/compact/flow -D
layout=build/compact/spares`` and seven cores (``build/signoff/compact_r48``, 4,434 s). LVS and
DRC pass on the filled boxes, and the run fails on the record check alone::

   PASS  placement    4 of 4 items passed, 347 s
   PASS  ir           2 of 2 items passed, 1486 s
           note: static, with ideal supplies: vccd1 at the 68 points of power.sources; vssd1 at the 70 points of power.sources
   PASS  slack        45 of 45 items passed, 1498 s
   PASS  lvs          10 of 10 items passed, 1678 s
   PASS  drc          3 of 3 items passed, 2912 s
           note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       11 of 11 items passed, 1513 s
   FAIL  record       14 of 15 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   figures: bench_ramp_cycles=3795 synth_cells=34399 die_area_um2=3.9988e+06 core_area_um2=3.9249e+06 cell_area_um2=5.1072e+05 wire_length_um=3.1915e+06 power_mw=150.03 period_ns=12.207 setup_slack_ns=1.0895 hold_slack_ns=0.084087 timed_endpoints=36502 exceptions=16 excepted_endpoints=6036 max_delays_ns=36.837
   SIGNOFF FAIL echo_synthesizer_compact (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The record check compares the run's figures with the configuration's rows in
``runs/signoff.csv``, and found every one but ``timed_endpoints``. The rows of release 3.0,
``timed_endpoints`` among them, were committed after the run (``ed23f4e``), and no sign-off has
run on them since. Release 3.0 is therefore not signed off. Before and after the spare stage:

.. code-block:: text

                           R46, boxes empty               R48, with the spare cells
   lvs                     FAIL, vccd1 in 7 pieces        PASS, 10 of 10
   drc                     FAIL, 147 nwell.2a markers     PASS, 0 violations
   record                  ERROR, no row                  FAIL, no row for timed_endpoints
   setup slack, ss         +1.132 ns                      +1.089 ns (path delay +8.241 ns)
   hold slack, ff          +0.083 ns                      +0.084 ns
   power, tt               149.68 mW                      150.03 mW
   static drop             0.44% on vccd1                 0.44% on vccd1, 0.43% on vssd1
   core_clk arrival        4.131 ns ss, 1.546 ns ff       4.140 ns ss, 1.550 ns ff
   fabric_clk arrival      1.635 ns ss, 0.630 ns ff       1.635 ns ss, 0.629 ns ff
   cell area               486,811 um2                    510,716 um2
   wire length             3,174,676 um                   3,191,541 um
   run time                3,991 s                        4,434 s

``runs/worst_paths_3_0.rst`` lists the worst path of each group from R48's timing reports. The
worst setup path at ss in ``func`` is on ``core_clk`` and touches no SRAM pin.

Checks of R48
~~~~~~~~~~~~~

``make signoff-3x-checks`` ran on R48 beside the sign-off, in 647 s. Every check passed, each
failing case failed as it must, and make reported no error::

   floorplan check: 67 checks, 0 failed
   floorplan check: 67 checks, 2 failed
   compact-check-floorplan-bad: the floorplan check failed on hsel on the south edge, as it must
   scan_shift: PASS, 10 chains
   scan_shift: not shifted, outside the chains: 44 spare flops, scan enable, scan data and reset tied low
   reset_x: rtl passed in 0.6 s
   reset_x: netlist passed in 1.6 s
   reset_x: all 44 spare flops of build/compact/spares/spare_cells.tsv read
   REACH PASS
   DRIVE PASS
   compact-spares-reach-bad: the reach check failed without cluster 111, as it must
   compact-spares-reach-bad: the drive check failed without cluster 007, as it must
   arrival: core_clk mean 4.058 ns at ss_100C_1v60, 1.480 ns at ff_n40C_1v95
   arrival: fabric_clk mean 1.600 ns at ss_100C_1v60, 0.604 ns at ff_n40C_1v95
   reset_order: pass, margin 0.655 ns, see build/compact/checks/reset_order/reset_order.txt
   transfer_cut window at ss: 8.0 ns output budget + 5.733 ns to the later output = 13.73 ns
   cut write settle at ss: 2.291 ns to the first stage of u_core_run + 0.505 ns setup + 4 x 12.207 ns core period = 51.62 ns
   reset_order: FAIL the fabric reset reaches the data_open gate 9.845 ns after hready can rise, see build/compact/checks/reset_order_bad/reset_order.txt
   compact-reset-order-bad: the order check failed on a late reset, as it must
   handoff: 15 files in build/compact/handoff, commit 8d3b0ab dirty (4 changed files)
   read_back: 5 passed (manifest kit pins timing gds), 0 failed (none)

The reset reaches the gate of ``data_open`` 2.033 ns (ss) and 0.655 ns (ff) before the earliest
``hready`` rise. The package was built while the documents of this revision were being
edited in the work tree, so its manifest names ``8d3b0ab`` as dirty.

Trials side by side
-------------------

Setup is at ss on core_clk, at the last stage the run reached. Hold is at the corner named. A
dash marks a figure that was not kept, and the overflow at the route stage is the one judged,
after repair, unless the first is also given.

.. list-table::
   :header-rows: 1
   :widths: 8 22 18 22 10 12 8

   * - Run
     - Change
     - Overflow at placement
     - Overflow at the route stage's global route
     - Setup (ns)
     - Hold (ns)
     - Utilization, placed
   * - R40
     - first outline
     - 353: met2 305, met4 47
     - 65: met2 59, met4 6
     - +1.001 (tree)
     - +0.100 ff (tree)
     - 61.04%
   * - R41
     - west edge zone, east pins level with the channel
     - 2,530: met2 2,334, met4 194
     - not run
     - -
     - -
     - -
   * - R42
     - fabric zone between columns 2 and 3
     - 268: met2 230, met4 35, met3 2, met1 1
     - 1,684: met2 1,573, met4 110; after repair 382: met2 334, met4 46, met1 2
     - +1.110 (tree)
     - met (tree)
     - 61.02%
   * - R43
     - density caps beside the macro rows
     - 0
     - 1: met2
     - +0.795
     - +0.422 ss (tree)
     - 61.12%
   * - R44
     - spare sites reserved
     - -
     - 2: met1 1, met3 1
     - +0.770
     - +0.491 ss
     - -
   * - R45
     - 100 um north strip, pin span over the fabric zone
     - -
     - 10: met2 6, met4 3, met1 1
     - +0.953
     - +0.106 ff
     - -
   * - R46
     - met2 adjustment 0.2
     - 1: met3
     - 1: met1; after repair 0
     - +1.046, finish +0.957
     - +0.101 ff, finish +0.079 ff (fabric_clk)
     - 61.15%, routed 61.77%
   * - R47a
     - met1 obstructions over the reserved boxes
     - -
     - 2: met1 1, met4 1
     - +1.040
     - +0.121 ff
     - as R46
   * - R47b
     - met1 0.2, met4 0.05
     - -
     - 5: met2 and met4
     - +0.978
     - +0.116 ff
     - as R46
   * - R47c
     - met2 0.15
     - -
     - 0
     - +0.991
     - +0.125 ff
     - as R46
   * - R48
     - make build of R47c, with the spare cells
     - 2: met1 1, met3 1
     - 2: met2 1, met4 1; after repair 0
     - +0.991, finish +0.927, with spares +0.926
     - +0.099 ff, finish and with spares +0.080 ff (fabric_clk)
     - 61.15%, routed 61.76%, with spares 62.38%

The utilization of R42, R43 and R46 at placement is counted from their kept DEFs; the floorplan of
each of the three gives 59.97%.

Zone table against R46 and R48
------------------------------

Review finding L1 asks for the planned figures beside the measured ones. The planned figures are
those of the plan's zone table: the 1.3 synthesis as R46 places each unit, and demand from the
wiring of the 1.3 and 2.0 layouts. The measured ones are the placed cells with the flow's
buffers, and the wires at the route stage's global route (the guides) and after detailed routing
with the spare cells (R48's final DEF). They were made with ``scripts/zone_usage.py`` into
``build/zones/r46``, ``build/zones/r48`` and ``build/zones/r48_final``, each with the adjustments
of its run. R48 places every cell where R46 does, so the two share their placement figures.

.. code-block:: text

   density       planned     R46 and R48   R48       R48 routed with
                 synthesis   placement     routed    the spare cells
   west edge       0.010       0.012       0.031       0.031
   column 1        0.237       0.274       0.289       0.302
   gap 12          0.129       0.155       0.166       0.176
   column 2        0.243       0.294       0.309       0.321
   fabric          0.136       0.166       0.183       0.206
   column 3        0.233       0.288       0.302       0.315
   gap 34          0.121       0.152       0.169       0.179
   column 4        0.236       0.288       0.300       0.313
   gap 45          0.132       0.150       0.166       0.178
   column 5        0.244       0.281       0.285       0.298
   east            0.137       0.169       0.182       0.194
   core            0.210       0.252       0.265       0.278

The placed cells are 20% more than the synthesis (462,535 against 386,072 um2), from the scan
flip-flops and the flow's repair, and routed 26% more (486,366 um2 in R48). Scaled by that growth,
the planned density of every zone is within 0.011 of the placed one. The spare cells add
24,350 um2 and raise the density of the fabric zone most (by 0.023), since its clusters carry
the mix twice.

.. code-block:: text

   channel       planned demand        R46, global route     R48, global route     R48, routed
   sections      met1/met2/met3/met4
   west edge      149/   0/  81/   0     17/   7/   8/   0     13/   7/  14/   0      9/   2/  11/   1
   column 1       292/ 205/ 163/  61    125/ 219/ 130/  36    121/ 221/ 134/  36    167/ 192/  93/  60
   gap 12         343/  26/ 204/   8    186/  34/ 207/   8    181/  33/ 211/   8    234/  30/ 160/  11
   column 2       355/ 256/ 228/  94    214/ 289/ 209/  66    211/ 291/ 212/  65    259/ 266/ 173/  91
   fabric         389/  64/ 235/  22    261/ 104/ 231/  32    254/ 105/ 238/  32    296/  96/ 204/  42
   column 3       417/ 245/ 258/  84    228/ 238/ 227/  36    227/ 238/ 228/  36    279/ 232/ 187/  46
   gap 34         547/  29/ 376/   9    204/  35/ 218/   7    201/  35/ 220/   8    245/  30/ 182/  11
   column 4       589/ 239/ 407/  78    213/ 252/ 222/  41    211/ 252/ 224/  42    259/ 241/ 188/  49
   gap 45         652/  34/ 458/  13    292/  48/ 256/  18    289/  49/ 260/  18    336/  48/ 216/  24
   column 5       630/ 273/ 450/ 103    265/ 315/ 247/  88    262/ 319/ 249/  84    303/ 284/ 212/ 110
   east           345/  48/ 249/  17    151/  77/ 159/  25    147/  78/ 162/  25    198/  66/ 115/  33

A channel section has 1,023 met1 and 576 met3 tracks of adjusted capacity in R48 (895 and 576 in
R46). On met2 and met4 it has 887 and 495 in a column, 111 and 62 in a 60 um gap, 220 and 123 in
the fabric zone, 184 and 103 in the east zone and 18 and 10 in the west edge zone (834 and 469,
104 and 59, 207 and 117, 173 and 97, and 17 and 10 in R46). The routed wires stay below the
planned demand on met1 and met3 in every section, at about half of it from gap 34 east, because
the buses of 1.x along the channel are upper estimates. At global route gap 12 reaches 211 met3
tracks in R48 against 204 planned. On met2 and met4 the layouts go above the plan in most
sections, most of all in the narrow ones, which carry the wires between the strips and the
channel (routed in R48, the fabric zone has 96 met2 tracks against 64 planned, the east zone 66
against 48, gap 45 24 met4 tracks against 13). The least routed margin at the mean is 57% of the
capacity, on met2 in the fabric zone (124 of 220 tracks).

.. code-block:: text

   between the   planned   R46, global route   R48, global route   R48, routed         capacity,
   macros        met2/met4 mean, busiest cut, met2 / met4                                R48
   west edge      0 /  0     9, 14 /  3,  4      10, 13 /  2,  5      5,   8 /  2,  6    18 /  10
   gap 12        10 /  7    67, 70 / 27, 30      68, 71 / 27, 30     59,  65 / 35, 38   111 /  62
   fabric        12 /  4   127,147 / 51, 68     129,151 / 49, 66    113, 142 / 63, 77   220 / 123
   gap 34        33 / 26    83, 87 / 36, 40      84, 89 / 34, 37     77,  84 / 40, 43   111 /  62
   gap 45        55 / 33    79, 84 / 37, 41      82, 86 / 36, 41     80,  87 / 41, 48   111 /  62
   east          40 / 30    89,119 / 30, 46      89,121 / 30, 43     76, 113 / 41, 55   183 / 102

The figures are those of the busier row, the north one except in gap 12 and in the routed west
edge zone. Here the plan is no
bound, as the plan itself states: the layouts use 1.5 to 9 times the planned met2 tracks, because
their strips hold 105,058 um2 of cells against 7,566 um2 in 1.3. Every passage keeps a margin at
its busiest cut. The least are in the 10 um west edge zone, 5 met2 tracks at R48's global route
and 2 met4 tracks routed in the north row, and elsewhere 14 met4 tracks in the north row of
gap 45 routed.

.. code-block:: text

   lanes, channel sections of        planned   R46, global   R48, global   R48, routed,   release
   columns 1 to 3 and the fabric               route         route         spare cells    1.3
   density, review measure           0.238     0.261         0.261         0.274          0.262
   density with the flow's buffers   0.248     0.296         0.296         0.322          0.287 zone
   margin at the mean, met1          53%       71%           75%           71%            85% zone
                       met2          69%       50%           52%           57%            72%
                       met3          55%       60%           59%           65%            87%
                       met4          80%       72%           74%           66%            87%
   margin at the busiest cut, met1             63%           68%           64%            64% channel
                              met2             31%           35%           42%            43%
                              met3             52%           51%           57%            63%
                              met4             46%           49%           50%            67%

R48's density with the flow's buffers counts the spare cells too. The lanes reach 0.274 routed
by the review measure, 0.012 above release 1.3: 0.003 from the growth of the netlist cells
through routing and 0.011 from the 7,383 um2 of spare cells in these sections, as foreseen from
R46's reserved boxes (about 0.274).

Sign-off of R48 with its record rows (R49)
------------------------------------------

A whole sign-off of the R48 layout, run after the record rows were committed in ``ed23f4e``,
passed every check in 4,704 s::

   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS echo_synthesizer_compact: 31 passed; not applicable: frozen, rebuilt, levels

Releases 1.0 to 2.0 after the 3.0 changes (R50)
-----------------------------------------------

The 3.0 changes touch the stage scripts that every release runs, so the new target
``make release-checksums`` rebuilt releases 1.0 to 2.0 on a clean clone of ``ed23f4e`` with an
empty build folder, at the pinned eight threads, and held each finished DEF and netlist to its
release checksums. It took 1,619 s and passed::

   check_start: build/flow/6_finish.def is the release's
   check_start: build/eco3/flow/6_final.v is the release's
   check_start: build/fast/flow/6_finish.def is the release's
   check_start: build/fast/spares/6_finish.def is the release's
   check_start: build/fast/spares/6_final.v is the release's

All twelve files (1.0 to 1.3, the 2.0 finish and the 2.0 spare cells, each DEF and netlist)
matched. The sign-offs of those releases (``make signoff-releases``) were not run again.

Not checked
-----------

- R46 was signed off without its spare cells, so its DRC and LVS failures say nothing of a
  release layout.
- R48's own run failed its record check; R49 on the same layout passed. DRC did not check density, which is left to the chip's fill, and DRC and LVS take
  the SRAMs as black boxes. Power and IR drop are estimates, since the SRAMs have no
  characterized power.
- The release runs of L5, ``make signoff`` on a clean checkout and ``make signoff-releases``, are
  not yet made.
- R47a and R47b ran outside make and their folders were overwritten. Their placement overflow
  and utilization were not kept, and R47b's overflow was kept by place, not by layer.
- The demand of 1.3 and 2.0 comes from their routed wires, since their guides were not kept.
  Global route of R48 puts 853 mm on met1 and 831 mm on met3 in the core, where its routed
  wires have 1,014 mm and 684 mm, so global-route and routed figures differ by layer.
- The figures of R40, R41, R44, R45, R47a and R47b and the first global route of R42 were copied
  from their reports while they ran and cannot be read again. R41 did not reach the tree stage,
  and the placement overflow of R44 and R45, the hold of R42 at ff and the utilization of R41,
  R44 and R45 were not kept.
