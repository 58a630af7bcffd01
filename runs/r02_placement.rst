R2 and R3: placement on the designed floorplan
==============================================

The floorplan sizes the core from the measured cell area (flip-flops counted as scan
flip-flops, 411,834 um2), the ten macros (1,907,126 um2) and the estimated taps at 45%
utilization and a 3:1 shape. This gave a core of 3,961.5 x 1,330.1 um, 62 um outer strips,
a 410 um channel and columns at x = 213, 753, 1,843, 2,526 and 3,086 um.

R2
--

The first placement of the real netlist met both clocks (core_clk +0.483 ns, fabric_clk
+1.679 ns) but failed the asynchronous group by 0.557 ns on 46 endpoints::

   asynchronous  -0.557  test_mode -> u_playout.* RESET_B (reset bypass of the synchronizers)

The layout leaves ``scan_en`` and ``test_mode`` free so that repair also sees the shift paths.
The reset bypass then put every reset pin of the core behind the ``test_mode`` port with the
functional crossing bound of 11.84 ns. That path exists only in test mode.

Fix: in the layout only, the test controls and the reset ports take the shift mode's bound
(25 ns); the functional bound still holds into the reset and peer synchronizers.

R3
--

.. list-table::
   :header-rows: 1

   * - Group
     - R2 WNS (ns)
     - R3 WNS (ns)
   * - core_clk
     - +0.483
     - +0.355
   * - fabric_clk
     - +1.679
     - +4.069
   * - asynchronous
     - -0.557
     - +2.920
   * - path delay
     -
     - +5.574

Utilization was 45.6% after placement, and the estimated global-route overflow was 8 tracks,
with the tightest spot below F2's port-0 face. The worst core path ran inside a weight unit
(``gain_code_q[6]`` to ``weight_q[20]``). Both targets of the placement stage (core_clk no
worse than -0.61 ns, fabric_clk -0.80 ns) were met with margin.
