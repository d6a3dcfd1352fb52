Runs
====

Every run is at SS (0.63 V, 100 C) with 5% OCV, the locked uncertainty, scan flops
and clock gates in. Placement runs have ideal clocks, so hold is not timed yet, and
no level has been routed, so there is no DRC count. Overflow is the placer's final
density overflow. Area is the standard-cell area after placement, macros left out.
Cells count standard cells without taps. WNS is the worst setup slack, positive
where the level meets with room.

=================  ==========  =========  ======  ========  =========  ========  =====  =======  ============
Run                Level       Stage      Cells   WNS (ps)  TNS (ps)   Hold      Ovfl   DRC      Area (um2)
=================  ==========  =========  ======  ========  =========  ========  =====  =======  ============
lane-fp4           ncc_lane    placement  34,661  met       0          not run   0.10   not run  4,583
lane-fp4-vt        ncc_lane    placement  34,162  met       0          not run   0.10   not run  4,593
lane-fp2-trial     ncc_lane    placement  26,534  met       0          not run   0.10   not run  3,717
top-restricted     saimaa_ncc  placement  34,615  -78.8     -1,909.7   not run   0.10   not run  5,852
top-port-fences    saimaa_ncc  placement  38,733  -213.3    -86,105.1  not run   0.10   not run  6,550
top-area-price     saimaa_ncc  placement  35,042  -34.8     -457.0     not run   0.10   not run  5,939
lane-base          ncc_lane    placement  26,083  +64.2     0          not run   0.10   not run  3,692
top-base           saimaa_ncc  placement  35,791  +21.1     0          not run   0.10   not run  5,916
=================  ==========  =========  ======  ========  =========  ========  =====  =======  ============

Records:

- ``lane_first_placement.rst``: lane-fp4, lane-fp4-vt, lane-fp2-trial and
  lane-base, with the partition's port budgets.
- ``top_first_placement.rst``: top-restricted, top-port-fences, top-area-price and
  top-base.
- ``flow_stops.rst``: the four faults that stop the flow, each seen once.
- ``floorplan_check.rst``: the floorplan and scan check on a good and a bad
  partition.
