R32 to R39: release 2.0, the 98.304 MHz speed grade
===================================================

Release 2.0 is a new netlist and layout of the release 1.3 function with ``core_clk`` at
10.172 ns, on the outline, pins and macro places of release 1.x (``doc/plan.rst``, section
"Release 2.0 speed grade"). Every layout run below used eight threads; a full layout from the
floorplan to the GDS took about ten minutes, the spare-cell stage about eight.

R32: trial synthesis and placement
----------------------------------

The 1.3 sources were synthesized unchanged at 10.172 ns (estimate +0.020 ns) and placed on the
1.x floorplan. Standard-cell area at the floorplan, flip-flops as scan flip-flops, was
424,459.6 um2 against 416,157.9 um2 for release 1.3 (+2.0%, budget +15%). The geometry lanes
grew most (+6.0%); the table by unit is in the plan.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, core_clk, ss (ns)
     - Other
   * - placement, 1.x floorplan
     - -2.189
     - 203 recovery checks fail, worst -1.511 ns
   * - placement, domain resets at their loads
     - +0.362
     - recovery +1.641 ns

The first placement failed on the synchronized core reset, which left its synchronizer at the
east ``core_clk`` pin, ran to the bypass mux near the west ``test_mode`` pin and back (3.5 ns),
and then fed the reset pins and the clock-gate enables. Moving the synchronizer and its bypass
to the loads fixed both without an RTL change.

R33: first full layout
----------------------

Setup +0.411 ns at ss, hold +0.125 ns at ff, no overflow, but the ``core_clk`` tree arrived at
3.689 ns (ss) and 1.377 ns (ff), 0.538 and 0.209 ns earlier than the 4.227 and 1.586 ns that the
chip was built on (review finding K4).

R34: releases 1.0 to 1.3 rebuilt from the changed flow
------------------------------------------------------

With the grade's changes in the stage scripts (commit ``bac423a``), ``make
build/eco3/flow/6_finish.odb`` rebuilt releases 1.0 to 1.3 in this build folder, and every start
check passed on the release checksums::

   check_start: build/eco1/flow/6_finish.def is the release's
   check_start: build/eco2/flow/6_final.v is the release's
   check_start: build/eco3/flow/6_finish.def is the release's
   check_start: build/eco3/flow/6_final.v is the release's

The base grade runs the same commands as before; the grade's changes apply only with
``GRADE=fast``. An earlier rebuild on commit ``2782521`` gave the same result.

R35: closure of the 2.0 layout
------------------------------

Root buffers first brought the arrival up (three ``clkbuf_8`` gave too little, four were
tried), and global route then ended a track or two over the adjusted capacity at single gcell
edges, each time in a new place. Each trial was judged at global route, where the flow stops on
any overflow (FLW-81):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Trial
     - Global route after repair
     - Finding
   * - four root buffers, met1 0.25
     - 1 track, met3, (1380, 455) um
     - clock nets (met3 and met4 only) crossing the lanes zone
   * - met3 0.05
     - 1 track, met2, (1318, 324) um
     - weight-table row codes at the west edge of the lanes zone
   * - routability-driven placement
     - 1 track, then 2
     - no help, and the tree grew by 0.26 ns at ss; dropped
   * - reset centre through buffers, weight-table padding
     - first route 0, after repair 1 track, met1, (3043, 686) um; tree 4.964 ns at ss with four buffers
     - met1 in the channel west of column 5; the tree moved 0.4 ns with the placement
   * - met1 0.2, root delay from the built tree (R35)
     - 0 and 0
     - closed

The reset centre was a review finding: the synchronizer had gone to the centre of the mux's two
buffers, 3,450 um from its pin, and the raw reset passed 27 buffers to the peer synchronizer
beside the pin. Tracing through buffers to the 1,947 real loads took the path-delay group from
+0.2 ns to +3.55 ns. The tree stage now measures the built tree (4.348 and 1.778 ns) and took one
``clkbuf_8``. Finished layout (``build/fast/flow``, the finish stage's own extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - R33
     - R35
   * - setup, func, ss, core_clk
     - +0.411 ns
     - +0.794 ns
   * - setup, func, ss, fabric_clk / reset / path delay
     -
     - +3.393 / +2.455 / +3.550 ns
   * - hold, func, ff
     - +0.125 ns
     - +0.106 ns (fabric_clk), +0.114 ns (core_clk)
   * - core_clk mean arrival, ss / ff
     - 3.689 / 1.377 ns
     - 4.253 / 1.577 ns
   * - global route overflow, router violations, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - standard-cell area, utilization
     -
     - 479,729 um2, 46.23%

The lanes zone holds 210,871 um2 of cells over its 612.65 x 1,330.08 um, a density of 0.259
against the placement density of 0.45 (1.3: 0.262), read from the finished DEF outside the
flow's reports.

R36: spare cells
----------------

``make fast-spares`` on R35's finished layout. Two first runs stopped: one on a logic cell in
the north-east corner, 948 um from any free-running leaf, beyond the 1.2 flop reach of 950 um
less spread and shift (FLW-318), so the reach was derived again from free-running leaves alone
(1,050 um); and one on 82 nets that found no room for a ``buf_4`` within 40 um, because the
stage asked for a buffer within 40 um of every net instead of within each net's budget. The
third run closed:

::

   clusters                 582   (78 added for reach, 320 beside weak drivers)
   cells_added              4089
   flops_core_clk           21
   flops_fabric_clk         9
   untappable_nets          21
   cells_moved, removed     0, 0
   nets_touched             612

   sdfrtp_1      30   1050.00      935.28  rebuffer230 (3685.29, 1298.80)   pass
   buf_4        894    120.00      100.61  ...                              pass
   REACH PASS
   nets 44127, spare sky130_fd_sc_hd__buf_4 894, its input 2.41 fF, 0.19 fF/um times 1.05, limit 1.0 ns
   nets not tapped (no budget beyond 2.0 um, or listed by the layout stage): 21
   DRIVE PASS

Timing after the stage moved by -0.002 ns (setup, ss) and -0.001 ns (hold, ff), and the mean
``core_clk`` arrival read 4.255 and 1.578 ns. Of the 21 nets not tapped, one has no budget at
all, five found no free site within their budget and 15 no room for a tie; they are driven by
``o21ai_0``, ``a221oi_1``, ``a2111oi`` and ``o41ai_1`` cells in the transform and spectrum.

R37: sign-off of release 2.0
----------------------------

``signoff run signoff/echo_synthesizer_fast.toml -j 8`` with the layout of R36 (``-D
layout=build/fast/spares``), 47 minutes. Every check passed but three. While it ran, a change of
a script that the spare-cell stage lists among its inputs made make run that stage again, which
removes its folder first, so DRC and LVS found no GDS; and the configuration had no row in
``runs/signoff.csv`` yet::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    12 of 12 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       4 of 4 items passed
   PASS  placement    4 of 4 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       11 of 11 items passed
   ERROR drc          2 of 3 items passed
           error run: files.gds: there is no file build/fast/spares/6_final.gds
   ERROR lvs          2 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for echo_synthesizer_fast: run once with --record, and commit it
   figures: bench_ramp_cycles=3795 synth_cells=36979 cell_area_um2=5.0105e+05 power_mw=176.31
            period_ns=10.172 setup_slack_ns=0.89568 hold_slack_ns=0.094589
   SIGNOFF FAIL echo_synthesizer_fast (not signed off): 29 passed; failed: drc, lvs, record

The stage's output is the same at a fixed thread count: the rebuilt DEF and GDS have the SHA-256
that R37 recorded for its inputs (``860b48a5...`` and ``87d8b454...``), so every check read the
layout of R36. ``--only drc,lvs`` then ran on the rebuilt layout, and ``--record --only
bench,size,placement,slack,power,routing,exceptions,sdc`` and ``--record --only constrained``
wrote the configuration's rows, each with its own ``--out``, as for releases 1.2 and 1.3:

R37's DRC and LVS on the same layout, and the record runs::

   PASS  lvs          10 of 10 items passed, 1521 s
   PASS  drc          3 of 3 items passed, 3038 s
   PASS  size, placement, bench, slack, power, routing, exceptions, sdc  (--record, 14 rows)
   PASS  constrained  19 of 19 items passed  (--record)

Every check of the configuration has therefore passed on the layout of R36, though not in one
run.

R38: release runs from clean checkouts
--------------------------------------

``make clean; make signoff`` on a clean checkout of ``49a507b``, the first commit that declared
release 2.0. It rebuilt releases 1.0 to 1.3 with their checksums, and the 1.0 line passed::

   check_start: build/flow/6_finish.def is the release's
   check_start: build/eco1/flow/6_finish.def is the release's
   check_start: build/eco2/flow/6_finish.def is the release's
   SIGNOFF PASS echo_synthesizer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan_shift: 10 passed, 0 failed
   reset_x: 1 passed, 0 failed                 (RTL, and the 1.0 netlist)
   read_back: 5 passed (manifest kit pins timing gds), 0 failed (none)
   eco1-start-bad: the start check failed on a start that differs, as it must

The 1.3 layout of that checkout also carries the release checksums (``check_start`` run on it
afterwards). Two faults ended the run as a release run:

- The 2.0 line stopped at once: ``No rule to make target 'build/eco3/flow/6_finish.def', needed
  by 'signoff-2x'``, and none for the SPEF of the 2.0 finish stage that the spare-cell stage
  reads. In the development build those files already existed. Commit ``bbfa019`` adds the two
  rules.
- The 1.1 sign-off was killed by the kernel for lack of memory, because sign-offs of this
  project that were not part of the run were going on beside it. The run was then stopped.

On a clean checkout of ``bbfa019``, ``make clean; make signoff-2x`` (the 2.0 line of ``make
signoff``, which builds the 1.3 layout for the drop-in check) and ``signoff run
signoff/echo_synthesizer_fast.toml --release`` on the same layout:

::

   make signoff-2x, clean checkout of bbfa019
     check_start: build/eco1/flow/6_finish.def is the release's   (and 1.2, 1.3; 1.0 by the chain)
     2.0 finish DEF 084acc87..., spare-cell DEF 860b48a5...: equal to R35 and R36
     PASS  lock, design, size, structure, equiv, bench, crossings, frozen, antenna,
           parasitics, electrical, slack, corners, coverage, grid, placement, constrained,
           exceptions, clocks, sdc, power, rtl, macros, routing, gatesim, ir, mutants, lvs,
           drc (5890 s), goals
     PASS  faults       11 of 11 items passed, 1458 s
     SIGNOFF PASS echo_synthesizer_fast: 32 passed; not applicable: rebuilt, levels
     figures: setup_slack_ns=0.89568 hold_slack_ns=0.094589 power_mw=176.31 synth_cells=36979
     the project's 2.0 checks after it: still running when the session's work was handed in

   signoff run signoff/echo_synthesizer_fast.toml --release, same layout
     PASS  the same 29 checks, drc in 3653 s
     faults, record: still running when the session's work was handed in

A first ``--release`` run beside them was stopped after its ``rtl`` check ran out of time
under the load and the kernel had killed two other sign-offs for memory. The sign-off of the
2.0 line gave SIGNOFF PASS from the clean checkout, with the figures of R37; the ``--release``
run had not reached its SIGNOFF line at hand-in, nor had the project's 2.0 checks after the
sign-off, which passed on the development build (R36). The
single-commit ``make clean; make signoff`` over all five configurations, and ``--release`` of
the 2.0 configuration on its layout, must be run again alone on the machine and recorded; with
DRC at 50 to 100 minutes a configuration, they take about three and a half hours.

R39: release run of the five configurations on one commit
---------------------------------------------------------

``make clean; make signoff`` on a clean checkout of ``bbfa019``, the commit that the README
names as release 2.0, with two runs of the CI that became commit ``c91bbb1`` beside it in its
first 40 minutes (see below). Once the 2.0 line's sign-off had passed, ``signoff run
signoff/echo_synthesizer_fast.toml --release`` ran on the same layout beside the 1.x line.
Both passed.

::

   make clean; make signoff, clean checkout of bbfa019          exit 0, 17,358 s
     check_start: the finished DEF and netlist of 1.0, 1.1, 1.2 and 1.3 are the release's
     2.0 finish DEF 084acc87..., spare-cell DEF 860b48a5...: equal to R35 and R36
     SIGNOFF PASS echo_synthesizer: 30 passed; not applicable: frozen, rebuilt, levels, faults
     SIGNOFF PASS echo_synthesizer_eco1: 32 passed; not applicable: rebuilt, levels
     SIGNOFF PASS echo_synthesizer_eco2: 31 passed; not applicable: rebuilt, levels, faults
     SIGNOFF PASS echo_synthesizer_eco3: 32 passed; not applicable: rebuilt, levels (goals 9 of 9)
     SIGNOFF PASS echo_synthesizer_fast: 32 passed; not applicable: rebuilt, levels
       goals 7 of 7, frozen 4 of 4 (ports, pins, pin order, outline against the checked 1.3 start)
       faults 11 of 11, bench 15 of 15, mutants 2 of 2 (survivor 107 as in 1.x), drc 3441 s

   signoff run signoff/echo_synthesizer_fast.toml --release, same layout
     SIGNOFF PASS echo_synthesizer_fast: 32 passed; not applicable: rebuilt, levels   (5,153 s)

The project's own checks after each sign-off all passed, and every one with a spoiled input
failed on it as it must:

.. list-table::
   :header-rows: 1

   * - Release
     - Checks
   * - 1.0
     - scan shift 10 of 10; four-state reset check on the RTL and the netlist; read-back 5 of 5
   * - 1.1
     - scan shift 10 of 10; four-state reset check; read-back 5 of 5; start check fails on a
       changed start
   * - 1.2
     - reach at R (REACH PASS, fails without cluster 100); scan shift 10 of 10; four-state
       reset check reading 32 spare flops, failing on the open spare flop and on the RTL copy
       with ``transfer_cut`` set; read-back 5 of 5; start check fails on a changed start
   * - 1.3
     - start check fails on a changed start; connection table made again and equal to
       ``eco/release_1_3/connections.tsv``; layout netlist EQUIVALENT to the 1.3 RTL; base
       layers equal to 1.2 (0 differing polygons), failing on layouts that differ; reach of the
       free spares reported (REACH FAIL, not required); scan shift 10 of 10; four-state reset
       check reading 32 spare flops; read-back 5 of 5
   * - 2.0
     - start check and its failing case; scan shift 10 of 10 (chains 817 to 825, 340 and 342);
       four-state reset check on the RTL and on the netlist reading its 30 spare flops; REACH
       PASS and DRIVE PASS, failing without cluster 111 or 006; arrival, area and reset order
       below, each failing on its spoiled input; read-back 5 of 5

The review's figures from this run, equal to R36 and R37:

.. list-table::
   :header-rows: 1

   * - Finding
     - Figure
     - Limit
   * - K1 area
     - 424,459.6 um2 at the floorplan (+2.0%), 501,054 um2 finished (+2.8%), overflow 0
     - +15% of release 1.3, no overflow
   * - K2 reset order
     - reset ahead of ``hready`` at the ``data_open`` gate by 1.816 ns (ss) and 0.611 ns (ff)
     - ahead
   * - K4 arrival
     - mean ``core_clk`` arrival 4.255 ns (ss, +0.028) and 1.578 ns (ff, -0.008), flow's clock
       report
     - within 0.15 ns of 4.227 and 1.586 ns

Sign-off figures of release 2.0 in both runs: setup +0.896 ns, hold +0.095 ns, 36,979
synthesized cells, 176.31 mW. The 1.x figures equal their release records (setup +1.192,
+1.190, +1.185 and +1.185 ns).

The run took 4 h 49 min, not the three hours aimed at. The 1.x line is the longer one (four
sign-offs in a row, 163 min alone on ``1cb39d8``), and here it shared the 15 cores with the 2.0
line, the two CI runs and the 86-minute ``--release`` run; the whole was not timed alone.

The first CI run beside the build failed three steps in its new four lanes, because two lanes
rewrote one content stamp through the same temporary file; commit ``c91bbb1`` gives each make
its own, and the second run passed 16 of 16 steps in 1,026 s. That commit touches only the
Makefile's stamps and CI lanes, after the release commit, so it did not take part in this run.
