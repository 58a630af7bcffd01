R4: routing
===========

The first global route after the clock tree overflowed by 8 tracks with adjustments of 0.45
and 0.35 on met1 and met2. The overflow sat at the lanes' cluster and at SRAM corners, and more
router iterations did not remove it. With 0.3 on met1 and met2 it fell to 1 track, at the
mouth of the gap between columns 4 and 5 (3,001, 869 um), where the tightest area reached
108%. Cells had packed into the gap mouth.

Fixes, in one run:

- the soft keep-out at the column gaps now reaches 20 um into the channel;
- the north row moved one row towards the channel, so its channel-facing edge stands 0.2 um
  off the 6.9 um routing grid instead of 3.7 um (a second overflow of 2 tracks at F0's corner
  came from that edge).

After them, global routing had no overflow, detailed routing left no violations and the
antenna check was clean. Antenna diodes had been placed beside tie cells, so legalization now
runs after antenna repair, with fixed one-site fillers beside the tie cells.
