Closure on the 54% outline
==========================

These runs took both levels to the outline that 54% partition utilization gives, and cut the hold
buffers at their causes. Each level was laid out from its synthesized netlist, which did not change
(RTL frozen at e1fc71b). Figures are from the flow after extraction, setup at SS and hold at SS and
FF, in ps. Hold cells are the instances that hold repair adds (``hold*``), counted by ``make
hold-report``. The last runs, lane-route-13 and top-route-9, are the layouts of commit 27e0387 that
the whole sign-off judged (``signoff.rst``); lane-route-13 is byte for byte the partition of
46be4c7.

Outline
-------

The partition at 130 x 79.92 um (die 10,390 um2) was filled to 51.8% and broke the die-area goal of
10,000 um2. With the hold repair below its routed cells and taps came to about 3,780 um2, which
with the 1,124 um2 of macros needs 9,081 um2 of core at 54%. Three cores were tried:

- 268 rows (130 x 74.52 um): routed at 53.1% (lane-route-11). The macro stacks first left no row
  above them, and the M5 straps over the macros were cut off from the rails::

      [ERROR PSM-0069] Check connectivity failed on VDD.

  The two macros of a stack now stand 0.96 um apart, inside each other's halo, which leaves rows
  above the stacks.
- 264 rows: three rows above the stacks, and the straps were cut off again (same error).
- 266 rows (130 x 73.98 um, 9,617 um2): routed at 53.3% (lane-route-13; lane-route-12 was the same outline with the delay cells free in every repair, at 53.4%), five rows above the stacks.

The top's column follows, with channels of 11.88 um: the bounding box is 280 x 333.18 um
(93,290 um2) and the notch (140, 112.86) to (280, 333.18) is 33% of it.

Clock trees
-----------

Targets set before the runs, at SS without derates: the partition's insertion delay at most 160 ps
(it was 214 to 226 ps), the top's partition pins reached within 100 ps on upper metal, and the hub's
registers at most 280 ps after the pin (they were up to 410 ps).

- SLVT clock buffers in the partition gave 178 to 187 ps (lane-route-8). The path to every register
  went through the synthesized clock gate, an RVT ``ICGx1``, and one buffer level after it. The
  gates are now made SLVT ``ICGx4`` before the tree is built, which gave 139 to 159 ps at placement
  (lane-route-9) and 146 to 157 ps in the final partition. Met.
- At the top the tree builder reached the partition pins through four buffers on M4 and M5. The
  pins now hang on a trunk of their own, built first on M6 and M7 from SLVT ``BUFx12f`` to
  ``BUFx24``, and the register tree is then built from the port and balances the hub against the
  trunk and the partition's view. The trunk reaches the pins in 129 to 143 ps (top-route-8 and
  top-route-9), against 152 ps before. It still takes four buffer levels to span the 330 um to ``u_lane3``, at about
  33 ps each, and M6 and M7 have only a third less resistance than M5, so the 100 ps target was
  missed. The hub's registers are at 150 to 308 ps (top-route-9), against up to 410 ps: the 280 ps target was
  missed by the trunk's shortfall, since the hub is balanced to the trunk plus the partition's
  157 ps.

Hold repair
-----------

``make hold-report`` on the base layouts put most hold cells at scan inputs (``hold_repair.rst``).
The chains had been stitched by place after global placement, so consecutive flops often hung on
different leaf buffers and saw the whole OCV gap between them. The fixes, in the order they were
tried:

- Delay cells (``HB1xp67`` to ``HB4xp67``), which the platform bars by name, are freed for hold
  repair (lane-route-7: 3,189 to 2,510 cells). Freed for every repair after the tree, slew and
  setup repair also took some 2,800 of them at the top as repeaters (top-route-7). They are now
  freed around each hold repair alone.
- Hold was padded to 10 ps in each of three rounds (after the tree, on global routes and on
  extracted wires), and ends padded early that came out of routing a little under 10 ps were padded
  again. The rounds on estimated wires now keep 5 ps, and only the extracted round keeps the full
  margin (lane-route-10: 2,036 to 1,782). The top's extracted margin is 7 ps, since sign-off read
  its hold 2 ps under the flow's.
- The chains are stitched again right after the tree, a leaf buffer's flops at a time
  (lane-route-11, top-route-6). On the old outline, links that change leaf buffer fell from 1,744
  to 159 of 3,632 in the partition, and in the top's core chain from 4,972 to 584. The scan class
  of hold cells went from 1,366.5 to 42 in the partition and from 6,858.5 to 419 at the top
  (table below).

Hold cells by class before (the base layouts, lane-route-6 and top-route-3) and after
(lane-route-13 and top-route-9). A cell that serves k classes counts 1/k in each:

==========  ================  ===============  ==============  =============
Class       Partition before  Partition after  Top before      Top after
==========  ================  ===============  ==============  =============
scan        1,366.5           42.0             6,858.5         407.5
port        605.3             390.0            1,419.0         993.0
partition                                      943.0           775.0
macro       974.3             434.0            399.0           229.0
other       242.8             22.0             2,118.5         949.5
total       3,189             888              11,738          3,354
area        263.0 um2         64.5 um2         962.3 um2       211.7 um2
==========  ================  ===============  ==============  =============

Over the chip (the top and four copies) the hold cells fell from 24,494 to 6,906, and their area
from 2,014 to 470 um2. The port and partition classes remain. Their inputs arrive at the mean clock
arrival with no minimum delay, and the hub's registers are clocked late and spread over about 160 ps, so
each needs a few delay cells. The picture ``doc/images/saimaa_ncc_hold_density.png`` (``make
hold-density``) shows the top's hold cells per 5 x 5 um bin before and after. The hub's west part,
where the core chain ran, and the band along the east part's data-array pins have thinned out
(55 cells in the densest bin, against 94). What is left is spread over the hub, with a lighter band
at the east part's port registers, and the channels below ``u_lane2`` and ``u_lane3`` keep the hold
cells of their repeaters. The picture is drawn from top-route-9, the top of 27e0387.

Supply grid
-----------

The whole sign-off of top-route-8 (commit 46be4c7) failed on static drop alone::

    fail drop/VDD: 2.0864 % (at most 2), 14.6 mV at u_lane0 (69.024, 120.126)

A partition draws all of its current through the crossings of the top's M6 straps with its own M5
straps, and the shorter partition crosses fewer M6 straps. The drop script that sign-off generated
was run again, copied, on floorplans of four grids, with only the partitions' power: the mesh as it
was gave 14.6 mV, M7 at half the pitch 12.5 mV, M6 twice as wide 12.8 mV, M6 at half the pitch
8.8 mV, and a second set of M6 straps over the partitions alone also 8.8 mV. M6 at half the pitch
everywhere left 22 shorts in the hub's routing (a run stopped at extraction), so the top keeps its
mesh and adds M6 straps over each partition. Those straps' vias met the mesh's where an M7 pair
straddled the west column's east edge, and the router left 336 V6 spacing markers. The M7 straps
now start at 4.32 um, where no pair straddles a partition edge and one stands over the queue
macros (at 6.0 um they cleared the edges but left the queue macros at 1.83%). The copied script
then read 1.40% on the routed top (top-route-9), with no marker.

Scan balance
------------

The top's core chain held 8,395 flops against 909 in each of the 16 partition chains. At the top
each partition chain now continues through a segment of 440 hub flops to its own ``scan_out``, and
chain 16 keeps the rest. The core chains are 1,349 flops (chains 0 to 15) and 1,355 (chain 16), at
most 0.4% over their mean, and the mesh chain keeps its 317. A pattern takes 1,355 shift cycles,
against 8,395 before. ``make check-scan-saimaa_ncc`` traces and shifts all 18 chains at these
lengths. A control run of the old stitching on the same top placement had 12,941 hold cells.

Results
-------

=============  ======  ========  =====================  ===========  ===========  ==========
Run            Cells   Setup SS  Hold SS / FF           Hold cells   Utilization  Insertion
=============  ======  ========  =====================  ===========  ===========  ==========
lane-route-6   30,133  +43.0     +27.2 / +10.5          3,189        51.8%        214-226
lane-route-13  27,377  +46.7     +32.6 / +10.1          888          53.3%        146-157
top-route-3    53,116  +26.9     +31.8 / +10.2          11,738                    151-410
top-route-8    45,520  +41.9     +23.9 / +7.1           4,305                     149-314
top-route-9    44,915  +52.5     +31.4 / +7.7           3,354                     150-308
=============  ======  ========  =====================  ===========  ===========  ==========

Global routing had no overflow and the router left no marker in any run listed in the runs table.

Not checked here: the hold cells' figures count instances by name, so buffers that other repairs
put on short paths are not in them. Flat timing, the shift simulation and the other own checks of
the final layouts are in ``signoff.rst``.
