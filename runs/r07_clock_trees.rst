R8: reset synchronizers by domain and clock-tree trials
=======================================================

Two things were open after R7. The ``fabric_clk`` tree spanned the strip for two sinks, and
the ``core_clk`` tree was the tree builder's default from the east pin, 4.62 ns deep at
ss_100C_1v60.

Reset synchronizers
-------------------

In R6 the flip-flops that sample a raw reset were moved beside that reset's pin, because the
recovery checks at the synchronizers had failed by 2.05 ns. That miss came from the port delay
of the reset inputs, not from the distance. The reset ports then carried 4.3 ns of input delay
counted from the ``core_clk`` mean arrival (about 3.8 ns), and ``-ignore_clock_latency`` does
not remove the reference pin's arrival, so about 3 ns of the 11.837 ns crossing bound was left
for 3.8 mm. R5 had already set the reset ports to a zero input delay on their own clock, and
with that constraint the move is not needed. It had pulled the two ``fabric_clk`` stages of the
peer synchronizer that samples ``core_rst_n`` to the east edge.

``flow/3_gpl.tcl`` now places every flip-flop that samples a raw reset, with the synchronizer
stages behind it, beside the root pin of its own clock, found by tracing its clock pin back to
the port. The raw resets cross the strip as data. Figures at ss_100C_1v60 (setup, recovery) and
ff_n40C_1v95 (removal), from ``reports/4_cts/reset_checks.txt`` and
``reports/6_finish/reset_checks.txt`` (R7's from the same report script run on its clock-tree
checkpoint):

.. list-table::
   :header-rows: 1

   * - Figure
     - R7, clock-tree stage
     - R9, clock-tree stage
     - R9, routed and extracted
   * - fabric_clk insertion delay, ss / ff (ns)
     - 2.348 / 0.991
     - 1.125 / 0.457
     - 1.136 / 0.441
   * - fabric_clk sinks outside the fabric zone
     - 2
     - 0
     - 0
   * - ``core_rst_n`` to the fabric peer synchronizer, func, ss, slack (ns)
     - +10.803
     - +6.507
     - +3.870
   * - recovery, func, ss (ns)
     - +1.237
     - +3.258
     - +2.351
   * - removal, func, ff (ns)
     - +0.354
     - +0.286
     - +0.305
   * - recovery, shift, ss (ns)
     - +13.769
     - +15.996
     - +13.251

The raw reset now crosses the strip with 3.87 ns to spare in its bound. In mode ``shift`` the
synchronizers are bypassed and the constraints declare no hold relation for a raw reset, so
there is no removal check there.

Clock trees
-----------

All trials started from one placement with the new reset placement and ran only the clock-tree
stage, whose timing uses estimated wires. The typical-corner slew was measured in a separate
session with the typical library, because sign-off allows 0.15 ns at register and macro clock
pins there. Trials A, C, F, H and K used versions of ``flow/4_cts.tcl`` between commits
``1b94b44`` and ``cfa12ca``; G is the style ``trunk`` and M the style ``builder`` of commit
``cfa12ca``.

.. list-table:: core_clk at the clock-tree stage (insertion is the register mean)
   :header-rows: 1

   * - Tree
     - Insertion ss / ff (ns)
     - Skew ss / ff (ns)
     - Typical slew (ns)
     - Clock buffers
     - Clock power (mW)
     - Hold buffers
     - Setup, func, ss (ns)
   * - R7, builder (old placement)
     - 4.622 / 1.894
     - 0.100 / 0.093
     - 0.121
     - 824
     - 13.25
     - 68
     -
   * - S, builder
     - 4.222 / 1.704
     - 0.072 / 0.096
     - 0.171
     - 650
     - 11.52
     - 74
     - +0.891
   * - A, trunk of 500 um stages, one pass
     - 5.735 / 2.354
     - 1.993 / 0.800
     - 0.127
     - 677
     - 12.17
     - 1,123
     - +0.007
   * - C, trunk of 500 um stages, builder from the pin
     - 4.911 / 1.995
     - 0.138 / 0.069
     - 0.136
     - 928
     - 13.04
     - 6
     - +0.348
   * - F, trunk of 500 um stages, gate branches first
     - 5.369 / 2.190
     - 0.261 / 0.129
     - 0.135
     - 749
     - 14.43
     - 56
     - +0.474
   * - G, trunk of 1,000 um stages, gate branches first
     - 4.989 / 2.060
     - 0.261 / 0.129
     - 0.135
     - 747
     - 14.41
     - 56
     - +0.893
   * - H, as G with a 0.22 ns slew aim
     - 4.518 / 1.862
     - 0.234 / 0.116
     - 0.147
     - 588
     - 11.95
     - 6
     - +0.487
   * - K, builder with a 0.20 ns slew aim
     - 4.389 / 1.798
     - 0.069 / 0.057
     - 0.171
     - 701
     - 11.31
     - 9
     - +0.394
   * - L, builder with copies of the clock gates
     - 4.130 / 1.701
     - 0.077 / 0.087
     - 0.121
     - 704
     - 12.69
     - 26
     - +0.714
   * - M, builder with a leaf at each SRAM clock pin (kept)
     - 4.413 / 1.791
     - 0.163 / 0.085
     - 0.110
     - 826
     - 12.60
     - 34
     - +0.755

.. list-table:: fabric_clk and cell area at the clock-tree stage
   :header-rows: 1

   * - Tree
     - fabric_clk insertion ss / ff (ns)
     - fabric_clk skew ss / ff (ns)
     - Cell area (um2)
   * - R7, builder (old placement)
     - 2.348 / 0.991
     - 0.044 / 0.029
     - 464,363
   * - S, builder
     - 1.125 / 0.457
     - 0.005 / 0.029
     - 461,819
   * - A
     - 1.486 / 0.599
     - 0.623 / 0.215
     - 475,356
   * - C
     - 1.576 / 0.636
     - 0.009 / 0.019
     - 464,433
   * - F
     - 1.366 / 0.550
     - 0.027 / 0.052
     - 466,584
   * - G
     - 1.366 / 0.550
     - 0.027 / 0.052
     - 467,349
   * - H
     - 1.351 / 0.555
     - 0.076 / 0.013
     - 461,723
   * - K
     - 1.142 / 0.461
     - 0.006 / 0.029
     - 460,863
   * - L
     - 1.125 / 0.457
     - 0.006 / 0.029
     - 463,042
   * - M (kept)
     - 1.125 / 0.457
     - 0.005 / 0.029
     - 462,735

No trial left a failing endpoint in any mode or corner, so TNS was 0 throughout. The trunk
trials also gave ``fabric_clk`` a trunk of two stages, which only added delay to a tree of
679 registers beside its pin.

Causes, from the trials:

- A trunk to the centroid loses 0.4 ns on the way there. Its ``clkbuf_16`` stages took 0.48 ns
  each with 700 um of double-width wire (0.13 pF), where the builder's inverter pairs move the
  edge 0.37 ns a stage, so halving the stage length (F) only added stages.
- With a trunk, the gate branches must be listed as tree nets. Listed with the trunk's net in
  one pass (A), they were not balanced against it: 2 ns of skew and 1,123 hold buffers. Built
  first (F, G), they are balanced, but the tree below the trunk then took 3.2 ns, 0.5 ns more
  than the builder needs in one pass from the pin.
- A trunk left in place under the builder's own pass (C) was buffered again around it.
- The builder's tree S met every figure but one: a leaf drove the ``clk1`` pins of T1 and T3
  over 500 um of the outer strip, at 0.171 ns of slew at the typical corner. A slew aim (K)
  did not move that leaf. Copies of the clock gates (L) gave 0.09 ns less insertion and the
  slew was met by chance of clustering, for 1.2 mW more clock power and copies that the
  equivalence proofs would have to follow.
- M puts a ``clkbuf_8`` 4 um outside each SRAM clock pin, which brings every macro pin to a
  few microns of wire (0.110 ns at typical). It costs 0.19 ns of insertion, 0.09 ns of skew
  and 1.1 mW against S, and it is the only tree of the trials that meets the slew limit by
  construction, so it is kept.

Routed and extracted in R9, the kept tree has an insertion delay of 4.197 ns at ss and
1.537 ns at ff over the registers, with skews of 0.284 and 0.101 ns, and the SRAM pins lie
0.018 ns (ss) and 0.028 ns (ff) ahead of the register mean.

Not tried: an H-tree with hand-placed branch points for each column. Its leaves would still be
built by the same builder, which does not balance separately listed nets, so it would meet
the same cost as F and G.
