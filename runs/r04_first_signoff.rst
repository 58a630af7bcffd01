R5: first whole sign-off run
============================

The sign-off command ran whole on a scratch layout of the work tree (about 25 minutes). 22
checks passed, among them DRC (0 markers), LVS, antenna, crossings, equivalence, routing, IR
drop (0.63%) and power (144.8 mW). It failed on:

::

   FAIL  slack        43 of 45 items passed
   FAIL  electrical   18 of 19 items passed
   FAIL  rtl          6 of 7 items passed
   FAIL  gatesim      16 of 18 items passed
   figures: setup_slack_ns=-0.5843 hold_slack_ns=0.085849

Causes:

- slack: the reset ports carried a 4.3 ns input delay on top of about 3.8 ns of clock
  latency, so the recovery checks at the reset synchronizers failed by 0.53 ns (func) and
  0.58 ns (shift). The resets are asynchronous inputs bounded by ``set_max_delay``, so they
  now take a zero input delay on their own clock.
- electrical: 46 ports had no buffer; synthesis adds none.
- rtl: ``ramp_control`` read its three-entry slot arrays with a two-bit index, which left the
  value for code 3 open in the RTL, so two registers could not be matched.
- gatesim: the bench's echo back-pressure run failed on the playout skip count (one sample too
  many when a ramp was exactly 8j cycles late).

The slot index, the skip count and the port buffers were fixed in the RTL and the flow; see
R6 and the final run.
