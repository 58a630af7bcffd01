R51 to R52: the seed reload fix on the 1.3, 2.0 and 3.0 layouts
================================================================

A ``SPECKLE_SEED`` write that the register bridge performs at the core edge at which a spectrum
pass starts was never loaded into the LFSR. At that edge the spectrum loaded the earlier value
and set its ``seed_taken`` flop, while the write set ``seed_pending`` again. One edge later the
flop's acknowledge cleared ``seed_pending``, so the newer value stayed in the register and never
reached the LFSR, and the next ramp's speckle continued from the earlier seed (0x7021 advanced
by 512 steps gives 0x9C34). Software cannot see when a pass starts, so it cannot keep a write out
of that cycle. The interface specification's rule ("the LFSR is reloaded at the start of the next
spectrum pass that begins after the write completes") was met by every other timing of the
write, and no bench case landed a write on that edge.

The fix acknowledges the reload in the cycle of the load: ``seed_taken`` is the load condition
(``start && !running && seed_pending``) itself, so a write at that edge keeps ``seed_pending``
set for the next pass (``eco/release_1_4/rtl.patch``). The function is shared by releases 1.3,
2.0 and 3.0, so all three layouts take it, in metal, as releases 1.4, 2.1 and 3.0.

Other request flags
-------------------

Every other set and clear pair, busy flag and start and done handshake of the 1.3 RTL was read
cycle by cycle for the same hazard (control registers, ramp control, playout, spectrum,
transform, terrain writer and buffer, footprint scan, histogram, tile FIFO, register bridge and
AHB-Lite slave). None has it: in each, the clear comes from the consume condition in its own
cycle with a new set winning, or a new request is blocked while the flag is high, or the clear
is late only in the safe direction (a buffer or slot freed one cycle after its last use). A
scratch bench built for this reading, not kept in the project, ran the real control, terrain
and back-end units with stand-ins for the lanes and histogram over 48 random seeds of 40 ramps:
on the 1.3 RTL 47 runs failed, all on seed reloads, and on the fixed RTL none did. Resets and
crossing clears were not driven by it, and the W1C bits were checked by reading alone.

The bench case
--------------

``+test=seed_reload`` (``eco/release_1_4/tb.patch``) sends pairs of ramps. The first of each
pair has no cell in range, so its echo is zero whatever its speckle; the second is checked
against the model. ``SPECKLE_SEED`` is written with 0x7021 well before the first ramp and with
0x14C5 at a chosen lead after its acceptance, and the first sample of the second ramp tells
which pass took 0x14C5. The lead is bisected until a write that the first ramp's pass took and
one that it left lie less than a core period apart; the later of the two is performed at the
edge that starts the pass. Each trial checks the acceptance edge, the write's address phase and
OKAY, the first ramp's echo latency (equal in every trial) and that the second ramp does not
wait. A monitor of the internal signals, in a copy of the bench that the project does not keep,
showed the identified write landing on the pass-start edge in 14 runs of both sources at both
periods.

::

   1.3 sources, 12.207 ns:
   CHECK FAILED: seed trial 12: ramp 25 starts its speckle from 9c34, the state after a pass from
   7021, so the write of 14c5 was never loaded
   seed reload: the write of trial 13 was performed at the edge that starts the pass of ramp 26,
   and ramp 27 shows it never taken
   BENCH FAIL (1028 checks failed)

   fixed sources, 12.207 ns:
   seed reload: the write of trial 13 was performed at the edge that starts the pass of ramp 26,
   and ramp 27 shows it taken by the pass after it
   BENCH PASS

The case fails in the same way at 10.172 ns and passes there on the fixed sources. Every other
case of the bench passes on the 1.3 sources, so this case alone catches the fault; with the
fault patch ``tests/cases/faults_1_4/late_acknowledge.patch`` (the acknowledge flop put back)
``make eco4-bench`` passed eleven runs and failed ``seed_reload``. The case's claim that its
identified trial hits the edge rests on the bridge being a fixed pipeline in a deterministic
simulation; a bench with a random crossing delay would need another way to find the edge.

R51: the three metal fixes
--------------------------

``make eco4-layout``, ``make fast-eco1-layout`` and ``make compact-fix-layout`` each checked the
start against its checksums, wrote the connection table again from the start and compared it
with the committed one, and ran the stage scripts of the 1.3 fix (``flow/eco3*.tcl``) with
eight threads. Each table has one line: the ``o21ai_0`` that clears ``seed_pending`` takes the
net at the flop's D pin on its input ``A2``, in place of the flop's Q. The flop stays, with its Q
on the scan chain alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 to 1.4
     - 2.0 to 2.1
     - 3.0 spare cells to 3.0
   * - gate rewired, new net
     - ``_56351_/A2``, ``_05641_``
     - ``_61260_/A2``, ``_13679_``
     - ``_56536_/A2``, ``_13359_``
   * - new net: pins, wire pF, slew at ss
     - 20 to 21, 0.102 to 0.100, 0.678 to 0.659 ns
     - 17 to 18, 0.147 to 0.148, 0.451 to 0.451 ns
     - 17 to 18, 0.024 to 0.028, 0.447 to 0.482 ns
   * - cells added, moved, spares used; nets touched
     - 0, 0, 0; 2
     - 0, 0, 0; 2
     - 0, 0, 0; 2
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup core_clk, fabric_clk at ss (flow)
     - +0.982, +2.533 ns, as 1.3
     - +0.792, +3.384 ns, as 2.0
     - +0.926, +2.814 ns, as R48
   * - hold core_clk, fabric_clk at ff (flow)
     - +0.115, +0.100 ns, as 1.3
     - +0.113, +0.109 ns, as 2.0
     - +0.103, +0.080 ns, as R48
   * - base layers against the start (``make *-masks``)
     - 0 polygons differ
     - 0 polygons differ
     - 0 polygons differ

The stage's timing summary equals the start's in every scene of 1.4; in 2.1 and 3.0 four
figures of 24 to 36 moved by 1 or 2 ps, none of them a worst slack of the ``func`` mode at ss
or ff. Each stage took under two minutes. Before the fix, the 1.3 layout was rebuilt by the
changed spare list of ``flow/eco3.tcl`` with the release checksums, and the 3.0 spare-cell
layout rebuilt with R48's figures (setup +0.926 ns, hold +0.103 and +0.080 ns, 4,636 spare cells
in 607 clusters, 62.38%), whose DEF and netlist checksums are now kept in
``eco/release_3_0_spares.sha256``. R48's own checksums were not recorded, so the identity of
this rebuild with R48 rests on those figures.

The equivalence tool proved each fixed netlist equal to the fixed RTL (``make eco4-equivalence``,
``fast-eco1-equivalence``, ``compact-fix-equivalence``: EQUIVALENT). A first run of the 3.0 proof
took a stale copy of the 1.3 sources and failed, with the rewired gate as its suspect::

   diagnosis: suspect: _56536_ (sky130_fd_sc_hd__o21ai_0) net _29509_, may have to be fed by
   u_spectrum.seed_taken in place of _13359_
   Verdict: INCONCLUSIVE (exit 2)

The target now depends on the copy, which make rebuilds from the fixed sources. Scan shift passed
on the 1.4 and 2.1 netlists, 10 of 10 chains with the chain lengths of their starts, and each
start check failed on a start with one line added, as it must.

R52: sign-off of the three fixed layouts
----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit ``8e3f2a7``, with the release checksums of
1.0 to 2.0 and the sign-offs of 1.4, 2.1 and 3.0 side by side at five cores each.

::

   SIGNOFF PASS echo_synthesizer_eco4: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS echo_synthesizer_fast_eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS echo_synthesizer_compact: 31 passed; not applicable: rebuilt, levels, record
   PASS  frozen       9 of 9 items passed        (each: 0 changes to ports, pins, pin order,
                                                  outline, base layers, placement, clock tree,
                                                  met5, via4)
   PASS  faults       6 of 6 / 12 of 12 / 12 of 12 items passed   (late_acknowledge caught in each)
   figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=2

``record`` wrote the rows of ``echo_synthesizer_eco4`` and ``echo_synthesizer_fast_eco1`` in
``runs/signoff.csv`` and renewed that of ``echo_synthesizer_compact``, whose figures moved by at
most 0.07 ps of hold and 0.001 mW; its synthesized cell count is now that of the fixed RTL
(34,387, from 34,399).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.3 (R28)
     - 1.4 (R52)
     - 2.0 (R37)
     - 2.1 (R52)
     - 3.0 (R49)
     - 3.0 (R52)
   * - setup, func, ss
     - +1.185
     - +1.185
     - +0.896
     - +0.896
     - +1.089
     - +1.089
   * - hold, func, ff
     - +0.097
     - +0.096
     - +0.095
     - +0.095
     - +0.084
     - +0.084
   * - setup, shift, ss
     - +8.138
     - +8.138
     - +5.822
     - +5.822
     - +8.241
     - +8.241
   * - power (mW, estimate)
     - 147.5
     - 147.5
     - 176.3
     - 176.3
     - 150.0
     - 150.0
   * - IR drop, vccd1
     - 0.64%
     - 0.64%
     - 0.76%
     - 0.76%
     - 0.44%
     - 0.44%
   * - clock-pin slew at tt
     - 117 ps
     - 118 ps
     - 147 ps
     - 147 ps
     - 129 ps
     - 129 ps

The project's checks in the same run: the start check of each fix failed on a start with one
line added; the connection tables made again equal the committed ones; the three netlists are
proven equal to the fixed RTL; the base layers of the three GDS equal their starts'; scan shift
passed 10 of 10 chains on each; the four-state reset check passed on the fixed sources and on
each final netlist, reading 32, 30 and 44 spare flops; the 1.4, 2.1 and 3.0 packages read back 5
of 5. The 3.0 checks passed as on R48 (floorplan 67 of 67, reach and drive, arrival 4.059 and
1.480 ns, reset order +0.655 ns with the window of 13.73 ns and settle bound of 51.62 ns), each
failing case failing.

``make signoff`` exited 0 after 1 h 24 min 48 s. Releases 1.0 to 2.0 were already built in this
build folder, so the release checksums only read them, and the three sign-offs ran side by side at
five cores each. The memory in use, sampled every 20 s, peaked at 46.9 GB of 48 GB at the end of
the runs, when the three compiled their fault benches at once, so ``make signoff`` now runs at
most two sign-offs at a time. Not run here: a clean checkout of the commit, ``make
signoff-releases`` and ``--release`` of any configuration.

R53 and R54: from a clean checkout
----------------------------------

R53 was ``make clean; make signoff`` on a clean clone of ``311bb2f`` with an empty build folder,
the two sign-offs at a time of that commit at six cores each. It rebuilt releases 1.0 to 2.0 with
their release checksums (12 of 12 files), the 1.4 and 2.1 layouts byte for byte as in R51, and
gave SIGNOFF PASS for ``echo_synthesizer_eco4`` and ``echo_synthesizer_fast_eco1``, 32 passed
each with ``record`` now comparing their figures with the rows of R52. Every check of ``make
signoff-14`` and ``make signoff-21`` passed, each failing case failing. It stopped short of 3.0::

   make[1]: *** No rule to make target 'build/compact/flow/6_finish.def', needed by
   'build/stamps/compact_spares_layout.sha256'.
   make[1]: Target 'signoff-3x' not remade because of errors.

The 3.0 spare stage's content stamp reads the finish stage's DEF and slow SPEF and the floorplan's
reserve report, which no rule made; in the working build they had always been made by hand
first. ``make`` exited 2 after 1 h 06 min 55 s, and the memory in use peaked at 39.9 GB.
Commit ``e32f8b6`` gives each of those files a rule on the database that writes it, and
``62fd1c0`` keeps the checksums of the 1.4 and 2.1 layouts (``eco/release_1_4.sha256``,
``eco/release_2_1.sha256``) for ``make release-checksums``.

R54 was ``make signoff-3x SIGNOFF_CORES=12`` in the same build folder after checking out
``e32f8b6``. It built the 3.0 layout from its synthesis; the spare-cell layout carried the
checksums of ``eco/release_3_0_spares.sha256``, the connection table was made again and equal,
and the fixed layout came out byte for byte as in R51.
The sign-off and the 3.0 checks then ran::

   SIGNOFF PASS echo_synthesizer_compact: 32 passed; not applicable: rebuilt, levels
   PASS  record       16 of 16 items passed
   floorplan check: 67 checks, 0 failed
   compact-fix-start-bad: the start check failed on a start that differs, as it must
   Verdict: EQUIVALENT (exit 0)
   mask_xor: PASS, 0 differing polygons on the base layers
   scan_shift: PASS, 10 chains
   reset_x: all 44 spare flops of build/compact/fix/spare_cells.tsv read
   REACH PASS / DRIVE PASS, and each fails without cluster 111 or 007
   reset_order: pass, margin 0.655 ns
   read_back: 5 passed (manifest kit pins timing gds), 0 failed (none)

``make signoff-3x`` exited 0 after 51 min 0 s with one sign-off at twelve cores, and the memory in
use peaked at 30.9 GB. Together R53 and R54 rebuilt every layout from committed files and signed
off releases 1.4, 2.1 and 3.0, but not in one ``make signoff`` of one commit: the 3.0 part ran on
``e32f8b6``, whose only change of the build is the three rules, and ``62fd1c0`` adds the two
checksum lines to ``make release-checksums``, which no clean run has executed yet. Not run:
``make signoff-releases`` and ``--release`` of any configuration.
