Runs
====

Every run is at SS (0.63 V, 100 C) with 5% OCV, the locked uncertainty, scan flops and clock gates
in. Placement runs have ideal clocks, so hold is not timed there. Routed runs are timed after
extraction, setup at SS and hold at SS and FF (given as SS / FF). Overflow is the placer's final
density overflow for placement runs and the global router's overflow for routed ones. DRC counts
the router's markers. The sign-off decks ran on lane-route-4, lane-route-6, top-route-3, lane-route-13,
top-route-8 and top-route-9, and on the ECO layouts, and their records give the sign-off figures. Area is the standard-cell area, taps included, macros
left out. Cells count standard cells without taps and fill. WNS is the worst setup slack,
positive where the level meets with room. Where hold reads "not read" on a routed run, the run was
judged at the end of routing, and its WNS is the router's figure after its last repair. The ECO
runs, lane-eco-maxnum and lane-eco-maxnum-2 are timed at the 1.125 GHz revision's 0.888 ns, and
the others at 0.925 ns. Times are in ps.

=================  ==========  =========  ======  ======  =========  =============  ====  ========  ==========
Run                Level       Stage      Cells   WNS     TNS        Hold           Ovfl  DRC       Area (um2)
=================  ==========  =========  ======  ======  =========  =============  ====  ========  ==========
lane-fp4           ncc_lane    placement  34,661  met     0          not run        0.10  not run   4,583
lane-fp4-vt        ncc_lane    placement  34,162  met     0          not run        0.10  not run   4,593
lane-fp2-trial     ncc_lane    placement  26,534  met     0          not run        0.10  not run   3,717
top-restricted     saimaa_ncc  placement  34,615  -78.8   -1,909.7   not run        0.10  not run   5,852
top-port-fences    saimaa_ncc  placement  38,733  -213.3  -86,105.1  not run        0.10  not run   6,550
top-area-price     saimaa_ncc  placement  35,042  -34.8   -457.0     not run        0.10  not run   5,939
lane-base          ncc_lane    placement  26,083  +64.2   0          not run        0.10  not run   3,692
top-base           saimaa_ncc  placement  35,791  +21.1   0          not run        0.10  not run   5,916
lane-54            ncc_lane    placement  26,150  +64.5   0          not run        0.10  not run   3,692
top-54             saimaa_ncc  placement  38,112  +63.6   0          not run        0.10  not run   6,319
lane-route-1       ncc_lane    fill       30,207  +36.9   0          not read       0     6         4,035
lane-route-2       ncc_lane    routing    30,627  +35.7   0          not read       0     6         4,072
lane-route-3       ncc_lane    routing    30,397  +34.2   0          -40.1 / -35.7  0     0         4,051
lane-route-4       ncc_lane    routing    29,896  +42.0   0          +22.3 / +8.2   0     0         4,014
top-route-1        saimaa_ncc  routing    56,342  -25.9   -30.3      +11.6 / +6.6   0     0         7,850
lane-route-5       ncc_lane    routing    29,746  +43.4   0          +22.7 / +9.1   0     0         3,990
top-route-2        saimaa_ncc  routing    51,278  +3.8    0          +19.2 / +8.1   0     0         7,386
lane-route-6       ncc_lane    routing    30,133  +43.0   0          +27.2 / +10.5  0     0         4,021
top-route-3        saimaa_ncc  routing    53,116  +26.9   0          +31.8 / +10.2  0     0         7,522
lane-route-7       ncc_lane    routing    29,254  +42.2   0          not read       0     not read  3,885
lane-route-8       ncc_lane    routing    28,827  +48.8   0          +28.0 / +11.9  0     0         3,859
top-route-4        saimaa_ncc  routing    53,800  +21.1   0          not read       0     not read  7,258
lane-route-9       ncc_lane    routing    28,441  +44.6   0          +35.6 / +12.8  0     0         3,827
top-route-5        saimaa_ncc  routing    51,703  +32.0   0          not read       0     not read  7,186
lane-route-10      ncc_lane    routing    28,187  +46.9   0          not read       0     not read  3,810
lane-route-11      ncc_lane    routing    27,614  +52.2   0          +35.2 / +12.6  0     0         3,790
top-route-6        saimaa_ncc  routing    45,981  +32.9   0          +32.2 / +10.6  0     0         6,813
lane-route-12      ncc_lane    routing    27,636  +46.1   0          +31.3 / +10.2  0     0         3,780
top-route-7        saimaa_ncc  routing    46,269  +36.1   0          +27.5 / +8.5   0     0         6,856
lane-route-13      ncc_lane    routing    27,377  +46.7   0          +32.6 / +10.1  0     0         3,767
top-route-8        saimaa_ncc  routing    45,520  +41.9   0          +23.9 / +7.1   0     0         6,847
top-route-9        saimaa_ncc  routing    44,915  +52.5   0          +31.4 / +7.7   0     0         6,822
lane-eco-1         ncc_lane    ECO        30,504  +14.9   0          +31.8 / +10.6  0     0         4,051
top-eco-1          saimaa_ncc  ECO        53,645  +13.0   0          +32.2 / +12.2  0     0         7,563
lane-maxnum        ncc_lane    ECO 1.1    27,420  +42.4   0          +32.6 / +10.1  0     0         3,772
lane-eco-maxnum    ncc_lane    ECO 1.1    27,542  +14.9   0          +38.4 / +13.8  0     0         3,781
lane-maxnum-2      ncc_lane    ECO 1.1    27,420  +46.7   0          +32.6 / +10.1  0     0         3,772
lane-eco-maxnum-2  ncc_lane    ECO 1.1    27,542  +14.9   0          +38.4 / +13.8  0     0         3,781
top-cts-gate       saimaa_ncc  tree       37,048  -159.7  -309.8     +5.2 (SS)      n/a   not run   6,107
top-route-10       saimaa_ncc  routing    44,158  +27.0   0          +29.6 / +7.1   0     0         6,739
top-eco-2          saimaa_ncc  ECO        44,177  +15.9   0          +31.0 / +10.1  0     0         not read
=================  ==========  =========  ======  ======  =========  =============  ====  ========  ==========

Records:

- ``lane_first_placement.rst``: lane-fp4, lane-fp4-vt, lane-fp2-trial and
  lane-base, with the partition's port budgets.
- ``top_first_placement.rst``: top-restricted, top-port-fences, top-area-price and
  top-base.
- ``outline_54.rst``: lane-54 and top-54, the outlines sized again at 54%.
- ``lane_route.rst``: lane-route-1 to lane-route-6, the partition's clock tree and routing.
- ``top_route.rst``: top-route-1 to top-route-3, the top's clock tree and routing.
- ``flow_stops.rst``: the four faults that stop the flow, each seen once.
- ``floorplan_check.rst``: the floorplan and scan check on a good and a bad
  partition.

- ``hold_repair.rst``: the hold cells of the base layouts by endpoint class.
- ``closure_54.rst``: lane-route-7 to lane-route-13 and top-route-4 to top-route-9, the 54%
  outline, the shorter clock trees, the scan chains stitched after the tree and balanced at the
  top, and the hold repair.

- ``signoff.rst``: the whole sign-off runs of both levels and both revisions, those of release 1.2,
  the release runs of ``make release`` at b1d7a8a (release 1.0), 3a9cb21 (the 1.1 tops open on
  ``frozen``) and 65ec47c (release 1.1), the 1.1 tops' frozen check on the released top as a
  database start, the further DRC draws, and ``signoff.csv``, the figures that the recorded runs
  wrote.
- ``eco_analysis.rst``: the base timed at 0.888 ns, by endpoint class, and lane-eco-1 and
  top-eco-1, the first ECO round of each level at 0.888 ns on the base built at 53d697f.
- ``maxnum_eco.rst``: lane-maxnum and lane-eco-maxnum, and the rounds with sized changed paths
  that replaced them, lane-maxnum-2 and lane-eco-maxnum-2: the functional ECO of release 1.1 on the
  routed partition of each revision, with the attempts that the equivalence proofs and timing
  turned down, the changed paths before and after, and the proofs.
- ``special_values.rst``: the released bench with known answers and random operands for every
  rule of the interface specification's Floating point section, run on the 1.0 RTL and netlists.
  It is a bench run, so it has no row in the table above.
- ``maxnum_bench.rst``: the patched model and bench of release 1.1, failing on the released RTL and
  passing on the patched RTL.
- ``spare.rst``: the spare stage of release 1.2 on the four levels, its seven trials at 0.888 ns,
  and the metal-only drill of release 1.1's change on both spare partitions, with its rounds after
  the trials (16 at 0.925 ns, 33 at 0.888 ns, where hand-written mends closed it), against
  release 1.1's functional ECO.
- ``reset_pacing.rst``: the repairs of the mesh-reset handshake and of the read pacing, with the
  top's scan setting, the bench runs before and after, top-cts-gate (stopped at the tree on a
  path from ``test_mode`` to ``rsp_valid``), top-route-10 and top-eco-2, the new top and its ECO
  round, from which every top level is now made, their sign-off, and the further DRC draws at
  the spare tops.
