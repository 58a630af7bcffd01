Echo synthesizer interface specification
========================================

The block has four functional interfaces: an AHB-Lite slave and a terrain tile stream on
``fabric_clk`` at the west edge, and a ramp descriptor input and an echo sample output on
``core_clk`` at the east edge. Formats and the computation behind them are in the plan
(``plan.rst``). This document gives what is seen at the ports and registers, fully enough to
verify from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``fabric_clk``
     - in
     - 1
     -
     - west
     - 62.5 MHz fabric clock
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - west
     - fabric reset, active low
   * - ``core_clk``
     - in
     - 1
     -
     - east
     - 81.92 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     - core reset, active low
   * - ``hsel``
     - in
     - 1
     - fabric_clk
     - west
     - AHB-Lite slave select
   * - ``haddr``
     - in
     - 12
     - fabric_clk
     - west
     - byte address
   * - ``htrans``
     - in
     - 2
     - fabric_clk
     - west
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - fabric_clk
     - west
     - write
   * - ``hsize``
     - in
     - 3
     - fabric_clk
     - west
     - transfer size, only 3'b010 (word) is performed
   * - ``hwdata``
     - in
     - 32
     - fabric_clk
     - west
     - write data
   * - ``hready``
     - in
     - 1
     - fabric_clk
     - west
     - previous transfer complete
   * - ``hreadyout``
     - out
     - 1
     - fabric_clk
     - west
     - transfer done
   * - ``hresp``
     - out
     - 1
     - fabric_clk
     - west
     - ERROR response
   * - ``hrdata``
     - out
     - 32
     - fabric_clk
     - west
     - read data
   * - ``tile_valid``
     - in
     - 1
     - fabric_clk
     - west
     - tile word valid
   * - ``tile_ready``
     - out
     - 1
     - fabric_clk
     - west
     - tile word accepted
   * - ``tile_data``
     - in
     - 32
     - fabric_clk
     - west
     - two terrain cells
   * - ``tile_last``
     - in
     - 1
     - fabric_clk
     - west
     - last word of a tile
   * - ``ramp_valid``
     - in
     - 1
     - core_clk
     - east
     - descriptor valid
   * - ``ramp_ready``
     - out
     - 1
     - core_clk
     - east
     - descriptor accepted
   * - ``ramp_data``
     - in
     - 64
     - core_clk
     - east
     - ramp descriptor
   * - ``echo_valid``
     - out
     - 1
     - core_clk
     - east
     - echo sample valid
   * - ``echo_ready``
     - in
     - 1
     - core_clk
     - east
     - echo sample taken
   * - ``echo_data``
     - out
     - 32
     - core_clk
     - east
     - I in 31:16, Q in 15:0
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, 0 in function
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - reset bypass and SRAM deselect, 0 in function
   * - ``scan_in``
     - in
     - 10
     -
     - east 0-7, west 8-9
     - chain inputs
   * - ``scan_out``
     - out
     - 10
     -
     - east 0-7, west 8-9
     - chain outputs

The slave answers every transfer the same way whatever its burst, protection or lock, so
HBURST, HPROT and HMASTLOCK are not ports.

Release 2.0 is the 98.304 MHz speed grade of release 1.3. Its ``core_clk`` runs at 98.304 MHz,
so the playback block takes echo samples at 12.288 MSa/s and the shortest ramp of 4,096 core
cycles lasts 41.67 us. Its ports, handshakes, register map and ID (0x4543_4833) are those of
release 1.3.

Handshakes
----------

- Tile stream, ramp descriptor and echo stream are valid/ready interfaces. A transfer happens
  on a rising edge of the interface clock where both are high. The source keeps data stable
  while valid is high and ready is low. The block keeps ``echo_data`` stable while
  ``echo_valid`` is high and ``echo_ready`` is low, and never drops ``echo_valid`` without a
  transfer.
- The playback block paces the echo stream with ``echo_ready``, one sample every eight core
  cycles (10.24 MSa/s, 12.288 MSa/s in release 2.0). The block presents each sample as soon as
  the previous one is taken, up to one a cycle. The 4,096-cycle playout and the echo slot assume
  the playback block's pace.
- ``ramp_ready`` is high when the front end is free, which is from the end of the previous
  ramp's spectrum pass, and after a core reset from the end of the histogram clear (256 core
  cycles after release).
- ``tile_ready`` is low while the tile FIFO is full or the fabric side is in reset or cleared.
- AHB-Lite: fabric-side registers answer without wait states. Core-side registers add wait
  states while the access crosses to the core and back (about ten fabric cycles).

Register map
------------

Only word transfers (``hsize`` = 3'b010, ``haddr[1:0]`` = 0) to a listed address are
performed. Any other NONSEQ or SEQ transfer gets the two-cycle ERROR response. IDLE and BUSY
transfers get a zero-wait OKAY. Writes to read-only bits are ignored, and unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - fabric
     - RO
     - 0x4543_4833
     - identification: 0x4543_4833 from release 1.3 on, 0x4543_4832 in releases 1.1 and 1.2,
       0x4543_4831 in release 1.0
   * - 0x004
     - FABRIC_STATUS
     - fabric
     - RO, W1C
     - bit 2: 0
     - [0] core_ready: the core side is out of reset and its crossing is open (RO);
       [1] fifo_empty (RO); [2] transfer_cut, a transfer ended OKAY in a fabric reset (W1C,
       release 1.3, section Transfers cut by a fabric reset). A read returns the bits as they
       stand in the cycle of its address phase
   * - 0x010
     - CELL_SIZE
     - core
     - RW
     - 80
     - [7:0] cell pitch in du (80 = 10 m)
   * - 0x014
     - AMP_SHIFT
     - core
     - RW
     - 8
     - [4:0] right shift of a bin sum before the amplitude clamp
   * - 0x018
     - SPECKLE_SEED
     - core
     - RW
     - 0xACE1
     - [15:0] LFSR seed, loaded at the start of the next spectrum pass
   * - 0x020
     - STATUS
     - core
     - RO, W1C
     - 0
     - [0] tile_complete (RO); [1] tile_error (W1C); [2] step_error, set at the second core
       edge after the handshake of a descriptor with step 0 (W1C); [3] skip (W1C);
       [4] busy, a ramp in flight (RO); [5] table_write_busy (W1C, release 1.1);
       [11:8] last_exponent, of the ramp whose playout started last (RO)
   * - 0x024
     - RAMP_COUNT
     - core
     - RO
     - 0
     - [15:0] descriptors accepted since the core reset, wrapping
   * - 0x028
     - LAST_SKIP
     - core
     - RO
     - 0
     - [9:0] samples skipped in the ramp whose playout started last; [31:16] total skipped,
       saturating at 65,535
   * - 0x02C
     - STALL_COUNT
     - core
     - RO
     - 0
     - [15:0] cycles the last completed scan was stalled by the histogram, saturating
   * - 0x100 + 4c
     - REFLECTIVITY[c]
     - core
     - RW
     - 0
     - [15:0] reflectivity of class c, c = 0 to 15
   * - 0x200 + 4i
     - GAIN[i]
     - core
     - RW
     - 0
     - [15:0] gain of incidence bucket i, i = 0 to 63

The gain table is held in recoded form (see "Implementation of Parallel MAC Unit in 8*8
Pre-Encoded NR4SD Multipliers", section II.B) and reads back as the value written.

Table write flag
----------------

Release 1.1 adds ``STATUS[5]``, ``table_write_busy``, so that software can tell when a table
write may have changed a ramp in flight. The bit is set in each ``core_clk`` cycle in which a
REFLECTIVITY or GAIN write is performed while ``STATUS.busy`` is 1. The write itself is
performed as in release 1.0. Writing 1 to bit 5 clears the bit, and writing 0 leaves it. An
event in the cycle of a clearing write leaves the bit set, as for the other sticky bits. The
core reset clears it, and the fabric reset alone does not.

``STATUS.busy`` is 1 from the core cycle after a descriptor is accepted until its playout
ends, about 7,800 core cycles later. With descriptors at the full rate of one per 4,096 cycles
it therefore never falls between ramps, and every table write in that time sets the bit,
whether or not the ramp that reads the tables is in its scan. A table load that software must
know to be clean is made with the descriptor stream held, once ``STATUS.busy`` reads 0. If the
bit is then found set, the load met a ramp and should be repeated.

A write is performed in the core cycle in which the register bridge presents it, after the
address phase of its AHB transfer and before the transfer completes. ``busy`` reads 1 from the
core cycle after the ``ramp_valid`` and ``ramp_ready`` handshake, and it reads 0 from the
second core cycle after the handshake of the ramp's last echo sample, if no other descriptor
is in flight. At the ports, with no other ramp in flight:

- a table write whose transfer completes before the descriptor handshake leaves the bit clear;
- one whose address phase follows the descriptor handshake, and whose transfer completes
  before the handshake of the last echo sample, sets it;
- one whose address phase comes more than two core cycles after the handshake of the last
  echo sample leaves it clear;
- for a write whose transfer spans either handshake, the outcome is free.

Transfers cut by a fabric reset
-------------------------------

``fabric_rst_n`` resets the AHB-Lite slave asynchronously, and the slave leaves its reset
through a two-stage synchronizer, from the third fabric edge after the port rises (section
Resets). A master that is not reset with the block sees the following, as in every release:

- A transfer in its data phase when the reset asserts is left at once. The slave's state is
  cleared, so ``hreadyout`` rises and ``hresp`` falls, and the data phase ends with OKAY at
  the next rising edge. A read then returns 0. This holds for a core-side access waiting on
  the bridge and for a transfer in its ERROR response alike. A transfer cut in the first
  cycle of its ERROR response thus shows ``hresp`` high with ``hreadyout`` low and then ends
  OKAY, so a master must take the response at the end of the data phase as the final one. A
  transfer that gets the ERROR response for an address phase taken in the two cycles after the
  port rises keeps that response if the reset asserts again during it.
- A transfer whose address phase is taken at the first rising edge of the reset gets a
  zero-wait OKAY. It is not performed, and a read returns 0.
- A transfer whose address phase is taken at a later edge of the reset, or at the first or
  second fabric edge after the port rises, gets the two-cycle ERROR response, with
  ``hreadyout`` low in its first cycle.

The first two kinds end with OKAY although the transfer may not have been performed. A cut
core-side write may also have crossed to the core already, and is then performed there. The
response alone therefore cannot tell the master whether a write took effect.

From release 1.3, ``FABRIC_STATUS[2]`` (``transfer_cut``) records such endings. The slave
tracks its open data phase from ``hsel``, ``htrans``, ``hready`` and its own response, in flops
that no reset clears, so the bit follows what the master samples and not the slave's state. A
data phase opens at the edge that takes an address phase (``hsel``, ``hready`` and
``htrans[1]`` high, so IDLE and BUSY transfers open none). Out of reset it closes at the next
edge with ``hready`` high, and while the slave is in reset it stays open. The core reset closes
it too, from the same edge at which it clears the bit, so that no value from power-up is held
through a fabric reset that is released after the core reset. A transfer whose data phase spans
the end of a core reset and is then cut by a fabric reset is therefore not flagged. The bit is set at
every rising edge of ``fabric_clk`` at which a data phase is open, ``hready`` is high and
``hresp`` is low while the slave is in reset, whatever the address and for reads too.

- Every transfer that ends with OKAY while the slave is in reset sets the bit.
- A transfer taken during the reset that gets the ERROR response also sets the bit if the slave
  is still in reset at the edge after the response ends. Such a transfer was not performed, so
  the bit then reports a cut that did no harm. Software treats the bit as "a transfer may have
  been cut".

- The fabric reset leaves the bit unchanged.
- The core reset clears it, from the third or fourth fabric edge after ``core_rst_n`` falls
  until the same delay after it rises. The core reset wins over a new event. The bit reads 0
  after power-up, where both resets are asserted with both clocks running.
- Writing 1 to bit 2 clears it, and writing 0 leaves it. The clear takes effect at the edge
  at which the write's data phase ends with OKAY while the slave is out of reset. A clearing
  write whose data phase the reset ends is itself a cut transfer, so it sets the bit: the
  event wins over the clear.
- A read never changes the bit.

Because ``fabric_rst_n`` asserts the reset asynchronously, the master and the bit take the end
of a cut data phase at the same edge only if the port falls either after that edge or long
enough before it for ``hreadyout`` and ``hresp`` to meet their output budget. That is 13.7 ns:
the 8.0 ns budget plus 5.7 ns from ``fabric_rst_n`` to the later of the two at the slow corner.
For a fall less than 13.7 ns before an edge, the bit may be set one edge after the master
takes the OKAY, or one edge before. It is never missed, since the data phase stays open for the
whole reset.

A cut core-side write is settled within 54 ns after ``fabric_rst_n`` falls. The core
crossing clear rises by the fourth core edge after the fall (the port's path into the
synchronizer, two stages and the clear flop) and masks the request from then on, so a write
that had crossed by then is performed, at the next core edge at the latest, and any other is
dropped. Since the reset lasts at least 256 ns, the outcome is fixed before the slave
takes its first transfer after the release.

Releases 2.0 and 3.0 follow the same rule with these figures:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Release 2.0
     - Release 3.0
   * - window near an edge
     - 13.05 ns: the 8.0 ns output budget plus 5.05 ns from ``fabric_rst_n`` to the later of
       ``hreadyout`` and ``hresp`` at the slow corner in the 2.0 layout (5.72 ns in release 1.3)
     - 13.8 ns: the 8.0 ns output budget plus 5.73 ns in the 3.0 layout
   * - settle bound of a cut core-side write
     - within 51 ns after ``fabric_rst_n`` falls, by the same count of core edges at 98.304 MHz
     - within 52 ns (51.62 ns in the 3.0 layout: 2.29 ns to the first stage of the core crossing
       clear, 0.51 ns setup and four core periods)

After a fabric reset, software recovers as follows:

1. Read ``FABRIC_STATUS``. If bit 2 is 0, no transfer was cut by the reset.
2. Otherwise wait until ``FABRIC_STATUS.core_ready`` reads 1, and clear bit 2 by writing 0x4.
3. Write again the read/write registers (CELL_SIZE, AMP_SHIFT, SPECKLE_SEED, REFLECTIVITY,
   GAIN) of every transfer that may have been cut.
4. Read ``STATUS``, and treat each W1C bit that is set as a new event. A W1C write that was
   cut is not repeated, because the event it cleared may have come again since.
5. Read ``FABRIC_STATUS`` again, and start over at step 2 if bit 2 is set.

Bit 2 is cleared before the rewrites, and not after them, so that a second fabric reset that
cuts one of the rewrites is not lost.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - histogram bin
     - two lanes, or successive updates, to one bin
     - every weight is added exactly once; updates of one bin run back to back without a
       stall, and the order of accumulation is free because the sum is exact
   * - histogram bank
     - two cells of one word in different bins of one bank
     - both updates are queued; the lanes stall only when a queue is full
       (``STALL_COUNT``), and the result is the same as without contention
   * - terrain buffer
     - tile word and scan
     - the writer takes no word while a scan runs; the scan always sees one whole tile
   * - terrain buffer
     - next tile while the stored tile is complete and unused
     - the writer takes no word until a scan has used the stored tile, so the first queued
       tile after each scan is the one the next ramp uses
   * - terrain buffer
     - descriptor while a tile is partly loaded
     - the descriptor is accepted when ``ramp_ready`` allows, and its scan waits until the
       tile is complete
   * - terrain buffer
     - descriptor with no new tile
     - the scan reuses the stored tile, as long as no word of a new tile has arrived
   * - terrain buffer
     - first tile after a reset
     - stored and used as any other tile; the word count starts at 0 after either reset
   * - register bridge
     - AHB access and a core reset
     - an access pending when ``core_rst_n`` falls ends with ERROR, unless the core side
       completed it before the fall; that access may end with OKAY up to the sixth fabric
       edge after the fall, and the reset then clears what it wrote. An access in
       the first cycle after a reset ends is performed normally once the core side is open
       (``FABRIC_STATUS.core_ready``), and gets ERROR before that
   * - register bridge
     - AHB access and a fabric reset
     - the slave leaves the transfer at once and ends it with OKAY, so a master that is not
       reset with it sees OKAY. A pending core-side write is then performed or dropped,
       depending on how far the access had crossed, and settled within four core cycles
       (and, from release 1.1, may set ``STATUS.table_write_busy``). From release 1.3 the
       OKAY sets ``FABRIC_STATUS.transfer_cut`` (section Transfers cut by a fabric reset).
       Accesses after the reset follow the row above
   * - FABRIC_STATUS
     - W1C write and a new cut at one edge
     - the cut wins and the bit stays set; the clearing write is then itself the cut transfer
   * - tables
     - table write during a ramp
     - order free: the write may affect any cells of the ramp in flight, so tables should be
       written only while ``STATUS.busy`` is 0. From release 1.1 a write while it is 1 sets
       ``STATUS.table_write_busy`` (section Table write flag)
   * - CELL_SIZE, AMP_SHIFT
     - write during a ramp
     - the ramp uses the values captured at its acceptance
   * - SPECKLE_SEED
     - write during a spectrum pass
     - the register takes the value at once; the LFSR is reloaded at the start of the next
       spectrum pass that begins after the write completes
   * - STATUS
     - W1C write and a new event in one cycle
     - the event wins and the bit stays set; for ``table_write_busy`` the event is a table
       write during a ramp, which cannot meet a STATUS write in one cycle since the bridge
       presents one access at a time
   * - echo stream
     - back-pressure inside a ramp
     - no sample is lost; the stream waits
   * - echo stream
     - ramp not ready at its slot
     - leading samples are skipped (``LAST_SKIP``) so that the next ramp starts on time
   * - each SRAM port
     - two clients
     - never: the control gives each port of each bank one client per cycle, and never reads
       and writes one address of one bank in the same cycle

Resets
------

Each reset must be held low for at least 256 ns with both clocks running. Its effect is in
the plan, section Resets. Summary for the ports:

.. list-table::
   :header-rows: 1

   * - Event
     - Tile stream
     - AHB-Lite
     - Ramp and echo
   * - core reset alone
     - ``tile_ready`` low from the fourth or fifth fabric edge after ``core_rst_n`` falls,
       whatever the time since the previous release; FIFO content discarded
     - core-side registers give ERROR until the core side is open again; fabric-side
       registers work
     - ``ramp_ready`` and ``echo_valid`` low; ramps in flight are dropped
   * - fabric reset alone
     - ``tile_ready`` low, FIFO content discarded
     - slave in reset: a transfer in flight or taken at the first edge ends OKAY, later ones
       get ERROR (section Transfers cut by a fabric reset)
     - unaffected
   * - after release
     - the next word starts a tile at word 0
     - see below
     - ``ramp_ready`` rises after the histogram clear

Each domain sees a reset through two synchronizer stages and a clear flop, one fabric edge
later when the first stage misses the change:

- After ``core_rst_n`` falls, ``tile_ready`` is low and ``FABRIC_STATUS.core_ready`` reads 0
  from the fourth or fifth fabric edge, whatever the time since the previous release.
- After the later of the two resets is released, a core-side access whose address phase is
  taken at the first to third fabric edge gets ERROR, and one taken from the fourth or fifth
  edge on is performed. ``core_ready`` reads 1 from that edge.
- After ``fabric_rst_n`` rises, an address phase taken at the first or second fabric edge gets
  the ERROR response, to a fabric-side register too, rather than an OKAY for an access that
  never took place. A fall of ``fabric_rst_n`` before the slave leaves its reset starts no new
  first edge, so an address phase taken then also gets ERROR.
