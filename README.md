# Echo synthesizer

The echo synthesizer is the terrain-profile echo generator of a radio-altimeter test set. For
every FMCW ramp it takes a 64-bit descriptor, scans a 64 x 32 terrain tile, accumulates each
cell's backscatter into a 512-bin slant-range histogram, turns the histogram into a speckled
beat-frequency spectrum, runs a 512-point inverse FFT and plays out 512 complex samples at
10.24 MSa/s. It is one flat sky130hd block at 81.92 MHz with ten 256x32 SRAM macros, an
AHB-Lite slave and a terrain tile stream on a 62.5 MHz fabric clock.

![Routed layout](runs/layout.png)

The routed layout, 3,989 x 1,336 um, west edge on the left. Terrain banks T0 to T3 stand in the
first two columns, the histogram banks in the middle and the transform buffers F0 to F3 in the
last two; the geometry lanes fill the space between columns 2 and 3. The picture is drawn by
`scripts/layout_picture.tcl` from the final DEF of run R11.

## Release 1.0

Release 1.0 is commit `55402ad`. A clean checkout of it passed `make clean; make signoff`
and then `signoff run signoff/echo_synthesizer.toml --release` on the same layout, both with
SIGNOFF PASS and nothing open, and the project's scan shift, four-state reset and read-back
checks passed (run R12, `runs/r10_release.rst`). The RTL and the outline are frozen
(`doc/plan.rst`, section Status). `make handoff` builds the hand-off package in
`build/handoff/` (section Hand-off), and `doc/integration.rst` gives what the chip must provide
and balance against. What the sign-off leaves as estimates or to the chip is listed under the
status table.

## Status

The design is signed off at its targets. Every figure below comes from R11 (commit `21e4216`)
and is equal in R12 (commit `55402ad`) unless the row names another run; the run records are
in `runs/`.

| Target | Requirement | Measured |
|---|---|---|
| core_clk, mode func | 12.207 ns at ss_100C_1v60, 5% OCV, 0.37 ns setup uncertainty | setup slack +1.192 ns (worst of all modes and corners), a register-to-register path of the footprint scan into a geometry lane, through no SRAM pin (`runs/worst_paths.rst`) |
| fabric_clk, mode func | 16.0 ns, 0.48 ns setup uncertainty | met, within the slack above |
| hold | 0.05 ns uncertainty, slow and fast corners | +0.096 ns at ff_n40C_1v95 (a fabric input), +0.366 ns at ss_100C_1v60 |
| scan shift | both clocks at 50 ns | setup +8.147 ns, hold +0.096 ns |
| port budgets | AHB 8.0/8.0, tile 7.2/7.2, ramp 4.9/4.9, echo 4.3/4.3 ns | met; port registers within 0.132 ns of the mean clock arrival |
| clock trees | | core_clk mean arrival 4.227 ns at ss, 1.586 ns at ff, skew 0.321 ns; fabric_clk 1.138 and 0.446 ns; clock-pin slew 103 ps at tt (limit 150) |
| sustained ramp | one ramp per 4,096 core cycles | longest descriptor-to-first-sample latency 3,795 cycles (`FIGURE ramp_cycles`) |
| ramp without bank contention | 2,048/L + 3,000 = 4,024 cycles at L = 2 | 3,702 cycles (testbench run `workload`) |
| fixed latencies | SRAM read captured on the next rising edge; read address to write at most 4 cycles, same-bin updates without a stall | held by RTL assertions in all nine testbench runs; address to write is 3 cycles |
| static IR drop | at most 3% per rail, each SRAM at 8 mW | 0.64% on vccd1 (11.5 mV), 0.58% on vssd1, fed at the 64 and 66 met5 strap ends (estimate: the SRAMs have no characterized power) |
| outline | die_area_um2 between 5,326,000 and 5,327,000 | die 3,988.66 x 1,335.52 um, 5,326,935 um2; 45.0% utilization at the floorplan, 46.10% routed |
| layers | signals met1 to met4, grid met4 and met5 | met |
| size | about 36,000 cells (limit 72,000) | 34,249 logic cells in the synthesized netlist, 41,066 placed with taps and buffers |
| DRC, LVS, antenna | no marker | 0 DRC markers, LVS clean, 0 antenna violations, 0 router violations |
| scan | ten chains of at most 1,250 flip-flops, one clock each | chains of 816 to 825 (core_clk) and 338 to 341 (fabric_clk) flip-flops; every chain shifts in the scan simulation |
| coverage | 90% of lines and branches | lines 99.4%, branches 98.4% |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 19 of 20 in control logic |
| power | | 147.3 mW at tt_025C_1v80 on the sustained workload (estimate, 111.6 mW of it the SRAMs, 11.7 mW the clock trees) |
| hand-off views | LEF, models and netlist link; models within 20 ps of flat timing | read-back 5 passed, 0 failed |

Notes and open points:

- Timing through the SRAMs rests on their typical-only view with a 10% derate, so slack on
  paths that touch them is an estimate. The worst setup path touches no SRAM pin: core_clk is
  limited by its own register-to-register group (+1.192 ns), then by reset recovery
  (+2.514 ns), as `runs/worst_paths.rst` lists for every mode and corner.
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

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks and its mutants, the flow through
placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence proof of the placed netlist against
the RTL, the early sign-off on the placed DEF, the floorplan and scan check, the scan shift
simulation and the check that nothing refers to the withdrawn 512x32 macro. It takes about
seven minutes.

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
| `make signoff` | the whole sign-off, then the scan shift, four-state reset and read-back checks; `SIGNOFF_FLAGS=--record` rewrites `runs/signoff.csv` |
| `make picture` | `runs/layout.png` from the final DEF |
| `make worst-paths RUN=name` | `runs/worst_paths.rst` from the last sign-off run |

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
| `tests/` | four-state reset check and scan shift simulation |
| `constraints/` | timing constraints for modes `func` and `shift` |
| `flow/` | layout scripts, one per stage, and their settings |
| `pins/` | pin order |
| `scripts/` | kit set-up and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | plan (the specification), interface specification, design review, integration notes |
| `runs/` | run table, run records, sign-off figures and the layout picture |
