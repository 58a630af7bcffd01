R20 to R22: release 1.2 spare cells
===================================

The spare cells are placed and routed on the finished layout of release 1.1 by ``make eco2``
(``doc/plan.rst``, section "Release 1.2 spare cells"). Each layout stage run took under a
minute with eight threads; the figures below are from the stage reports of the final layout
and the sign-off runs named.

Layout trials before R20
------------------------

Stage runs on the work tree, not signed off. Each decided a rule of the plan.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Trial
     - Seen, and what changed
   * - gates clear of every li1 and met1 wire
     - a cluster found no room within 40 um in the lanes region (5 free sites within 40 um of
       (1488, 670) um), since met1 routes cover nearly every fill site there. Gates were allowed
       under met1, the flop was not.
   * - gates under met1, no pin test
     - the router found no access point for 40 spare inputs (DRT-0074) and stopped. Each input
       pin now needs no met1 shape within 0.2 um. After that, no pin lacked access.
   * - flops on the nearest leaf of any kind
     - skew at ss_100C_1v60 rose from 0.284 to 2.238 ns and hold at ff_n40C_1v95 fell to
       -0.025 ns. One leaf drove clock gates near the root (2.55 ns), others drove SRAM clock
       pins, and single leaves took up to eight spare flops, one 0.67 ns later than before.
       Flops now take only leaves that clock flops alone, one spare flop per leaf, within 60 um.
   * - flops on free-running leaves only
     - 107 such leaves, 2,091 sinks. Half the logic cells lie more than 91 um from any of them,
       and flops found no leaf. Leaves behind clock gates count too, which gives 372 leaves.
   * - inv_2 in the mix
     - the reach derivation leaves 3.6 fF for a spare input. inv_2 has 4.5 fF, so inv_1 took
       its place.

R20: trial layout through the sign-off checks
---------------------------------------------

Five clusters (``SPARE_TRIAL="0,0 2,6 14,6 26,6 42,6"``: the south-west end of the strip,
beside column 1, the lanes, the spectrum beside column 3, the east end), 59 cells with four
flops on four leaves, two of them behind clock gates. ``signoff run
signoff/echo_synthesizer_eco2.toml --only logic,timing,layout --out build/signoff/eco2_trial``
with the trial layout as ``eco2``::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       8 of 8 items passed
           note: netlist: frozen.except allows 59 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   SIGNOFF PARTIAL echo_synthesizer_eco2 (not signed off): 21 passed

What the checks did with cells that drive nothing:

- structure: open outputs are not unread inputs, constant outputs or undriven nets, and
  nothing needed listing.
- equiv and rtl: the spare flops, which no output depends on, were not compared and needed no
  entry. Both proofs passed.
- frozen: ``netlist`` with ``except = ["spare*"]`` held, so ``logic`` was not needed in its
  place. The new sinks on the leaves count as changes of the spare cells.
- constrained and clocks: the spare flops' clock pins are clocked through their leaves, and
  their reset and data pins are constant.
- electrical and power: the spare cells are loads of their leaves and ties, and leak.

R21: whole sign-off of the final layout
---------------------------------------

``signoff run signoff/echo_synthesizer_eco2.toml`` on the layout of commit ``e05e126``
(``6_finish.def`` edb493d6..., 32 minutes with eight threads, 28 of them in DRC). Every check
passed but ``record``, because ``runs/signoff.csv`` had no row for the configuration yet::

   PASS  frozen       8 of 8 items passed
           note: netlist: frozen.except allows 2881 changes
           note: clock_tree: frozen.except allows 32 changes
   PASS  goals        8 of 8 items passed
           cells_added 2881 (at least 2881, at most 2881), cells_removed 0, cells_moved 0,
           nets_rerouted 291 (at most 291)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim, mutants, slack, clocks, electrical, ir, power
   ERROR record       runs/signoff.csv has no row for echo_synthesizer_eco2
   SIGNOFF FAIL echo_synthesizer_eco2 (not signed off): 30 passed; failed: record;
   not applicable: rebuilt, levels, faults

R22: ``--record --only bench,size,placement,slack,power,routing,exceptions,sdc`` and then
``--record --only constrained``, each with its own ``--out``, wrote the configuration's 14 rows
into ``runs/signoff.csv`` from R21's layout.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Release 1.2 (R21 layout)
   * - clusters
     - 259: 186 grid points and 73 added for reach
   * - cells added
     - 2,881: 259 each of conb_1, a22oi_1, buf_4, nand3_1 and a21oi_1, 518 each of nand2_1,
       nor2_1 and inv_1, 32 sdfrtp_1
   * - fill removed, added
     - 2,059 and 2,690
   * - nets rerouted
     - 291: 259 tie nets and 32 clock leaves (12 free-running, 20 behind clock gates)
   * - spread
     - every cell within 24.9 um of its grid point; grid points moved 40 um at most
   * - reach (``make eco2-reach``)
     - gates 99.2 to 111.2 um (R 120 um); sdfrtp_1 910.3 um (950 um)
   * - reach without cluster 100 (``make eco2-reach-bad``)
     - 135.1 to 145.9 um, REACH FAIL, as it must

Leaf latency, mean over each changed leaf's sinks, from the stage's reports: +3 to +30 ps at
ss_100C_1v60, +1 to +13 ps at ff_n40C_1v95.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Release 1.1 (R19)
     - Release 1.2 (R21)
   * - setup, func, ss_100C_1v60 (ns)
     - +1.190
     - +1.185
   * - setup, func, tt_025C_1v80 (ns)
     - +4.005
     - +4.003
   * - setup, func, ff_n40C_1v95 (ns)
     - +4.519
     - +4.518
   * - hold, func, ss_100C_1v60 (ns)
     - +0.366
     - +0.369
   * - hold, func, tt_025C_1v80 (ns)
     - +0.176
     - +0.178
   * - hold, func, ff_n40C_1v95 (ns)
     - +0.096
     - +0.097
   * - setup, shift, ss_100C_1v60 (ns)
     - +8.147
     - +8.140
   * - hold, shift, ff_n40C_1v95 (ns)
     - +0.096
     - +0.097
   * - clock skew (ns), clock slew at tt (ps), port skew (ns)
     - 0.327, 107, 0.130
     - 0.328, 117, 0.132
   * - power, total (mW)
     - 147.34
     - 147.50
   * - leakage, clock (mW)
     - 0.096, 11.68
     - 0.096, 11.76
   * - IR drop, vccd1
     - 0.640%
     - 0.641%
   * - cell area (um2)
     - 472,955
     - 487,242

Not checked: the spare cells' own function beyond the equivalence of the netlist (they drive
nothing); the reach of the flop inside the register regions is not bounded by a check, only
by the 215 um spacing of the stage.

R23: release run on a clean checkout of commit ``29ce5ab``
-----------------------------------------------------------

A clean clone of the release commit ``29ce5ab``, with an empty build folder: ``make clean;
make signoff``. It rebuilt release 1.0 with its release checksums (``6_finish.def``
1666f14c...), release 1.1 byte for byte (7ea6b974...) and release 1.2 byte for byte as in R21
(``build/eco2/flow/6_finish.def`` edb493d6..., ``6_final.v`` 2160e891...). Once the 1.2 layout
was built, ``signoff run signoff/echo_synthesizer_eco2.toml --release`` ran on it with its own
``--out`` beside the make run (28 minutes, six threads)::

   PASS  frozen       8 of 8 items passed
           note: netlist: frozen.except allows 2881 changes
           note: clock_tree: frozen.except allows 32 changes
   PASS  goals        8 of 8 items passed
   PASS  record       16 of 16 items passed
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS echo_synthesizer_eco2: 31 passed; not applicable: rebuilt, levels, faults

``make signoff``::

   SIGNOFF PASS echo_synthesizer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan_shift: 10 passed, 0 failed
   reset_x: 1 passed, 0 failed            (RTL, then the 1.0 netlist)
   read_back: 5 passed (manifest kit pins timing gds), 0 failed (none)
   eco1-start-bad: the start check failed on a start that differs, as it must
   SIGNOFF PASS echo_synthesizer_eco1: 32 passed; not applicable: rebuilt, levels
   scan_shift: 10 passed, 0 failed
   reset_x: 1 passed, 0 failed            (patched RTL, then the 1.1 netlist)
   read_back: 5 passed (manifest kit pins timing gds), 0 failed (none)
   eco2-start-bad: the start check failed on a start that differs, as it must
   SIGNOFF PASS echo_synthesizer_eco2: 31 passed; not applicable: rebuilt, levels, faults
   REACH PASS, then REACH FAIL without cluster 100 (eco2-reach-bad passes)
   scan_shift: not shifted, outside the chains: 32 spare flops, scan enable, scan data and reset tied low
   scan_shift: 10 passed, 0 failed
   reset_x: 1 passed, 0 failed            (the 1.2 netlist)
   scan_chains: build/eco2/flow/reports/eco2_finish/scan_chains.txt:7301: unparsed line
     'outside the chains: 32 spare flops, scan enable, scan data and reset tied low'
   make[1]: *** [Makefile:496: eco2-handoff] Error 1
   read_back: FAIL setup: no hand-off folder build/eco2/handoff

The make target exited with 2 after 96 minutes. Every sign-off and every check of the three
releases passed, but the 1.2 hand-off package was not built: ``scripts/scan_chains.py``, which
writes the package's scan chain file, stopped at the list of spare flops that the finish stage
writes after the last chain. The fix is commit ``62a1cd0``, which changes only that script.

R24: the 1.2 package on the fix
-------------------------------

The build folder of R23, with the clone checked out at ``62a1cd0``. No layout stage or view
was redone, since their inputs did not change::

   make eco2-handoff
   scan_chains: 10 chains (824, 825, 824, 826, 816, 825, 824, 825, 338, 341 flops)
   handoff: 15 files in build/eco2/handoff, commit 62a1cd0 clean
   scripts/read_back.sh build/eco2/handoff
   read_back: 5 passed (manifest kit pins timing gds), 0 failed (none)
   make handoff; make eco1-handoff
   handoff: 14 files in build/handoff, commit 62a1cd0 clean
   handoff: 14 files in build/eco1/handoff, commit 62a1cd0 clean

The 1.2 scan chain file lists the 32 spare flops under ``outside_chains`` with the reason. The
whole ``make clean; make signoff`` was not repeated on ``62a1cd0``.

