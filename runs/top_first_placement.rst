Top: first placement
====================

The first placements of ``saimaa_ncc`` put the four partitions, as placed blocks
with their timing view from the partition's placement, into the L-shaped floorplan,
and placed the hub's 26,641 cells (8,157 registers) around them. The first runs
missed the clock by up to 89 ps. The first three runs below start from one copy of
the RTL, so they compare.

Failing paths
-------------

All failing endpoints of top-restricted lay in the top reduction and one in the
data-array port::

    52 u_hub.u_top_reduce.int_high[*]
    14 u_hub.u_top_reduce.u_fp_low.sum_q[*]
    13 u_hub.u_top_reduce.u_fp_high.sum_q[*]
    12 u_hub.u_top_reduce.u_fp_final.sum_q[*]
     1 u_hub.u_da_port.rsp_data[*]

The worst path runs from a port register of ``u_lane3``'s partial through the
integer fold into ``int_high``, about 130 ps of it in buffers::

    Startpoint: u_hub.g_lane[3].u_port.part_data[34]$_DFF_P_
    Endpoint: u_hub.u_top_reduce.int_high[32]$_DFF_P_
      50.76   50.76 ^ u_hub.g_lane[3].u_port.part_data[34]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
      65.42  178.11 ^ rebuffer11521/Y (BUFx6f_ASAP7_75t_R)
      ...
      10.71  940.06 ^ u_hub.u_top_reduce.int_high[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -78.76   slack (VIOLATED)

Cause and fix
-------------

Two causes were tried apart:

- Timing-driven placement pulled some data-array port registers far from their
  pins, towards their partition (``da_rsp_rdata[508]`` reached its register through 14
  buffers). We fenced the data-array port registers into the hub (top-port-fences).
  That crowded the hub and spread the reduction logic, and cost 135 ps, so the
  fences were dropped.
- Setup repair ran with a fixed list of moves that left out rebuilding logic.
  Pricing period higher against area (top-area-price) took the worst slack to
  -35 ps. Running repair with all its moves and the default price (top-base) met
  the clock with 21 ps to spare, at 1,176 more cells than top-restricted.
  Repair now runs with all its moves.

==================  =========  ==========  ======  ==========
Run                 WNS (ps)   TNS (ps)    Cells   Area (um2)
==================  =========  ==========  ======  ==========
top-restricted      -78.8      -1,909.7    34,615  5,852
top-port-fences     -213.3     -86,105.1   38,733  6,550
top-area-price      -34.8      -457.0      35,042  5,939
top-base            +21.1      0           35,791  5,916
==================  =========  ==========  ======  ==========

top-base was run on the RTL of that time, which differs a little from the copy of
the first three runs.

What the RTL should change
--------------------------

The top now meets at placement, but its tightest endpoints are still in the top
reduction: ``u_hub.u_top_reduce.u_fp_high.sum_q`` at +21 ps, and the integer
folds close behind. These paths start at the partials' port registers
(``u_hub.g_lane[k].u_port.part_data``), of which those of ``u_lane1`` stand in the
hub's east part and those of ``u_lane2`` and ``u_lane3`` are pulled up the west
column, and they fold in the same cycle. The clock tree, routing and hold
buffers will take more than 21 ps. We ask the top's RTL to register the four
partials at the top reduction's input before the first fold (FP and integer
alike). The reduce budget has 3 cycles of margin for this one.

Not checked
-----------

Hold, the clock tree, routing, DRC and the FF corner are not run yet. The
partitions' timing view comes from their placement with ideal clocks, and the
top's own clocks are ideal too.
