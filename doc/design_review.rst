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
     - L = 3 gains little, because two banks retire at most two updates a cycle.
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
