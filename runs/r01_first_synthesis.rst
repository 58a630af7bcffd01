R1: first synthesis at full size
================================

The first synthesis of the complete RTL (work tree of 22:43, before the units were committed)
ran flat at ss_100C_1v60 with the 12.207 ns clock and LANES = 2. It gave 34,772 cells
including the ten SRAMs, and synthesis estimated 0.07 ns of setup slack on
``u_transform_buffer.xf_a_index_2[0]`` to ``u_transform.u_butterfly.diff_i[16]``.

Cells by unit, from the pass that keeps every module (its total is about 5% above the flat
netlist):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan estimate
   * - geometry_lane (each of 2)
     - 5,922 / 5,810
     - 5,500
   * - weight_unit (each of 2)
     - 1,739 / 1,777
     - 1,000
   * - weight_tables
     - 2,545
     - 3,000
   * - spectrum
     - 5,181
     - 4,500
   * - transform
     - 4,713
     - 7,000
   * - histogram
     - 3,029
     - 3,500
   * - tile_fifo
     - 1,625
     - 900
   * - all others
     - 4,903
     - 7,100
   * - total
     - 36,254
     - 39,000

Decision
--------

LANES stays at 2. The block came to 36,254 cells against the planned 36,000. A third lane and
weight unit would add about 7,700 cells (44,000 in all), further from the planned size, and
gain little because the two histogram banks retire at most two updates a cycle. LANES = 1
cannot sustain the 4,096-cycle ramp.
