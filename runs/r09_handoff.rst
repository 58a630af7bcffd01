R10: hand-off package and its read-back
=======================================

The chip takes the block as one folder, ``build/handoff/``, which ``make handoff`` builds from
a clean checkout. It runs the kit set-up, synthesis, the layout to ``6_finish`` and the views
(one corner a session), then one more session at the slow corner that reads the shift
constraints on the final layout and writes the shift SDC. ``scripts/handoff.sh`` copies the
files, ``scripts/scan_chains.py`` turns the stitching report into the scan chain file, and the
manifest records each file's SHA-256, the commit and the log that wrote it. The run below was
made on commit ``1b94b44`` with the hand-off scripts in the work tree, so the manifest marks it
dirty. From an empty build folder it took about four minutes with four threads. It gave the
same LEF, netlist, models, SPEF, SDC and scan chain file, byte for byte, as the build that the
sign-off below judged. The GDS's hash changed, and its content was not compared.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``echo_synthesizer.gds``
     - 96,380,026
   * - ``echo_synthesizer.lef``
     - 113,671
   * - ``echo_synthesizer.v``
     - 6,647,223
   * - ``echo_synthesizer_ss_100C_1v60.lib``
     - 577,299
   * - ``echo_synthesizer_ff_n40C_1v95.lib``
     - 676,639
   * - ``echo_synthesizer_max.spef``
     - 68,599,774
   * - ``echo_synthesizer_min.spef``
     - 64,673,108
   * - ``echo_synthesizer_func.sdc``
     - 90,379
   * - ``echo_synthesizer_shift.sdc``
     - 90,624
   * - ``echo_synthesizer_scan_chains.json``
     - 414,599
   * - ``setup_kit.sh``, ``check_no_512.sh``
     - 5,494 and 1,095
   * - ``pin_order.cfg``
     - 845
   * - ``manifest.txt``
     - 3,145

The kit set-up script calls ``check_no_512.sh`` from its own folder, so the check travels with
it. The scan chain file lists the ten chains (824, 825, 824, 825, 816, 825, 824, 825, 338 and
341 flip-flops) with their ports, clock and order from ``scan_in``, and states ``scan_en`` = 1
and ``test_mode`` = 1 with both clocks at 50 ns for shift, as read from the shift constraints.
The generator stops on any line of the stitching report that it does not recognize, and on a
chain flip-flop that is not a scan flop of the hand-off netlist.

Read-back
---------

``scripts/read_back.sh`` reads each view in a fresh session of the program the chip uses:

- the manifest's hashes against the folder;
- the hand-off ``setup_kit.sh`` rebuilds the kit, which must equal the flow's file for file,
  and every session below reads that rebuilt kit;
- OpenROAD reads the LEF and links a wrapper of the block against it and the slow model;
- OpenSTA links the netlist and reads each mode's SDC, and links each model in the wrapper;
  the netlist's 247 ports, the LEF's signal pins, both models' pins and the pin order must
  agree in names and directions, and the LEF must carry ``vccd1`` and ``vssd1``;
- flat timing of the netlist with its SPEF and the committed ``func.sdc`` against each model
  in the wrapper, at both corners;
- KLayout opens the GDS: one top cell ``echo_synthesizer``, its labels equal to the LEF pins,
  and no cell named like the withdrawn 512-word macro.

Any read or link that prints a warning fails. In the wrapper every port takes a plain delay:
inputs the mean clock arrival plus the budget, outputs the budget less the mean, since the
timer counts an output's required time back from the reference register's arrival. The means
come from the flat session (``mean_clock_arrival``). The flat session launches and captures
the ports at the reference register's late arrival for setup and its early arrival for hold,
so the model's slack differs from the flat figure by that register's spread around the mean
(column ref). The check holds what is left (column resid) to 20 ps. The table of the run::

   corner       interface        path                check   flat (ns)  model (ns)  diff (ps)  ref (ps)  resid (ps)
   ss_100C_1v60 AHB              input to register   setup       3.325       3.436       +111      +110          +2
   ss_100C_1v60 AHB              input to register   hold        0.369       0.476       +107      +110          -2
   ss_100C_1v60 AHB              register to output  setup       5.043       4.926       -117      -110          -7
   ss_100C_1v60 AHB              register to output  hold        0.981       0.871       -110      -110          +0
   ss_100C_1v60 terrain stream   input to register   setup       4.797       4.905       +109      +110          -1
   ss_100C_1v60 terrain stream   input to register   hold        0.549       0.656       +106      +110          -3
   ss_100C_1v60 terrain stream   register to output  setup       4.601       4.495       -105      -110          +4
   ss_100C_1v60 terrain stream   register to output  hold        1.998       1.893       -106      -110          +4
   ss_100C_1v60 ramp descriptor  input to register   setup       1.858       2.077       +219      +220          -1
   ss_100C_1v60 ramp descriptor  input to register   hold        0.898       1.115       +217      +220          -3
   ss_100C_1v60 ramp descriptor  register to output  setup       2.163       1.930       -233      -220         -13
   ss_100C_1v60 ramp descriptor  register to output  hold        4.136       3.913       -223      -220          -3
   ss_100C_1v60 echo stream      input to register   setup       2.810       3.031       +221      +220          +1
   ss_100C_1v60 echo stream      input to register   hold        1.121       1.341       +219      +220          -1
   ss_100C_1v60 echo stream      register to output  setup       4.618       4.394       -224      -220          -4
   ss_100C_1v60 echo stream      register to output  hold        1.557       1.334       -223      -220          -3
   ss_100C_1v60 core scan        input to register   setup       3.558       3.779       +222      +220          +1
   ss_100C_1v60 core scan        input to register   hold        0.836       1.054       +218      +220          -2
   ss_100C_1v60 core scan        register to output  setup       3.421       3.196       -225      -220          -4
   ss_100C_1v60 core scan        register to output  hold        2.812       2.586       -226      -220          -5
   ss_100C_1v60 fabric scan      input to register   setup       9.803       9.915       +112      +110          +2
   ss_100C_1v60 fabric scan      input to register   hold        0.574       0.681       +107      +110          -2
   ss_100C_1v60 fabric scan      register to output  setup       9.226       9.109       -116      -110          -7
   ss_100C_1v60 fabric scan      register to output  hold        1.600       1.491       -109      -110          +1
   ss_100C_1v60 test controls    input to register   setup           -           -          -         -           -
   ss_100C_1v60 test controls    input to register   hold            -           -          -         -           -
   ff_n40C_1v95 AHB              input to register   setup       6.157       6.200        +43       +42          +1
   ff_n40C_1v95 AHB              input to register   hold        0.103       0.144        +41       +42          -1
   ff_n40C_1v95 AHB              register to output  setup       6.778       6.734        -44       -42          -2
   ff_n40C_1v95 AHB              register to output  hold        0.270       0.228        -41       -42          +1
   ff_n40C_1v95 terrain stream   input to register   setup       7.183       7.225        +42       +42          +0
   ff_n40C_1v95 terrain stream   input to register   hold        0.110       0.151        +41       +42          -1
   ff_n40C_1v95 terrain stream   register to output  setup       7.090       7.049        -41       -42          +1
   ff_n40C_1v95 terrain stream   register to output  hold        0.589       0.548        -41       -42          +1
   ff_n40C_1v95 ramp descriptor  input to register   setup       5.355       5.437        +83       +82          +1
   ff_n40C_1v95 ramp descriptor  input to register   hold        0.263       0.344        +80       +82          -1
   ff_n40C_1v95 ramp descriptor  register to output  setup       5.432       5.349        -84       -82          -2
   ff_n40C_1v95 ramp descriptor  register to output  hold        1.287       1.205        -82       -82          -1
   ff_n40C_1v95 echo stream      input to register   setup       5.997       6.079        +82       +82          +1
   ff_n40C_1v95 echo stream      input to register   hold        0.310       0.390        +80       +82          -1
   ff_n40C_1v95 echo stream      register to output  setup       6.629       6.545        -84       -82          -2
   ff_n40C_1v95 echo stream      register to output  hold        0.493       0.411        -82       -82          -1
   ff_n40C_1v95 core scan        input to register   setup       6.221       6.304        +83       +82          +1
   ff_n40C_1v95 core scan        input to register   hold        0.215       0.295        +80       +82          -1
   ff_n40C_1v95 core scan        register to output  setup       6.191       6.108        -83       -82          -2
   ff_n40C_1v95 core scan        register to output  hold        0.869       0.788        -81       -82          +0
   ff_n40C_1v95 fabric scan      input to register   setup      10.746      10.789        +43       +42          +1
   ff_n40C_1v95 fabric scan      input to register   hold        0.132       0.174        +41       +42          -1
   ff_n40C_1v95 fabric scan      register to output  setup      10.568      10.524        -44       -42          -2
   ff_n40C_1v95 fabric scan      register to output  hold        0.480       0.439        -41       -42          +1
   ff_n40C_1v95 test controls    input to register   setup           -           -          -         -           -
   ff_n40C_1v95 test controls    input to register   hold            -           -          -         -           -

The read-back writes it to ``build/read_back/timing_table.txt``. Every residual lies between
-13 and +4 ps. The spread is 0.22 ns on core_clk and 0.11 ns on fabric_clk at ss_100C_1v60, and
0.08 and 0.04 ns at ff_n40C_1v95. The test controls have no path in either view, because the
functional mode holds ``scan_en`` and ``test_mode`` at 0.

The first wrapper left the constraints' 5% derates out, and the outputs missed by far. The
models' clock-to-output arcs hold delays without the derate (``echo_valid`` at ss_100C_1v60: 6.737 ns
in the model, 6.732 ns flat without derates, 7.069 ns flat with them), while their setup and
hold arcs already include the block's derated paths. The wrapper now keeps the global derates
of the flat SDC and leaves out only the SRAM's, which sits inside the model.

.. list-table::
   :header-rows: 1

   * - Residual, register to output
     - Wrapper without derates
     - Wrapper with the global derates
   * - ss_100C_1v60
     - +164 to +437 ps
     - -13 to +4 ps
   * - ff_n40C_1v95
     - +60 to +151 ps
     - -2 to +1 ps

Inputs stayed within 13 ps either way. The chip must therefore apply its own derate to the
block instance. A flow that exempts hard macros from derating would see the block's output
slack too large by about 5% of the clock-to-output delay, for setup and hold alike (up to
0.44 ns at ss_100C_1v60).

Failing on bad inputs
---------------------

``make read-back-bad`` spoils one file at a time in a copy of the folder and passes only if
each copy fails at its fault. Lines from its run::

   lef_pin_removed: read_back: FAIL pins: LEF: tile_last is missing
   liberty_pin_renamed: read_back: FAIL model slow: echo_synthesizer_ss_100C_1v60.lib in the wrapper: Warning 201: ... instance u_block port tile_last not found.
   liberty_pin_renamed: read_back: FAIL pins: Liberty ss_100C_1v60: tile_last is missing
   sdc_unknown_port: read_back: FAIL netlist slow: echo_synthesizer_shift.sdc: Warning 366: echo_synthesizer_shift.sdc line 348, port 'tile_lost' not found.
   gds_label_removed: read_back: FAIL gds: LEF pin tile_last has no label in the top cell
   gds_withdrawn_cell: read_back: FAIL gds: cells of the withdrawn SRAM shape: spare_32x512
   slow_model_swapped: read_back: FAIL timing: slow AHB input setup: model 4.931 ns, flat 3.325 ns, +1497 ps beyond the reference offset
   kit_check_missing: read_back: FAIL kit: .../setup_kit.sh built no kit
   read_back_bad: 7 of 7 spoiled copies failed at their fault

Where a run included it, the manifest check failed on the changed or missing file as well.
Note that OpenROAD links the wrapper against a LEF without ``tile_last`` and prints nothing, so
the pin comparison is what catches it. The output of both runs is kept in
``build/read_back/read_back.txt`` and ``build/read_back_bad/read_back_bad.txt``.

Sign-off
--------

``make signoff`` now builds the folder and runs the read-back after the scan shift and reset
checks. The run took 31 minutes with four cores and ended::

   SIGNOFF PASS echo_synthesizer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan_shift: 10 passed, 0 failed
   reset_x: 1 passed, 0 failed
   read_back: 5 passed (manifest kit pins timing gds), 0 failed (none)

Its figures are those of R7: setup slack +0.552 ns, hold slack +0.100 ns.

Not checked
-----------

- The reset ports, which carry no budget and are bounded by a ``set_max_delay`` that ignores
  clock latency, are not compared between the model and flat timing.
- The shift mode has no timing model. Its SDC is only read on the netlist without a warning.
- The GDS labels are compared with the LEF by name, not by position or layer, and the pin
  order by name, not by its order along the edges.
- The SPEF is read only by the flat sessions. The scan chain file is checked against the
  netlist when it is written, and is neither read back nor simulated. The scan shift
  simulation of ``make signoff`` reads the stitching report itself.
- Timing through the SRAMs rests on their typical-only view, in the models as in the flat
  sessions.

On the release layout
---------------------

The whole sign-off of R11 (commit ``21e4216``, the layout with the kept clock trees) ran the
read-back again from a clean checkout::

   read_back: PASS manifest: 13 files match their SHA-256
   read_back: PASS kit: build/handoff/setup_kit.sh rebuilt the flow's kit, 17 files alike
   read_back: PASS pins: 247 ports alike in the netlist, the LEF, both Liberty models and the pin order; LEF supplies vccd1 and vssd1
   read_back: PASS timing: every interface within 20 ps of flat timing once the reference offset is taken out, at both corners
   read_back: PASS gds: top cell echo_synthesizer, 249 labels equal to the LEF pins, 413 cells and none of the withdrawn shape
   read_back: 5 passed (manifest kit pins timing gds), 0 failed (none)

``make read-back-bad`` on R12's package (commit ``55402ad`` with the case table as it now
stands) again ended with ``7 of 7 spoiled copies failed at their fault``. The residuals of R11
lay between -10 and +7 ps. The reference registers' spread around the mean was
0.21 ns on core_clk and 0.06 ns on fabric_clk at ss_100C_1v60, and 0.08 and 0.02 ns at
ff_n40C_1v95. The spread is about the 5% derate on the reference register's clock latency, so
it fell on fabric_clk with that tree's insertion delay (2.19 to 1.14 ns). Some rows of that run at ss_100C_1v60::

   corner       interface        path                check   flat (ns)  model (ns)  diff (ps)  ref (ps)  resid (ps)
   ss_100C_1v60 AHB              input to register   setup       3.774       3.831        +57       +57          +1
   ss_100C_1v60 ramp descriptor  register to output  setup       2.266       2.047       -219      -210          -9
   ss_100C_1v60 echo stream      register to output  setup       4.648       4.430       -218      -210          -8
   ss_100C_1v60 core scan        register to output  setup       3.389       3.169       -220      -210         -10
   ff_n40C_1v95 AHB              input to register   hold        0.096       0.117        +22       +22          +0
   ff_n40C_1v95 terrain stream   register to output  setup       7.141       7.122        -19       -22          +3

