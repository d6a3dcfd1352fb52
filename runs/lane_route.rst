Partition: clock tree and routing
=================================

These runs took ``ncc_lane`` from its placement at 130 x 79.92 um through the clock tree, hold
repair at SS and FF, global and detailed routing, fill, extraction and the timing views. Every run
met setup at SS and routed globally with no overflow. They settled two things: where the result
buffers stand against the M5 tracks, and how the buffer macros get their clock.

Fill
----

The first run stopped at fill::

    [ERROR DPL-0050] No fillers found for SLVTN.

Fill had been given in one flavour only, and a gap takes the implant of its neighbours. Fill now
comes in all three flavours.

Markers at the result buffers
-----------------------------

The router left six markers, all on M4 at the west edge of the two result-buffer macros, on two nets
(``waddr_in[2]``, shared by both macros, and ``wdata_in[13]``)::

    violation type: Short
        srcs: net:VSS net:net1206
        bbox = (119.2800, 25.1040) - (119.3050, 25.1280) on Layer M4

The macro pins are 24 nm squares on M4 at x = 0, and the macro's own M4 supply bars start 48 nm
from the edge, across the same rows. With the macros at x = 119.232 um the pin column stood exactly
under an M5 track (0.012 + 2,484 x 0.048), so the router dropped a via onto the pin, whose M4
landing reached the bar. The operand buffers' pins, at the mirrored edge, fall between M5 tracks,
and they routed clean. Rerouting the two nets with another seed and ``finish_route`` left four and
six markers. We moved the result buffers 16 nm west, which puts their pins between tracks too, and
the next route had none.

Macro clocks
------------

The macros' clock pins are taken off ``core_clk`` before the tree is built, as the tree builder
would otherwise give them a tree of their own. They were first joined to the nearest leaf net of
the register tree (run lane-route-3). After extraction hold failed by 40 ps::

    180.29  clock network delay (propagated)    launch, u_int_reduce.first[3]
    290.87  clock network delay (propagated)    capture, u_int_reduce.first[4]
     81.92 fF, 188.51 ps slew at clkbuf_leaf_46_core_clk/Y
    -40.07  slack (VIOLATED)

Each macro clock pin loads 25 fF (``rclk`` and ``wclk`` of 0.025 pF in the macro's Liberty), so
two macros on one leaf added 100 fF and slowed all of its flops. The next runs gave each macro a
clock buffer beside its clock pins:

- A BUFx4 on the leaf net (lane-route-4) drove the 50 fF in 105 ps. Hold passed, but the macros
  were clocked at 331 ps against 180 to 230 ps for the flops, and the partition's timing view
  reported up to 308 ps of insertion delay. The top, balanced against that, clocked its hub at
  400 to 470 ps and missed setup by 26 ps (``top_route.rst``).
- A BUFx12f on the net that feeds the nearest leaf buffer (lane-route-5) stands in for a leaf
  buffer, and the macros are clocked with the flops around them. The view's insertion delay is
  177 to 233 ps.

Repair on extracted wires
-------------------------

Setup and hold are also repaired on extracted wires after detailed routing, with routing after each
round (lane-route-6). Hold at FF rose from 9.1 to 10.5 ps, above the margin of 10 ps that we keep
for flat timing.

Results
-------

Setup and hold are read after extraction, at SS (setup and hold) and FF (hold).

=============  ======  ========  ========  ========  =======  ===========
Run            Cells   Setup SS  Hold SS   Hold FF   Markers  Utilization
=============  ======  ========  ========  ========  =======  ===========
lane-route-1   30,207  +36.9     +10.0     not read  6        not read
lane-route-2   30,627  +35.7     +10.1     not read  6        not read
lane-route-3   30,397  +34.2     -40.1     -35.7     0        not read
lane-route-4   29,896  +42.0     +22.3     +8.2      0        51.7%
lane-route-5   29,746  +43.4     +22.7     +9.1      0        51.5%
lane-route-6   30,133  +43.0     +27.2     +10.5     0        51.8%
=============  ======  ========  ========  ========  =======  ===========

The first two runs stopped before extraction. Their figures are those after the clock tree
(lane-route-1) and on the global routes (lane-route-2). Times are in ps.

The tightest setup paths of lane-route-6 are in the fold's wide FP adders
(``u_fold.g_p_lane[k].u_lane.u_wide.sum_q``), as at placement. The clock tree has 3,636 sinks and
213 to 226 ps of latency, and the tree builder reports 12 ps of skew, 49.5 ps by the timer with the
derates. From placement to the routed partition the cell area grew 9% (3,690 to 4,021 um2), most of
it in about 3,200 hold buffers. The hold repair after the tree started from 1,230 failing ends,
the worst (-48 ps) and the last mended at scan inputs.

Sign-off groups
---------------

The sign-off command's layout, timing and decks groups ran on lane-route-6, and a whole sign-off on
lane-route-4. Every check of those groups passed on both, with no DRC marker beyond the classes that
stock blocks show. Sign-off reads hold at FF 2 to 4 ps tighter than the flow.

==============================  ============  ============
Figure                          lane-route-4  lane-route-6
==============================  ============  ============
Setup slack, SS                 +48.9 ps      +51.8 ps
Hold slack, FF                  +5.1 ps       +6.6 ps
Clock latency                   202 ps        202 ps
Clock skew                      17 ps         23 ps
Port skew                       9 ps          15 ps
Clock slew                      28.5 ps       27.6 ps
Static IR drop                  0.68%         0.28%
Utilization                     51.7%         51.8%
==============================  ============  ============

The whole sign-off of lane-route-4 failed outside the layout: on the bench's coverage and gate
simulation runs, on ``test_mode``, which the partition does not read, and on a missing row in
``runs/signoff.csv``.

Not checked
-----------

The buffer macros have a typical view only, so every figure through them is an estimate, power and
IR drop included.
