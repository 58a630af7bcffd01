# Echo synthesizer

The echo synthesizer is the terrain-profile echo generator of a radio-altimeter test set. For
every FMCW ramp it takes a 64-bit descriptor, scans a 64 x 32 terrain tile, accumulates each
cell's backscatter into a 512-bin slant-range histogram, turns the histogram into a speckled
beat-frequency spectrum, runs a 512-point inverse FFT and plays out 512 complex samples at
10.24 MSa/s. It is one flat sky130hd block at 81.92 MHz with ten 256x32 SRAM macros, an
AHB-Lite slave and a terrain tile stream on a 62.5 MHz fabric clock.

The current parts are releases 1.4 and 2.1 in the first chip's slot, at 81.92 and 98.304 MHz,
and release 3.0 at 81.92 MHz in the 2,828 x 1,414 um slot of a second chip, which is not yet
declared. All three load a `SPECKLE_SEED` write made at the edge that starts a spectrum pass,
which releases 1.3 and 2.0 lost; each takes that fix in metal on its layout. Release 2.0 is a
second speed grade at 98.304 MHz (12.288 MSa/s), a new netlist and layout for the same slot as
1.x. Release 1.3 flags transfers cut by a fabric reset in `FABRIC_STATUS[2]`, made in metal on
the spare cells of release 1.2. Release 1.2 added those spare cells to the layout of release
1.1, and release 1.1 added a table write flag to STATUS on the layout of release 1.0.

![Routed layout](runs/eco1_layout.png)

The routed layout of release 1.1, 3,989 x 1,336 um, west edge on the left. Terrain banks T0 to
T3 stand in the first two columns, the histogram banks in the middle and the transform buffers
F0 to F3 in the last two; the geometry lanes fill the space between columns 2 and 3. The
picture is drawn by `make eco1-pictures` from the final DEF of run R17; releases 1.0 and 1.2
look the same at this scale (`runs/layout.png`, run R11). The spare clusters of release 1.2 are
drawn apart in `runs/eco2_layout.png` (run R21), and the region of the release 1.3 fix in
`runs/eco3_fix.png` (run R30). The 2.0 layout, with its own tree, cells and spare cells on the
same floorplan, is `runs/fast_layout.png` (`make fast-picture`, run R36).

## Release 1.0

Release 1.0 is commit `55402ad`. A clean checkout of it passed `make clean; make signoff`
and then `signoff run signoff/echo_synthesizer.toml --release` on the same layout, both with
SIGNOFF PASS and nothing open, and the project's scan shift, four-state reset and read-back
checks passed (run R12, `runs/r10_release.rst`). The RTL and the outline are frozen
(`doc/plan.rst`, section Status). `make handoff` builds the hand-off package in
`build/handoff/` (section Hand-off), and `doc/integration.rst` gives what the chip must provide
and balance against. What the sign-off leaves as estimates or to the chip is listed under the
status table.

The release 1.0 finished layout, which make rebuilds from the 1.0 sources and which release 1.1
starts from, has these SHA-256 checksums (`eco/start.sha256`, checked before the change is
made):

| File | SHA-256 |
|---|---|
| `build/flow/6_finish.def` | `1666f14c6b01e73268016193467e09d8661c9b876a092d26c0bba62239b41712` |
| `build/flow/6_final.v` (the hand-off netlist) | `879f526960896f33f1758405fc35a851f2bed2ee83d47536e11512c02cc3e6fe` |

## Release 1.1

Release 1.1 adds `STATUS[5]` (`table_write_busy`, W1C), set in each core cycle in which a
REFLECTIVITY or GAIN write is performed while a ramp is in flight, and reads ID as
0x4543_4832 (`doc/interface.rst`). It is made as a change of the release 1.0 layout: the 1.0
RTL and scripts are unchanged and rebuild the 1.0 database, the RTL and testbench changes are
patches in `eco/` that make applies to a copy under `build/eco1/src`, and the layout stages
`flow/eco1*.tcl` place and route the change on the 1.0 finished database after checking its
checksums. The plan of the change is in `doc/plan.rst`, section "Release 1.1 change", and its
review in `doc/design_review.rst`.

Release 1.1 is commit `b3eb433`. A clean checkout of it passed `make clean; make signoff`,
which rebuilt release 1.0 with its release checksums and gave SIGNOFF PASS for both
`echo_synthesizer` and `echo_synthesizer_eco1` with every goal met, the frozen check keeping
pins, outline, placement and clock tree apart from the listed cells, and the scan shift,
four-state reset and read-back checks of both releases passing. `signoff run
signoff/echo_synthesizer_eco1.toml --release` on the same layout then gave SIGNOFF PASS with nothing open, 32 checks passed (run
R19, `runs/r12_change_signoff.rst`). Later commits add only the record of that run.

| Change from 1.0 | Release 1.1 |
|---|---|
| ID | 0x4543_4832 (1.0: 0x4543_4831) |
| STATUS[5] | `table_write_busy`, W1C, cleared by the core reset |
| cells added | 8: the flag (sdfrtp_1), its set and clear gates, bit 5 of the read path, three ID gates |
| cells removed | 2: `_30910_` and `_30914_`, the ID bit 0 and 1 gates, replaced |
| cells moved | none; placement, pins, outline and clock tree frozen apart from the listed cells |
| nets rerouted | 28 (6 new, 22 of the release); every other wire as in 1.0 |
| scan | chain 3 from 825 to 826 flops, the flag after the skip flag |
| setup slack, worst | +1.192 ns (R11) to +1.190 ns (R17) |
| hold slack, worst | +0.096 ns (R11) to +0.096 ns (R17) |

The sign-off configuration of the change is `signoff/echo_synthesizer_eco1.toml`. It includes
the specification's limits unchanged, names the patched RTL and bench, and holds ports, pins,
pin order, outline, placement and clock tree frozen against the 1.0 finished DEF with its own
goals on cells added, removed and moved and nets rerouted. `make eco1-handoff` builds the 1.1
hand-off package in `build/eco1/handoff/`, with the same files as that of release 1.0 (section
Hand-off) and the scan chain file of the lengthened chain; `make handoff` still builds the 1.0
package.

## Release 1.2

Release 1.2 adds 259 clusters of spare cells, so that a later functional fix can be made in
metal alone; the first planned is that of review finding E3, which stays open. The function,
RTL and interface are those of release 1.1. The clusters are placed in sites that only fill
held in the release 1.1 layout, and nothing that the chip has integrated moves: pins, the
abstract's pins, placement, clock trees and every wire of release 1.1 stay. `make eco2` checks
the release 1.1 finished DEF and netlist against the checksums below (`eco/release_1_1.sha256`)
before it starts. The plan is in `doc/plan.rst`, section "Release 1.2 spare cells", its review
in `doc/design_review.rst`, and the runs in `runs/r13_spare_cells.rst`.

| File of release 1.1 | SHA-256 |
|---|---|
| `build/eco1/flow/6_finish.def` | `7ea6b974788d0196d6bc0dfc2f21bacb3ad83797a4c0b3b1de48765d5fd1dc57` |
| `build/eco1/flow/6_final.v` (the hand-off netlist) | `6286527e608932b2d13f87a7e8a4ce05f234778fd5f4bc62068bbaef629f2007` |

Release 1.2 is commit `62a1cd0`, on the layout of R21. A clean checkout of commit `29ce5ab`
passed the sign-off part of `make clean; make signoff` (run R23): it rebuilt releases 1.0 and
1.1 with their release checksums and 1.2 byte for byte as in R21, and gave SIGNOFF PASS for
`echo_synthesizer`, `echo_synthesizer_eco1` and `echo_synthesizer_eco2` with every goal met,
the frozen check keeping ports, netlist, pins, pin order, outline, placement and clock tree
apart from the spare cells, the reach check passing at R and failing without cluster 100, and
the scan shift, four-state reset and read-back checks of 1.0 and 1.1 and the scan shift and
reset checks of 1.2 passing. `signoff run signoff/echo_synthesizer_eco2.toml --release` on the
same layout gave SIGNOFF PASS with nothing open, 31 checks passed. The make target still
exited with 2: the scan chain file writer stopped at the list of spare flops outside the
chains, so the 1.2 package was not built. Commit `62a1cd0` changes only that writer; on the
same clean build, checked out at `62a1cd0`, `make eco2-handoff` built the 1.2 package and its
read-back passed 5 of 5, and the 1.0 and 1.1 packages built (run R24). The whole `make clean;
make signoff` was not repeated on `62a1cd0`. Later commits add only the record of these runs.
The whole sign-off of that layout (R21) passed every check but the record, which had no figures
of the configuration yet; they were then recorded from the same layout (R22). The runs are
recorded in `runs/r13_spare_cells.rst`.

The release 1.2 finished layout, which make rebuilds and which release 1.3 starts from, has
these checksums (`eco/release_1_2.sha256`, checked before the fix is made):

| File of release 1.2 | SHA-256 |
|---|---|
| `build/eco2/flow/6_finish.def` | `edb493d6005267b64e6446f722e128af846909c54fc4c5abe3cc09b8ae7cf80b` |
| `build/eco2/flow/6_final.v` (the hand-off netlist) | `2160e891cddc9d96c1fee6fc44bc4cd048a402888a7ee433188930487b2fb467` |

| Change from 1.1 | Release 1.2 (R21) |
|---|---|
| clusters | 259 on a staggered grid of 95 um, each within 25 um of its grid point |
| cells added | 2,881: 259 each of a22oi_1, buf_4, nand3_1, a21oi_1 and conb_1 (tie); 518 each of nand2_1, nor2_1 and inv_1; 32 sdfrtp_1 |
| tie nets | 259, every spare input tied low, outputs open |
| clock leaves changed | 32, one spare flop each (12 free-running, 20 behind clock gates); +3 to +30 ps at ss, +1 to +13 ps at ff |
| reach | every logic cell within 111.2 um of a spare gate of each type (R = 120 um), within 910 um of a spare flop (950 um) |
| cells removed, moved | none (frozen check: ports, netlist, pins, pin order, outline, placement, clock tree, except `spare*`) |
| nets rerouted | 291, the tie nets and the leaves |
| setup slack, worst | +1.190 ns (R19) to +1.185 ns |
| hold slack, worst | +0.096 ns (R19) to +0.097 ns |
| power | 147.34 mW (R19) to 147.50 mW; leakage 0.096 mW in both |
| IR drop, vccd1 | 0.640% to 0.641% |

The sign-off configuration is `signoff/echo_synthesizer_eco2.toml`, on the release 1.1 RTL,
bench and synthesis, with goals of 2,881 cells added, none removed or moved, and 291 nets
rerouted. `make eco2-reach` checks the reach on the final DEF, and `make eco2-reach-bad` shows
it failing without cluster 100. `make eco2-handoff` builds the 1.2 package in
`build/eco2/handoff/`, with the files of the 1.1 package and the spare-cell list
`echo_synthesizer_spare_cells.tsv` (name, cell, cluster, place, tie of each input);
`doc/integration.rst`, section "Release 1.2", says what changes for the chip.

## Release 1.3

Release 1.3 fixes review finding E3 in metal and via layers alone. A master that is not reset
with the block saw OKAY when a fabric reset cut its transfer and could not tell whether a
write took effect; `FABRIC_STATUS[2]` (`transfer_cut`, W1C) now records every data phase that
ends OKAY while the slave is in reset, and ID reads 0x4543_4833. The interface specification
(`doc/interface.rst`, section "Transfers cut by a fabric reset") gives the rule, the window
near a clock edge, the settle bound of a cut write and the software's recovery sequence. The
RTL and bench changes are patches in `eco/release_1_3/` that make applies to a copy of the 1.1
sources. `make eco3` checks the 1.2 layout against the checksums above, then rewires 27 spare
cells from the connection table `eco/release_1_3/connections.tsv` (written by
`scripts/spare_pick.py` from `eco/release_1_3/fix.tsv`), routes the touched nets with every
other wire held and finishes the layout: no cell is added, removed, moved or resized, and fill
stays. The plan is in `doc/plan.rst`, section "Release 1.3 metal fix", its reviews (G1 to G5,
H1 to H5) in `doc/design_review.rst`, and the runs in `runs/r14_metal_fix.rst`.

Release 1.3 is commit `ae46637`, on the layout of R30, which commit `0605fb5` builds; `ae46637`
changes only the context of the fault patches. Its release run is closed by a clean checkout of
commit `1cb39d8`, which differs from `ae46637` only in run records and one line of the plan:
`make clean; make signoff` exited 0 after 163 min 40 s, with SIGNOFF PASS for
`echo_synthesizer` (30 checks passed), `echo_synthesizer_eco1` (32), `echo_synthesizer_eco2`
(31, goals met) and `echo_synthesizer_eco3` (32, goals met: no cell added, removed, moved or
resized). In the same run scan shift passed on each netlist (chains 8 and 9 at 340 and 342 flops
in 1.3), the four-state reset check passed on each release, reading the 32 spare flops, read-back
passed 5 of 5 on each package, the start checks, the reach check of 1.2 and the base-layer
comparison failed on their spoiled inputs as they must, the 1.3 connection table was made again
and equal, and the 1.3 layout netlist was proven equivalent to the 1.3 RTL. The free spares'
reach was reported (REACH FAIL, reported and not required, see below). Release 1.3 rebuilt with
the checksums of R30:

| Release 1.3 file | SHA-256 |
|---|---|
| `build/eco3/flow/6_finish.def` | `fbc0d22d260ade7c97dd16fc6022b1e1c54132ed12966caf1e7ad6efeba4ec4b` |
| `build/eco3/flow/6_final.v` | `158104be64f97eece1a0d36ce6af2c6c6dc5fd50569a67fcc4f3a00444107b80` |

They are kept in `eco/release_1_3.sha256`, against which release 2.0 checks its start. Earlier
runs of 1.3: the release run R29 of the previous candidate `4a440d6` found the data-phase tracker
unknown after power-up on the 1.3 netlist; `0605fb5` fixed that (review table, R1), R30 passed
every check on its layout, and `--release` of the 1.3 configuration passed on it (R31).

| Change from 1.2 | Release 1.3 (R30) |
|---|---|
| spares used | 27 of 8 clusters: 3 sdfrtp_1, 4 buf_4, 7 inv_1, 2 a21oi_1, 5 nand3_1, 2 nor2_1, 4 nand2_1 |
| cells added, removed, moved, resized | none (frozen: ports, pins, pin order, outline, base layers, placement, clock tree, met5, via4) |
| base layers in the GDS | no difference from 1.2 on nwell to li1 and the implants (`make eco3-masks`) |
| connections cut | D of `hrdata[0]` and `hrdata[2]`, three scan links, the spares' ties |
| nets rerouted | 56: 27 new, 3 tie high, 8 tie low, 10 tapped, 2 old D nets, 3 scan links, 3 scan enables |
| worst slew of a touched net | 0.704 ns at ss (`acc_addr[2]`, from 0.417 ns) |
| scan chains 8, 9 | 338, 341 to 340, 342 flops |
| setup slack, func, ss | +1.185 ns to +1.185 ns (core_clk); fabric_clk +3.777 to +2.533 ns in the layout stage's timing |
| hold slack, func, ff | +0.097 ns to +0.097 ns |
| setup, hold, shift | +8.140 to +8.138 ns, +0.097 to +0.097 ns |
| power | 147.50 mW to 147.50 mW (estimate) |
| IR drop, vccd1 | 0.641% to 0.641% |

The sign-off configuration is `signoff/echo_synthesizer_eco3.toml`, on the 1.3 RTL, bench and
synthesis, with goals of no cell added, removed, moved or resized and 56 nets rerouted, and five
fault patches of the RTL that the new bench case `transfer_cut` must catch. `make
eco3-handoff` builds the 1.3 package in `build/eco3/handoff/`, with the spare-cell list marking
each spare used or free, and `doc/integration.rst`, section "Release 1.3", says what changes
for the chip. The reach of the spares left free is reported, not required: the fix used cells
of clusters at the west end, so some cells there are now up to 197 um from a free nand3_1
(`make eco3-reach`).

## Release 2.0

Release 2.0 is the 98.304 MHz speed grade (10.172 ns) of release 1.3, for ramps shorter than
50 us: the shortest supported ramp, 4,096 core cycles, takes 41.67 us. It drops into the slot
of release 1.3 with the same outline, ports, pin shapes, pin order and macro places, and keeps
its function, register map and ID 0x4543_4833, since the grade is a part number. The netlist
and layout are new, closed from the 1.3 RTL at the new period without an RTL change; the 2.0
sources are a copy of the 1.3 sources (`eco/release_2_0/` holds no patch). The layout runs the
1.x stage scripts with `GRADE=fast`, which changes four things: the domain reset synchronizers
go to the centre of their loads, the weight-table cells keep a free site on each side, met1 and
met3 take smaller global-route adjustments, and the tree stage adds clock buffers at the
`core_clk` root until the chip's arrival is met. A spare-cell stage then adds 582 clusters with
F2 and F3 of release 1.2 fixed at their cause. The plan is in `doc/plan.rst`, section "Release
2.0 speed grade", the review rows K1 to K16 in `doc/design_review.rst`, what changes for the
chip in `doc/integration.rst`, section "Release 2.0", and the runs in
`runs/r15_speed_grade.rst`; the worst paths are in `runs/worst_paths_2_0.rst`.

The sign-off configuration `signoff/echo_synthesizer_fast.toml` checks the 2.0 RTL, bench,
synthesis and layout against the grade's limits, and its frozen check holds ports, pins, pin
order and outline against the release 1.3 layout, which make rebuilds from the 1.0 sources and
checks against the 1.3 checksums first (`make fast-start`, and `make fast-start-bad` on a start
changed by one line). The whole sign-off R37 on the final layout of R36 passed every check but
three: DRC and LVS could not read the GDS, which the spare-cell stage was writing again at the
time, and the record row of the configuration did not exist yet. Both were run again on the same
layout (R37), with `--record` for the row in `runs/signoff.csv`.

Release 2.0 is commit `bbfa019`, on the layout of R36. A clean checkout of it passed `make
clean; make signoff` (run R39). It rebuilt releases 1.0 to 1.3 with their checksums and the
2.0 layout byte for byte, gave SIGNOFF PASS for `echo_synthesizer`, `echo_synthesizer_eco1`,
`echo_synthesizer_eco2`, `echo_synthesizer_eco3` and `echo_synthesizer_fast` with every goal
met and the drop-in frozen check holding, and passed the project's own checks on every release,
each failing case failing. make exited 0 after 4 h 49 min, with two CI runs and the
`--release` run sharing the machine; the aim of about three hours was not shown. `signoff run
signoff/echo_synthesizer_fast.toml --release` on the same layout gave SIGNOFF PASS (32 passed).
The K1, K2 and K4 figures of that run equal those below. Later commits change only the records
and, in `c91bbb1`, the CI lanes and the temporary name of the content stamps.

| Figure | Limit | Release 1.3 (R28, R30) | Release 2.0 (R37, R39) |
|---|---|---|---|
| core_clk period | 12.207 ns, 2.0: 10.172 ns | 12.207 ns | 10.172 ns |
| setup, func, ss_100C_1v60 | 0 ns, 5% OCV, 0.37 ns uncertainty | +1.185 ns | +0.896 ns (playout skip into the ramp control's skip total) |
| setup, func, fabric_clk, reset, path delay, ss | 0 ns | +2.533, +2.506, +4.052 ns | +3.431, +2.610, +3.657 ns |
| hold, func, ff_n40C_1v95 | 0 ns, 0.05 ns uncertainty | +0.097 ns | +0.095 ns (weight unit into the histogram) |
| hold, func, ss_100C_1v60 | 0 ns | +0.372 ns | +0.416 ns |
| setup and hold, shift | 0 ns | +8.138 ns, +0.097 ns | +5.822 ns, +0.095 ns (the crossing bound follows the period) |
| core_clk mean arrival, ss / ff | within 0.15 ns of 4.227 / 1.586 ns (K4) | 4.200 / 1.538 ns (flow's clock report); 4.227 / 1.586 ns (sign-off, R9) | 4.255 / 1.578 ns (flow's clock report); 4.311 / 1.630 ns (sign-off) |
| clock skew, clock-pin slew at tt | 150 ps slew | 0.328 ns, 117 ps | 0.345 ns, 147 ps |
| synthesized cells | about 36,000 (limit 72,000) | 34,507 | 36,979 |
| standard-cell area at the floorplan | 1.3 + 15% (K1) | 416,157.9 um2 | 424,459.6 um2 (+2.0%) |
| cell area, utilization, routed | | 487,242 um2, 46.37% | 501,054 um2, 46.64% (spares included) |
| global route overflow | 0 (K1) | 0 | 0 |
| sustained ramp | 4,096 cycles | 3,795 cycles | 3,795 cycles |
| power at tt_025C_1v80 | | 147.5 mW (estimate) | 176.3 mW (estimate; SRAMs at 9.6 mW each) |
| static IR drop | 3% per rail | 0.64% vccd1, 0.58% vssd1 | 0.76%, 0.69% (estimate) |
| scan | ten chains of at most 1,250 flops | 816 to 826, 340 and 342 | 817 to 825, 340 and 342; every chain shifts |
| spare cells | | 2,881 (1.2), 27 used | 4,089 in 582 clusters, 30 flops on free-running leaves |
| coverage | 90% of lines and branches | 99.4%, 98.4% | 99.4%, 98.4% |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| faults of 1.1 and 1.3 | each fails the bench | 11 of 11 | 11 of 11 |
| DRC, LVS, antenna, router | no marker | clean | clean (R37) |

The project's 2.0 checks on R36, each also run on a spoiled input where it has one: scan shift
10 of 10 chains; four-state reset check on the 2.0 RTL and netlist at 10.172 ns, reading the 30
spare flops; reach of the spares and drive budget of every tapped net (REACH PASS, DRIVE PASS;
each fails without cluster 111 or 006); clock arrival and area reports (both pass; each fails on
a report changed by 0.3 ns or 20%); the reset order at the `data_open` gate with preset and
clear arcs (reset ahead by 1.816 ns at ss and 0.611 ns at ff; fails with a 10 ns late reset
wire); read-back of the 2.0 package, 5 of 5.

## Releases 1.4 and 2.1

Releases 1.4 and 2.1 are releases 1.3 and 2.0 with the seed reload fixed in metal. In 1.3 and
2.0 a `SPECKLE_SEED` write that the register bridge performed at the core edge at which a
spectrum pass starts was never loaded: that pass loaded the earlier value and its acknowledge,
one edge late, cleared the reload that the new write had asked for. The spectrum now acknowledges
the reload in the cycle of the load, so such a write is loaded at the next pass, as the interface
specification states. Function, register map, ID 0x4543_4833, ports, pins and outline are
otherwise those of 1.3 and 2.0, so software cannot tell the parts apart by ID (on every part a
seed written while `STATUS.busy` reads 0 is always loaded).

The RTL change and the new bench case `seed_reload` are patches in `eco/release_1_4/`, applied
to a copy of the 1.3 sources (`build/eco4/src`), and release 2.1 takes a copy of the result.
`make eco4` and `make fast-eco1` check the 1.3 and 2.0 layouts against their release checksums,
write the connection table again from the start and compare it with `eco/release_1_4/` or
`eco/release_2_1/connections.tsv`, and run the stage scripts of the 1.3 fix: the one gate input
that the `seed_taken` flop drove moves to the net at the flop's D pin, the two touched nets are
routed with every other wire held, and the layout is finished. The plan is in `doc/plan.rst`,
section "Seed reload fix", the review rows N1 and N2 in `doc/design_review.rst`, what changes
for the chip in `doc/integration.rst`, section "Releases 1.4 and 2.1", and the runs in
`runs/r17_seed_fix.rst`. Release 3.0 takes the same fix on its own layout (section Release 3.0).

The configurations `signoff/echo_synthesizer_eco4.toml` and `signoff/echo_synthesizer_fast_eco1.toml`
include the limits of 1.x and 2.0 unchanged, hold the start frozen (ports, pins, pin order,
outline, base layers, placement, clock tree, met5 and via4) with goals of no cell added,
removed, moved or resized and two nets rerouted, and run the faults of 1.1 and 1.3 and the new
fault `late_acknowledge` (the flop put back), which the bench must catch. R52, `make signoff
SIGNOFF_FLAGS=--record` on commit `8e3f2a7` in the working build, gave SIGNOFF PASS for both
(31 passed each, the record rows written) and passed every check of `make signoff-14` and `make
signoff-21`, each failing case failing. R53, `make clean; make signoff` on a clean checkout of
commit `311bb2f`, rebuilt both layouts byte for byte as in R51 and gave SIGNOFF PASS for both
again (32 passed each, `record` within its 2% of R52), with every check of `make signoff-14` and
`make signoff-21` passing; the release runs are recorded in `runs/r17_seed_fix.rst`. The
finished DEF and netlist of each carry these checksums, which `make release-checksums` checks:

| File | SHA-256 |
|---|---|
| `build/eco4/flow/6_finish.def` (1.4) | `e2ece617be68bca3d5de4ee5284dd6e316699c99a4267ef9dd78bed479484c15` |
| `build/eco4/flow/6_final.v` (1.4) | `9f0c16f97e97968b5c2fd60e32d257990bdf31fc14418d8706967476d87199e4` |
| `build/fast_eco1/flow/6_finish.def` (2.1) | `bde8d066443bec095be85940bcbd27d2daa6cb0fce6324e01bd701a726f58b6e` |
| `build/fast_eco1/flow/6_final.v` (2.1) | `a70d1c94b69f7142f4f6cf6750056fcc9dce1f4554bd478daf8a445056ed1159` |

| Change | Release 1.4 (from 1.3) | Release 2.1 (from 2.0) |
|---|---|---|
| gate input moved, new net | `_56351_/A2` to `_05641_` | `_61260_/A2` to `_13679_` |
| cells added, removed, moved, resized; spares used | none (frozen check); none | none (frozen check); none |
| nets rerouted | 2 | 2 |
| base layers of the GDS | no difference from 1.3 (`make eco4-masks`) | no difference from 2.0 (`make fast-eco1-masks`) |
| setup slack, func, ss | +1.185 ns, as 1.3 | +0.896 ns, as 2.0 |
| hold slack, func, ff and ss | +0.096 ns, +0.375 ns | +0.095 ns, +0.416 ns, as 2.0 |
| setup, shift, ss | +8.138 ns, as 1.3 | +5.822 ns, as 2.0 |
| core_clk mean arrival, ss / ff (sign-off); skew; clock-pin slew at tt | 4.231 / 1.587 ns; 0.328 ns; 117 ps | 4.315 / 1.631 ns; 0.344 ns; 147 ps |
| power, static IR drop | 147.5 mW, 0.64% (estimates), as 1.3 | 176.3 mW, 0.76% (estimates), as 2.0 |
| scan chains | those of 1.3, every chain shifts | those of 2.0, every chain shifts |
| faults caught by the bench | 6 of 6 | 12 of 12 |
| equivalence of the layout netlist to the fixed RTL | proven (`make eco4-equivalence`) | proven (`make fast-eco1-equivalence`) |
| read-back of the package | 5 passed | 5 passed |

## Release 3.0

Release 3.0 is the release 1.4 function at 81.92 MHz in the 2,828.00 x 1,414.00 um slot of a
second chip, 24.9% smaller than the 1.x slot, with the fabric interface (AHB-Lite, terrain stream,
`fabric_clk`, `fabric_rst_n`, chains 8 and 9) on the north edge and the RF side (ramp descriptor,
echo stream, `core_clk`, `core_rst_n`, `scan_en`, `test_mode`, chains 0 to 7) on the east edge.
The software sees the same block: function, register map, ID 0x4543_4833 and port budgets equal
release 1.4's. The layout was made from a copy of the 1.3 sources, synthesized again at 12.207 ns,
by the 1.x stage scripts with `GRADE=compact` (R48), and takes the seed reload fix in metal as
1.4 does (`make compact-fix`, R51). Its bench and sign-off read the fixed sources
(`build/compact/src`; `eco/release_3_0/` holds no patch).

![Release 3.0 layout](runs/compact_layout.png)

The finished 3.0 layout with its spare cells and the fix, north up (`make compact-picture`, from
R51's final DEF; the layout of R48 with two nets routed again). The
ten macros keep five columns of two. The logic fills the channel and the outer strips; the
120 um fabric zone between the terrain and histogram columns, below the north pins, carries the
AHB-Lite and terrain traffic down to the channel, and the east pins enter level with the channel.
The plan is in `doc/plan.rst`, section "Release 3.0 compact outline", with the zone table of
review finding L1; the review rows L1 to L5 are in `doc/design_review.rst`, the chip's notes in
`doc/integration.rst`, section "Release 3.0", the trials R40 to R48 in
`runs/r16_compact_slot.rst`, and the worst paths in `runs/worst_paths_3_0.rst`.

The configuration `signoff/echo_synthesizer_compact.toml` holds the spare-cell layout of R48 frozen
for the fix (base layers, placement, clock tree, pins, met5 and via4) with goals of no cell
changed and two nets rerouted, and runs the eleven fault patches of releases 1.1 and 1.3 and the
fix's fault against the 3.0 sources. R49 gave SIGNOFF PASS (31 passed) on R48 before the fix.
R52, `make signoff SIGNOFF_FLAGS=--record` on commit `8e3f2a7` in the working build, gave SIGNOFF
PASS on the fixed layout (31 passed, the record row written again), and the project's own 3.0
checks (`make signoff-3x-checks`) all passed on it, each failing case failing as it must. From a
clean checkout, `make signoff` of `311bb2f` (R53) stopped before the 3.0 layout for want of a
make rule, which commit `e32f8b6` adds; `make signoff-3x` on that commit in the same build folder
(R54) then built the 3.0 layout from its synthesis, the spare-cell layout with the checksums of
`eco/release_3_0_spares.sha256` and the fixed layout byte for byte as in R51, and gave SIGNOFF
PASS (32 passed, `record` within its 2% of R52) with every 3.0 check passing. The figures below
are those of R48 and R52, which agree to 2 ps. Release 3.0 is not yet declared:
the clean-checkout runs of `make signoff`, `make signoff-releases` and `--release` are still to be
made on a release commit.

| Figure | Limit | Release 1.3 (R28, R30) | Release 3.0 (R48, R52) |
|---|---|---|---|
| die | 2,828.00 x 1,414.00 um (3.0); 5,326,000 to 5,327,000 um2 (1.x) | 3,988.66 x 1,335.52 um | 2,828.00 x 1,414.00 um, 3,998,792 um2 |
| standard-cell area at the floorplan | 1.3 + 3% (3.0 guard) | 416,157.9 um2 | 416,157.9 um2 |
| utilization, floorplan / routed | | 45.0% / 46.37% | 59.97% / 61.76%, 62.38% with the spares |
| global-route usage, met1 / met2 / met3 / met4 | overflow 0 | overflow 0 | 25.5 / 37.3 / 41.3 / 17.6%, overflow 0 |
| setup, func, ss_100C_1v60 | 0 ns, 5% OCV, 0.37 ns uncertainty | +1.185 ns | +1.089 ns, a geometry lane's square root into its valid pipe (`runs/worst_paths_3_0.rst`) |
| setup, fabric_clk, ss | 0 ns | +2.533 ns | +2.899 ns (`haddr` into the slave's state) |
| hold, func, ff_n40C_1v95 | 0 ns, 0.05 ns uncertainty | +0.097 ns | +0.084 ns (`scan_in[1]` into the butterfly) |
| mean register arrival, core_clk / fabric_clk, ss and ff | reported for the chip | 4.227 / 1.586 ns (core_clk) | 4.058 / 1.480 ns and 1.600 / 0.604 ns (flow's report); 4.140 / 1.550 ns and 1.635 / 0.629 ns (sign-off) |
| clock skew, clock-pin slew at tt | 150 ps slew | 0.328 ns, 117 ps | 0.217 ns (core_clk registers, ss), 129 ps |
| synthesized cells | about 36,000 (limit 72,000) | 34,507 | 34,399 |
| power at tt_025C_1v80 | | 147.5 mW (estimate) | 150.0 mW (estimate) |
| static IR drop | 3% per rail, each SRAM at 8 mW | 0.64% vccd1, 0.58% vssd1 | 0.44% vccd1, 0.43% vssd1 (estimate) |
| sustained ramp | 4,096 cycles | 3,795 cycles | 3,795 cycles |
| scan | ten chains of at most 1,250 flops | 816 to 826, 340 and 342 | 818 to 825, 340 and 342; every chain shifts |
| spare cells | | 2,881 (1.2), 27 used | 4,636 in 607 clusters, 44 flops on free-running leaves |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | pass; one survivor | pass; the same survivor (`STALL_COUNT` saturation) |
| faults of 1.1 and 1.3 | each fails the bench | 11 of 11 | 11 of 11 |
| DRC, LVS, antenna, router | no marker | clean | clean |

The project's 3.0 checks on the fixed layout in R52, as on R48 before the fix: floorplan check 67
of 67 (and it fails with `hsel` on the south edge); the fix's start check against
`eco/release_3_0_spares.sha256` (and it fails on a start with one line added), its connection
table made again and equal, its netlist proven equal to the fixed RTL, and its base layers equal
to those of R48; scan shift 10 of 10 chains; four-state reset on the 3.0 sources and the final netlist,
reading all 44 spare flops; reach and drive of the spares (REACH PASS, DRIVE PASS; each fails
without cluster 111 or 007); the reset order at the `data_open` gate (reset ahead by 0.655 ns;
fails with a 10 ns late reset wire), which gives the `transfer_cut` window of 13.73 ns and the
settle bound of a cut write of 51.62 ns; read-back of the 3.0 package, 5 of 5.

## Status

Releases 1.0 to 1.3 are signed off at their targets; release 1.3 closed its clean-checkout
release run on commit `1cb39d8` (see Release 1.3). Release 2.0 is signed off too: the release run R39 on
commit `bbfa019` gave SIGNOFF PASS for all five configurations and for `--release` of the 2.0
configuration (see Release 2.0). The figures of release 1.0 come from R11
(commit `21e4216`) and are equal in R12 (commit `55402ad`) and R19; those of release 1.1 come
from R17 (commit `7efee25`) and are equal in R19, the release run on commit `b3eb433`; those of
release 1.2 come from R21 (commit `e05e126`) and are equal in R23, the release run on commit
`29ce5ab`, and R24; those of release 1.3 come from R28 (the layout of R27) and are equal in
R29, the release run of commit `4a440d6`, and in R30 (commit `0605fb5`); R30 differs only in hold at ff, +0.096 ns.
Those of release 2.0 come from R37 on the layout of R36 (commit `52e5d25`) and are equal
in R39, the release run on commit `bbfa019`. Releases 1.4 and 2.1, the seed reload fix on the
1.3 and 2.0 layouts, and release 3.0 with the same fix gave SIGNOFF PASS in R52 (commit
`8e3f2a7`, in the working build), with every project check passing, and again from a clean
checkout: 1.4 and 2.1 in R53 (`make clean; make signoff` of `311bb2f`), 3.0 in R54 (`make
signoff-3x` of `e32f8b6` in R53's build folder, since R53 stopped before the 3.0 layout for want
of a make rule). Releases 1.4 and 2.1 have the figures of 1.3 and 2.0 in the table below, within
1 ps of slack and 0.4 ps of hold, with the differences given in section Releases 1.4 and 2.1. Release 3.0 is not yet declared, since its release runs are not yet made. Its figures
come from the sign-off of the R48 layout (commit `8d3b0ab`) and from R52 on the fixed layout,
which agree to 2 ps, and from the project's 3.0 checks on both. The run records are in `runs/`.

| Target | Requirement | Release 1.0 (R11) | Release 1.1 (R17) | Release 1.2 (R21) | Release 1.3 (R28, R30) | Release 2.0 (R37, R39) | Release 3.0 (R48, R52) |
|---|---|---|---|---|---|---|---|
| core_clk, mode func | 12.207 ns at ss_100C_1v60, 5% OCV, 0.37 ns setup uncertainty | setup slack +1.192 ns (worst of all modes and corners), a register-to-register path of the footprint scan into a geometry lane, through no SRAM pin | +1.190 ns, the same path (`runs/worst_paths.rst`) | +1.185 ns, the same path | +1.185 ns, the same path (`runs/worst_paths.rst`) | 10.172 ns: setup +0.896 ns, the playout's skip count into the ramp control's skip total (`runs/worst_paths_2_0.rst`) | setup +1.089 ns, a geometry lane's square root into its valid pipe (`runs/worst_paths_3_0.rst`) |
| fabric_clk, mode func | 16.0 ns, 0.48 ns setup uncertainty | met, within the slack above | met, within the slack above | met | met; the new path from `hready` into `data_open` takes 1.2 ns of the margin (+3.777 to +2.557 ns in the layout stage's timing) | met, +3.431 ns | met, +2.899 ns |
| hold | 0.05 ns uncertainty, slow and fast corners | +0.096 ns at ff_n40C_1v95 (a fabric input), +0.366 ns at ss_100C_1v60 | +0.096 ns at ff, +0.366 ns at ss | +0.097 ns at ff, +0.369 ns at ss | +0.097 ns at ff, +0.372 ns at ss | +0.095 ns at ff (a weight unit into the histogram), +0.416 ns at ss | +0.084 ns at ff (`scan_in[1]` into the butterfly), +0.288 ns at ss |
| scan shift | both clocks at 50 ns | setup +8.147 ns, hold +0.096 ns | setup +8.147 ns, hold +0.096 ns | setup +8.140 ns, hold +0.097 ns | setup +8.138 ns, hold +0.097 ns | setup +5.822 ns (the crossing bound follows the core period), hold +0.095 ns | setup +8.241 ns, hold +0.084 ns |
| port budgets | AHB 8.0/8.0, tile 7.2/7.2, ramp 4.9/4.9, echo 4.3/4.3 ns | met; port registers within 0.132 ns of the mean clock arrival | met; within 0.130 ns | met; within 0.132 ns | met; within 0.132 ns (core_clk) and 0.036 ns (fabric_clk, the new `data_open` flop among the port registers) | met; port registers within 0.218 ns of the mean clock arrival | met; port registers within 0.097 ns (core_clk) and 0.028 ns (fabric_clk) of the mean clock arrival |
| clock trees | | core_clk mean arrival 4.227 ns at ss, 1.586 ns at ff, skew 0.321 ns; fabric_clk 1.138 and 0.446 ns; clock-pin slew 103 ps at tt (limit 150) | mean arrivals unchanged, skew 0.327 ns, clock-pin slew 107 ps at tt | 32 leaves +3 to +30 ps; skew 0.328 ns, clock-pin slew 117 ps at tt | unchanged (frozen check); clock-pin slew 117 ps at tt | core_clk mean arrival 4.311 ns at ss, 1.630 ns at ff (sign-off; 4.255 and 1.578 ns in the flow's report), skew 0.345 ns, clock-pin slew 147 ps at tt; one root buffer | core_clk mean arrival 4.140 ns at ss, 1.550 ns at ff (sign-off; 4.058 and 1.480 ns in the flow's report), fabric_clk 1.635 and 0.629 ns, skew 0.217 ns, clock-pin slew 129 ps at tt |
| sustained ramp | one ramp per 4,096 core cycles | longest descriptor-to-first-sample latency 3,795 cycles (`FIGURE ramp_cycles`) | 3,795 cycles | 3,795 cycles | 3,795 cycles | 3,795 cycles | 3,795 cycles |
| ramp without bank contention | 2,048/L + 3,000 = 4,024 cycles at L = 2 | 3,702 cycles (testbench run `workload`) | 3,702 cycles | 3,702 cycles | 3,699 to 3,779 cycles per ramp in run `workload` | met in run `workload`, whose bound the bench checks | met in run `workload` |
| fixed latencies | SRAM read captured on the next rising edge; read address to write at most 4 cycles, same-bin updates without a stall | held by RTL assertions in all nine testbench runs; address to write is 3 cycles | held in all ten runs | held in all ten runs | held in all eleven runs | held in all eleven runs at 10.172 ns | held in all eleven runs |
| static IR drop | at most 3% per rail, each SRAM at 8 mW | 0.64% on vccd1 (11.5 mV), 0.58% on vssd1, fed at the 64 and 66 met5 strap ends (estimate: the SRAMs have no characterized power) | 0.64% on vccd1 (11.5 mV) (estimate) | 0.64% on vccd1 (estimate) | 0.64% on vccd1, 0.58% on vssd1 (estimate) | 0.76% on vccd1, 0.69% on vssd1 (estimate, each SRAM at 9.6 mW) | 0.44% on vccd1, 0.43% on vssd1 (estimate) |
| outline | die_area_um2 between 5,326,000 and 5,327,000 | die 3,988.66 x 1,335.52 um, 5,326,935 um2; 45.0% utilization at the floorplan, 46.10% routed | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check against release 1.3) | die 2,828.00 x 1,414.00 um (width and height goals), 3,998,792 um2; 59.97% utilization at the floorplan, 61.76% routed, 62.38% with the spares |
| layers | signals met1 to met4, grid met4 and met5 | met | met | met | met; the fix keeps to met1 to met4, met5 and via4 unchanged | met | met; north pins on met2, east pins on met3 |
| size | about 36,000 cells (limit 72,000) | 34,249 logic cells in the synthesized netlist, 41,066 placed with taps and buffers | 34,307 in the synthesis of the patched RTL, 41,072 placed | the same synthesis; 2,881 spare cells added | 34,507 in the synthesis of the 1.3 RTL (R28); no cell added, 27 spares used | 36,979 in the synthesized netlist, 47,659 placed with taps, buffers and spares | 34,399 in the synthesized netlist; 4,636 spare cells added |
| DRC, LVS, antenna | no marker | 0 DRC markers, LVS clean, 0 antenna violations, 0 router violations | the same | the same | the same; base layers of the GDS equal to 1.2 | the same (R37) | the same |
| scan | ten chains of at most 1,250 flip-flops, one clock each | chains of 816 to 825 (core_clk) and 338 to 341 (fabric_clk) flip-flops; every chain shifts in the scan simulation | chain 3 at 826; every chain shifts | chains as in 1.1; the 32 spare flops on no chain, scan inputs and reset tied low | chains 8 and 9 at 340 and 342 with the three used flops; 29 free spare flops on no chain | chains of 817 to 825 and 340 and 342 flip-flops; every chain shifts; 30 spare flops on no chain | chains of 818 to 825 and 340 and 342 flip-flops; every chain shifts; 44 spare flops on no chain |
| coverage | 90% of lines and branches | lines 99.4%, branches 98.4% | lines 99.4%, branches 98.4% (patched RTL) | as in 1.1 | lines 99.4%, branches 98.4% (1.3 RTL) | lines 99.4%, branches 98.4% | passes, as for the 1.3 RTL |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 19 of 20 in control logic | 30 of 30, 19 of 20; six faults of the new logic caught | 30 of 30, 19 of 20 | 30 of 30, 19 of 20; five faults of the fix caught | 30 of 30, 19 of 20; eleven faults of 1.1 and 1.3 caught | passes, with the survivor of 1.x; eleven faults of 1.1 and 1.3 caught |
| power | | 147.3 mW at tt_025C_1v80 on the sustained workload (estimate, 111.6 mW of it the SRAMs, 11.7 mW the clock trees) | 147.3 mW (estimate) | 147.50 mW (estimate) | 147.5 mW (estimate) | 176.3 mW (estimate, 133.9 mW of it the SRAMs, 13.2 mW the clock trees) | 150.0 mW (estimate) |
| hand-off views | LEF, models and netlist link; models within 20 ps of flat timing | read-back 5 passed, 0 failed | read-back 5 passed, 0 failed | read-back 5 passed, 0 failed (R24) | read-back 5 passed, 0 failed; 14 files with the spare-cell list | read-back 5 passed, 0 failed; 14 files with the spare-cell list | read-back 5 passed, 0 failed; 14 files with the spare-cell list |

Notes and open points:

- Timing through the SRAMs rests on their typical-only view with a 10% derate, so slack on
  paths that touch them is an estimate. The worst setup path touches no SRAM pin: core_clk is
  limited by its own register-to-register group (+1.192 ns in 1.0, +1.190 ns in 1.1), then by
  reset recovery (+2.514 and +2.513 ns), as `runs/worst_paths.rst` lists for every mode and
  corner of release 1.3 (+1.185 ns for its core_clk group, run R28).
- The timing models' clock-to-output arcs carry no on-chip variation derate (see Hand-off),
  so the chip must derate the block instance.
- The design is one flat level, so flat timing across a hierarchy does not apply: the sign-off
  times the whole block at once and there are no partition views whose budgets could differ.
- One mutant survives the testbench: the saturation of `STALL_COUNT` at 65,535. One scan
  stalls for at most about 1,024 cycles, so no input reaches it.
- The sign-off's DRC does not check metal density, and the block carries no fill, so density
  is checked on the chip. DRC and LVS take the SRAM macros as black boxes.
- The crossing entry for the raw resets in mode `shift` is listed with its reason and is not
  verified by the sign-off command.
- The clock trees are the tree builder's, with a leaf buffer at each SRAM clock pin. A trunk
  along the channel was scripted and judged against them, and lost on insertion delay and
  skew (`runs/r07_clock_trees.rst`).
- Release 1.1: the testbench sees only the ports, so it cannot place a table write on the exact
  core cycle in which `busy` rises or falls. Writes clearly inside and outside a ramp are
  checked; those within a few cycles of either edge are run and printed, and either outcome is
  accepted there. The RTL samples `busy` in the cycle in which the write is presented.
- Release 1.2: the spare flops stand only near leaves that clock flops alone, so their reach is
  950 um. Buffers in the outer strips and at the east edge lie up to 846 um from any such
  leaf. The a22oi_1 output reaches the slew limit with 105 um of wire on a typical load; a fix
  with a farther load takes the cluster's buf_4 (`doc/plan.rst`, "Reach").
- Release 1.2: the reach is derived from a drive-1 NOR2 at its median load, but o21ai_0 and
  a221oi_1 drive less, and 35% of the driven nets cannot take 120 um of new wire within the
  slew limit. A fix must check each tapped net's slew; a per-net check is open (review finding
  F2). Of the 32 spare flops, 20 are behind clock gates; a fix that needs the free-running
  clock moves the clock pin in metal and is timed again (finding F3). The first sketch of the
  E3 fix was wrong and has been redone in the plan (finding F1).
- Release 1.2: 2,881 spare cells are 8.4% of the synthesized cells, above the 1% to 3% first
  estimated, because the 120 um reach that a drive-1 NOR2 allows needs a grid of 95 um.
- Release 1.1: `STATUS.busy` covers a ramp from acceptance to the end of its playout, so with
  descriptors at the full rate every table write sets `table_write_busy`. A load that must be
  clean is made with the descriptor stream held (`doc/interface.rst`, "Table write flag";
  review finding E1).
- Releases 1.0 to 1.2: a fabric reset during a core-side AHB write ends the transfer with
  OKAY for a master that is not reset with the slave, and the write may be lost or still be
  performed (review finding E3). Release 1.3 closes E3: `FABRIC_STATUS[2]` flags every such
  ending, the bench case `transfer_cut` checks it on the RTL and on the 1.3 netlist, and five
  faults of the fix fail it (R28, R30).
- Release 1.3: the core reset closes the data-phase tracker so that power-up leaves it at 0
  (found by the four-state reset check in R29). A transfer whose data phase spans the end of a
  core reset and is then cut by a fabric reset is not flagged, as the specification states.
- Release 1.3: the data phase is held open through the reset so that the flag cannot miss a
  cut whose `hready` rise falls between the sampling windows of two flops (review finding H1).
  That order rests on the path structure; no timed simulation of a reset near an edge was run,
  and the zero-delay bench sees the reverted tracker only through its ERROR-only cases. A
  transfer taken in the reset that gets ERROR also sets the bit when the reset holds one more
  edge, as the specification states.
- Release 1.3: with the timer's preset and clear arcs on (a probe outside sign-off),
  `fabric_rst_n` reaches `hresp` in 5.72 ns at ss, so a master and the flag may take a cut one
  edge apart for a fall within 13.7 ns of an edge; the specification states this window.
- Release 1.3: the fix used spares of clusters 002 to 014 at the west end, so the free spares
  no longer reach every logic cell within R there (up to 197 um for nand3_1 in R30, reported by
  `make eco3-reach`). A later fix near the slave takes spares from farther clusters, with
  buffers.
- Release 2.0: the domain reset synchronizers stand at the centre of their loads, so the raw
  reset ports cross the core as data under the reset bound (path-delay group +3.657 ns at ss).
  The shift mode keeps the functional crossing bound of 9.802 ns, which repeats the func check
  on paths whose capture is held by `scan_en`.
- Release 2.0: the root delay is chosen by a model of the tree stage (one `clkbuf_8` in R35)
  whose parts did not hold on their own; the finished clock report is the check (`make
  fast-arrival`). The flow's clock report and the sign-off read the mean arrival 0.056 ns
  (ss) and 0.052 ns (ff) apart, and both are within 0.15 ns of the chip's figures.
- Release 2.0: 21 nets are not tapped by the spare cells (their drivers, mostly `o21ai_0` in
  the transform, cannot take a buffer input within their wire budget, or no free site lies
  within it); a fix that needs one rebuilds its driver from spare gates. The spare flops all sit
  on free-running leaves, so their reach is 1,050 um, against 950 um in release 1.2.
- Release 2.0: the clock-pin slew at tt is 147 ps, 3 ps under its limit of 150 ps, with the
  busier tree of the shorter period.
- Release 2.0: timing through the SRAMs rests on their typical view with a 10% derate at every
  corner, as for 1.x; the worst setup path at ss touches no SRAM pin.
- `make signoff` over the five configurations took 4 h 49 min in R39, against an aim of about
  three hours. The 1.x line's four sign-offs run in a row and took 163 min alone on `1cb39d8`;
  in R39 they shared the 15 cores with the 2.0 line, the `--release` run and two CI runs. The
  time alone on the machine was not measured. `make signoff` now rebuilds and checksums the
  earlier releases and signs off releases 1.4, 2.1 and 3.0 side by side, and `make
  signoff-releases` signs off the five earlier configurations. In R52, with the earlier
  releases already built and the three sign-offs side by side at five cores each, `make
  signoff` took 1 h 25 min alone on the machine, and the memory in use peaked at 46.9 GB of
  48 GB while the three compiled their fault benches at once. The target now runs at most two
  sign-offs at a time, at six cores each. From a clean checkout of `311bb2f` (R53) it rebuilt
  every layout and signed off 1.4 and 2.1 in 1 h 07 min with a peak of 39.9 GB, but stopped
  before 3.0 for want of a make rule; `make signoff-3x` then took 51 min at twelve cores, with a
  peak of 30.9 GB (R54). One whole `make signoff` of one commit from a clean checkout has not
  been run since, so its time is not measured, and neither is that of `make signoff-releases`.
- Releases 1.4, 2.1 and 3.0 keep ID 0x4543_4833, so software cannot tell whether a part loads a
  seed written at the start of a pass (review row N2). A seed written while `STATUS.busy` reads
  0 is loaded on every part.
- The bench case `seed_reload` finds the edge that starts a pass by bisecting the write's lead
  from the ports; that its identified write lands on that edge rests on the bridge being a
  fixed pipeline in the simulation, which a monitor of internal signals confirmed in a copy of
  the bench that the project does not keep.
- Release 3.0: R48's own DEF checksums were not recorded, so the spare-cell layout that the fix
  starts from (`eco/release_3_0_spares.sha256`) is known to be R48's by its figures alone
  (timing, cells, clusters and utilization equal).
- Release 3.0: the clean-checkout runs of `make signoff`, `make signoff-releases` and
  `signoff run signoff/echo_synthesizer_compact.toml --release` are not yet made, so the release
  is not declared. R49, a whole sign-off of the R48 layout, gave SIGNOFF PASS.
- Release 3.0 misses the plan's bound on the lanes' cell density in its finished layout: by the
  review's measure the lanes hold 0.261 at placement but 0.274 routed with the spare cells (R48),
  against 0.262 for the finished 1.3 lanes zone; the spare cells in the lanes' sections add 0.011.
  Global route keeps overflow 0 with the adjustments of R47, and detailed routing is clean, but
  the margin that L1 asked for is smaller than planned (`doc/plan.rst`, "Lanes").
- Release 3.0: the reach-bad and drive-bad clusters (111 and 007) belong to the R48 layout; a
  new layout may need others, and the failing case then says so.
- Release 3.0: 21 nets are not tapped by the spare cells (R48), for the reasons given for 2.0
  (no wire budget for a buffer input, or no free site within it).
- Release 3.0: review rows L6 to L8 are open. The zone table's capacity leaves out the power
  grid, so its margins between the north macros are overstated (the route stage's global route,
  which counts the grid, kept overflow 0); the double-mix spare zone misses part of the AHB-Lite
  slave; the reset-order check prints the 3.0 settle bound (51.62 ns) without failing above the
  52 ns that the interface specification states.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks and its mutants, the flow through
placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence proof of the placed netlist against
the RTL, the early sign-off on the placed DEF, the floorplan and scan check, the scan shift
simulation and the check that nothing refers to the withdrawn 512x32 macro. For release 1.1 it
then applies the change's patches to a copy and runs the change's lock, design, bench and
coverage checks and its mutants on it, for release 1.2 the lock and design checks of its
configuration, for release 1.3 the lock, design and bench checks on the 1.3 copy, and for
release 2.0 the lock, design and bench checks of its configuration, after the 2.0 synthesis and
power grid that the configuration reads, and the same checks for releases 1.4 and 2.1 on the
fixed copies. The 1.3 and 2.0 coverage, mutants, faults and layout
checks run in `make signoff`. The steps that make the placement, the power feeds and the source
copies run first, one at a time, and the rest then run in four lanes side by side with four
sign-off cores each. Run one after the other, the fifteen steps took 1,735 s in CI on commit
`b922650`, over the 20-minute aim. In four lanes, a clean clone of commit `9019498` with an
empty HOME passed all 16 steps in 723 s on an otherwise idle machine; the longest lane, the 1.1
change's tests and mutants, took 653 s. Beside two sign-offs of the release run R39 the same
steps took 1,026 s. With release 3.0 a fifth lane runs its placement, its lock, design and bench
checks, `--early` on its placed DEF and the floorplan check with its failing case
(`make compact-check-floorplan-bad`, `hsel` moved to the south edge), and each lane has three
sign-off cores. A clean clone of commit `8d3b0ab` with an empty HOME passed all 21 steps in
838 s beside a 3.0 sign-off (the 3.0 lane took 474 s), and one of commit `294f40a` in 879 s
beside another. With the bench checks of releases 1.4 and 2.1 in the lanes, a clean clone of
commit `311bb2f` with an empty HOME passed all 23 steps in 592 s alone on the machine; the
longest lane, the 1.1 change's tests and mutants, took 553 s.

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and cells by unit in `build/synth/` |
| `make place`, `make finish` | layout stages in `build/flow/`, up to the GDS `6_final.gds` |
| `make views` | hand-off views in `build/views/`: LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC |
| `make handoff` | the hand-off package in `build/handoff/` (section Hand-off) |
| `make read-back`, `make read-back-bad` | the read-back of the package, and its run on spoiled copies |
| `make eco` | the scripted ECO stage on the finished layout |
| `make bench` | the nine testbench runs in the four-state simulator |
| `make signoff` | rebuilds releases 1.0 to 2.0 from the 1.0 sources and the 2.0 synthesis and holds each finished DEF and netlist to its release checksums (`eco/start.sha256`, `eco/release_1_1.sha256` to `eco/release_1_3.sha256`, `eco/release_2_0_finish.sha256` and `eco/release_2_0.sha256` for the 2.0 finish and spare-cell layouts); beside that, the seed reload fix on the 1.3, 2.0 and 3.0 layouts and the sign-offs of releases 1.4 (`make signoff-14`), 2.1 (`make signoff-21`) and 3.0 (`make signoff-3x`), each with its own checks |
| `make signoff-14`, `make signoff-21` | for release 1.4 and for 2.1: the start check on a start that differs, which must fail, the connection table made again, the whole sign-off, the equivalence proof of the fixed netlist, the base layers against the start, scan shift, the four-state reset check on the fixed sources and the final netlist, and the package with its read-back |
| `make signoff-releases` | the sign-offs of releases 1.0 to 2.0 as the 2.0 release run made them: for 1.0, then 1.1, 1.2 and 1.3, the whole sign-off with the scan shift, four-state reset and read-back checks, the start checks on spoiled starts, for 1.2 the reach check and its failing case, the reset check's failing cases, and for 1.3 the connection table, the equivalence proof, the base-layer comparison and its failing case and the reach of the free spares; beside them, release 2.0 with the start check and its failing case, the whole sign-off, scan shift, four-state reset on RTL and netlist, reach and drive of the spares, arrival, area and reset order, each with its failing case, and the package with its read-back; `SIGNOFF_FLAGS=--record` rewrites `runs/signoff.csv` |
| `make signoff-3x-checks` | the project's own 3.0 checks on the final layout: floorplan check and its failing case, the fix's start check and its failing case, connection table, equivalence proof and base layers, scan shift, four-state reset on the 3.0 sources and the final netlist (reading every spare flop), reach and drive of the spares and both without a cluster, clock arrival report, reset order at the `data_open` gate with the `transfer_cut` window and the settle bound of a cut write, and its failing case, the package and its read-back |
| `make compact-src`, `make compact-synth`, `make compact-bench` | the 3.0 copy of the 1.3 sources in `build/compact/src/`, its synthesis at 12.207 ns in `build/compact/synth/`, and the eleven bench runs |
| `make compact-finish`, `make compact-spares`, `make compact-fix` | the 3.0 layout in `build/compact/flow/`, its spare cells in `build/compact/spares/`, and the seed reload fix in `build/compact/fix/`, the final layout |
| `make eco4-src`, `make eco4-bench`, `make fast-eco1-src`, `make fast-eco1-bench` | the fixed copy of the 1.3 sources in `build/eco4/src/` with its twelve bench runs, and its 2.1 copy in `build/fast_eco1/src/` with the runs at 10.172 ns |
| `make eco4`, `make fast-eco1` | the seed reload fix on the 1.3 layout in `build/eco4/flow/` and on the 2.0 layout with its spares in `build/fast_eco1/flow/` |
| `make eco4-connections`, `make fast-eco1-connections`, `make compact-fix-connections` | each connection table made again from its start and compared with the committed one |
| `make eco4-equivalence`, `make eco4-masks`, `make eco4-start-bad` (and the same for `fast-eco1` and `compact-fix`) | the proof of the fixed netlist against the fixed RTL, the base layers of the fixed GDS against the start, and the start check on a start that differs, which must fail |
| `make eco4-handoff`, `make fast-eco1-handoff` | the 1.4 and 2.1 packages in `build/eco4/handoff/` and `build/fast_eco1/handoff/`; `-read-back` reads each back |
| `make compact-check-floorplan`, `make compact-check-floorplan-bad` | the slot's die, pin edges, layers and outline on the placed 3.0 layout, and a copy with `hsel` moved to the south edge, which must fail |
| `make compact-handoff`, `make compact-read-back` | the 3.0 package in `build/compact/handoff/` and its read-back |
| `make fast-src`, `make fast-synth`, `make fast-bench` | the 2.0 copy of the sources in `build/fast/src/`, its synthesis in `build/fast/synth/`, and the eleven bench runs at 10.172 ns |
| `make fast-finish`, `make fast-spares` | the 2.0 layout in `build/fast/flow/`, and its spare cells in `build/fast/spares/`, the final layout |
| `make fast-start`, `make fast-start-bad` | the 1.3 layout against its release checksums, and a start changed by one line, which must fail |
| `make fast-spares-reach`, `make fast-spares-reach-bad` | reach of the spares and drive budget of every tapped net, and both without a cluster, which must fail |
| `make fast-arrival`, `make fast-area`, `make fast-reset-order` | the clock arrival, area and reset-order reports of the 2.0 layout; each has a `-bad` target that must see it fail |
| `make fast-reset-x`, `make fast-reset-x-final` | the four-state reset check at 10.172 ns on the 2.0 sources and on the final netlist |
| `make fast-handoff`, `make fast-read-back` | the 2.0 package in `build/fast/handoff/` and its read-back |
| `make fast-picture`, `make fast-worst-paths RUN=name` | `runs/fast_layout.png`, and `runs/worst_paths_2_0.rst` from the 2.0 sign-off run |
| `make eco1-src`, `make eco1-bench` | the patched copy of the sources in `build/eco1/src/`, and the ten runs of the change's bench on it |
| `make eco1` | the change's layout stages on the 1.0 finished database, in `build/eco1/flow/` |
| `make eco1-equivalence` | the proof of the changed netlist against the patched RTL |
| `make eco1-handoff`, `make eco1-read-back` | the 1.1 hand-off package in `build/eco1/handoff/` and its read-back |
| `make eco1-start-bad` | the start check on a start whose DEF differs, which must fail |
| `make eco1-pictures` | `runs/eco1_layout.png` and the two pictures of the change's regions |
| `make eco2` | the spare cells on the 1.1 finished database, in `build/eco2/flow/` |
| `make eco2-reach`, `make eco2-reach-bad` | the reach of the spares on the final DEF, and its run without cluster 100, which must fail |
| `make eco2-handoff`, `make eco2-read-back` | the 1.2 hand-off package in `build/eco2/handoff/` with the spare-cell list, and its read-back |
| `make eco2-start-bad`, `make eco2-equivalence` | the start check on a 1.1 start that differs, which must fail; the proof of the 1.2 netlist against the release 1.1 RTL |
| `make eco2-pictures` | `runs/eco2_layout.png` (clusters as filled markers) and `runs/eco2_cluster.png` (cluster 100 with its tie net) |
| `make eco3-src`, `make eco3-bench` | the 1.3 copy of the sources in `build/eco3/src/`, and the eleven runs of its bench |
| `make eco3-connections` | the connection table made again from the 1.2 layout and compared with `eco/release_1_3/connections.tsv` |
| `make eco3`, `make eco3-trial` | the fix on the 1.2 finished database, in `build/eco3/flow/`; the one-gate layout trial in `build/eco3/trial/` |
| `make eco3-equivalence`, `make eco3-masks`, `make eco3-masks-bad` | the proof of the 1.3 netlist against the 1.3 RTL; the base layers of the 1.3 GDS against 1.2, and of 1.2 against 1.1, which must differ |
| `make eco3-start-bad`, `make eco3-reach` | the start check on a 1.2 start that differs, which must fail; the reach of the free spares, reported |
| `make eco3-handoff`, `make eco3-read-back` | the 1.3 hand-off package in `build/eco3/handoff/` and its read-back |
| `make eco3-pictures` | `runs/eco3_fix.png`, the used spares and the rerouted nets |
| `make reset-x-bad` | the four-state reset check on a spoiled 1.2 netlist and a spoiled RTL, which must fail |
| `make picture` | `runs/layout.png` from the final DEF |
| `make worst-paths RUN=name` | `runs/worst_paths.rst` from the last sign-off run (`WORST_PATHS_FROM=build/signoff/echo_synthesizer_eco1`, `_eco2` or `_eco3` for releases 1.1 to 1.3) |

make redoes a stage when the content of its inputs changes. `build/` may be a link to a folder
outside the checkout.

The flow needs the machine's `signoff` command (the project's sign-off), OpenROAD and KLayout
for pictures and the GDS merge, Verilator, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. The sky130 kit is read from `$PDK_ROOT`; the
kit set-up script `scripts/setup_kit.sh` builds the run-time views under `build/kit/` and
leaves out the withdrawn 512x32 macro.

## Hand-off

`make handoff` builds whatever the layout still needs and collects the block's deliverables in
`build/handoff/`. `scripts/handoff.sh` copies them, and `scripts/scan_chains.py` writes the scan
chain file from the stitching report.

| File | Contents |
|---|---|
| `echo_synthesizer.gds` | final layout, copied from `build/flow/6_final.gds` |
| `echo_synthesizer.lef` | abstract |
| `echo_synthesizer.v` | final netlist, without taps and fill |
| `echo_synthesizer_ss_100C_1v60.lib`, `echo_synthesizer_ff_n40C_1v95.lib` | timing models, each written in a session with that corner alone |
| `echo_synthesizer_max.spef`, `echo_synthesizer_min.spef` | parasitics at the maximum and minimum RC rules |
| `echo_synthesizer_func.sdc`, `echo_synthesizer_shift.sdc` | the constraints of each mode as the timer wrote them on the final layout |
| `echo_synthesizer_scan_chains.json` | ports, clock, length and flop order of each chain, with the values of `scan_en` and `test_mode` in shift |
| `setup_kit.sh`, `check_no_512.sh` | kit set-up script and the check that it calls |
| `pin_order.cfg` | pin order |
| `manifest.txt` | SHA-256 of every file, the commit, and the log that wrote each file |

`make read-back` loads each view of the folder in the program the chip reads it with, each in a
fresh session (`scripts/read_back.sh`), and `make signoff` runs it after its other checks.
`make read-back-bad` runs it on spoiled copies and passes only when each copy fails at its
fault. The results are in `runs/r09_handoff.rst`; R11 passed all five parts.

Two points matter when the chip times the block by its model:

- The models' clock-to-output arcs carry no on-chip variation derate, while their setup and
  hold arcs include the block's own. The chip's 5% derate must therefore apply to the block
  instance.
- The port budgets count from the mean clock arrival. Flat timing launches and captures the
  ports at the reference register's late (setup) or early (hold) arrival, so at ss_100C_1v60
  the model's slack is 0.21 ns larger on core_clk inputs and 0.21 ns smaller on core_clk
  outputs than the flat figure, and 0.06 ns on fabric_clk (R11).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench and the SRAM simulation model |
| `tests/` | four-state reset check, scan shift simulation, and the fault patches of the later releases |
| `eco/` | the changes of the later releases: patches, design descriptions, connection tables and the checksums of each start |
| `constraints/` | timing constraints for modes `func` and `shift` |
| `flow/` | layout scripts, one per stage, and their settings |
| `mk/` | make includes of the release 3.0 steps and of the seed reload fix |
| `pins/` | pin order |
| `scripts/` | kit set-up and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | plan (the specification), interface specification, design review, integration notes |
| `runs/` | run table, run records, sign-off figures and the layout picture |
