Top: clock tree and routing
===========================

These runs took ``saimaa_ncc`` from its placement in the 280 x 351 um L through the clock tree,
hold repair at SS and FF, global and detailed routing on M2 to M7, fill, extraction and GDS, with
the four partitions as routed blocks described by their LEF and their timing views. The M6 and M7
mesh lands on the partitions' M5 straps, and the partition GDS is merged into the top's. Every run
routed globally with no overflow and left no router marker.

Clock tree
----------

``core_clk`` enters at the step on the south edge. The tree builder keeps the partitions'
``core_clk`` pins as sinks and balances them by the insertion delay of the partition's timing view
(``min_clock_tree_path`` and ``max_clock_tree_path``), so the hub's registers are clocked about one
partition tree after the partition pins. The queue and TLB macros' clock pins are taken off before
the tree and given a clock buffer each after it, as in the partition.

In top-route-1 the partition view came from lane-route-4, whose buffer macros were clocked late, and
reported up to 308 ps of insertion delay. The hub's registers were clocked at 400 to 470 ps, and
a path inside the top reduction, which launches late and captures early, missed setup::

    470.08  clock network delay (propagated)    launch, u_hub.u_top_reduce.int_high[4]
    398.95  clock network delay (propagated)    capture, u_hub.u_top_reduce.final_take
    -25.87  slack (VIOLATED)

With the view of lane-route-5, 177 to 233 ps, the partition pins are reached at 128 to 150 ps and
the hub's port registers at about 400 ps (top-route-2). Setup met with 3.8 ps after extraction,
against -23 ps on the global routes. Repair on extracted wires after detailed routing, with routing
after each round (top-route-3), brought setup to +26.9 ps and hold at FF to +10.2 ps.

Hold buffers
------------

The top takes many hold buffers: about 6,000 after the tree and 5,700 more on extracted wires in
top-route-3, which take the top from 41,610 to 53,116 cells. The failing ends are port registers
and scan inputs, whose clock arrives 400 ps after the source. At that latency the 5% OCV derates
alone open some 40 ps between the early and late arrivals of two registers on different branches.
A shorter trunk to the partitions would let the hub be clocked earlier, and is the next step.

Results
-------

Setup and hold are read after extraction, at SS (setup and hold) and FF (hold). Times are in ps.

=============  ======  ========  ========  ========  =======  ==========
Run            Cells   Setup SS  Hold SS   Hold FF   Markers  Cell area
=============  ======  ========  ========  ========  =======  ==========
top-route-1    56,342  -25.9     +11.6     +6.6      0        7,850 um2
top-route-2    51,278  +3.8      +19.2     +8.1      0        7,386 um2
top-route-3    53,116  +26.9     +31.8     +10.2     0        7,522 um2
=============  ======  ========  ========  ========  =======  ==========

In top-route-3 the channels are at most 11.9 um and SLVT is 2.9% of the cells. ``mesh_clk`` has
a tree of 3.5 ps skew at 127 to 131 ps.

Sign-off groups
---------------

The sign-off command's layout, timing and decks groups ran on top-route-3, and every check passed.
DRC on the merged GDS, the partitions included, found no marker beyond the classes that stock
blocks show, and LVS traced the top's metal to every pin, the partitions' pins among them.

==============================  ============
Figure                          top-route-3
==============================  ============
Setup slack, SS                 +32.8 ps
Hold slack                      +8.5 ps
Clock latency                   368 ps
Clock skew                      27 ps
Port skew                       18 ps
Clock slew                      25.2 ps
Static IR drop                  1.74%
Power                           210.5 mW
==============================  ============

The static drop is within the top's share of 2%, with 0.26% to spare. Most of the power is the
partitions' own, which the top takes from their runs.

Not checked
-----------

The top is timed with the partition's Liberty view, so paths inside the partitions are left out of
its own figures. Flat timing across both levels (``make check-flat-ss`` and ``check-flat-ff``)
gave setup +27.0 ps at SS and hold +8.0 ps at FF on the routed netlists. The queue and TLB macros
have a typical view only, so every figure through them is an estimate, power and IR drop included.
