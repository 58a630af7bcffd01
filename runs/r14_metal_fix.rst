R25 to R28: release 1.3 metal fix
==================================

The fix of review finding E3 is made by ``make eco3`` on the finished layout of release 1.2,
from the connection table that ``scripts/spare_pick.py`` writes (``doc/plan.rst``, section
"Release 1.3 metal fix"). Each layout stage run took under two minutes with eight threads.

R25: one rewired spare through the sign-off checks
--------------------------------------------------

Before the layout stage was settled, ``make eco3-trial`` rewired one spare gate onto a start
net (``spare_004_08_inv_1``, input on ``net6452`` before the ``hresp`` output buffer, output
open) and routed the two touched nets. ``signoff run signoff/echo_synthesizer_eco3.toml --only
logic,timing,layout`` with the trial layout as ``eco3`` and, since the function is that of
release 1.2, the 1.1 RTL and synthesis as ``design`` and ``synth``. The first run found the 1.1
synthesis not yet built in this build folder (size and equiv could not run); the logic checks
were run again once it was (``--only size,equiv,rtl,frozen``)::

   PASS  structure    7 of 7 items passed
   PASS  crossings    12 of 12 items passed
   PASS  frozen       9 of 9 items passed
           pass base_layers: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass layer/met5: 0 changes
           pass layer/via4: 0 changes
   PASS  equiv        6 of 6 items passed
           note: outputs not compared: scan_out[0], scan_out[1], ... and 5 more
   PASS  rtl          6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

What the checks do with a rewired spare: ``frozen`` counts no cell as changed and holds the
base layers, placement, clock tree, met5 and via4, so the configuration needs no ``except``;
``nets_rerouted`` counts the tapped net and the tie net the input left. ``equiv`` and ``rtl``
take a gate that drives nothing without an entry. ``drc`` and ``lvs`` were not part of the
groups run. No pending row or ``tool:`` row followed.

R26: first layout of the fix
----------------------------

``make eco3`` on the first connection table (commit ``cecae0b``): 25 spares used, 54 nets
touched, no router violation, no cell added or moved. Chains 8 and 9 traced at 340 and 342
flops, with 29 free spare flops outside the chains. The netlist of the layout is equivalent to
the 1.3 RTL of that commit (``make eco3-equivalence``, exit 0). Timing of the layout stage
(its own extraction), before and after:

.. list-table::
   :header-rows: 1

   * - Scene, check, clock
     - Release 1.2 (ns)
     - R26 (ns)
   * - func ss, setup, core_clk
     - +0.982
     - +0.982
   * - func ss, setup, fabric_clk
     - +3.777
     - +2.558
   * - func ff, hold, core_clk
     - +0.115
     - +0.115
   * - func ff, hold, fabric_clk
     - +0.097
     - +0.099
   * - shift ss, setup, fabric_clk
     - +35.777
     - +34.558
   * - shift ff, hold, fabric_clk
     - +0.097
     - +0.099

The fabric_clk setup path now runs from the ``hready`` port through the new ``data_open`` logic.
Every touched net slews below 0.71 ns at ss (``reports/eco3_finish/net_drive_after.txt``).

The review of the plan and this layout (``doc/design_review.rst``, H1 to H5) found that
``data_open`` and ``transfer_cut`` sample ``hready`` through paths about 1 ns apart, so a cut
whose ``hready`` rise fell between their sampling windows was never flagged (H1). No zero-delay
simulation shows it; the review found it from the timer's path delays.

R27: layout with the data phase held in reset
---------------------------------------------

``data_open`` now closes only on ``hready & rst_n`` (commit ``073481b``): ``spare_004_09_inv_1``
is left free and ``spare_004_05_nand2_1`` takes ``hready`` and ``rst_n`` (``net2313``). The
layout has the same 54 touched nets and the same figures as R26 to within 1 ps, and its
netlist is equivalent to the revised RTL (``make eco3-equivalence``, exit 0).

- ``build/eco3/flow/6_finish.def``: ``5a168a517a4088a5f830b262bd8235a359f4aa8a8580e812c6c38a77bcfedc7c``
- ``build/eco3/flow/6_final.v``: ``53f6ea5bd419460f3c5aeeea0dc72aa21041006f67c2189db0c044e25f598e92``

With the timer's preset and clear arcs on (a probe, not part of sign-off), ``fabric_rst_n``
reaches ``hreadyout`` in 5.23 ns and ``hresp`` in 5.72 ns at ss, ``data_open`` D in 3.90 ns and
``transfer_cut`` D in 7.92 ns; the window of 13.7 ns in the interface specification comes from
these. The same probe reports the paths from ``fabric_rst_n`` to ``hreadyout`` and ``hresp``
against the port's 11.837 ns bound less the 8.0 ns output delay (-1.39 and -1.88 ns). Those
paths pass through asynchronous clears and carry no clocked data, and the sign-off timing does
not trace them; the window is what they mean for a master.

Not covered: no timed (SDF) simulation of a reset falling near an edge was run, so the order of
``rst_n`` and ``hready`` at the new ``nand2_1`` rests on the path structure (both start at
``net2313``, and ``hready`` returns through a state flop's clear, the output and input buffers
and the bus).

R28: whole sign-off of the fix
------------------------------

``signoff run signoff/echo_synthesizer_eco3.toml --out build/signoff/eco3_whole`` on R27's
layout, six threads, 36 minutes::

   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed      (transfer_cut on the synthesis and the 1.3 layout)
   PASS  coverage     3 of 3 items passed        (lines 99.442 %, branches 98.384 %)
   PASS  mutants      2 of 2 items passed        (30 of 30, 19 of 20 in control logic)
   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed        (ports, pins, pin_order, outline, base_layers,
                                                  placement, clock_tree, layer/met5, layer/via4:
                                                  0 changes each)
   PASS  goals        9 of 9 items passed        (cells_added 0, cells_removed 0, cells_moved 0,
                                                  cells_resized 0, nets_rerouted 54)
   PASS  faults       5 of 5 items passed        (no_flag, data_open_ignores_reset,
                                                  flag_core_access_only,
                                                  flag_cleared_by_fabric_reset,
                                                  flag_cleared_on_read)
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed        (0.64078 % vccd1, 0.57906 % vssd1)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for echo_synthesizer_eco3
   SIGNOFF FAIL echo_synthesizer_eco3 (not signed off): 31 passed; failed: record

As for release 1.2, ``--record --only bench,size,placement,slack,power,routing,exceptions,sdc``
and then ``--record --only constrained``, each with its own ``--out``, wrote the
configuration's rows into ``runs/signoff.csv`` from the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R21)
     - Release 1.3 (R28)
   * - setup, func, ss_100C_1v60
     - +1.185 ns
     - +1.185 ns
   * - hold, func, ff_n40C_1v95
     - +0.097 ns
     - +0.097 ns
   * - hold, func, ss_100C_1v60
     - +0.369 ns
     - +0.372 ns
   * - setup and hold, shift
     - +8.140, +0.097 ns
     - +8.138, +0.097 ns
   * - port skew, core_clk and fabric_clk, ss
     - 0.132 ns, not recorded
     - 0.132 ns, 0.036 ns
   * - power, workload, tt_025C_1v80
     - 147.50 mW
     - 147.5 mW
   * - IR drop, vccd1
     - 0.641 %
     - 0.641 %
   * - timed endpoints
     - 36,490
     - 36,502
   * - synthesized cells
     - 34,307 (1.1 RTL)
     - 34,507 (1.3 RTL)

The project's own checks on R27's layout: ``make eco3-equivalence`` (exit 0), scan shift 10
passed with the 29 free spare flops listed outside the chains, the four-state reset check on the
1.3 RTL and netlist with 32 spare flops read, ``make eco3-masks`` (no base-layer difference)
and ``make eco3-masks-bad`` (85,023 differing polygons between 1.1 and 1.2, failing as it
must), ``make reset-x-bad``, and ``make eco3-reach`` (free spares: nand3_1 up to 171.5 um,
buf_4 141.3 um, a21oi_1 139.0 um, inv_1 132.4 um, nand2_1 123.9 um, nor2_1 122.3 um from a
logic cell near the slave, against R = 120 um; a22oi_1 106.6 um and sdfrtp_1 910.3 um). The
first build of the 1.3 package stopped in the scan chain file writer, which did not read the
"free spare flops" wording of the chain report; the writer now takes it.

``runs/worst_paths.rst`` is regenerated from R28.

R29: release run of commit 4a440d6
----------------------------------

A clean clone of commit ``4a440d6`` with an empty build folder: ``make clean; make signoff``,
and, once the 1.3 netlist was built, ``signoff run signoff/echo_synthesizer_eco3.toml
--release`` on the same layout beside it. The four layouts rebuilt with their checksums (1.0
``1666f14c``/``879f5269``, 1.1 ``7ea6b974``/``6286527e``, 1.2 ``edb493d6``/``2160e891``) and
1.3 byte for byte as R27 (``5a168a51``/``53f6ea5b``)::

   SIGNOFF PASS echo_synthesizer: 30 passed
   SIGNOFF PASS echo_synthesizer_eco1: 32 passed
   SIGNOFF PASS echo_synthesizer_eco2: 31 passed
   SIGNOFF PASS echo_synthesizer_eco3: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS echo_synthesizer_eco3: 32 passed (--release, exit 0 after 2,115 s)

The project's checks: scan shift 10 passed on each netlist, read-back 5 passed on each of the
four packages, the four-state reset check on every RTL and on the 1.0 to 1.2 netlists, the
start checks and the reach, reset and mask checks failing on their bad inputs as they must, the
reach of 1.2 passing and the 1.3 equivalence and base-layer comparison passing. The four-state
reset check failed on the 1.3 netlist::

   ERROR: tests/reset_x/reset_x_tb.sv:95: reset_x: both resets: spare_014_00_sdfrtp_1.Q is x at core_clk
   ERROR: tests/reset_x/reset_x_tb.sv:267: reset_x: FAIL, 6 errors in 3712 samples
   make signoff exit 2 after 7995 s

The cause is the H1 fix itself: ``data_open`` holds its value while the slave is in reset, so
from power-up it held an unknown value until the slave left reset. The bench and the sign-off
do not see it, since in both the flop is known before it matters; in silicon a random 1 would
set the flag after power-up when the core reset is released before the fabric reset (review
table, R1). The fix closes the tracker with the fabric view of the core reset (commit
``0605fb5``), and release 1.3 moves to that commit.

R30: the fix of R29's finding
-----------------------------

``make eco3`` from the revised table: 27 spares (``spare_004_03_a21oi_1`` and
``spare_014_09_inv_1`` left free; ``spare_010_02_buf_4``, ``spare_014_10_inv_1``,
``spare_014_03_nand3_1`` and ``spare_014_05_nand2_1`` used), 56 nets rerouted, no router
violation, no cell added or moved. The layout netlist is equivalent to the revised RTL, the
four-state reset check passes on it with the 32 spare flops read, and the bench passes 11 of 11.
Stage timing: fabric_clk setup at ss +2.533 ns (R27 +2.557), hold at ff +0.100 ns; every
touched net below 0.71 ns of slew.

- ``build/eco3/flow/6_finish.def``: ``fbc0d22d260ade7c97dd16fc6022b1e1c54132ed12966caf1e7ad6efeba4ec4b``
- ``build/eco3/flow/6_final.v``: ``158104be64f97eece1a0d36ce6af2c6c6dc5fd50569a67fcc4f3a00444107b80``

``signoff run signoff/echo_synthesizer_eco3.toml --out build/signoff/eco3_r30`` on this layout,
six threads, 28 minutes::

   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  coverage     3 of 3 items passed        (lines 99.442 %, branches 98.384 %)
   PASS  mutants      2 of 2 items passed        (30 of 30, 19 of 20)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       9 of 9 items passed        (0 changes in each kept item, met5 and via4)
   PASS  goals        9 of 9 items passed        (cells added, removed, moved, resized 0;
                                                  nets_rerouted 56)
   PASS  slack        45 of 45 items passed      (setup +1.1848 ns; hold +0.096292 ns at ff)
   PASS  ir           2 of 2 items passed        (0.64078 %, 0.57906 %)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  record       16 of 16 items passed
   ERROR faults       0 of 5 items passed
           error no_flag: the fault's build failed, which is no catch (...)
   SIGNOFF FAIL echo_synthesizer_eco3 (not signed off): 31 passed; failed: faults

The fault patches' hunks still named the line of ``data_open`` before the revision, so the
build refused them as applying only with an offset. Their context was made again against the
revised RTL patch (commit ``ae46637``), without changing any fault (``data_open_ignores_reset``
keeps the core reset term and drops ``rst_n`` alone), and ``--only faults`` with its own
``--out`` was run again:
``PASS faults 5 of 5 items passed`` (no_flag, data_open_ignores_reset, flag_core_access_only,
flag_cleared_by_fabric_reset, flag_cleared_on_read, each failing the bench). So every check of
the configuration passed on R30's layout, in two runs rather than one.

The project's 1.3 checks on this layout: ``make eco3-connections`` (table equal), scan shift 10
passed with 29 free spare flops outside, the four-state reset check on the 1.3 RTL and netlist
(32 spare flops read), ``make eco3-start-bad`` failing as it must, ``make eco3-masks`` (0
differing polygons on the base layers), ``make eco3-equivalence`` (exit 0), ``make
eco3-read-back`` (5 passed, 0 failed), and ``make eco3-reach`` (nand3_1 up to 197.0 um from a
free spare near the slave, reported). The whole ``make clean; make signoff`` was not repeated
on commit ``0605fb5`` or ``ae46637``.

R31: ``--release`` on R30's layout
----------------------------------

``signoff run signoff/echo_synthesizer_eco3.toml --release --out build/signoff/eco3_r31_release``
from the work tree of commit ``ae46637`` on R30's layout, ten threads, 31 minutes::

   PASS  faults       5 of 5 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS echo_synthesizer_eco3: 32 passed; not applicable: rebuilt, levels
