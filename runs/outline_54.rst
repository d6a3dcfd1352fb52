Outline at 54%
==============

The partition's first outline, 130 x 88 um, was sized from the synthesized area with 30% growth,
and after placement its cells, taps and macros filled only 43.9% of the core. We sized it again
from the placed cells (run lane-base) at the specification's 54%, and moved the top's partitions
and die to match.

Partition
---------

The placed partition has 3,692 um2 of cells and taps. The clock tree, hold buffers and repair add 8
to 12% on a block that meets timing, and we took 12%::

    (3,692 x 1.12 + 1,124) / 0.54 = 9,739 um2

The width stays at 130 um, because the columns and channels of the top are built on it. A core of
127.84 um then needs 76.2 um of height, which rounds up to 77.76 um on the 2.16 um grid of rows,
M4 tracks and macro corners (288 rows). The outline is 130 x 79.92 um. The two macro stacks of
68.28 um still fit, with their halos, in the centre of the core.

Top
---

The hub's west part was sized again from the cells that stand in it in top-base, 2,896 um2, with
12% growth and the 1,862 um2 of queue and TLB macros, at 58%: 8,803 um2, or 130 x 67.7 um. It stays
at 130 x 67 um (58.6%). Each of the three partitions of the west column is 8.08 um shorter, so the
die falls from 375 to 351 um and the notch starts at y = 119 instead of 127. The notch is 33.0% of
the box, as before. Partition corners were taken to the 0.192 um grid below the plan's corners,
which keeps every channel at or under 12 um::

    channel u_lane0 north to u_lane2: 11.856 um, limit 12 um PASS
    channel u_lane1 west to u_lane0: 11.888 um, limit 12 um PASS

Results
-------

Both levels were placed again and met timing at SS with ideal clocks. Between the two top runs the
top reduction's RTL gained a register stage at its inputs, which gave the top 42 ps.

===============  ==========  ============  ======  =============  ============
Run              Level       Outline (um)  Cells   Worst setup    Utilization
===============  ==========  ============  ======  =============  ============
lane-base        ncc_lane    130 x 88      26,083  +64.2 ps       43.9%
lane-54          ncc_lane    130 x 79.92   26,150  +64.5 ps       48.4%
top-base         saimaa_ncc  280 x 375     35,791  +21.1 ps       not checked
top-54           saimaa_ncc  280 x 351     38,112  +63.6 ps       38.0%
===============  ==========  ============  ======  =============  ============

The routed partition fills 51.8% (run lane-route-6 in ``lane_route.rst``), within the estimate.
