Echo synthesizer plan
=====================

The echo synthesizer turns one ramp descriptor into 512 complex echo samples for the
playback block of a radio-altimeter test set. For every FMCW ramp it scans a 2,048-cell
terrain tile, computes each cell's slant range and incidence, weights the cell by its class
reflectivity and an incidence gain, accumulates the weights into a 512-bin slant-range
histogram, turns the histogram into a speckled beat-frequency spectrum and runs a 512-point
inverse FFT. The samples of one ramp are played out at 10.24 MSa/s while the next ramp is
computed.

The block is one flat level on sky130hd with ten 256x32 dual-port SRAM macros
(sky130_sram_1kbyte_1rw1r_32x256_8). It replaces a frozen plan built on five 512x32 macros,
which the SRAM release withdrew. Every memory latency of that plan is kept.

This document is the specification. The ports, the register map and the ordering rules at
shared resources are in the interface specification (``interface.rst``). The bit-exact
reference model is ``model/echo_model_pkg.sv``.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Use
   * - ``core_clk``
     - 81.92 MHz
     - 12.207 ns
     - engine, eight cycles per echo sample at the playback block's pace
   * - ``fabric_clk``
     - 62.5 MHz
     - 16.0 ns
     - AHB-Lite slave and tile stream, asynchronous to ``core_clk``
   * - scan shift
     - 20 MHz
     - 50 ns
     - both clocks in mode ``shift``

Number formats
--------------

Distances inside the block are integers in units of 1/8 m (written du below). Terrain
elevation arrives in metres, so an elevation ``e`` counts as ``8 e`` du.

The tile is 64 columns by 32 rows. Cell ``c = 64 row + col`` has its centre at the integer
coordinates (col, row). Word ``w`` of the terrain buffer (0 to 1,023) holds cell ``2w`` in
bits 15:0 and cell ``2w+1`` in bits 31:16, so a word covers row ``w[9:5]`` and columns
``2 w[4:0]`` and ``2 w[4:0] + 1``. A cell holds a 12-bit elevation in bits 11:0 and a 4-bit
class in bits 15:12.

Ramp descriptor
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - altitude
     - unsigned, du (up to 8,191.875 m)
   * - 25:16
     - nadir_x
     - unsigned 6.4, column coordinate of the nadir
   * - 34:26
     - nadir_y
     - unsigned 5.4, row coordinate of the nadir
   * - 51:35
     - origin
     - unsigned 17 bits, du, lower edge of bin 0
   * - 63:52
     - step
     - unsigned 8.4, du per bin; zero is an error

At acceptance the block also captures ``CELL_SIZE`` and ``AMP_SHIFT``, and the ramp uses the
captured values. The reflectivity and gain tables are not captured, so software writes them
between ramps.

Function
--------

Geometry
~~~~~~~~

Every cell is processed independently with exact integer arithmetic:

.. code-block:: text

   ax     = |16 col - nadir_x|                  0 .. 1,023
   ay     = |16 row - nadir_y|                  0 .. 511
   hx     = floor(ax * cell_size / 16)          0 .. 16,304
   hy     = floor(ay * cell_size / 16)          0 .. 8,145
   dz     = altitude - 8 elevation              dropped if dz <= 0
   S      = hx^2 + hy^2 + dz^2                  33 bits
   R      = floor(sqrt(S))                      17 bits, R >= dz >= 1
   N      = R - origin                          dropped if N < 0
   Q      = floor(16 N / step)                  dropped if Q > 511 or step = 0
   bin    = Q
   bucket = min(63, floor(64 dz / R))
   weight = floor(reflectivity[class] * gain[bucket] / 2^11)

The nadir cell (``R = dz``) therefore takes gain entry 63, and a cell at or above the aircraft
never reaches the dividers. The in-range test uses the full-width quotient, so a range far
beyond bin 511 cannot alias into the histogram. A descriptor with ``step = 0`` drops every
cell, sets ``STATUS.step_error`` and produces an all-zero echo.

The weight is at most 2^21 - 1, so 2,048 cells in one bin cannot overflow a 32-bit sum, and
accumulation order does not matter.

Histogram
~~~~~~~~~

Each weight is added into bin ``bin`` of a 512-bin histogram of 32-bit sums. The spectrum
pass reads the histogram and clears it, so every ramp starts from zeros.

Spectrum
~~~~~~~~

A quarter-wave table ``T[k] = round(32767 cos(2 pi k / 512))`` for k = 0 to 128, rounded half
away from zero, gives the cosine and sine of any angle ``2 pi p / 512``, p = 0 to 511. With
``q = p[8:7]`` and ``k = p[6:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - T[k]
     - T[128-k]
   * - 1
     - -T[128-k]
     - T[k]
   * - 2
     - -T[k]
     - -T[128-k]
   * - 3
     - T[128-k]
     - -T[k]

The speckle phase comes from a 16-bit Galois LFSR that shifts right and applies the mask
0xB400 when the bit shifted out is one. It steps once per bin in bin order, and the phase of
bin ``b`` is ``p = state[8:0]`` after that bin's step. The state carries over from ramp to
ramp (512 steps per ramp). A core reset loads 0xACE1. A write to ``SPECKLE_SEED`` reloads
the LFSR at the start of the next spectrum pass (a value of zero loads 0x0001). The spectrum
acknowledges the reload in the cycle of the load, so a write performed at the edge that starts a
pass stays pending and is loaded at the next pass.

For each bin:

.. code-block:: text

   A    = min(32767, hist[b] >> amp_shift)
   X.I  = (A cos(p) + 2^14) >>> 15
   X.Q  = (A sin(p) + 2^14) >>> 15

Inverse transform
~~~~~~~~~~~~~~~~~

The 512-point radix-2 inverse transform uses decimation in frequency with natural-order
input. Stage s (0 to 8) has span ``h = 256 >> s`` and runs a butterfly on points ``(i, i+h)``
for every ``i`` with ``i & h = 0``. The twiddle index is ``t = (i mod h) << s`` and the
twiddle is ``W = cos(t) + j sin(t)`` from the table above, with a positive angle.

.. code-block:: text

   sum  = a + b
   diff = a - b
   p.I  = diff.I C - diff.Q S
   p.Q  = diff.I S + diff.Q C
   unscaled stage:  x[i] = sat16(sum)               x[i+h] = sat16((p + 2^14) >>> 15)
   scaled stage:    x[i] = sat16((sum + 1) >>> 1)   x[i+h] = sat16((p + 2^15) >>> 16)

A stage is scaled when any component of any point at its input lies outside
[-8,192, 8,191]. Stage 0 is judged on the spectrum's output. An unscaled stage therefore
never saturates, and a scaled one saturates only for inputs beyond half of full scale. The
exponent ``E`` is the number of scaled stages, and the true inverse DFT (without 1/N) is the
output times 2^E. ``STATUS.last_exponent`` reports it.

The output is in bit-reversed order, so echo sample ``n`` is the point at index
``bitrev9(n)``. The echo word carries I in bits 31:16 and Q in bits 15:0.

Playout and the echo slot
~~~~~~~~~~~~~~~~~~~~~~~~~

Each accepted descriptor gets a deadline ``D`` of 4,096 core cycles after its acceptance.
Playout of a ramp starts only after the previous ramp's last sample has been accepted. If the
cycle ``s`` in which playout takes the ramp's buffer is later than ``D``, the first
``k = min(512, ceil((s - D) / 8))`` samples are skipped, so the ramp after it starts on time
again. A ramp within its slot presents all 512 samples. ``LAST_SKIP`` and ``SKIP_COUNT`` report
``k`` and the running total, and ``STATUS.skip`` is sticky. The ramp's first kept sample is
presented from the fifth core edge after ``s``. At the full ramp rate a ramp plays all 512
samples when its scan stalls for at most 308 cycles (``STALL_COUNT``), because its first sample
is then ready within 3,788 + 308 = 4,096 cycles.

Without this rule one late ramp would delay every later echo by the same amount, because
descriptors and playout both take 4,096 cycles and lost time is never made up.

Ramp schedule
-------------

A ramp uses three resources in turn, and releases each as soon as it is done:

- the front end (terrain buffer, footprint scan, geometry lanes, weight units, histogram),
  which takes the next descriptor once the spectrum has read and cleared the histogram;
- the spectrum and one of the two transform buffers, which must be free of playout;
- the transform unit, one ramp at a time, then playout.

The buffers alternate (A for the first ramp after a core reset, then B, then A).

With ``L`` geometry lanes (parameter ``LANES``, set to 2) the cycle budget per ramp is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at L = 2
   * - scan, 1,024 cycles at L = 2 or 3 (two cells a cycle from the terrain port)
     - 1,024
   * - lane and histogram drain
     - at most 64
   * - spectrum, two bins per cycle
     - 256 + 16
   * - transform, 9 stages of 256 butterflies
     - 9 x (256 + 12)
   * - handover to playout
     - at most 16
   * - total, descriptor to first echo sample
     - at most 3,788

This is within the requirement of 2,048 / L + 3,000 = 4,024 cycles without bank contention.
The fixed part (2,764 cycles) fits in 3,000 for every L. Playout alone takes 512 x 8 = 4,096
cycles, so no L supports a ramp shorter than 4,096 cycles, which is the shortest 50 us ramp.
L = 1 needs 4,812 cycles and cannot sustain it. L = 3 is no faster than L = 2 and does not meet
2,048/3 + 3,000 cycles, so the block is built with L = 2.

Bank contention
~~~~~~~~~~~~~~~

When the two cells of a word fall in different bins of the same parity, both updates go to
one histogram bank. An update queue in front of each bank lets the banks retire updates
independently, and the lanes stall only when a queue is full. On flat 64 x 32 tiles at 100 to
1,000 m about half of the words contend, and the scan then takes at most 1,180 cycles.
``STALL_COUNT`` reports the stalled cycles of the last scan.

Memories
--------

Every SRAM read is captured in a register beside its macro on the rising edge after the
address, and any bank mux takes the next cycle.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Macros
     - Mapping
     - Port 1 (read)
     - Port 0 (read/write)
   * - terrain
     - T0 to T3
     - word w in bank w[1:0], row w[9:2]
     - unused, deselected
     - scan reads, tile writes between scans
   * - histogram
     - H_even, H_odd
     - bin b in bank b[0], row b[8:1]
     - update reads, spectrum readout
     - update writes, clear
   * - transform A and B
     - F0/F1 and F2/F3
     - point n in bank parity(n), row n[8:1]
     - butterfly reads, playout
     - spectrum writes, butterfly writes

Terrain
~~~~~~~

The terrain buffer holds exactly one tile. The terrain writer writes the k-th word after the
last ``tile_last`` (or after a reset) to word address k. The first word of a tile clears the
tile-complete flag, and ``tile_last`` on word 1,023 sets it. ``tile_last`` on any other count
sets ``STATUS.tile_error`` and leaves the flag clear, and words beyond 1,023 are dropped. The
writer takes no word while a scan runs, and none while a complete tile has not yet been used
by a scan, so a queued tile never overwrites one that no ramp has seen. A scan starts only
while the flag is set. A full-rate tile takes about 1,340 core cycles and fits between two
scans.

Histogram
~~~~~~~~~

Each bank performs one read and one write per cycle. The read-modify-write loop is: read
address at edge 0, capture beside the macro at edge 1, add with forwarding in the channel at
edge 2, write at edge 3. Every update whose write is not yet readable is forwarded, so
updates of one bin run back to back without a stall. A read of the row being written in the
same cycle is suppressed and served by forwarding. After a core reset both banks are cleared
(256 cycles) before ``ramp_ready`` rises.

Transform buffers
~~~~~~~~~~~~~~~~~

The two points of every butterfly differ in one index bit, so they lie in different banks
of the pair. Each bank therefore performs one read and one write per butterfly. The 12-cycle
gap between stages drains the pipeline, so a stage never reads a point the previous stage has
not yet written.

Clocks, resets and crossings
----------------------------

Crossings
~~~~~~~~~

The clocks are asynchronous. Three structures cross between them:

- the tile FIFO, 16 words of 33 bits, with Gray pointers through two-stage synchronizers and
  storage words read only where the synchronized pointer shows them written;
- the register bridge, a toggle request and acknowledge through two-stage synchronizers, with
  address and data held stable until acknowledged;
- the reset peers described below.

Every crossing path is bounded by ``set_max_delay`` and excluded from hold checks.

Resets
~~~~~~

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted asynchronously and
released through a two-stage reset synchronizer in its own domain. ``test_mode`` bypasses the
reset synchronizers so that scan controls every reset.

The reset and peer synchronizers of each domain are placed beside that domain's clock pin,
``core_clk``'s on the east edge and ``fabric_clk``'s on the west. Each raw reset therefore
crosses the strip once, into the other domain's peer synchronizer, as data bounded by the
crossing bound of one core period less its setup uncertainty (11.837 ns).

The crossing logic is cleared by a synchronous crossing clear in each domain, which is high
while either reset is asserted. Each domain sees its own reset and the other domain's reset
through two-stage synchronizers, blocks every transfer at once, and clears the flip-flops that
the other domain samples (Gray pointers, request and acknowledge toggles) four cycles later.
The other domain has then already blocked, so it never takes the change for a new request or
new words. Held address and data and the FIFO storage have no reset. A reset of one domain
therefore never changes a table or register of the other.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - core alone
     - engine and ramps in flight, tables (to 0), core registers (to reset values), counters,
       LFSR, terrain word count, tile-complete flag, FIFO content
     - AHB slave, fabric registers
   * - fabric alone
     - AHB slave, fabric registers, FIFO content, terrain word count
     - core registers, tables, the stored tile and its flag, ramps in flight
   * - both
     - everything
     -

No port accepts a transfer while the logic behind it is in reset. ``tile_ready``,
``ramp_ready`` and ``echo_valid`` stay low, and an AHB access to a core-side register ends
with an ERROR response while the core side is in reset or its crossing is cleared. An access
pending when ``core_rst_n`` falls ends with ERROR, unless the core side completed it before the
fall; that access may end with OKAY up to the sixth fabric edge after the fall, and the reset
then clears what it wrote. An error is returned rather than
wait states, because a wait would hold the fabric bus for as long as the core is held in
reset. A fabric reset resets the slave itself, which then holds ``hreadyout`` high, so a
pending transfer ends with OKAY for a master that is not reset with it, and a pending
core-side write may be lost or performed (interface specification, "Where requests meet").

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 256 ns, with both clocks running. The slowest chain
it must clear is the delayed clear of the crossing flip-flops:

.. list-table::
   :header-rows: 1

   * - Step
     - fabric_clk cycles
   * - raw reset into the own domain's clear synchronizer
     - 2
   * - delay before the crossing flip-flops clear
     - 4
   * - other domain's peer synchronizer (as fabric cycles, the slower clock)
     - 3
   * - reset synchronizer release margin
     - 1
   * - total
     - 10 (160 ns)

We round the 160 ns up to 16 fabric cycles (256 ns, 21 core cycles) to leave room for an
asserting edge that just misses a clock edge in each synchronizer.

Scan and clock gating
---------------------

- Full scan: ten chains of at most 1,250 flip-flops, one clock each. Chains 0 to 7 run on
  ``core_clk``, chains 8 and 9 on ``fabric_clk``. Flip-flops are swapped to scan flip-flops
  after the floorplan and stitched by location after the first global placement. No chain
  ends on a synchronizer's first stage.
- ``scan_en`` drives the test enable of every clock gate. ``test_mode`` bypasses the reset
  synchronizers and holds every SRAM deselected.
- Clock gating is used throughout: unit-level gates in the RTL (lanes, weight units, tables,
  histogram, spectrum, transform) on ``sky130_fd_sc_hd__sdlclkp`` through the ``clock_gate``
  wrapper, and register-level gates inferred by synthesis.

Floorplan
---------

The outline is a 3:1 strip, long edges east-west, between the DMA engine (north) and the RF
control block (south). The data flow runs west to east, so the ten macros stand in five
columns of two.

Sizing
~~~~~~

The core is sized so that standard cells, taps and macros fill 45% of it:

.. code-block:: text

   macro area   = 10 x 479.78 x 397.5 um        = 1.907 mm2
   core area    = (cell area + tap area + macro area) / 0.45
   core width   = sqrt(3 x core area),  core height = core width / 3

At the plan's estimate of 0.42 mm2 of cells this gives a core of about 3,940 x 1,313 um. The
outline is fixed at RTL freeze from the measured cell area (section Status).

Columns
~~~~~~~

North-row macros are upright (R0) and south-row macros mirrored (MX), so the bottom face of
every macro, which carries port 0 and ``addr1[7:4]``, faces the central channel. The top face
(``dout1``, ``addr1[0]``, ``clk1``) faces a 60 um outer strip along the north or south edge,
where ``dout1`` is captured and reaches the channel the next cycle through the column gap.
Columns are at least 60 um apart.

.. list-table::
   :header-rows: 1

   * - Zone, west to east
     - North row
     - Channel
     - South row
   * - fabric
     -
     - AHB slave, FIFO write side, bridge fabric side
     -
   * - column 1
     - T0
     - capture, terrain writer
     - T1
   * - column 2
     - T2
     - capture, 4:1 mux, footprint scan
     - T3
   * - lanes
     - geometry lanes, weight units and tables, full height
     -
     -
   * - column 3
     - H_even
     - update queues, both update pipelines, forwarding
     - H_odd
   * - spectrum
     -
     - spectrum
     -
   * - column 4
     - F0
     - butterfly read side
     - F1
   * - column 5
     - F2
     - butterfly, twiddles, write side
     - F3
   * - east
     -
     - playout, ramp control, descriptor and echo port registers
     -

Pins and layers
~~~~~~~~~~~~~~~

- Signal pins are on met3, on the west edge (AHB-Lite, terrain stream, ``fabric_clk``,
  ``fabric_rst_n``, ``scan_en``, ``test_mode``, chains 8 and 9) and on the east edge (ramp
  descriptor, echo stream, ``core_clk``, ``core_rst_n``, chains 0 to 7). North and south have
  no signal pins. The order is in ``pins/pin_order.cfg``.
- Signals route on met1 to met4.

Power grid
~~~~~~~~~~

The grid has met1 rails, met4 vertical straps and met5 horizontal straps. met5 crosses the
macros and joins their met4 rings. The chip grid feeds the block at both ends of every met5
strap, on the west and east edges. Static drop must stay within 3% on each rail with every
SRAM taken at 8 mW, an estimate because the macros have no characterized power.

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the middle of the east edge, in line with the channel, and
``fabric_clk`` at the west edge beside the fabric zone. Both trees route on met3 along the
strip and met4 across it. The clock-tree stage finds the sinks by query and writes them to its
report ``clock_sinks.txt``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Clock gates
     - SRAM clock pins
     - Centroid of the sinks (um)
   * - core_clk
     - 6,588, of which 5,200 behind gates
     - 87: two lanes of 869, histogram 978, transform 490, spectrum 466, two weight units of
       74, 80 table gates of 16 or 17
     - 20
     - x = 1,807 on the channel centre line y = 667
   * - fabric_clk
     - 679
     - 1 (13 registers)
     -
     - (93, 475)

Every SRAM clock pin has a leaf buffer of its own just outside the macro, so ``clk0`` is driven
from the channel and ``clk1`` from the outer strip over a few microns of wire. Without it one
leaf drove two ``clk1`` pins over 500 um of the outer strip, at 0.17 ns of slew at the typical
corner against the 0.15 ns allowed. Every flip-flop that samples a raw reset stands beside the
root pin of its own clock (section Resets), so the ``fabric_clk`` tree serves the fabric zone
alone. Clock gates are sinks of the main tree, and the registers behind each gate form a tree
of their own that is balanced with the rest.

The insertion delay of ``core_clk`` is set by the way from the east pin to the far sinks. A
``clkbuf_16`` stage with 700 um of trunk wire takes 0.48 ns at ss_100C_1v60, and the wire's own
RC is small at that length, so the stage count matters and not the wire layer:

.. code-block:: text

   trunk, east pin to the centroid    2,150 um   root + 3 stages   about 1.8 ns
   centroid to the clk1 pins of column 1 (x = 664, y = 65 um)
                                       1,740 um   2 stages + leaf   about 1.3 ns
   gated registers: gate 0.32 ns and two levels of 0.17 ns below a branch near the gate
   balanced tree                                                    about 3.1 to 3.5 ns

We built that tree as a buffered trunk along the channel centre line with double width and
spacing, and let the tree builder balance everything below its last stage. It came out at
4.99 ns with 0.26 ns of skew, against 4.22 ns and 0.07 ns for the builder's own tree from the
pin on the same placement (``runs/r07_clock_trees.rst``). Below a trunk the builder can only
balance against gate branches built before it, which cost 0.5 ns more than one pass, and its
inverter pairs moved the edge 0.37 ns a stage against the trunk's 0.48 ns. We keep the
builder's tree with the SRAM leaves (the trunk stays in ``flow/4_cts.tcl`` as the style
``trunk``). The gated branches reach their last register 1.6 ns after the gate, so the
builder pads the branches that have no gate up to them.

``fabric_clk`` has 679 registers within 250 um of its pin and three levels of tree, about
1.1 ns at ss_100C_1v60.

The tree builder's skew limit is 0.15 ns. The insertion delays of the final layout are in the
integration notes.

Timing
------

Timing is closed at ss_100C_1v60 (setup and hold) and ff_n40C_1v95 (hold), with 5% OCV on
cells and nets, 10% on the SRAMs (their view is typical only), setup uncertainty 0.37 ns
(core) and 0.48 ns (fabric) and hold uncertainty 0.05 ns, in both modes.

.. list-table:: Port budgets in mode func (input / output delay, ns)
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
   * - AHB-Lite
     - fabric_clk
     - 8.0 / 8.0
   * - terrain stream
     - fabric_clk
     - 7.2 / 7.2
   * - ramp descriptor
     - core_clk
     - 4.9 / 4.9
   * - echo stream
     - core_clk
     - 4.3 / 4.3
   * - other ports
     - its clock
     - 4.3 / 4.3

In mode ``shift`` both clocks run at 50 ns and every port has 10.0 / 10.0 ns. Every port is
driven by ``sky130_fd_sc_hd__buf_2`` and loaded with 10 fF. The ramp and echo ports go
straight into or out of a flip-flop, because their budgets leave about 7 ns of the period.

Status
------

The RTL is frozen at commit ``6a43cfb``, with LANES = 2. Later RTL changes need a reason from
a report, a review or a failing test. The outline follows from the areas measured then:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, synthesized, flip-flops counted as scan flip-flops
     - 415,581 um2 (36,499 cells by unit, 34,271 flat including the macros)
   * - macros, 10 x sky130_sram_1kbyte_1rw1r_32x256_8
     - 1,907,126 um2
   * - taps, estimated from the tap pitch
     - 52,432 um2
   * - core at 45% utilization
     - 3,968.42 x 1,330.08 um (5,278,316 um2, aspect 2.98)
   * - die
     - 3,988.66 x 1,335.52 um, die_area_um2 = 5,326,935
   * - outer strips, north and south
     - 64.9 and 62.6 um
   * - channel between the macro rows
     - 407.6 um
   * - columns, west edge x
     - 214.4, 754.4, 1,846.9, 2,530.9 and 3,090.7 um

The core is three times as wide as it is high to within one row and the site grid. The north
row stands one row closer to the channel than the outer strip alone would put it, so that its
channel-facing edge lies on the 6.9 um routing grid (see ``runs/r03_routing.rst``). The layout
scripts keep this outline for every later netlist and stop if the cell area grows by more than
3%.

Release 1.1 change
------------------

Release 1.1 adds ``STATUS[5]`` (``table_write_busy``) and the ID value 0x4543_4832, as the
interface specification gives them. The release 1.0 layout is with chip integration, so the
change is made on its finished database. The 1.0 RTL and scripts stay as they are and rebuild
that database, and the change is a set of patches in ``eco/`` and a layout stage on top.

RTL
~~~

In ``control_registers`` a sticky flag takes ``(wr_en & busy) | (table_write_busy &
~clear_table_write_busy)``, where the clear is ``write & hit_status & req_wdata[5]``, and the
core reset clears it. ``busy`` is the ramp controller's ``slot_busy != 0``, which STATUS[4]
shows. It covers a ramp from its acceptance to the end of its playout, so with descriptors at
the full rate it stays 1 and every table write sets the flag. That follows the requested
definition, and the interface specification tells software to hold the descriptor stream for a
load that must be clean. ``read_value[5]`` shows it when STATUS is read. A table write and a STATUS
write never reach the core in one cycle, since the register bridge presents one access at a
time. In ``ahb_slave`` the ID constant changes. Nothing else changes.

Cells
~~~~~

The flag's next state and bit 5 of the read path are built from nets that the 1.0 netlist
already has. Each is named below with the cell that drives it there. The 1.0 synthesis decodes
a REFLECTIVITY write and a GAIN write apart, and no net holds their OR, so one more gate joins
them.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Cell
     - Master
     - Function and inputs
   * - ``u_control_registers.table_write_busy$_DFF_PP0_``
     - sdfrtp_1
     - the flag, a scan flop with the clock leaf (``clknet_leaf_76_core_clk``), reset buffer
       (``net7356``) and scan enable buffer (``net5018``) of the skip flag beside it
   * - ``eco1_table_write``
     - nand2b_2
     - table write: GAIN write ``_01643_`` (nor2_1 ``_30477_``) or REFLECTIVITY write, whose
       complement is ``_01831_`` (or3_2 ``_30663_``)
   * - ``eco1_table_clear``
     - nand2_1
     - clear, inverted: STATUS write ``_29371_`` (nor2_2 ``_56259_``, shared with the other
       sticky bits) and ``req_wdata[5]``
   * - ``eco1_table_next``
     - a22o_1
     - next state: the flag and the clear, or the table write and ``busy`` (``_02411_``, or3b_1
       ``_31241_``)
   * - ``eco1_status_bit5``
     - a31o_1
     - response bit 5: ``req_valid``, STATUS hit (``net3087``, inv_4 ``rebuffer3087``) and the
       flag, ORed with the release's next state of ``resp_rdata[5]`` (``_02530_``). That next
       state is 0 for a STATUS read, so the OR changes nothing else.
   * - ``eco1_id_bit0``
     - and3b_1
     - ID bit 0 term: fabric read (``net5508`` low), ``haddr[2]`` (``net5575``) and
       ``core_ready`` (``_00749_``); replaces a21oi_1 ``_30910_``
   * - ``eco1_id_bit1_select``
     - nand2b_1
     - ``fifo_empty`` (``net2838``) or not ``haddr[2]``, on the new net
       ``eco1_id_bit1_term``
   * - ``eco1_id_bit1``
     - a22oi_1
     - ID bit 1 term: fabric read (``net5506``) and the select, or hold (``net6879``) and
       ``hrdata[1]`` (``net6430``); replaces a32oi_1 ``_30914_``

For an ID read bit 0 changes from 1 to 0 and bit 1 from 0 to 1, while the FABRIC_STATUS read
keeps ``core_ready`` and ``fifo_empty`` in the same bits. The two release cells that formed
those bits are removed, because their functions are gone. The stage checks every named net
against its driver before it edits, and the equivalence checks prove the result against the
patched RTL.

Placement
~~~~~~~~~

The block has no spare cells, so every new cell takes sites that hold only fill. The stage
finds them by query. Each new cell is pulled toward the nearest cell on each of its nets, where
a new cell counts at its own target, and a few rounds of averaging settle cells that connect
mainly to each other. The nearest run of fill sites is then taken, with a site left free beside
any tie cell. A site under a start wire on li1 or met1, or under a via from those layers, is
also taken, because the route stage holds those wires and a pin below one could not be
reached. An input may take any copy of its net behind buffers or pairs of inverters, and takes
the copy with the cell nearest to the new cell (``req_wdata[5]`` comes from ``net7034`` and
``req_valid`` from ``net1300``). No start cell moves. The fill under the new cells is removed,
and the gaps that are left are filled again under names of their own.

Scan
~~~~

The flag joins chain 3 between ``u_control_registers.skip`` and ``u_ramp_control.ramp_count[2]``,
the flop that the skip flag fed before. Chain 3 grows from 825 to 826 flops, and the other nine
chains keep their length and order. The first link stays on the skip flag's clock leaf. The
second goes to ``ramp_count[2]`` on leaf ``clknet_leaf_72_core_clk``, whose clock arrives 0.17 ns
later at ff_n40C_1v95, as it did for the link from the skip flag. Hold in shift mode is met
without delay cells (+0.313 and +0.488 ns at ff_n40C_1v95).

Routes
~~~~~~

A net is rerouted when its pins change: 22 nets of the release and the 6 new ones, 28 in all.

- New: ``u_control_registers.table_write_busy`` (the flag), ``eco1_table_write_any``
  (``eco1_table_write``), ``eco1_table_clear_n`` (``eco1_table_clear``),
  ``eco1_table_next_state`` (``eco1_table_next``), ``eco1_status_bit5_next``
  (``eco1_status_bit5``) and ``eco1_id_bit1_term`` (``eco1_id_bit1_select``), each named with the
  cell that drives it.
- Release nets that gain or lose a pin: ``_00749_``, ``_01643_``, ``_01831_``, ``_02079_``,
  ``_02080_``, ``_02084_``, ``_02411_``, ``_02530_``, ``_29371_``, ``clknet_leaf_76_core_clk``,
  ``net1300``, ``net2838``, ``net3087``, ``net5018``, ``net5506``, ``net5508``, ``net5575``,
  ``net6430``, ``net6879``, ``net7034``, ``net7356``, ``u_control_registers.skip``.

The router rips up and moves neighbouring wires to fit new ones, so the route stage runs in a
scratch session in which every other wire is held as a special wire, routes the 28 nets alone,
and hands only their wires back. The clock leaf is among them, because it gains a sink. Its
buffer, the other nets of the tree and every other sink keep their place and wiring.

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

The change's sign-off configuration keeps ports, pins, pin order, outline, placement and clock
tree frozen against the 1.0 finished DEF. The exceptions are the two replaced cells and the new
flag, which is a new sink of its leaf. Its own goals are eight cells added, two removed, none
moved and 28 nets rerouted. The change must meet every target of release 1.0 as well.

Later changes
~~~~~~~~~~~~~

The block carries no spare cells, so any later functional fix needs new base layers, as this
one does.

Release 1.2 spare cells
-----------------------

Release 1.1 is with chip integration, and its base layers will be committed with the chip.
Release 1.2 adds spare cells to the 1.1 layout so that a later functional fix, the first being
review finding E3, can be made in metal alone. The spares go into sites that only fill holds.
Pins, abstract, placement, clock trees and every wire of release 1.1 stay as they are. There is
no RTL or testbench change.

Fixes the spares must carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We chose the mix from the fixes below, each worked in cells taken from the nearest clusters
alone. Complex gates that the mix lacks are built from its simple ones.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fix
     - Cells from the mix
   * - the release 1.1 change
     - flag: sdfrtp_1. Table write (nand2b): inv_1 and nand2_1. Clear: nand2_1. Next state
       (a22o): a22oi_1 and inv_1. Read bit 5 (a31o): nand3_1, inv_1 and nand2_1. ID bit 0
       (and3b): nand2_1 and nor2_1. ID bit 1 select (nand2b): inv_1 and nand2_1. ID bit 1:
       a22oi_1. The status region takes two clusters and the ID region one.
   * - E3, a fabric reset during a core-side write
     - the OKAY comes from the fabric side, whose slave holds ``hreadyout`` high in reset, and
       the core sees the fabric reset only as late as the request itself, so the fix belongs in
       ``u_ahb_slave``: a fabric flop without reset (sdfrtp_1 with RESET_B on the tie's HI)
       records a pending write, and the two-cycle ERROR is forced when ``fabric_rst_n``
       asserts (nand2_1, nor2_1, inv_1, a21oi_1). The fabric-leaf flops of clusters 010 and
       014 are 150 to 170 um from the slave's state flops, so it takes two clusters. The
       interface specification must first say whether a write may already be performed when
       ERROR returns.
   * - a flop added on a path
     - sdfrtp_1, its D driven through buf_4 where the source is far
   * - a buffer for a slow or long net
     - buf_4
   * - an inverted or duplicated enable
     - inv_1, or buf_4

Mix and ties
~~~~~~~~~~~~

Every cluster holds a22oi_1, buf_4, nand3_1, a21oi_1, two nand2_1, two nor2_1 and two inv_1,
with a conb_1 tie of its own. Clusters near a leaf of flops also hold an sdfrtp_1 (see Spare
flops). Every data, scan and reset input takes the tie's low output, so no output toggles and
each flop is held in reset with Q at 0 from power-up. Outputs stay unconnected.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cell
     - Inputs tied low
     - Other pins
   * - a22oi_1, a21oi_1, nand3_1, nand2_1, nor2_1, inv_1, buf_4
     - every input
     - output open
   * - sdfrtp_1
     - D, SCD, SCE, RESET_B
     - CLK on a leaf of its domain's tree, Q open
   * - conb_1
     - none
     - LO drives the cluster's tie net ``spare_<cluster>_tie_low``, HI open

Cells are named ``spare_<cluster>_<index>_<cell>`` and the tie ``spare_<cluster>_tie``, so
that a later change and the frozen check find them by name.

Reach
~~~~~

The reach R bounds the wire from a start net to a spare. It is set by the weakest common start
driver, a drive-1 NOR2, which a fix may tap where it stands.

- At ss_100C_1v60 the rise transition of nor2_1 reaches the 1.0 ns slew limit at 34.1 fF
  (input slews of 0.01 to 0.22 ns give the same load).
- Its typical load is 6.5 fF, the median over the 1,336 nor2_1 outputs of release 1.1 at the
  maximum extraction (1.8 fF of wire and the pins).
- The spare's input adds at most 2.5 fF (buf_4 A, the largest input of the mix but the flop's).
- A routed net of 50 to 150 um carries 0.19 fF/um at the maximum extraction, and two-pin nets
  run 1.05 times their Manhattan length or less.

That leaves (34.1 - 6.5 - 2.5) fF for 0.19 fF/um times 1.05, or 126 um. We take R = 120 um.
The spare outputs have about the same budget: nor2_1 and a21oi_1 reach the limit at 34 and
30 fF, a22oi_1 at 27 fF (105 um of wire on a typical load), nand3_1 at 42 fF, nand2_1 at
63 fF, inv_1 at 81 fF and buf_4 at 233 fF. Where a fix drives a load beyond 105 um from an a22oi_1, the cluster's
buf_4 carries it.

The NOR2 is the weakest driver that is common, but not the weakest one. o21ai_0 (1,249 nets)
and a221oi_1 (722 nets) reach the limit at 17 and 16 fF, and with each net's own extracted
load 35% of the driven nets cannot take 120 um of new wire (43% of the nor2_1 nets, whose load
is above the median). A fix that taps such a net takes it one stage upstream or rebuilds the
weak gate from spares, and checks each tapped net's slew. The reach check holds the distance
only; a check of each net's budget is open (review finding F2).

Grid and count
~~~~~~~~~~~~~~

The grid is staggered: rows one pitch P apart, points two pitches apart in a row, and every
other row offset by P. Any point of the core then lies within P (Manhattan) of a grid point.
The cells of a cluster lie within the spread s = 25 um of their grid point, so P + s = R gives
P = 95 um. A grid point inside a macro or its halo gets no cluster, nor does one whose reach
holds no logic cell. Where a cluster does not fit within s of its point, the point moves in
5 um steps, up to 40 um; 20 points moved. The spread is then measured from the moved point,
so for those clusters the reach check, not P + s, bounds the reach. After the grid, the stage adds a cluster at the first logic cell that
no cluster reaches within R - s, until every cell is reached: at the core's edges and beside
the macro columns.

Logic cells are every cell but fill, taps, ties and the macros (40,985 in release 1.1). The
soft blockages in the column gaps only steered global placement, and 75 start cells (66
buffers and inverters, 8 ties and a flop) stand inside them, so spares may stand there too. The count follows from R and the mix: 186 grid points
and 73 clusters added for reach give 259 clusters and 2,881 cells, 8.4% of the 34,307
synthesized cells. That is above the 1% to 3% that was estimated, because the reach that the
NOR2 allows is half the 250 um at which such an estimate is usually made.

Spare flops
~~~~~~~~~~~

A spare flop with a constant clock pin is an unclocked register for the timer, so each spare
flop's clock pin joins a clock leaf. To keep the trees as they are, a spare flop takes only a
leaf that clocks flops alone (no macro or clock gate pin) and has no spare flop yet, within
60 um of one of its sinks, and each such leaf takes one spare flop at most. The domain is that
of the leaf: core_clk or fabric_clk, through the gated branches too. A fix that needs the
free-running clock, such as the 1.1 flag, moves the clock pin to a free-running leaf in metal.

Flops therefore stand only where flops already are. A flop is tried at each grid point farther
than 215 um from the flops placed so far and stays where a leaf is near. The farthest logic
cell lies 846 um from a sink of any leaf of flops (buffers in the outer strips and at the east
edge), so the flop reach is 950 um (846 + 60 + s, rounded up). In the register regions the
spacing keeps flops about 215 um apart. The stage placed 32 flops on 32 leaves, 12 of the
free-running trees and 20 behind clock gates. A flop behind a clock gate that a fix needs on the
free-running clock moves its clock pin in metal, 14 to 634 um (median 117 um) to the nearest
free-running sink, which adds about 1.2 ps per fF to that leaf; such a fix is timed at ss and
ff. The flop reach is a bound of where flops can stand, not of how far a fix can use one: a
spare flop's Q reaches the slew limit at about 360 um of wire (review finding F3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Leaf latency change (32 leaves)
     - ss_100C_1v60
     - ff_n40C_1v95
   * - mean over each leaf's sinks
     - +3 to +30 ps
     - +1 to +13 ps

Scan: spare flops are on no chain. Their SCE and SCD are tied low, so shift mode leaves them in
reset. The finish stage's chain report lists them under "outside the chains" with that reason.

Placement
~~~~~~~~~

The stage reads the 1.1 finished database and finds free sites by query, as in release 1.1:
sites held only by fill, outside macros and halos, and not beside a tie cell. The route stage
holds every start wire, so a spare must not lie under a held li1 wire or contact. The flop has
met1 of its own and must also be clear of held met1 wires and vias. The gates and the tie have
only li1 inside and reach their pins through met1 tracks left free above them, so each input
pin (and the tie's LO) must have no met1 shape within 0.2 um. Within a cluster the flop goes
first, then the tie with a free site on each side, then the gates, widest first, each in the
free spot nearest the grid point. Fill under a spare is removed and the gaps are filled again.

Routes
~~~~~~

Only new nets and the leaves that take a spare flop are routed: 259 tie nets and 32 leaves.
The route stage holds every other wire as a special wire and routes these alone, and the
routes are spliced into the placed DEF, as in release 1.1. No other start net changes.

Sign-off of cells that drive nothing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trial layout of five clusters (at the south-west end of the strip, beside column 1, in the
lanes, beside column 3 and at the east end, four of them with a flop) went through the
sign-off's logic, timing and layout checks before the mix and ties were fixed (run R20). What
the checks did with the spares:

- structure: open outputs are neither unread inputs, constant outputs nor undriven nets, so
  nothing is listed.
- equiv and rtl: the spare flops, on which no output depends, need no entry, and both proofs
  hold.
- frozen: ``netlist`` holds with ``except = ["spare*"]``, which covers the spares' new pins on
  the leaves, so ``logic`` is not needed in its place. ``clock_tree`` counts each spare flop as
  an excepted change.
- constrained and clocks: the spare flops are clocked through their leaves, with constant data
  and reset, so no register pin is unclocked.
- electrical, power and ir: the spares load their ties and leaves and add their leakage.

The project's own checks: the scan shift check shifts every chain and prints the spare flops
that the chain report lists outside the chains, with the reason. The four-state reset check
sees the spare flops at 0, held in reset from power-up.

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration ``signoff/echo_synthesizer_eco2.toml`` holds ports, netlist, pins,
pin order, outline, placement and clock tree against the 1.1 finished DEF, except ``spare*``.
Its goals are 2,881 cells added, none removed or moved, and 291 nets rerouted. ``make
eco2-reach`` measures from the final DEF the distance from every logic cell to the nearest spare
of each type and fails above R (950 um for the flop). ``make eco2-reach-bad`` removes cluster
100 from a copy of the DEF and passes only if the reach check then fails.

Release 1.3 metal fix
---------------------

Release 1.2 is with chip integration and its base layers are committed. Release 1.3 makes the
cut of a transfer by a fabric reset visible to a master that is not reset with the block (review
finding E3), in metal and via layers alone, on the spare cells of release 1.2. The behaviour is
specified in the interface specification, section Transfers cut by a fabric reset. No cell is
added, removed, moved or resized, and fill stays.

Change in RTL
~~~~~~~~~~~~~

The patch ``eco/release_1_3/rtl.patch`` applies to the 1.1 copy. In ``u_ahb_slave`` three flops
without reset are added:

- ``data_open`` follows an open data phase from the ports and the slave's own response:
  ``take | (data_open & ~(hready & rst_n) & core_run)``, where ``take`` is
  ``hsel & hready & htrans[1]``. It stays open while the slave is in reset (see Reset near an
  edge), and the fabric view of the core reset closes it, so that a value from power-up is not
  held through a fabric reset released after the core reset (run R29).
- ``data_first`` is ``take`` delayed by one cycle. A data phase that ends OKAY out of reset in
  its first cycle is a fabric-side word access, because a core-side access waits in START and
  any other transfer gets ERROR. Bit 2 of ``acc_addr`` then tells FABRIC_STATUS from ID, so the
  clear needs no address decode.
- ``transfer_cut`` is cleared while the fabric view of ``core_rst_n`` (``fabric_run[1]`` of
  ``u_reset_control``) is low, set on ``okay_end & ~rst_n`` and otherwise cleared by
  ``okay_end & data_first & rst_n & acc_write & acc_addr[2] & hwdata[2]``, where ``okay_end``
  is ``data_open & hready & ~hresp``. Setting wins over the write-1 clear.

``hrdata`` takes ``transfer_cut`` as bit 2 of FABRIC_STATUS, and ID becomes 0x4543_4833 (bit 0
only). ``u_reset_control`` brings ``fabric_run[1]`` out as ``core_run_fabric``. The flag is
derived from the ports and not from ``state``, because the reset clears ``state`` at once and a
flop of ``state`` would miss a cut in the START cycle (review of the outline, G2).

Change in cells
~~~~~~~~~~~~~~~

``eco/release_1_3/fix.tsv`` gives the change as 24 gates and three flops of the mix, with the
nets of release 1.2 that they tap. ``scripts/spare_pick.py`` writes
``eco/release_1_3/connections.tsv`` from it and from the 1.2 layout: each gate takes the free
spare of its cell whose summed distance to the nearest pin of each of its nets is least, and the
choice is repeated until it settles. ``make eco3-connections`` makes the table again and
compares it with the committed one. The table is the one input of the layout stage.

The slave sits at the west edge between y = 600 and 870 um, but ``hsel``, ``htrans`` and
``hready`` enter at y = 1,240 um, and the three spare flops on ``fabric_clk`` leaves are those of
clusters 008, 010 and 014. Two rules follow from the drive of the mix and from review finding F2
of release 1.2. A gate that drives 150 um or more of wire is ``nand2_1``, ``inv_1`` or
``buf_4``, and the script fails otherwise. A weak start driver is tapped beside itself, with a
``buf_4`` of its own cluster (``hready`` in cluster 013, the ``data_first`` output in cluster
008).

.. list-table:: Spares used (distance from the spare to the nearest pin of its farthest net)
   :header-rows: 1
   :widths: 26 18 10 12 34

   * - Spare
     - Function
     - Cluster
     - Distance
     - Connections
   * - spare_014_00_sdfrtp_1
     - ``data_open``
     - 014
     - 119 um
     - D ``data_open_next``, leaf ``clknet_leaf_11_fabric_clk``
   * - spare_008_00_sdfrtp_1
     - ``data_first``
     - 008
     - 183 um
     - D from ``take`` through ``buf_4`` of cluster 009, leaf ``clknet_leaf_1_fabric_clk``
   * - spare_010_00_sdfrtp_1
     - ``transfer_cut``
     - 010
     - 9 um
     - D ``transfer_cut_next``, leaf ``clknet_leaf_18_fabric_clk``
   * - spare_013_01_buf_4
     - ``hready`` taken south
     - 013
     - 291 um
     - A ``net6273`` (``input6273``, clkbuf_1)
   * - spare_009_01_buf_4
     - ``take`` to ``data_first``
     - 009
     - 368 um
     - A ``net6232`` (``rebuffer6232``, clkinv_8)
   * - spare_008_02_buf_4
     - ``data_first`` taken north
     - 008
     - 473 um
     - A ``data_first``
   * - spare_004_05_nand2_1, spare_010_02_buf_4, spare_014_10_inv_1, spare_014_03_nand3_1,
       spare_014_05_nand2_1
     - ``data_open`` next state
     - 004, 010, 014
     - 11 to 328 um
     - ``~(hready & rst_n)`` with ``net2313``; ``fabric_run[1]`` taken north by ``buf_4``;
       ``~take``; ``~(data_open & ~(hready & rst_n) & core_run)``; ``take`` or the hold
   * - spare_004_08_inv_1, spare_004_02_nand3_1
     - ``okay_end`` (low)
     - 004
     - 83, 95 um
     - A of the inverter on ``net6452`` (``_29597_``, a2111o_1, before the hresp buffer)
   * - spare_011_06_nor2_1
     - set term
     - 011
     - 118 um
     - ``okay_end & ~rst_n``, with ``net2313`` (rst_n, clkbuf_8)
   * - spare_011_02_nand3_1, spare_011_07_nor2_1, spare_002_02_nand3_1
     - clear term (low)
     - 011, 002
     - 89 to 473 um
     - ``acc_write``, ``acc_addr[2]``, ``net6287`` (hwdata[2], buf_1), ``data_first``, rst_n
   * - spare_002_03_a21oi_1, spare_002_09_inv_1
     - hold or set
     - 002
     - 88, 118 um
     - ``~((transfer_cut & ~clear) | set)`` and its inverse
   * - spare_010_05_nand2_1, spare_010_09_inv_1
     - core reset clear
     - 010
     - 111, 12 um
     - with ``fabric_run[1]``
   * - spare_010_03_nand3_1, spare_010_10_inv_1, spare_010_06_nand2_1
     - read bit 2
     - 010
     - 35 to 76 um
     - ``net6252`` (take and fabric hit, inv_1), ``net5575`` (haddr[2], buf_6), old D ``_02086_``
   * - spare_011_09_inv_1, spare_010_04_a21oi_1, spare_002_08_inv_1
     - ID bit 0
     - 011, 010, 002
     - 110 to 190 um
     - old D ``_02081_`` or (fabric hit and not ``haddr[2]``)

In all, 27 spares of eight clusters: three ``sdfrtp_1``, four ``buf_4``, seven ``inv_1``, two
``a21oi_1``, five ``nand3_1``, two ``nor2_1`` and four ``nand2_1``. The read path of bits 0 and 2
keeps the old D logic and ORs the new term after it. At the address phase of a fabric-side read
the old term is 0 for bit 2, and for bit 0 it is ``core_ready`` of FABRIC_STATUS, so the new term
gives 1 for ID alone.

Connections cut
~~~~~~~~~~~~~~~

- the D pins of ``hrdata[0]`` and ``hrdata[2]``, which leave ``_02081_`` and ``_02086_`` for the
  new OR gates;
- every input of the 25 spares, which leaves its cluster's tie low, and the RESET_B pins of the
  three flops, which take the tie's HI output on a new net ``spare_<cluster>_tie_high``;
- three scan links (below).

The layout stage fails if any other net of release 1.2 changes. 56 nets are routed again: the
27 new nets, 3 tie-high nets, 8 tie-low nets, 10 tapped nets, the 2 old D nets, 3 scan link
nets and 3 scan-enable nets. The router holds every other wire and keeps to met1 to met4, as
every signal of the block does. Met5 and via4, which carry only the grid, are unchanged.

Drive of the tapped nets
~~~~~~~~~~~~~~~~~~~~~~~~

From the layout stage's own extraction at ss_100C_1v60, before (release 1.2) and after. Every
slew is below the 1.0 ns limit.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 15 15

   * - Net
     - Driver
     - Pins
     - Load (fF)
     - Slew (ns)
   * - ``net6232`` (take)
     - rebuffer6232, clkinv_8
     - 4 to 6
     - 70 to 132
     - 0.154 to 0.294
   * - ``net6273`` (hready)
     - input6273, clkbuf_1
     - 3 to 4
     - 6 to 17
     - 0.120 to 0.331
   * - ``net6452`` (hresp)
     - _29597_, a2111o_1
     - 2 to 3
     - 11 to 30
     - 0.182 to 0.421
   * - ``net2313`` (rst_n)
     - rebuffer2313, clkbuf_8
     - 25 to 27
     - 128 to 143
     - 0.343 to 0.381
   * - ``net6287`` (hwdata[2])
     - input6287, buf_1
     - 2 to 3
     - 21 to 23
     - 0.397 to 0.435
   * - ``net5575`` (haddr[2])
     - rebuffer5575, buf_6
     - 6 to 8
     - 107 to 127
     - 0.352 to 0.403
   * - ``net6252`` (take and fabric hit)
     - rebuffer6252, inv_1
     - 3 to 5
     - 10 to 28
     - 0.137 to 0.355
   * - ``acc_write``
     - its flop, sdfxtp_1
     - 3 to 4
     - 13 to 22
     - 0.207 to 0.335
   * - ``acc_addr[2]``
     - its flop, sdfxtp_1
     - 3 to 4
     - 28 to 48
     - 0.417 to 0.702
   * - ``fabric_run[1]``
     - its flop, sdfxtp_2
     - 3 to 4
     - 44 to 60
     - 0.356 to 0.473
   * - ``_02081_``, ``_02086_`` (old D of hrdata 0, 2)
     - a221o_1, a22o_1
     - 2
     - 3 to 14, 3 to 10
     - 0.097 to 0.233, 0.088 to 0.173
   * - scan enables ``net4693``, ``net4773``, ``net7324``
     - buf_2, inv_2, inv_2
     - 12 to 14
     - 65 to 81
     - 0.469 to 0.579 at most

New flops
~~~~~~~~~

The three used flops are the only spare flops on ``fabric_clk`` leaves, each on a free-running
leaf that release 1.2 gave it, so no clock pin moves and the clock tree is unchanged (review
finding F3 of release 1.2 does not arise). RESET_B takes the cluster tie's HI output, so the
flops have no reset, as in the RTL. Their D logic is above.

Scan
~~~~

Full scan holds (review of the outline, G5). Each used flop is inserted in a ``fabric_clk``
chain between two neighbours on its own leaf, so that shift hold sees no skew between them: one
link is cut, the earlier flop's Q also drives the new flop's SCD, the new flop's Q drives the
later flop's SCD, and SCE joins the scan-enable net of the later flop.

.. list-table::
   :header-rows: 1
   :widths: 26 10 44 20

   * - Flop
     - Chain
     - Between
     - Detour
   * - spare_014_00_sdfrtp_1
     - 8
     - ``u_register_bridge.held_wdata[14]`` and ``[13]``
     - 120 um
   * - spare_010_00_sdfrtp_1
     - 8
     - ``u_ahb_slave.hrdata[0]`` and ``hrdata[5]``
     - 92 um
   * - spare_008_00_sdfrtp_1
     - 9
     - ``u_tile_fifo.storage[5][0]`` and ``storage[5][3]``
     - 69 um

Chains 8 and 9 go from 338 and 341 flops to 340 and 342, far below the 1,250 of the shift
budget. The chain report and the hand-off's chain file are traced from the layout, so they
follow. Hold in mode shift at ff_n40C_1v95 stays at +0.099 ns for ``fabric_clk`` in the layout
stage's timing; no spare ``buf_4`` is needed as a delay.

Reset near an edge
~~~~~~~~~~~~~~~~~~

When ``fabric_rst_n`` cuts a data phase, ``hready`` rises at an arbitrary time within the cycle,
and ``data_open`` and ``transfer_cut`` sample it through paths about 1 ns apart at ss. Had
``data_open`` closed on ``hready`` alone, a rise between its sampling window and that of
``transfer_cut`` would close the data phase at an edge where the flag missed it, and the flag
would never be set (review finding H1). ``data_open`` therefore stays open while ``rst_n`` is
low, and the flag is set at the edge where the master takes the OKAY or at the next one. This
needs ``rst_n`` at the new ``nand2_1`` before any rise of ``hready`` that the reset causes. Both
start at ``net2313``, which clears the state flops, and ``hready`` comes back through a state
flop's clear, two gates, the output buffer, the bus and the input buffer, so it is later by
construction.

With the timer's preset and clear arcs turned on and the block's constraints, ``fabric_rst_n``
reaches ``hreadyout`` in 5.23 ns and ``hresp`` in 5.72 ns at ss_100C_1v60 in the 1.3 layout,
``data_open`` D (through ``rst_n``) in 3.90 ns and ``transfer_cut`` D in 7.92 ns. A master that
must see the response 8.0 ns before an edge (its output budget) therefore takes the end of a
data phase cut up to 13.7 ns before the edge at that edge or at the next, and the flag may take
it one edge apart. The interface specification states the window. The sign-off timing leaves
these arcs off, as the flow does, since no clocked path runs through them.

Settle bound of a cut write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fabric_rst_n`` reaches the first stage of ``u_core_run`` in up to 4.4 ns at ss, so the fall is
caught at the first or second core edge after it, the second stage follows one edge later, and
``core_clear`` rises by the fourth core edge and masks the bridge's request edge from then on. A
cut core-side write is therefore performed by the fifth core edge, within about 54 ns of the
fall, or not at all. The reset lasts at least 256 ns, so the outcome is settled before the slave
takes a transfer after the release.

Targets of the fix
~~~~~~~~~~~~~~~~~~

The sign-off configuration ``signoff/echo_synthesizer_eco3.toml`` holds ports, pins, pin order,
outline, base layers, placement and clock tree against the 1.2 finished DEF, with no exception,
and met5 and via4 in ``layers``. Its goals are no cell added, removed, moved or resized and 56
nets rerouted, set from this plan, and five fault patches of the RTL that the new bench case
must catch. ``make eco3-reach`` reports the reach of the spares left free, without failing:
clusters 002, 004, 008, 009, 010, 011, 013 and 014 give up some of their cells, and cells near the
slave are up to 197 um from a free nand3_1.

Release 2.0 speed grade
-----------------------

Release 2.0 is a second speed grade of the block, for ramps shorter than 50 us. It runs the
function and register map of release 1.3 with ``core_clk`` at 98.304 MHz. The grade is a part
number, so ID stays 0x4543_4833, as release 1.2 kept the ID of release 1.1. The chip takes it in
the slot of release 1.3, with the same outline, ports, pin shapes, pin order and the ten SRAMs in
their places. The netlist and layout are new and closed from the RTL at the new period, and
releases 1.0 to 1.3 stay buildable with their checksums.

Clock and rates
~~~~~~~~~~~~~~~

``core_clk`` runs at 98.304 MHz (10.172 ns), still eight cycles per echo sample, so the
playback block takes samples at 12.288 MSa/s. ``fabric_clk``, the scan shift clock, the corners,
the uncertainties and the port budgets in ns are those of release 1.x. The ramp schedule counts
core cycles, so its budget of 3,788 cycles and the 4,096 cycles of playout stand, and the
shortest ramp the grade supports is 4,096 core cycles, 41.67 us. What follows from the shorter period:

- The crossing bound is the core period less its setup uncertainty, 10.172 - 0.37 = 9.802 ns.
  In mode ``func`` the reset ports take it as their reset bound. The 25.0 ns bound of the
  test-mode paths in the layout is that of mode ``shift`` and stays.
- The minimum reset length is counted in fabric cycles, the slower clock, so 256 ns stands. It
  is now 25 core cycles.
- The ramp and echo budgets of 4.9 and 4.3 ns leave 5.27 and 5.87 ns of the period, so those
  ports still go straight into or out of a flip-flop.
- A full-rate tile of 1,024 words at one word per fabric cycle takes 16.384 us, about 1,611 core
  cycles, and still fits between two scans.

The writer takes no word during a scan, nor while an unused tile waits, so at the full ramp rate
the next tile must arrive between the end of one scan and the start of the next. With the scan
at its flat-tile bound of 1,180 cycles, the DMA must give the tile stream at least this share of
the fabric cycles in that time:

.. code-block:: text

   share = 1,024 x 16 ns / ((4,096 - 1,180) x core period)

That is 46% at 12.207 ns and 55% at 10.172 ns.

Cut transfers
~~~~~~~~~~~~~

The rule of the ``transfer_cut`` flag is that of release 1.3. Two of its figures depend on the
layout and the core period:

- The window near an edge is the AHB-Lite output budget plus the delay from ``fabric_rst_n`` to
  the later of ``hreadyout`` and ``hresp`` at ss (8.0 + 5.72 ns in release 1.3, section Reset
  near an edge). The budget and ``fabric_clk`` are unchanged, so only the delay is new. The
  reset-order check (``make fast-reset-order``) writes it for the 2.0 layout with the timer's
  preset and clear arcs on, and the interface specification gives the window.
- The settle bound of a cut core-side write is the delay d from ``fabric_rst_n`` to the first
  stage of ``u_core_run`` plus four core periods, because the write is performed by the fifth
  core edge after the fall. In release 1.3 that is 4.4 + 4 x 12.207 = 53.2 ns, stated as 54 ns.
  The sign-off holds d within the reset bound, so the 2.0 bound is 9.802 + 4 x 10.172 = 50.5 ns
  for any layout that passes sign-off, and we state 51 ns.

The fix of review finding H1 needs ``rst_n`` at the gate of ``data_open`` before any rise of
``hready`` that the reset causes. In release 1.3 this holds by construction, and the probe
showed it for that layout (section Reset near an edge). The 2.0 netlist builds the gate and its
reset branch anew, so ``make fast-reset-order`` checks the order on the 2.0 layout at ss and ff
and fails if the reset reaches the gate after ``hready`` can rise (review finding K2). ``make
fast-reset-order-bad`` delays the reset wire into the gate and must see the check fail.

Area
~~~~

The grade keeps the outline of release 1.x, so standard-cell area is what limits it (review
finding K1). We budget:

- at most 15% more standard-cell area than the release 1.3 synthesis, both counted at the
  floorplan with flip-flops as scan flip-flops, which gives 1.15 x 416,157.9 = 478,581.6 um2.
  The floorplan stops above it (FLW-21). The 3% guard over the RTL freeze stays for releases 1.0
  to 1.3.
- no overflow in global route.
- the lanes zone, which holds the geometry lanes, weight units and tables over the full height
  and carries the longest paths, no denser than the placement density of 0.45.

15% more cells take about 1.2% more of the core, so the floorplan's utilization stays at or below
46.2%. Growth beyond the budget goes into a pipeline stage, not into sizing. A stage costs a
cycle of latency, and the ramp budget has 308 cycles to spare.

Clock arrival
~~~~~~~~~~~~~

The chip's tree was balanced against the mean ``core_clk`` arrival at the block's registers,
4.227 ns at ss_100C_1v60 and 1.586 ns at ff_n40C_1v95 (R9, integration notes, section Clocks).
Every port delay counts from that mean, so the grade must arrive within 0.15 ns of both (review
finding K4). Otherwise the chip would have to rebuild its tree, which a drop-in excludes, or the
difference would come out of the ramp and echo budgets. The check is the finish stage's clock
report.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, by 98.304 / 81.92 = 1.2. Each SRAM is taken at 9.6 mW
(8.0 mW scaled), as the grade's limits give, and the supply current rises by about 20%, from
147.50 mW in release 1.3 (R30) to about 177 mW at tt_025C_1v80. Static drop scales with the
current, from 0.64% on ``vccd1`` and 0.58% on ``vssd1`` (R9) to about 0.77% and 0.70%, well within the
3% bar. The grid, its straps and its feed points are those of release 1.x, and the sign-off's IR
check measures the drop on the 2.0 layout. The sign-off R37 measured 176.3 mW and 0.76% on
``vccd1`` and 0.69% on ``vssd1``.

Trial
~~~~~

Run R32 synthesized the 1.3 RTL unchanged at 10.172 ns and placed it on the 1.x floorplan, and
R33 was the first full layout.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Run and step
     - Setup, core_clk (ns)
     - Other
   * - R32 synthesis
     - +0.020 (estimate)
     - 424,459.6 um2 at the floorplan, 2.0% above release 1.3
   * - R32 placement, 1.x floorplan
     - -2.189
     - 203 recovery checks fail, worst -1.511 ns
   * - R32 placement, domain resets at their loads
     - +0.362
     - recovery +1.641 ns
   * - R33 full layout
     - +0.411 (func, ss)
     - hold +0.125 ns (ff), global route overflow 0; mean core_clk arrival 3.689 ns (ss) and
       1.377 ns (ff)

The synthesis estimate was met by the geometry-lane squares and the weight-unit products, which
carry the worst paths. Area by unit, from the synthesis before scan insertion (R32, release 1.3
synthesized again at 12.207 ns for the comparison):

.. list-table::
   :header-rows: 1

   * - Units
     - 1.3 at 12.207 ns (um2)
     - 2.0 at 10.172 ns (um2)
     - Change
   * - geometry lanes, two
     - 109,227.3
     - 115,771.1
     - +6.0%
   * - weight units, two
     - 31,435.1
     - 30,574.3
     - -2.7%
   * - weight tables
     - 43,998.5
     - 43,437.9
     - -1.3%
   * - histogram
     - 42,430.7
     - 43,320.3
     - +2.1%
   * - spectrum
     - 42,702.2
     - 43,578.0
     - +2.1%
   * - transform
     - 43,817.0
     - 44,383.8
     - +1.3%
   * - all other units
     - 72,851.1
     - 72,928.7
     - +0.1%
   * - total
     - 386,461.9
     - 393,994.1
     - +1.9%

The first placement failed on the synchronized core reset. It leaves its synchronizer, placed
beside the ``core_clk`` pin at the east edge, through the test-mode bypass mux, and the placer had
drawn that mux toward the ``test_mode`` pin at the west edge. The reset thus took 3.5 ns of
buffered wire west and back before its tree began. The tree feeds the reset pins of the
registers, whose recovery checks failed, and the clock-gate enables of the histogram and the
transform (enable = datapath enable or ``~rst_n``, which opens the gates in reset), which failed
setup. Placing the synchronizer and its bypass at the loads of the mux cleared both.

R33 met setup, hold and global route, but its ``core_clk`` tree arrived 0.538 ns early at ss and
0.209 ns early at ff, against K4. The layout changes below answer both findings.

RTL
~~~

``eco/release_2_0`` holds no RTL patch, and the 2.0 sources are a copy of the 1.3 sources. The
worst path of release 1.3, from the footprint scan into a geometry lane, had +1.185 ns of slack
at 12.207 ns. It used 10.652 ns of the period after uncertainty, 0.850 ns more than 9.802 ns
allows, and a pipeline stage was the fallback. Synthesis at the new period met it for 2.0% more
area (R32), so the budget of K1 is hardly touched and no stage is needed. The bench and the fault
patches of releases 1.1 and 1.3 apply to the copy as they are.

Layout changes
~~~~~~~~~~~~~~

Every change below is made only with ``GRADE=fast``. With ``GRADE`` unset each stage runs the
commands of release 1.x, and R34 rebuilt releases 1.0 to 1.3 from the changed scripts with their
release checksums.

- Domain resets at their loads (``flow/3_gpl.tcl``). After global placement both stages of each
  domain reset synchronizer, and the inverters, buffers and bypass mux after its last stage, move
  to the centre of the cells that the mux reaches through buffers and inverters (1,947 for the
  core reset, 45 for the fabric reset in R35). The raw reset then reaches its own synchronizer as
  data under the reset bound, and ``test_mode`` is held still in both modes, so its long wire
  carries no timed edge. The peer synchronizers stay beside their clock pins, as in release 1.x.
  The stage lists the moved cells in ``reset_at_loads.txt``. A first version took the centre of
  the mux's own loads, which were two buffers, and left the core synchronizer 3,450 um from its
  pin; the raw reset then passed 27 buffers on its way to the peer synchronizer beside the pin
  (path-delay group +0.2 ns at placement, +3.55 ns in R35).
- Weight-table padding (``flow/3_gpl.tcl``). The weight tables' row codes crowd the west edge of
  the lanes zone, beside the south macro of column 2, where global route went a track or two over
  the adjusted capacity. Their cells keep a free site on each side in global placement.
- Global-route adjustments (``flow/settings.tcl``). met1 takes 0.2 and met3 0.05 in place of 0.3
  and 0.1. The last single-track overflows sat on met1 in the channel west of column 5 and on met3
  where the clock nets cross the lanes zone. met1 carries 13% of its capacity and met3 21%.
- Root delay (``flow/4_cts.tcl``). ``clkbuf_8`` cells in series at the ``core_clk`` root pin
  bring the tree to the chip's arrival. The tree's length moved by 0.4 ns at ss between trial
  placements, so the count is taken from the tree as built: the stage measures the mean register
  arrival at ss and ff, adds the change from the tree stage to the finished layout and the delay
  of each buffer (-0.24 and -0.25 ns, 0.15 and 0.05 ns, from R33 and the first trials), and takes
  the count nearest both targets. The buffers are marked do-not-touch so that repair leaves them.
  In R35 the tree read 4.348 and 1.778 ns, the stage took one buffer and predicted 4.258 and
  1.578 ns, and the finished layout read 4.253 and 1.577 ns. The parts of the model did not hold
  on their own (the buffer added 0.012 ns at the tree stage, and the tree lost 0.107 and 0.199 ns
  to the finished layout), so the finished clock report, not the prediction, is the check
  (``make fast-arrival``).

``GRADE=fast`` also selects the grade's SDCs, its slack targets at 5% and 1% of the period, and
its area guard.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/echo_synthesizer_fast.toml`` checks the 2.0 RTL, bench, synthesis and layout against
the grade's limits. Its ``[frozen]`` section starts from the checked 1.3 finished DEF and keeps
ports, pins, pin order and outline, while cells, wires and the clock tree are new. ``make
fast-start`` checks that start against the release 1.3 checksums before the sign-off, and ``make
fast-start-bad`` shows that the check fails on a start that differs by one line. The eleven fault
patches of releases 1.1 (six) and 1.3 (five) reach the 2.0 copy through the sources it is made
from, and the bench must fail on each. The goals are one ramp within 4,096 cycles on the
sustained workload and the die area of the 1.x slot.

Spare cells
~~~~~~~~~~~

The 2.0 layout gets its own spare cells, since it is a new mask set. A layout stage after the
finish stage (``make fast-spares``, ``flow/fast_spares.tcl``) adds them by the scheme of release
1.2, on the same 95 um grid with the same spread, gate reach and ties, and fixes findings F2 and
F3 at their cause:

- Every spare flop takes a free-running leaf, never one behind a clock gate (F3). Flops can then
  stand only near free-running leaves, so the flop reach of release 1.2 is derived again from
  those leaves alone: the farthest logic cell lies 948 um from a free-running sink, which with the
  leaf reach of 60 um and the spread of 25 um gives 1,050 um.
- Every net that a fix may tap has a spare ``buf_4`` within the wire that its driver can still
  take (F2). The stage writes each net's driver, load and input slew at ss, and the budget is the
  wire, at 0.19 fF/um with 5% detour, that brings the driver's slowest output transition to the
  1.0 ns limit with a ``buf_4`` input added. Each cluster carries a second ``buf_4``, and where no
  spare ``buf_4`` lies within the budget less a 2 um margin, a ``buf_4`` with its own tie is
  placed beside the driver, within 40 um. A net whose driver cannot take a buffer input at all,
  or whose budget finds no free site for a ``buf_4`` and its tie, is not tapped. It is listed,
  and a fix that needs its signal rebuilds the driver from spare gates.
- The clusters west of the first macro column, around the AHB-Lite slave and the register
  bridge, carry the gate mix twice and try a flop at every grid point, because the 1.3 fix drew
  its spares there.

``make fast-spares-reach`` checks the reach of each type from every logic cell and the drive
budget of every tapped net, and ``make fast-spares-reach-bad`` removes a cluster and a buffer
beside a weak driver and must see both checks fail. The four-state reset check reads the Q of
every spare flop on the 2.0 netlist. Run R36:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0 (R36)
   * - clusters
     - 582: 184 grid points, 78 added for the reach at edges and beside macros, 320 a ``buf_4``
       and tie beside a weak driver
   * - cells added
     - 4,089: 894 ``buf_4``, 574 each of ``nand2_1``, ``nor2_1`` and ``inv_1``, 287 each of
       ``a22oi_1``, ``a21oi_1`` and ``nand3_1``, 30 ``sdfrtp_1`` and 582 ``conb_1``
   * - spare flops
     - 30, all on free-running leaves: 21 on ``core_clk`` and 9 on ``fabric_clk``, on no chain
   * - fabric zone
     - 9 flops, 113 ``buf_4``, 100 each of ``nand2_1``, ``nor2_1`` and ``inv_1``, 50 each of
       ``a21oi_1`` and ``nand3_1``; the 1.3 fix used 3 flops, 4 ``buf_4``, 4 ``nand2_1``,
       2 ``nor2_1``, 7 ``inv_1``, 2 ``a21oi_1`` and 5 ``nand3_1`` there
   * - reach, largest
     - flop 935 um (limit 1,050), gates 101 to 109 um (limit 120)
   * - tapped nets
     - 44,106 of 44,127 within their budget; 21 not tapped (one without budget, five without a
       free site, 15 without room for a tie), driven by ``o21ai_0``, ``a221oi_1`` and
       ``a2111oi`` cells in the transform and spectrum
   * - timing after the stage
     - setup at ss -0.002 ns (core_clk), hold at ff -0.001 ns, against the finished layout
   * - cells moved, removed
     - none; fill removed 3,126 and added 4,110; 612 nets routed with every other wire held

Release 3.0 compact outline
---------------------------

Release 3.0 puts the release 1.3 function, with ``core_clk`` at 81.92 MHz, into a
2,828 x 1,414 um slot of a second chip. The sources are those of release 1.3, synthesized again at
12.207 ns, and at the floorplan they give the 1.3 standard-cell area of 416,157.9 um2 with
flip-flops counted as scan flip-flops. The ten SRAMs keep their five columns of two. The slot's
core is 29% narrower than the 1.x core (2,807.38 against 3,968.42 um) and 5% taller, so the 1.x
logic zones, 1,430 um wide together, shrink to 228 um. Most of the logic moves into the channel and
the outer strips, and the pins move to the north and east edges. ``GRADE=compact`` selects the
outline (block "RELEASE 3.0 OUTLINE" of ``flow/settings.tcl``), the pin order
``pins/pin_order_compact.cfg``, the spare-site reserve and the global-route adjustments.

The release layout is R48, the make build of these settings, with its spare cells. Its
floorplan and placement are those of R46 component for component, so placement figures hold for
both. R48 adds the met1 obstructions over the reserved spare sites and smaller global-route
adjustments. The trials R40 to R48 are recorded in ``runs/r16_compact_slot.rst``.

Outline
~~~~~~~

The die is the slot. The floorplan takes the widest core that the side margins allow and searches
rows and macro rows as for 1.x (section Columns), with a strip target for each outer strip:

.. code-block:: text

   die            2,828.00 x 1,414.00 um
   core width     (2,828.00 - 2 x 10.12) / 0.46 = 6,103.8, so 6,103 sites = 2,807.38 um
   rows           at most (1,414.00 - 2 x 2.72) / 2.72 = 517.8, searched from 512 to 522,
                  with the south and the north die margin each 1 to 5 rows
   south strip    60 um target, 23 rows = 62.56 um
   north strip    100 um target, at least (100 + 397.50) / 2.72 = 182.9, so 183 rows from
                  the core top to the north row's bottom

The narrowest strips that put the top edges of both rows on the 6.9 um grid are 23 rows south and
184 rows north, in 514 rows (1,398.08 um) on a one-row south margin. That leaves 13.20 um of die
north of the core. The north row then moves one row toward the channel, so that its bottom edge
is on the grid too:

.. code-block:: text

   south strip        2.72 to    65.28 um     62.56 um
   south row         65.28 to   462.78 um    397.50 um   top edge 0.32 um off the grid
   channel          462.78 to   897.60 um    434.82 um
   north row        897.60 to 1,295.10 um    397.50 um   bottom edge 0.20 um off the grid
   north strip    1,295.10 to 1,400.80 um    105.70 um
   core                                    1,398.08 um

   west edge zone    10.00 um
   columns           5 x 479.78 = 2,398.90 um
   gaps 12, 34, 45   3 x 60.00  =   180.00 um
   fabric and east   2,807.38 - 2,588.90 = 218.48 um for 120 + 100 um planned,
                     scale 0.993: fabric 119.17 um, east 99.31 um

   utilization       (416,157.9 cells + 1,907,125.5 macros + 30,584.3 taps) / 3,924,941.8 um2
                     = 59.97% at the floorplan, 61.15% placed, 61.76% routed,
                     62.38% with the spare cells (510,716 um2 of cells, R48)

The north strip holds the AHB-Lite slave, the register bridge and the tile FIFO. The 100 um target
gives it 13.60 um more than the 80 and 90 um targets of R40 to R44, at the expense of the channel.
A target of 95 um finds no north row within the three rows that it may move. The slot's budget is
the 1.3 synthesis plus 3%, 428,642.6 um2, and the floorplan stops above it (FLW-24). The floorplan
check holds the floorplan and placed utilization between 59.0 and 62.0%.

Macros and zones
~~~~~~~~~~~~~~~~

The macros stand as in 1.x. The north row is upright (R0) and the south row mirrored (MX), so the
bottom face of every macro (port 0, ``addr1[7:4]``) meets the channel and the top face
(``dout1``, ``addr1[0]``, ``clk1``) meets an outer strip. The columns stand at x = 20.24, 560.28,
1,159.20, 1,699.24 and 2,239.28 um, 60.26 um apart, except for the 119.14 um between columns 2
and 3 that holds the fabric zone. Besides the columns and the three 60 um gaps, which are
soft-blocked between the macros as in 1.x, there are three zones:

- the west edge zone, 10 um, soft-blocked over the core height, a routing strip for the side pins
  of column 1;
- the fabric zone between columns 2 and 3, over the full height, below the north pins;
- the east zone beside column 5, level with the east pins.

Global placement runs at a target density of 0.33. In the logic zones, the rows beside the macros
take at most 20% (partial blockages), so that they stay routing passages, and the caps are removed
before detailed placement. The cells of the geometry lanes, weight units and weight tables keep a
free site on each side.

Along the data flow, tiles enter at the north edge above column 2 into the tile FIFO in the north
strip of columns 1 and 2, and the terrain writer takes them down through gap 12 into the terrain
banks T0 to T3. The footprint scan in the channel of columns 1 and 2 feeds the geometry lanes,
lane 0 in the channel of column 1 and lane 1 spread over columns 1 to 4 and the south strips.
Weighting sits in the channel of columns 2 and 3 and of the fabric zone, the histogram in columns
3 and 4 with its banks in column 3, and the spectrum in columns 4 and 5. The transform works on
F0 to F3 from the channel of column 5 and the east zone, and playout sends the echo stream out at
the east edge below the channel centre. The ramp descriptor enters at the east edge above the
channel centre and runs west to ramp control in the channel of columns 3 and 4. The AHB-Lite slave
and the register bridge sit in the north strip under their pins, and the control registers and
the weight tables in the channel below take their writes from there.

Pins and their access
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Pins of release 3.0 (``pins/pin_order_compact.cfg``)
   :header-rows: 1
   :widths: 10 8 22 60

   * - Edge
     - Layer
     - Span (um)
     - Groups, in order
   * - north, 127 pins
     - met2
     - x = 924.83 to 1,274.89
     - terrain stream (924.83 to 1,013.15), chains 8 and 9, ``fabric_clk`` (1,041.67) and
       ``fabric_rst_n``, AHB-Lite (1,054.55 to 1,274.89)
   * - east, 120 pins
     - met3
     - y = 895.22 to 479.74
     - ramp descriptor (895.22 to 689.18), ``core_clk`` (676.26) and ``core_rst_n``, ``scan_en``
       and ``test_mode``, chains 0 to 7, echo stream (584.46 to 479.74)
   * - west, south
     -
     -
     - no signal pins; the supply feeds are on west and east

The north pins stand 2.30 or 2.76 um apart over 350 um centred on the fabric zone, and the east
pins 2.72 or 3.40 um apart over the channel's height. Signals route on met1 to met4 as in 1.x.

The north pins reach the north strip directly, but their logic's traffic to the channel must pass
the north macro row. Near the pins the only passage is the fabric zone, 119.14 um between T2 and
H_even (99.14 um outside their halos), with 220 met2 and 123 met4 tracks of adjusted capacity.
R48's routed wires use 113 and 63 of them at the mean of the north row and 142 and 77 at its
busiest cut. The next passages, gap 12 and gap 34, lie about 365 um beyond either end of the pin
span. The east pins stand level with the channel, so the ramp and echo wires enter the channel
and the east zone straight away and pass no macro face.

Crossing between the fabric side and the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing structures of section Crossings keep their design. The fabric side now lies in the
north strip under its pins, and the tile FIFO and the register bridge sit there with it (100% and
96% of their cells). Their core-side outputs feed the terrain writer, the control registers and
the weight tables in the channel, so the core-side paths out of them, rather than the crossings,
pass the north macro row. Every crossing path keeps the bound of one core period less its setup
uncertainty (11.837 ns). In R48 after the spare stage the worst of them, from the tile FIFO
storage to its output word, has +8.150 ns at ss, and ``core_rst_n`` into the fabric peer
synchronizer has +8.278 ns.

Power grid
~~~~~~~~~~

The grid is that of 1.x: met1 rails, met4 straps at a 27.6 um pitch and met5 straps at a 40.8 um
pitch, which cross the macros and join their met4 rings. The chip grid feeds both ends of every
met5 strap on the west and east edges. The west edge has no signal pin in 3.0, and the east pins
are on met3, clear of the met5 feeds. There are 69 met5 straps and 138 feed points at x = 1.60
and 2,826.40 um, 68 for ``vccd1`` and 70 for ``vssd1`` (``reports/2_pdn/power_sources.txt``), and
every SRAM has 18 or 20 met4 to met5 vias on each supply. The sign-off of R48 measures a static
drop of 0.44% on ``vccd1`` and 0.43% on ``vssd1``. After the grid is built, the stage puts
the met1 obstructions over the reserved spare sites (section Spare grid), since the grid would
cut its rails at them.

Clock and reset entry
~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the east edge level with the channel (y = 676.26 um, centre line 680.19 um)
and ``fabric_clk`` on the north edge above the west side of the fabric zone (x = 1,041.67 um). Both
trees are the builder's, from the pin, with a leaf buffer at every SRAM clock pin as in 1.x. No
root delay is added, because no chip tree has been balanced against release 3.0 yet, and the
arrival check only reports the means.

.. list-table:: Clock trees of R48 after the spare stage
   :header-rows: 1

   * - Clock
     - Sinks
     - Centroid of the sinks (um)
     - Insertion delay, ss / ff (ns)
     - Skew, ss / ff (ns)
   * - core_clk
     - 6,625 registers (36 of them spare flops), 87 clock gates, 20 SRAM clock pins
     - x = 1,397.2 on the channel centre line
     - 4.058 / 1.480
     - 0.217 / 0.075
   * - fabric_clk
     - 690 registers (8 of them spare flops), 1 clock gate
     - (758.3, 1,362.1), over the tile FIFO storage
     - 1.600 / 0.604
     - 0.042 / 0.038

The resets follow release 2.0. Every flop that samples a raw reset goes 20 um inside the core edge
beside the root pin of its own clock, on whichever edge that pin is, and the raw reset crosses
the block as data under the crossing bound. Global placement writes each such flop in
``reports/3_gpl/reset_entry.txt``: the six on ``core_clk`` stand at (2,797.50, 676.26) um beside
the east clock pin, and the six on ``fabric_clk`` at (1,041.67, 1,380.80) um below the north one.
The peer synchronizers (``u_core_run``, ``u_fabric_run``) stay there. Each domain reset
synchronizer, with its test-mode bypass, then moves to the centre of the cells that its domain
reset reaches (``reports/3_gpl/reset_at_loads.txt``):

.. code-block:: text

   synchronizer      stage 0, x (um)   stage 1, x (um)     y (um)   loads of the domain reset
   u_core_reset            1,243.31          1,254.81       730.55        1,947
   u_fabric_reset          1,354.02          1,365.52     1,382.78           45

The core reset synchronizer thus stands in the channel of column 3 and the fabric one in the north
strip over column 3, about 1,550 and 330 um from their clock pins.

Global route
~~~~~~~~~~~~

With ``GRADE=compact`` global route takes adjustments of 0.2, 0.15, 0.1 and 0.05 on met1 to met4,
against 0.3, 0.3, 0.1 and 0.1 in release 1.x. From R45 on, the overflow left was on single gcell
edges, most of them where a gcell lies mostly under a north macro and the wires from its side
pins pass down to the channel. R45 went 10 tracks over along the west faces of H_even, F0 and F2,
which met2 at 0.2 cleared (R46). With the spare sites kept free of met1, R47 went over on met1 at
the bottom-west corner of H_even and on met4 at that of F2. With met1 at 0.2 and met4 at 0.05
(R47b) the corner of F2 and four edges of the fabric zone beside the north row went over on met2
and met4, which met2 at 0.15 cleared (R47c, rebuilt as R48). met1, met2 and met4 carry 25%, 37%
and 18% of their resource in R48's global route. Its first global route at the route stage
leaves two edges a track over, both with free tracks (met2 beside the west face of H_even, met4
at the bottom-west corner of F2), and its second, after repair, none.

Spare grid
~~~~~~~~~~

At 60% utilization the sites that only fill holds after routing are too few, and in the wrong
places, for the spare clusters of release 2.0. The floorplan therefore reserves the sites of each
cluster with hard blockages (``flow/spare_reserve.tcl``). The power grid stage puts a met1
obstruction over each row of a box between its rails (``flow/spare_reserve_met1.tcl``), because
the route otherwise runs met1 over the empty boxes and the spare stage then cannot reach a spare
flop or a gate input. The obstructions stop a site short of the box's ends, since the router
keeps met1 spacing to them from the pins of the cells beside a box. The spare stage removes both,
places the clusters in the boxes and stops if the reserve report was made with other settings
than its own. Lattice, pitch (95 um), spread, reach and mix are those of release 2.0. A cluster
point in a soft or partial blockage keeps its place without a box. The fabric zone, whose clusters
carry the mix twice, follows the configuration: the layout zone ``fabric`` over the core height
and the north strip below the AHB-Lite pins. From ``reports/1_floorplan/spare_reserve.txt`` and
the power grid stage's figures:

.. code-block:: text

   fabric_zone_um       1050.060 2.720 1149.200 1400.801 ; 1054.400 1300.800 1275.040 1400.801
   mix_box              3 rows of 31 sites, 13 cells in 74 sites
   zone_box             4 rows of 37 sites, 24 cells in 118 sites
   lattice points                                    233
     in a macro or its halo                          120
   clusters added for the reach                      160
   clusters in a soft or partial blockage             35
   boxes reserved                                    236
     in the fabric zone                                9
   cells they hold                                  3167
   sites they hold                                 22063
   spare_reserve_met1_obstructions                   717

The 22,063 reserved sites are 0.7% of the core's sites. A layout with the boxes still empty is no
release. The sign-off of R46 before the spare stage found the fill cells west of an empty box
with their n-well cut off from every tap (LVS: ``vccd1`` in 7 pieces) and 147 nwell spacing
markers (``nwell.2a``) at the ends of the empty boxes. The spare stage fills the boxes, and the
sign-off of release 3.0 is made on its output, where DRC and LVS pass (R48). The spare stage of R48
(``reports/fast_spares*/figures.txt``, ``reach.txt``, ``drive.txt`` of the spare folder):

.. code-block:: text

   clusters                607: 273 on the lattice, 34 added for the reach, 300 beside weak drivers
   boxes filled            232 of 236; 1,877 spare cells outside the boxes
   cells added             4,636: 970 buf_4, 670 each of nand2_1, nor2_1 and inv_1, 335 each of
                           a22oi_1, a21oi_1 and nand3_1, 44 sdfrtp_1 (36 core_clk, 8 fabric_clk),
                           607 conb_1
   fabric zone             8 flops, 126 buf_4, 112 each of nand2_1, nor2_1 and inv_1, 56 each
                           of a21oi_1 and nand3_1
   reach, largest          flop 1,007.64 um (limit 1,050), gates 92.11 to 99.73 um (limit 120)
   tapped nets             43,855; 21 not tapped (1 without budget, 4 without room for the
                           buffer, 16 without room for a tie)
   route                   651 nets routed with 45,363 held, 0 violations
   timing after the stage  setup +0.926 ns at ss (core_clk), hold +0.080 ns at ff (fabric_clk)

Zone table
~~~~~~~~~~

Review finding L1 asks for the zones planned from the 1.3 synthesis and from the wiring of the
1.3 and 2.0 layouts, before the trial. ``scripts/zone_usage.py`` divides the core into the zones
of the floorplan report and each zone into five bands (north strip, north row, channel, south
row, south strip):

- Area is the zone's area outside the macros and their 10 um halos. The cells of a zone are the
  1.3 synthesis area of each unit (386,072 um2 without the top-level glue), spread over the zones
  as R46 places the unit's cells. Density is cells over area.
- Demand on a layer is wire length on that layer inside the zone, divided by the zone's length
  along the layer, in tracks. A zone's own wiring is each unit's wire per um2 of cells in the
  1.3 or 2.0 layout, times the unit's cells in the zone. Buses are the wires that cross a zone
  boundary in the 1.3 or 2.0 layout, on met1 and met3 along the channel and on met2 and met4
  between the macros. A channel section takes the larger count of its two boundaries, each at the
  1.x boundary beside the same column. Every figure is the larger of the 1.3 and 2.0 ones, so the
  demand is an upper estimate.
- Adjusted capacity is the zone's extent across the layer, less the macros' pins and
  obstructions, over the pitch (0.34, 0.46, 0.68 and 0.92 um on met1 to met4), times one less
  the adjustment. Margin is capacity less demand.

The table was made with the adjustments of R46 (0.3, 0.2, 0.1 and 0.1). Those of R48 add 128
met1 tracks to a channel section, 52 met2 and 26 met4 tracks to a column, and 6 to 13 met2 tracks
to the narrow zones, so R48's margins are larger than those below. Neither the 1.3 nor the 2.0
layout kept its global-route guides, so their figures come from the routed wires. Over the 1.x
core, global route of release 1.0 and the routed wires of release 1.3 have the same length
(2,418 mm), but global route puts more of it on met3 (685 against 504 mm) and less on met1 (626
against 819 mm).

.. code-block:: text

   zone         cells    density   channel section, tracks, met1 / met2 / met3 / met4
                (um2)              demand                  margin                 capacity
   west edge       60    0.010     149 /   0 /  81 /   0   746 /  17 / 494 /  10   895 /  17 / 576 /  10
   column 1    64,141    0.237     292 / 205 / 163 /  61   603 / 629 / 412 / 408   895 / 834 / 576 / 469
   gap 12       8,663    0.129     343 /  26 / 204 /   8   552 /  78 / 372 /  51   895 / 104 / 576 /  59
   column 2    65,536    0.243     355 / 256 / 228 /  94   540 / 578 / 348 / 375   895 / 834 / 576 / 469
   fabric      20,346    0.136     389 /  64 / 235 /  22   506 / 143 / 340 /  95   895 / 207 / 576 / 117
   column 3    62,830    0.233     417 / 245 / 258 /  84   478 / 589 / 318 / 385   895 / 834 / 576 / 469
   gap 34       8,153    0.121     547 /  29 / 376 /   9   348 /  75 / 200 /  50   895 / 104 / 576 /  59
   column 4    63,800    0.236     589 / 239 / 407 /  78   306 / 595 / 168 / 391   895 / 834 / 576 / 469
   gap 45       8,918    0.132     652 /  34 / 458 /  13   243 /  70 / 118 /  46   895 / 104 / 576 /  59
   column 5    65,877    0.244     630 / 273 / 450 / 103   265 / 561 / 126 / 366   895 / 834 / 576 / 469
   east        17,747    0.137     345 /  48 / 249 /  17   550 / 125 / 326 /  80   895 / 173 / 576 /  97
   core       386,072    0.210

The buses of 1.x grow toward the east, where the channel carries the spectrum and transform
traffic, and the least margins are those of met3 in gap 45 and column 5 (20% and 22% of the
capacity). Between the macros, in the busier row, the plan gives met2 / met4 tracks:

.. code-block:: text

   zone         own wiring   buses, 1.3   buses, 2.0   demand    capacity
   west edge      0 / 0                                 0 /  0    17 /  10
   gap 12         2 / 1        7 / 6        8 / 5      10 /  7   104 /  59
   fabric        12 / 4                                12 /  4   207 / 117
   gap 34         1 / 0       25 / 11      32 / 26     33 / 26   104 /  59
   gap 45         2 / 1       53 / 28      47 / 32     55 / 33   104 /  59
   east          10 / 6       30 / 24      30 / 22     40 / 30   172 /  97

These buses come from the 1.x zone between the same columns where its rows held no logic: gap 12,
the spectrum zone for gap 34, the 80 um gap 45 and the east zone. The 1.x fabric and lanes zones
had cells in their rows, so the west edge and fabric zones have no bus figure. 1.x does not bound
this traffic. Its strips held 7,566 um2 of cells, where the 3.0 strips hold 70,864 um2 north and
34,194 um2 south, and their wires reach the channel through the gaps and the fabric zone. The
trials' own figures therefore stand for these passages (``runs/r16_compact_slot.rst``).

Lanes
~~~~~

75% of the cells of the geometry lanes, weight units and weight tables sit in the channel sections
of columns 1 to 3 and of the fabric zone, which form the 3.0 lanes zone (677,671 um2 as
rectangles, 648,484 um2 outside the halos). The review measure of density counts netlist cells
and spare cells, without the flow's buffers, over the rectangles. The 1.x lanes zone has no macro,
so its rectangle and its area are the same. Margins are the least of the four sections on each
layer, in percent of the adjusted capacity of the run:

.. code-block:: text

                                          density          margin, met1 / met2 / met3 / met4
                                          review   area    at the mean         at the busiest cut
   1.3, lanes zone                        0.262    0.287   85 / 72 / 87 / 87%
   1.3, its channel section                        0.393   76 / 63 / 77 / 86%  64 / 43 / 63 / 67%
   3.0 plan                               0.238    0.248   53 / 69 / 55 / 80%
   R46 and R48, placement                 0.261    0.296
   R46, global route                                       71 / 50 / 60 / 72%  63 / 31 / 52 / 46%
   R48, global route                                       75 / 52 / 59 / 74%  68 / 35 / 51 / 49%
   R48, routed with the spare cells       0.274    0.322   71 / 57 / 65 / 66%  64 / 42 / 57 / 50%

The area column counts the flow's buffers, and in R48's routed row the spare cells too. The fabric
zone sets the 3.0 margins on every layer, except met1 and met3 at the busiest cut, which column 3
sets. The plan's 1.x wiring expects more on met1 and met3 than the layouts use, and less on met2
and met4, which carry the traffic from the strips. The lanes hold 0.261 at placement, against
0.262 in the finished 1.3 layout with its spare cells. Through routing the netlist cells grow by
0.003, and the spare cells in these sections add 0.011 (7,383 um2), where the 1.2 spares added
0.004 to the 1.3 lanes zone. R48 thus finishes at 0.274, 0.012 above release 1.3.

Scripts that follow the pin edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Review finding L4 asks for every script that read an edge, a zone or a coordinate of the 1.x
floorplan. Each now takes them from the configuration or the layout, and with ``GRADE`` unset
runs the commands of release 1.x. ``pin_edge`` in ``flow/settings.tcl`` gives the die edge of a
port's pin, and ``pin_entry`` the point inside the core level with it, at an inset from the core
edge.

- ``flow/settings.tcl``: the compact block sets the die, both strip targets, the pin order, the
  pin spans (north x = 925 to 1,275 um, east y = 480 to 895 um), the zones with the new kind
  ``edge``, the 20% cap beside the macro rows and the adjustments; ``pin_layer_vertical`` (met2)
  serves north and south pins. 1.x sized the outline by utilization with pins on west and east.
- ``flow/1_floorplan.tcl``: a fixed die with sites and rows from the slot, the north margin
  searched with the south one, a target for each strip, soft blockage over an edge zone, density
  caps beside the macro rows, pins on any edge (north and south west to east on met2, within
  their span), the slot budget FLW-24 and the spare reserve.
- ``flow/3_gpl.tcl``: raw-reset flops at ``pin_entry`` of their clock pin on any edge, where 1.x
  took the west or east core edge. The density caps are removed before detailed placement, since
  the legalizer takes every blockage as hard.
- ``flow/4_cts.tcl``: trunk start and root-delay buffers from ``pin_entry`` of a north or south
  pin, stepped along y. 3.0 uses neither.
- ``flow/scan_stitch.tcl``: bands along the chains' pin edge (west to east for chains 8 and 9 on
  the north edge), distance across that edge, and the scan-out buffer beside its pin on any edge.
- ``flow/fast_spares_common.tcl``, ``flow/fast_spares.tcl``, ``flow/spare_reserve.tcl`` and
  ``flow/spare_reserve_met1.tcl``: the fabric zone from ``spare_fabric_zone`` (zone ``fabric``
  and the north strip below the AHB-Lite group) in place of the strip west of the first column.
  Lattice points, blockages and met1 obstructions come from the reserve report, and partial
  blockages do not block.
- ``scripts/check_floorplan.tcl``: for 3.0 the die of the slot, utilization 59 to 62%, north pins
  on met2 and east pins on met3, no signal pin on west or south, the soft-blocked west edge zone,
  and the fabric zone as a logic zone of at least 100 um. It passes its 67 checks on R48, and
  ``scripts/pin_to_south.tcl`` moves ``hsel`` to the south edge for its failing case.
- ``scripts/clock_arrival.py``: without ``--target`` it reports the means only, as for 3.0.
- ``scripts/handoff.sh``: ``PIN_ORDER`` and ``VIEW_LOGS`` name the 3.0 files, and a source that
  git does not track is marked ``not committed``.
- ``scripts/reset_order.tcl``: with ``CUT_WRITE_SETTLE`` it measures the fall of
  ``fabric_rst_n`` (north edge) at the first stage of ``u_core_run`` (east edge) and adds that
  flop's setup and four core periods, where 1.x took the delay from the 1.3 layout. R48 gives
  51.62 ns, and a ``transfer_cut`` window of 13.73 ns.

``flow/5_route.tcl`` also writes the global-route guides with ``GRADE=compact``, for the zone
figures. The change stages of releases 1.1 to 1.3 and the 1.2 spare stage keep the 1.x floorplan
and do not run for 3.0.

Seed reload fix
---------------

Releases 1.3 and 2.0 are with chip integration, and the 3.0 layout is signed off. Releases 1.4,
2.1 and 3.0 take the seed reload rule of the interface specification (section Where requests
meet, SPECKLE_SEED) into these three layouts, in metal and via layers alone. No cell is added,
removed, moved or resized, no spare is used, and fill stays.

Change in RTL
~~~~~~~~~~~~~

The patch ``eco/release_1_4/rtl.patch`` applies to the 1.3 copy. In ``u_spectrum`` the flop
``seed_taken`` gives way to the load condition itself, ``start && !running && seed_pending``,
which also selects the LFSR load. ``u_control_registers`` is unchanged: a seed write still wins
over an acknowledge of its own cycle, which is now the cycle of the load. The 2.1 and 3.0 sources
are copies of the result.

Change in metal
~~~~~~~~~~~~~~~

In each netlist the flop's Q drives one gate of the ``seed_pending`` logic (an ``o21ai_0`` input)
and the scan link to the next flop, and its D pin takes the net of the load condition. The gate
input moves to the D net, and the flop keeps its place, clock and scan link with no functional
load. The connection table is written from the start's DEF by
``scripts/seed_fix_connections.py`` and read by the stage scripts of the 1.3 fix, which route the
two touched nets with every other wire held. The goals of each configuration are no cell added,
removed, moved or resized, two nets rerouted, and the base layers, placement, clock tree, met5
and via4 of the start.

.. list-table::
   :header-rows: 1

   * - Release
     - Start
     - Gate input
     - New net
   * - 1.4
     - 1.3, ``build/eco3/flow`` (``eco/release_1_3.sha256``)
     - ``_56351_/A2``
     - ``_05641_``
   * - 2.1
     - 2.0 with spares, ``build/fast/spares`` (``eco/release_2_0.sha256``)
     - ``_61260_/A2``
     - ``_13679_``
   * - 3.0
     - 3.0 with spares, ``build/compact/spares`` (``eco/release_3_0_spares.sha256``)
     - ``_56536_/A2``
     - ``_13359_``

The new path runs from the load condition into ``seed_pending`` within one core cycle and is
timed by the sign-off as any other. The 3.0 layout keeps its synthesis from a copy of the 1.3
sources (``build/compact/base_src``), so that make rebuilds the signed-off spare-cell layout
before the fix.
