Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards. A second
reading of the plan added cases R1 to R4. Each row gives the failing case, its severity, the
fix now in the specification, and the testbench run (``+test=NAME``) or flow run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Flat 64 x 32 tiles at 100 to 1,000 m put the two cells of about half the words in
       different bins of one parity. Serialized, the scan takes about 1,380 cycles and a
       ramp 4,140 to 4,310, so descriptor acceptance falls further behind every ramp.
     - serious
     - An update queue of 8 to 16 entries in front of each histogram bank, equal bins
       merged, lanes stalled only when a queue is full. The front end takes the next
       descriptor as soon as the spectrum has cleared the histogram.
     - ``workload`` (flat and oblique tiles at three altitudes, ``FIGURE ramp_cycles``, no
       descriptor waits); ``histogram`` (worst-case tile, ``STALL_COUNT``, output against
       the model)
   * - D2
     - A nadir on a cell centre gives R = dz and bucket 64, which wraps to 0. Terrain at or
       above the aircraft gives dz <= 0, a wrong bucket and 0/0 at the nadir.
     - serious
     - bucket = min(63, floor(64 dz / R)); cells with dz <= 0 dropped before the dividers;
       range test on the full-width quotient; step zero drops every cell and sets
       ``STATUS.step_error``.
     - ``arithmetic`` (zero-fraction nadir, dz = 0, dz < 0, below the origin, beyond bin
       511, step zero)
   * - D3
     - After an odd number of accesses the bridge rests with request = acknowledge = 1. A
       reset of one side alone clears its toggle, which the other side takes as a new
       request or acknowledge, giving a phantom write to register 0 or a repeated access.
     - serious
     - Synchronous crossing clear in each domain, high while either reset is asserted;
       transfers blocked at once, toggles cleared four cycles later; an access pending at a
       reset ends with ERROR.
     - ``resets`` (each reset alone started in every cycle of a bridge handshake, then an
       access in the first cycle after release; registers and tables checked)
   * - D4
     - 200 words into a tile, a core reset alone clears the read pointer while the write
       pointer stays at 8, so the core pops eight stale words as a new tile.
     - serious
     - Both FIFO sides cleared together by the crossing clear; ``tile_ready`` low until both
       sides are open; the word count restarts at 0.
     - ``resets`` (each reset alone mid-tile, then a full tile and a ramp against the model)
   * - D5
     - A tile load during a scan mixes two tiles in a proportion that depends on clock phase
       and DMA pacing, so no model can predict the echo.
     - serious
     - The writer takes no word during a scan; a tile-complete flag gates the scan; terrain
       reads and writes share port 0.
     - ``tiles`` (a tile started during a scan, a descriptor during a partial tile)
   * - D6
     - The plan turned every read port towards the channel, but the macro has only
       ``dout1``, ``addr1[0]`` and ``clk1`` on its top face, so seven of eight read-address
       bits sat 314 to 398 um from the channel.
     - serious
     - North row R0, south row MX, bottom faces to the channel; ``dout1`` captured in the
       outer strip; ``addr1[0]``, ``csb1`` and ``clk1`` wrap round through the column gaps.
     - floorplan check in CI (orientation, face to the channel); placed timing of the
       wrapped paths
   * - M1
     - Some write paths ran 1.4 to 1.7 mm, beyond the 1.2 mm of the plan.
     - minor
     - Port 0 faces the channel; only the spectrum's writes to F2 and F3 run about 1 mm,
       and may take a register at the mouth of the column 4 to 5 gap.
     - placed timing
   * - M2
     - L = 3 is no faster than L = 2 and does not meet 2,048/3 + 3,000 cycles, so the block is
       built with L = 2.
     - minor
     - L = 2, or 3 if trial synthesis puts it nearer the planned size.
     - first synthesis cell count; ``workload`` at the chosen L
   * - M3
     - The cell estimate left out per-lane table read muxes and the spectrum's four
       multiplies.
     - minor
     - Estimate raised to about 39,000 cells at L = 2; taps counted in the 45%.
     - first synthesis; floorplan check (utilization)
   * - R1
     - The rule to discard words up to and including the next ``tile_last`` after a reset
       throws away the first complete tile after power-up, so a terrain loaded once leaves
       every ramp waiting forever.
     - serious
     - No discard rule. The word count starts at 0 after either reset; the tail of an
       interrupted tile is rejected by the count check, because its ``tile_last`` arrives
       before word 1,023.
     - ``tiles`` (first tile after reset stored and used; short tile sets
       ``STATUS.tile_error``)
   * - R2
     - A fabric reset asserted just before the core writes a table from the held address and
       data changes them asynchronously while the table samples them, and a core reset
       changes ``tile_ready`` and ``hreadyout`` asynchronously to ``fabric_clk``. A bad
       entry survives, because only a core reset clears the tables.
     - serious
     - Held address and data have no reset; each domain blocks transfers synchronously to its
       own clock before any crossing flip-flop changes; outputs towards the fabric depend on
       fabric-domain flip-flops only. Both steps are inside the 256 ns minimum reset length.
     - ``resets`` (fabric reset in each cycle of a table write, tables read back);
       crossing check of the sign-off
   * - R3
     - Tiles B, C and D queued by the DMA: B and C complete between ramps and D clears the
       flag, so ramp 1 waits about 950 cycles and scans D. B and C were accepted but never
       used.
     - serious
     - The writer takes no word of the next tile while a complete tile is unused; a scan
       marks it used; ramps may reuse a used tile until a new tile starts.
     - ``tiles`` (queued tiles B, C, D; ramp 1 uses B)
   * - R4
     - Descriptors and playout both take 4,096 cycles, so one ramp that finishes late (all
       cells in one bank, ready 1,024 cycles late) delays every later echo by the same
       amount, over the 4,096-cycle limit.
     - serious
     - Each ramp has a slot 4,096 cycles after acceptance. A ramp that reaches playout late
       skips one leading sample per 8 cycles late, and reports it in ``LAST_SKIP`` and
       ``STATUS.skip``, so the next ramp starts on time.
     - ``late_ramp``

Found without fault
-------------------

The review showed no failing case in the cycle sums, the transform bank mapping (both points of every butterfly in different
banks, one read and one write per bank per cycle), the 12-cycle gap between transform stages,
buffer ownership at 4,096-cycle spacing, the SRAM read after the falling edge, clock insertion
across the strip, pin counts, the port budgets and the static IR drop estimate with met5 straps
fed at both ends.

Release 1.1 change
------------------

The plan of the change (``plan.rst``, section "Release 1.1 change"), the requirements and the
RTL patch were reviewed in the same way, by working the cases through the patched RTL, the
changed netlist and its extracted timing: a clearing write against a new event, a table write
at the edges of ``busy``, a reset of either domain during a table write, a shift through the
lengthened chain, hold on the new flop at ff_n40C_1v95, and each new cell against the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With descriptors every 4,096 cycles, ``busy`` stays 1 from the first acceptance to the
       last playout (7,800 cycles a ramp). A reload of GAIN[63] while the front end was idle
       set the flag, and the recovery the specification gave (clear it and load again
       between ramps) set it again every time, though no ramp read the changed entry.
     - serious
     - The definition on ``STATUS.busy`` is the one requested and stays. The interface
       specification now says that every table write sets the flag while ramps run at the
       full rate, and that a load that must be clean is made with the descriptor stream
       held until ``busy`` reads 0.
     - ``table_flag`` (writes with ``busy`` read as 0, and writes during a playout held at
       its last sample, after the scan has ended)
   * - E2
     - "A write that meets the cycle in which busy rises sets the bit" has two readings, and
       neither cycle shows at the ports: 18 of the 28 edge points of ``table_flag`` could
       not be decided.
     - moderate
     - The rule is restated at the ports: before the descriptor handshake clear, after it
       and before the last sample's handshake set, more than two core cycles after that
       clear, free where the transfer spans a handshake.
     - ``table_flag`` (the decided points on both edges are checked, the others printed)
   * - E3
     - A fabric reset 4 to 150 ns into a REFLECTIVITY write: the slave, in reset, holds
       ``hreadyout`` high, so a master that is not reset sees OKAY, and the write is lost or
       still performed with the flag set. The specification said such an access ends with
       ERROR and changes no register. Release 1.0 behaves the same.
     - moderate
     - The release 1.0 RTL stays, as the change allows nothing else. The interface
       specification and the plan now give the actual outcome for a fabric reset. Open
       for a later change.
     - not covered by a bench run: the bench resets its master with the slave; the review's
       harness showed both outcomes
   * - E4
     - The plan said both scan links of the flag stay on one clock leaf. The second goes to
       ``ramp_count[2]`` on leaf 72, 0.17 ns later at ff_n40C_1v95.
     - minor
     - Text corrected; hold in shift is +0.488 ns at ff_n40C_1v95 on that link.
     - R17 (sign-off slack, shift at ff), ``reports/eco1_finish/new_cells.rpt``
   * - E5
     - The new net ``eco1_id_bit1_term`` is driven by ``eco1_id_bit1_select``, not by the
       cell that the plan called the ID bit 1 term.
     - minor
     - The plan names each new net with the cell that drives it.
     - R16 (``reports/eco1/change.txt``)
   * - E6
     - The record of R16 quoted hold and setup of the new paths from an earlier report, not
       from the report it named.
     - minor
     - Figures taken from the named report (+0.597, +0.313, +0.488 ns hold; +3.909 ns
       setup).
     - R16

The review found no fault in the following. A table write and a STATUS write never reach the
core in one cycle, and a clear followed at once by a table write leaves the flag set. A core
reset during a table write ends it with ERROR or clears what it wrote, flag included. Only
chain 3 changes, by the flag between ``skip`` and ``ramp_count[2]``, with the skip flag's clock
leaf, reset and scan enable buffers. Hold and setup on the new paths were met in both modes
(OpenSTA with the changed layout's parasitics). Each new cell computes what the plan says
(exhaustive or random evaluation of its cone), ID reads 0x4543_4832 and FABRIC_STATUS is
unchanged, and no release net holds the OR of the two table writes. Eight cells were added,
two removed and none moved, and exactly the 28 planned nets have new wires. The review did not
run the sign-off command, DRC, LVS or the read-back, and did not check the tt corner.

Release 1.2 spare cells
-----------------------

The outline of the change was reviewed before the plan was written. Its two serious findings
were folded into the plan and the requirements of the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flop with its clock pin on the tie cell is an unclocked register pin for the
       timer, so the sign-off's ``constrained`` item and the finish stage's own constraint
       check fail.
     - serious
     - Each spare flop's clock pin joins a leaf of its domain's tree that clocks flops alone,
       one spare flop a leaf, within 60 um; reset held low.
     - R20 (constrained, clocks and frozen clock_tree pass with four flops), R21
   * - S2
     - A 250 um reach breaks the slew limit of a weak start driver: a nor2_1 reaches 1.0 ns at
       about 34 fF at ss_100C_1v60, and 250 um of met1 alone adds about 43 fF.
     - serious
     - The reach is derived from a drive-1 NOR2 with its typical load (``plan.rst``, "Reach"):
       R = 120 um, grid 95 um, spread 25 um.
     - ``make eco2-reach`` on the final DEF (R21: 111.2 um at most), and its failing case
       without cluster 100

The plan and the laid-out change (final DEF, netlist, extracted loads and stage reports) were
then reviewed by working these cases: the 1.1 change and the E3 fix rebuilt from the nearest
clusters, a spare flop's ties against the scan shift and four-state reset checks, clusters at
the strip's ends and beside the macro columns, tie-cell fanout and antenna on the tie nets,
and leakage against the power and IR figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan's first sketch of the E3 fix registered "fabric clear while a request is
       pending" on the core side and gated the write strobe with it. In a cycle model of the
       bridge (a fabric reset 4 to 150 ns into a write, 8 clock phases, 1,176 cases) the flag
       rose only after the write was committed, blocked no write, and then dropped every later
       write until a core reset. The master saw OKAY in every case.
     - serious
     - The sketch now places the fix in ``u_ahb_slave``, where the OKAY comes from, with a
       fabric flop and the ERROR forced at ``fabric_rst_n``, from two clusters; the
       specification must first decide the outcome. The mix serves that sketch too.
     - release 1.3 (section Release 1.3 metal fix): the E3 change, with the bench case
       ``transfer_cut`` of a fabric reset in each cycle against a master that is not reset
   * - F2
     - R is derived from nor2_1 at its median load, but o21ai_0 and a221oi_1 are weaker (17
       and 16 fF at 1.0 ns), and 35% of driven nets cannot take 120 um of new wire. In the 1.1
       change rebuilt from spares, ``_01643_`` reaches its inverter at 0.976 ns and
       ``_02530_`` (o21ai_0) fails at 1.153 ns on 62 um.
     - moderate
     - The plan says so and that a fix taps weak nets one stage upstream or rebuilds the gate
       from spares, with each tapped net's slew checked. The reach stays as the requirement
       derives it.
     - open: a per-net budget check; each fix is signed off with its slew
   * - F3
     - The flop reach of 950 um is a bound of where flops stand, not a usable distance: Q
       reaches the slew limit at about 360 um, only 12 of the 32 flops are on free-running
       leaves, and a clock-pin move to a free-running leaf takes up to 634 um. The sign-off
       configuration said every spare flop was on a free-running leaf.
     - moderate
     - The plan states the move and its cost, and that such a fix is timed at ss and ff. The
       configuration's reason is corrected.
     - open: more free-running flops in the register regions would need another release
   * - F4
     - The project's scan shift and four-state reset checks had not yet run on the 1.2
       netlist, and the reset check looks at the ports, not at the spare flops.
     - moderate
     - ``make signoff`` runs both on the 1.2 netlist. By analysis the spare flops are held in
       reset by the tie from time 0.
     - the release run; a check of each spare flop's Q is open
   * - F5
     - Numbers in the plan: the ID region takes one cluster, nand2_1 and nand3_1 reach the
       limit at 63 and 42 fF, the largest spare input is 2.5 fF, 75 start cells stand in the
       soft blockages, and P + s bounds the reach only for grid points that did not move (20
       moved, up to 40 um).
     - minor
     - Corrected in the plan; the reach check bounds the moved clusters.
     - ``make eco2-reach`` (111.2 um at most)

The review found no fault in the following. Each decomposition of a 1.1 gate into spare gates
is exact (checked exhaustively). The status region of the 1.1 change takes clusters 085 and 102
at 27 to 63 um, and its strong-driver inputs lie within their budgets. Every spare lies within
24.93 um of its cluster's point, none in a macro or halo, and no tie abuts anything but fill
or tap, at the core's ends too. The 259 tie nets carry 21 or 25 loads, at most 89 um and 81 fF
against 1.92 pF for conb_1, with a metal-to-gate area ratio of 1.54 at most. The spares leak
8.8 nW at tt_025C_1v80; the 32 clock pins add about 0.16 mW, and IR drop moves from 0.640% to
0.641%. The review did not run the sign-off command, the router or the simulator.


Release 1.3 metal fix
---------------------

The outline of release 1.3 (the fix of E3 in metal, on the 1.2 spares) was reviewed against
the released RTL of the slave, the register bridge and the reset control, the interface
specification and the 1.2 plan, before the specification was written. Its findings shaped the
specification and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A master issues two back-to-back writes. The reset clears the state of the first while
       it waits, so it ends OKAY, and the second is taken and ends OKAY without being
       performed. No core-side access is in flight at its end, so a flag set only for an
       access in flight misses it. Cut reads return 0 with OKAY, and the outline's premise
       that hreadyout stays high in reset is wrong once a transfer is taken from the second
       reset cycle on.
     - serious
     - The flag is set for every data phase that ends OKAY in the reset, whatever its
       address, reads included. The specification states the released answers.
     - bench case ``transfer_cut`` (back-to-back core and fabric transfers, 208 resets);
       fault ``flag_core_access_only``
   * - G2
     - The state is cleared asynchronously, so a flop of "state is START or WAIT" misses a
       cut in the START cycle, and a flop fed from the next state races the clear.
     - serious
     - The flag follows the data phase from the ports and the response, in flops without
       reset (``data_open``, ``data_first``).
     - bench case ``transfer_cut`` at four phases of each cycle; the gate-level bench on the
       1.3 netlist; the four-state reset check
   * - G3
     - A poll of FABRIC_STATUS during the reset, or a read whose data phase a second reset
       cuts, would clear a flag cleared on read.
     - serious
     - Bit 2 is write-1-to-clear, taken at the OKAY end of the write out of reset, and a cut
       wins over the clear.
     - bench case ``transfer_cut`` (polls in the reset, a clear cut by a second reset); fault
       ``flag_cleared_on_read``
   * - G4
     - Repeating a cut STATUS write-1-to-clear after recovery clears an event that came again.
     - moderate
     - The recovery sequence rewrites only read/write registers and treats each set STATUS bit
       as new.
     - interface specification; bench case ``transfer_cut`` (cut STATUS clears)
   * - G5
     - Leaving a used flop off the chains relaxes full scan.
     - moderate
     - Each used flop is inserted between two neighbours of a ``fabric_clk`` chain on its own
       leaf.
     - scan shift check on the 1.3 netlist; timing in mode shift

The plan of the fix, the specification, the RTL patch, the connection table and the laid-out
fix (netlists, DEFs and the layout stage's reports) were then reviewed by working these cases
through the gates: G1 to G4 against the plan's gates, a reset near an edge, the frozen table
against what the change does, each tapped net's slew and routed length, the scan links, the
settle bound of a cut write, power-up and the core reset.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``data_open`` and ``transfer_cut`` sample ``hready`` through paths 1.83 and 2.74 to
       3.11 ns long at ss. A core-side write waits, the next bus cycle takes nothing, and the
       reset makes ``hready`` rise about 1.7 ns before edge E: ``data_open`` sees the end and
       closes, ``transfer_cut`` misses it, and at E+1 no data phase is open. The cut is never
       flagged.
     - serious
     - ``data_open`` stays open while ``rst_n`` is low (a ``nand2_1`` of ``hready`` and
       ``rst_n`` in place of an inverter), so the flag is set at E or E+1. ``rst_n`` reaches
       that gate before any ``hready`` rise that the reset causes, by construction. An ERROR
       taken in the reset then also sets the bit if the reset holds one more edge, which the
       specification states.
     - equivalence of the 1.3 layout netlist to the revised RTL; bench case ``transfer_cut``;
       no timed simulation covers the race itself (listed open)
   * - H2
     - The window near an edge counted the path to ``hreadyout`` alone. A transfer cut in its
       ERROR response shows the later ``hresp`` (5.72 ns at ss, up from 5.16 in release 1.2,
       since ``net6452`` is now tapped).
     - minor
     - The window is taken from the later of the two: 13.7 ns.
     - interface specification and plan, from the timer
   * - H3
     - The settle bound assumed the fall is caught at the first core edge. With 4.4 ns from the
       port to the first stage, ``core_clear`` rises at the fourth edge and a write can still be
       performed at the fifth, about 54 ns after the fall.
     - minor
     - Bound corrected to 54 ns; the conclusion (settled within the 256 ns reset) stands.
     - bench case ``transfer_cut`` (each cut write reads the same from its first answered read
       on); the bound itself is not measured at the ports
   * - H4
     - The core reset clears the flag from the third or fourth fabric edge, not the second or
       third.
     - minor
     - Specification corrected.
     - bench case ``transfer_cut`` (core reset)
   * - H5
     - The plan counted 12 tapped nets, where 10 are tapped and the 54 rerouted nets add up.
     - minor
     - Plan corrected.
     - goal ``nets_rerouted`` (54, and 56 after the fix of R1 below)
   * - R1
     - Found by the project's four-state reset check in release run R29, not by the review:
       after the H1 fix, ``data_open`` holds its value through the fabric reset, so from
       power-up it stays unknown (in silicon, random) until the slave leaves reset. The check
       read ``spare_014_00_sdfrtp_1`` Q as x at six edges. With the core reset released before
       the fabric reset, a random 1 would set the flag after power-up.
     - serious
     - The fabric view of the core reset also closes ``data_open`` (``nand3_1`` with
       ``fabric_run[1]`` through a ``buf_4``, ``nand2_1`` with ``~take``), so power-up leaves it
       0. A data phase spanning the end of a core reset and then cut is not flagged, as the
       specification states.
     - the four-state reset check on the 1.3 netlist (R30); equivalence of the layout to the
       revised RTL

The review found no fault in the following. Every tapped net is the signal the plan names, with
its polarity (traced through the 1.2 netlist). The gates give the RTL's function, with the set
winning over the clear and the core reset over both, and read bits 0 and 2 keep the old terms.
From 1.2 to 1.3, 33 instances change connections, as in the table, and no cell is added,
removed or resized. Components, pins, special nets and vias of the DEF are unchanged, exactly 54
nets differ, none on met5 or via4, and no clock net changes. The scan enables are ``scan_en``
in true polarity, each link joins neighbours on one leaf, and hold in shift at ff on the six new
links is 0.298 to 0.421 ns. Every new or tapped net slews below 0.71 ns at ss, no gate other than
``nand2_1``, ``inv_1`` or ``buf_4`` drives 150 um of routed wire (121 um at most), and the
``data_open`` output runs 215 um, within the 360 um of finding F3. The flag is 0 after both
resets with clocks running. The review ran no simulation and no sign-off, and did not compare
the GDS.


Release 2.0 speed grade
-----------------------

The outline of release 2.0 (the function of release 1.3 at 98.304 MHz, closed from the RTL and
dropped into the 1.3 slot) was reviewed before the plan was written. Its findings, K1 to K4,
shaped the plan, section Release 2.0 speed grade. Rows K5 to K16 come from an independent review
of the plan, the flow changes and the trial layouts' worst paths, made before the full sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The outline budgeted time but not area, which is what limits a new netlist on a fixed
       outline. The worst 1.3 path needs 0.85 ns more than 10.172 ns leaves, so synthesis must
       speed it up, and nothing bounded the cells this costs or said when to stop sizing. The 3%
       guard of the 1.x floorplan measures against the RTL freeze and gives no room of the grade's
       own.
     - serious
     - A budget of the grade: at most 15% more standard-cell area than the 1.3 synthesis (the
       floorplan's guard FLW-21), no global-route overflow, and the lanes zone within the
       placement density. Growth beyond it goes into a pipeline stage, not into sizing.
     - R32 (2.0% more area, by unit); R35 (overflow 0 after four trials, see K5); FLW-21 on
       every 2.0 floorplan; ``make fast-area`` on R36 and in the release run R39, and ``make
       fast-area-bad``; lanes zone at a cell density of 0.259 (R35)
   * - K2
     - The fix of H1 rests on ``rst_n`` reaching the gate of ``data_open`` before any ``hready``
       rise that the reset causes. That order was shown only for the 1.3 layout, where both start
       at one net of the spare-cell fix. The 2.0 netlist builds the gate and its reset branch
       anew, and the reset synchronizers move, so a long ``rst_n`` branch could let ``hready``
       rise first and a cut would never be flagged. The zero-delay bench cannot see it.
     - serious
     - The reset-order check runs on the 2.0 layout with the timer's preset and clear arcs on, at
       ss and ff. It writes the delays from ``fabric_rst_n`` to the gate of ``data_open`` and to
       ``hreadyout`` and ``hresp``, and fails if the reset reaches the gate after ``hready`` can
       rise. The window of the interface specification is taken from the same report.
     - ``make fast-reset-order`` on R36 and in R39: the reset reaches the gate 1.816 ns (ss) and
       0.611 ns (ff) before the earliest ``hready`` rise; window 8.0 + 5.05 = 13.05 ns at ss. ``make
       fast-reset-order-bad`` fails on a reset wire made 10 ns late
   * - K3
     - The grade's frozen check and start would rest on release 1.3, whose clean-checkout
       ``make clean; make signoff`` had not been run, so the start that the lock compares with was
       not shown to rebuild from the sources.
     - serious
     - A clean checkout of ``1cb39d8`` ran ``make clean; make signoff`` to exit 0 in 163 min 40 s,
       with SIGNOFF PASS on all four configurations and 1.3 rebuilt with R30's checksums
       (``fbc0d22d...`` for the DEF, ``158104be...`` for the netlist). The checksums are recorded
       in ``eco/release_1_3.sha256`` and the README, and the start check compares the 1.3 layout
       with them before the grade's sign-off. The 1.3 bench passed 11 of 11 cases on the 1.3 RTL
       with ``+period_ns=10.172`` (ramp_cycles 3,795). ID stays 0x4543_4833 on its merit: the
       function and register map are those of 1.3, and the grade is a part number.
     - the clean-checkout run; ``make fast-start``, and ``make fast-start-bad`` for its failing
       case
   * - K4
     - The drop-in held the geometry (outline, ports, pin shapes and pin order) but not the
       clock arrival that the chip is built around. The chip's tree was balanced against a mean
       ``core_clk`` arrival of 4.227 ns at ss and 1.586 ns at ff (R9). R33's tree arrived 0.538
       and 0.209 ns earlier, which would come out of the chip's side of the ramp and echo budgets.
     - serious
     - The grade must arrive within 0.15 ns of both. ``clkbuf_8`` cells in series at the
       ``core_clk`` root pin add the difference, with ``GRADE=fast`` only; their count is taken
       from the tree as built (K6).
     - ``make fast-arrival`` on R36 and in R39: 4.255 and 1.578 ns; sign-off R37: 4.311 and
       1.630 ns; ``make fast-arrival-bad``

   * - K5
     - Global route came back with overflow. With the root buffers and the grade's placement,
       single gcell edges went a track or two over the adjusted capacity, at the west edge of the
       lanes zone and in the channel west of column 5, so K1's budget was open again.
     - serious
     - The weight-table cells keep a free site on each side in global placement, and met1 and met3
       take adjustments of 0.2 and 0.05 with ``GRADE=fast``. Routability-driven placement was
       tried and dropped: it did not clear the overflow and lengthened the tree by 0.26 ns.
     - R35: overflow 0 at both global routes, no router violation
   * - K6
     - The documents gave three root buffers within 0.015 ns while the settings used four, and the
       tree's length moved by 0.26 to 0.42 ns at ss between placements, more than the tolerance,
       so a fixed count cannot hold K4.
     - serious
     - The tree stage measures the mean register arrival of the built tree and takes the count of
       buffers whose predicted finished arrival is nearest both targets. The documents give the
       model and its figures, and that its parts did not hold on their own in R35.
     - ``root_delay.txt`` of R35 (one buffer, predicted 4.258 and 1.578 ns); ``make fast-arrival``
   * - K7
     - The arrival check compares the flow's clock report with the chip's figures of R9, which the
       sign-off measured; on the 1.3 layout the two read 4.200 and 4.227 ns at ss and 1.538 and
       1.586 ns at ff.
     - moderate
     - The chip's figures stay the target, as the chip was built on them. Both measures of the 2.0
       layout are reported: 4.255 and 1.578 ns in the flow's report, 4.311 and 1.630 ns in the
       sign-off, each within 0.15 ns.
     - ``make fast-arrival``; R37's figures ``clock_arrival_core_clk_*``
   * - K8
     - The 0.15 ns tolerance is not derived from the chip's margins. Port delays follow the
       block's own mean, so the block cannot see a mismatch; a tree late by d at ff costs the chip
       d of hold on core_clk inputs, where the block's worst ff hold is about 0.1 ns.
     - moderate
     - The tolerance is the review's requirement and stands. The integration notes give both
       measures of the arrival, and the chip times the 2.0 block with its own models, which carry
       the latency.
     - integration notes, section Release 2.0
   * - K9
     - The first version of the domain resets at their loads took the centre of the bypass mux's
       two loads, which were buffers, and left the core synchronizer 3,450 um from its pin. The
       raw reset then passed 27 buffers on its way to the peer synchronizer beside the pin (+0.2
       ns in the path-delay group), the thinnest margin of the layout.
     - serious
     - The centre is taken over the cells that the mux reaches through buffers and inverters
       (1,947 for the core reset).
     - R35: path-delay group +3.550 ns at ss; R37: +3.657 ns
   * - K10
     - SRAM paths at the new period: the typical-only view with a 10% derate is optimistic at ss,
       and 2 ns less period removes the margin that covered it in 1.x.
     - moderate
     - The worst paths are listed by group with SRAM pins marked. The worst setup path at ss
       touches no SRAM pin; the worst SRAM path is at ff (+3.401 ns). The estimate stands as for
       1.x and is stated in the README.
     - ``runs/worst_paths_2_0.rst`` (R37)
   * - K11
     - The lanes zone's density was planned but nothing read it.
     - moderate
     - Read from the finished DEF: 0.259 in 2.0 against 0.262 in 1.3 and the placement density of
       0.45. It is reported, not checked.
     - R35 record
   * - K12
     - The setup margin rests on a finished layout that no run had produced when the plan said no
       pipeline stage was needed.
     - moderate
     - The finished layout met +0.794 ns in the flow and +0.896 ns in the sign-off at ss, 8.8% of
       the period, with 2.0% more area, so no stage was added.
     - R35, R37
   * - K13
     - The shift mode's crossing bound of 9.802 ns repeats the func check on paths whose capture
       ``scan_en`` holds, and its stated reason does not apply there.
     - minor
     - The requirement keeps the functional crossing bound in shift. The README states that it
       repeats the func check; no mode times test capture, as in 1.x.
     - README, notes
   * - K14
     - Clock power grows faster than the clock: 16.9 mW against 12.6 mW at the tree stage.
     - minor
     - The README and integration notes take power from the sign-off: 176.3 mW, 13.2 mW of it the
       clock trees, and IR drop 0.76% on vccd1.
     - R37
   * - K15
     - Documents and scripts disagreed: the layout changes, the spare cells, a patch folder that
       holds no patch, the window given only as a formula.
     - minor
     - The plan lists the four layout changes and the spare-cell stage, the configuration speaks
       of the copy, and the interface specification gives 13.05 ns.
     - this revision of the documents
   * - K16
     - Claims without a run: the arrival within 0.015 ns, the rebuild of 1.x byte for byte, the
       checks on the finished layout, and no record of R32 and R33.
     - moderate
     - Each claim now names its run, and ``runs/r15_speed_grade.rst`` records R32 to R37.
     - R34 (1.x rebuilt with their checksums), R35 to R37

Checked and found sound: the ramp schedule and slot rule count core cycles, so the 4,096-cycle
ramp holds at the new period. The crossing and reset bounds follow the core period in the
constraints of both modes. The minimum reset length is counted in fabric cycles and stands. A
full-rate tile still fits between two scans, and the ramp and echo budgets still leave room for a
flip-flop at the port. ``fabric_clk`` arrived within 0.06 ns of its 1.x mean at both corners in
R33. Every change of the flow and constraints keeps the 1.x values unless ``GRADE=fast`` is set,
and the eleven fault patches of releases 1.1 and 1.3 apply to the 2.0 sources without offset or
fuzz.

Review of the release 3.0 outline
---------------------------------

The outline of release 3.0 puts the release 1.3 function into the 2,828 x 1,414 um slot of a
second chip, with the fabric interface on the north edge and the ramp and echo interfaces on the
east edge. The review worked the outline against the 1.x floorplan and layouts, the lock and the
stage scripts. Its findings L1 to L5 shaped the plan, section Release 3.0 compact outline, and
the way the trials were judged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The slot's core is 29% narrower than that of 1.x, so the 1,430 um of 1.x logic zones
       shrink to 228 um and the geometry lanes, weight units and weight tables move into the
       channel between the macro rows. The outline gave no density or routing margin for them,
       so the first trial would also have been the first estimate.
     - serious
     - Before the first trial the plan gives a zone table: the 1.3 synthesis spread over the
       zones of the floorplan, with the density of each zone, and the demand by layer from the
       1.3 and 2.0 wiring against the adjusted capacity, with its margin.
     - the plan's zone table against the global-route usage by zone of R46 and R48
       (``runs/r16_compact_slot.rst``): the lanes keep 52% of met2 at the mean and 35% at the
       busiest cut in R48's global route, and the least margin is that of the fabric zone
   * - L2
     - A trial judged at placement passes layouts that the flow then fails. Placement's global
       route sees neither the clock tree, nor repair, nor the sites that the spare cells will
       take.
     - serious
     - Every trial runs through the tree, repair and the route stage's global route, with the
       spare sites reserved from the floorplan on. It is judged by overflow 0 there and by the
       usage by layer and zone.
     - R40 to R48 (``runs/r16_compact_slot.rst``). R43 had no overflow at placement and one
       track over at the route stage. R48 has overflow 0 at the route stage, with the sites
       reserved and kept free of met1
   * - L3
     - The lock held the die area but not the slot, so a die of the same area and another shape
       would have passed. No start DEF is frozen for a new chip, so nothing held the pins to
       their edges either.
     - serious
     - Locked goals on the die width and height. The pin edges, pin layers and the outline are
       checked by the project's floorplan check, which runs in CI and has a failing case that
       moves ``hsel`` to the south edge.
     - the sign-off goals ``die_width_um`` and ``die_height_um``, met in R46 and R48 (goals 7 of
       7); ``make compact-check-floorplan`` (67 checks passed on R48) and ``make
       compact-check-floorplan-bad`` in CI and in the checks of R48
   * - L4
     - Two stage scripts take the fabric side to be the west: global placement puts the
       raw-reset flops at the west or east core edge, and the spare stage takes the fabric zone
       to lie west of the first macro column. In 3.0 the fabric pins are on the north edge.
     - moderate
     - Every script that reads an edge takes it from the configuration's pin edges, and the
       fabric zone from the layout's zones.
     - the reset entry and spare zone reports of R48 with 3.0 coordinates:
       ``reports/3_gpl/reset_entry.txt`` and ``reset_at_loads.txt`` of the flow (raw-reset flops
       beside the east and north clock pins), and ``reports/1_floorplan/spare_reserve.txt`` with
       the spare stage's zone report (fabric zone at x = 1,050 to 1,149 um and below the north
       pins)
   * - L5
     - Six configurations, releases 1.0 to 1.3, 2.0 and 3.0, do not fit one ``make signoff``.
       The five of release 2.0 already took 17,358 s in R39.
     - moderate
     - ``make signoff`` rebuilds releases 1.0 to 2.0 and compares each layout with the checksums
       of its release, and signs off release 3.0 with its own checks. ``make signoff-releases``
       signs off the five earlier configurations.
     - R50 (``make release-checksums`` on a clean clone: twelve files of releases 1.0 to 2.0
       carry their checksums, 1,619 s); open: the clean-checkout runs of ``make signoff`` and
       ``make signoff-releases``, with their time and peak memory, are not yet made

Rows L6 to L8 come from a second review of the plan and of R48's global-route map and layout,
made by a reviewer with no part in the plan after the layout was finished and before its
release runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L6
     - The zone table's capacity takes off the macros but not the power grid. Each met4 strap
       with its via stacks blocks 2 met4 and 4 met2 tracks over the zone's height, so in the
       north row of gap 45 the busiest cut keeps 5 met4 and 12 met2 tracks, not the 14 and 24
       that the table gives, and the fabric zone has 196 met2 and 109 met4 tracks, not 220 and
       123. The script's capacity is 16% to 30% above the router's own resource on every layer.
     - moderate
     - None yet. The route stage's global route, which counts the grid, is what the trials are
       judged by (overflow 0 in R48); the zone table's margins are to be restated with the grid
       taken off, zone edges taken from the macro boxes and cuts every 1 um.
     - open; ``runs/r16_compact_slot.rst`` states the router's resource beside the script's
   * - L7
     - The double-mix spare zone ends at x = 1,275 um, the end of the north pin span, but 33 of
       the AHB-Lite slave's 54 flops (its state, ``data_open`` and ``transfer_cut`` among them,
       at x = 1,316 to 1,351 um) and 71 of the bridge's 137 flops lie east of it.
     - minor
     - None yet: spare flops stand 88 and 108 um from the slave's flops, against 84 and 88 um in
       2.0, and the reach and drive checks pass. A later layout may hold the slave under its pins
       with a region or extend the zone to about x = 1,360 um.
     - open; ``make compact-spares-reach`` on R48
   * - L8
     - The window near an edge and the settle bound of a cut write were given only for 1.3 and
       2.0, and the reset-order check prints the 3.0 figures without a bound of its own. R48's
       window is 13.73 ns, above the 13.7 ns stated for 1.3.
     - minor
     - The interface specification gives the 3.0 figures (13.8 ns, 52 ns) from R48. The check
       does not fail on a larger settle bound; the sign-off's crossing bound alone allows
       11.837 + 4 x 12.207 = 60.7 ns.
     - ``make compact-reset-order`` on R48; a bound in the check is open

Seed reload fix
---------------

A ``SPECKLE_SEED`` write performed at the edge that starts a spectrum pass was never loaded,
against the interface specification's rule. The fix and its metal change on the three layouts
were worked through in the same way, with every other request flag of the 1.3 RTL read for the
same late acknowledge (``runs/r17_seed_fix.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - 0x7021 is written well before a ramp's pass, and 0x14C5 is performed at the core edge at
       which that pass starts. The pass loads 0x7021 and the ``seed_taken`` flop rises; one
       edge later it clears the ``seed_pending`` that the second write set. The next ramp's
       speckle continues from 0x9C34 and 0x14C5 never reaches the LFSR.
     - major
     - ``seed_taken`` is the load condition itself, so the acknowledge falls in the cycle of
       the load and the write wins. Releases 1.4, 2.1 and 3.0 move the one functional load of
       the flop onto its D net in metal.
     - bench case ``seed_reload`` and fault ``late_acknowledge`` in the sign-offs of 1.4, 2.1
       and 3.0 (R52); equivalence of each fixed netlist to the fixed RTL (R51)
   * - N2
     - The ID stays 0x4543_4833, so software cannot tell a 1.4, 2.1 or 3.0 part from a 1.3 or
       2.0 part and cannot know whether a seed written during a ramp is always loaded.
     - minor
     - None in the design: the fix adds no register. On every part a seed written while
       ``STATUS.busy`` reads 0 is loaded, since no pass starts then; the integration notes say
       so.
     - ``doc/integration.rst``, "Releases 1.4 and 2.1"

The review found no fault in the following. The rewired gate's new input net keeps its driver
(``and2_4`` in 1.4, ``inv_8`` in 2.1, ``inv_2`` in 3.0) within its slew limit with one more pin.
The flop that no longer acknowledges keeps its place, clock and scan link, so the chains and the
clock tree are those of each start. The other request flags of the RTL each clear in the cycle
of their consume condition with a new set winning, block a new request while they are high, or
free a resource one cycle late, which loses nothing.
