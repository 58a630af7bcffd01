R6: sign-off modes in the flow
==============================

The flow had timed one merged set of constraints with the scan ports free. Sign-off's own modes
then showed misses that repair had never seen::

   func   recovery -2.05 ns   setup -3.67 ns
   shift  recovery -2.60 ns   setup -1.75 ns
   60 ports without a buffer

The reset synchronizers sat 3.8 mm from the ``core_rst_n`` pin with about 3.1 ns allowed.

Fixes, in order:

- from the clock tree on, the flow times both sign-off modes (func and shift) at the slow and
  fast corners, and keeps a layout-only mode with the scan ports free so that repair does not
  shrink the ``scan_en`` tree (its slew had reached 1.70 ns on 136 pins);
- ``buffer_ports`` on every port, and the two reset port buffers kept through repair;
- after global placement, the flip-flops that sample a raw reset and their synchronizer stages
  are placed beside the reset pin. A variant that also moved logic gates stretched paths across
  the die (-1.48 ns at placement) and was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, worst mode and corner (ns)
     - -3.67
     - +0.552
   * - hold (ns)
     - +0.086
     - +0.100
   * - ports without a buffer
     - 60
     - 0
   * - pins over the slew limit
     - 136
     - 0

Side effect: two fabric synchronizer flip-flops now sit at the east edge, which raised the
fabric_clk insertion delay from 1.2 to 2.35 ns. fabric_clk keeps more than 2 ns of setup slack.
