Release 1.1 ECO
===============

Release 1.1 makes FP MAX follow maximumNumber by a functional ECO on the routed layouts of both
released revisions. The RTL change is a parameter of the FP add and max unit, set in the
partition's FP unit alone (specification, Release 1.1). The layouts were changed by scripted
stages (``make maxnum``) on the build of base commit 96e9b60, whose 1.0 layouts are byte for byte
those of release 1.0 (``make layouts-1.0``). The figures below come from the build of commit
927d861, whose ECO stages are those of later commits, and were read from ``eco.figures``, ``changed_before.rpt``, ``changed_after.rpt`` and ``plan.log`` of each
level.

Finding the nets
----------------

Synthesis keeps no internal name of the adders, so the patch had to find its nets by function.
``scripts/eco_nets.py`` simulates the base netlist beside the RTL as synthesis read it (the
``read.v`` stage), over 24,576 patterns of the same register, macro and port values, and matches
each wanted signal to the nets with the same or the opposite values. The patterns are biased
towards fields of ones and zeros, and a third of them step at a bit position of a 16- or 32-bit
field, so that an exponent of ones over a mantissa of zeros (an infinity) occurs.

Three first attempts were wrong, and each was caught by a comparison of the ECO netlist with the
patched RTL synthesized, not by the simulation:

- With unbiased fields, the nets taken for ``nan_a`` and ``nan_b`` were the exponent-of-ones
  terms, equal to the NaN flags except on infinities. No net of the base carries a NaN flag:
  synthesis shares the exponent and mantissa terms between the NaN and infinity flags. The patch
  now takes those two terms (``exp_a`` all ones, ``mant_a`` not zero) and builds the flags into
  its own gates.
- Synthesis takes the sign of a max as ``sign_a & sign_b``, without the pick, so the sign bit of
  every adder kept the released rule until a third change, on the sign register's input, was
  added: ``old | (max & !(nan_a & nan_b) & (sign_a | nan_a) & (sign_b | nan_b))``.
- Of several nets with the values of ``sign_b``, one differed on inputs that the patterns did not
  reach. Of equal nets the planner now takes the one with the smallest fan-in cone.

The new pick keeps the old one in an add, ``(max & nan_b) | (pick & !(max & nan_a))``, so that
every register's next state equals that of the patched RTL synthesized, not only the results that
reach a port.

The patch
---------

In each of the four adders of ``lane_fp_unit`` (``u_fp_unit.g_lane[0..1].u_lane.u_wide`` and
``u_low``) the plan adds gates on three points: the max pick, the NaN flag of a max, and the sign
of a max. Each point's old net keeps its driver; the pins that it fed in the special value cone
move to the new gate. A pin moves only if every path from it ends at the adder's special value or
special flag register. No cell or net of the compare, alignment and sum cone changes, apart from
the load of the new gates on the exponent, mantissa, sign and ``lane_max`` terms.

The compare's late mantissa terms come last into each new gate. A first version with the NaN
flags as separate AND gates missed 0.888 ns by 45.7 ps; ordered so, it missed by 7.7 ps, and
the round then sizes, with ``dont_touch`` on every other cell, only the cells that feed the
changed registers alone (71, 49, 73 and 46 cells in the four adders), up to 6 ps over the base's
worst slack, or to 15 ps, whichever is larger. The 6 ps are an allowance for the new wires, which
the sizing sees as estimates (below).

=========================  ====================  =======================
Figure                     ``ncc_lane_maxnum``   ``ncc_lane_eco_maxnum``
=========================  ====================  =======================
Base                       routed ``ncc_lane``   routed ``ncc_lane_eco``
Cells added                43                    43
Cells resized              8 (first round 4)      10 (first round 8)
Cells removed, moved       0, 0                  0, 0
Pins moved to new nets     34                    34
Nets rerouted              83                    83
Standard cells             27,420 (base 27,377)  27,542 (base 27,499)
SLVT share                 9.8% (base 9.9%)      9.8% (base 9.8%)
Router DRC markers         0                     0
=========================  ====================  =======================

The top levels keep their released layout and logic (``flow/saimaa_ncc/maxnum.tcl``): their
final DEF equals the released one, and they read the new partition views.

Timing
------

The flow's own analysis after extraction, at SS for setup and at FF for hold. "Changed paths" are
the worst through the replaced nets before the patch and through the new gates after it
(``changed_before.rpt``, ``changed_after.rpt``).

=============================  ===================  =======================
Figure                         ``ncc_lane_maxnum``  ``ncc_lane_eco_maxnum``
=============================  ===================  =======================
Period                         0.925 ns             0.888 ns
Level setup, before / after    +46.7 / +46.7 ps     +14.9 / +14.9 ps
Level hold FF, before / after  +10.1 / +10.1 ps     +13.8 / +13.8 ps
Changed paths setup            +91.6 / +50.3 ps     +54.6 / +25.1 ps
Changed paths hold FF          +51.4 / +62.9 ps     +51.4 / +57.3 ps
=============================  ===================  =======================

Both revisions keep their base's worst path and slack. In the first round the sizing aimed at the
base's worst slack itself, and its estimate reached +46.7 ps with four threshold swaps, but after
routing and extraction the base revision's worst path was a changed one at +42.4 ps
(``u_fp_unit.lane_pick_acc[0][7]`` to ``u_fp_unit.g_lane[0].u_lane.u_low.special_value_q[5]``
through the new pick), and flat timing read +42.5 against the release's +46.8 ps. Between the
estimate and the extraction only the new wires differ, since every other net keeps its extracted
parasitics. On that path the new pick gate drives, through an inverter, a NAND2 with twelve loads
and a slew of 125 ps. The round now sizes with 6 ps of room over the base's worst slack. It stops at the base's
own worst path, which no allowed cell can improve (``RSZ-0062``), after eight threshold swaps in
the base revision and ten at 0.888 ns, none of them a move:

==========================  =====================  =====================  =======================  =======================
Figure                      base, first round      base, now              0.888 ns, first round    0.888 ns, now
==========================  =====================  =====================  =======================  =======================
Level setup after the ECO   +42.4 ps               +46.7 ps               +14.9 ps                 +14.9 ps
Changed paths setup         +42.4 ps               +50.3 ps               +15.0 ps                 +25.1 ps
Flat setup at SS            +42.5 ps               +46.8 ps               +15.0 ps                 +15.0 ps
Cells resized               4                      8                      8                        10
SLVT share                  9.8%                   9.8%                   9.8%                     9.8%
==========================  =====================  =====================  =======================  =======================

Flat timing is that of ``make checks-maxnum`` and ``make checks-eco-maxnum`` (hold at FF +7.5 and
+11.4 ps in both rounds). The proofs below passed again on the new netlists.

Proofs
------

- ``make equivalence-ncc_lane_maxnum`` and ``equivalence-ncc_lane_eco_maxnum``: the ECO netlist of
  each revision proved equal to the patched RTL (exit 0).
- ``make maxnum-cones-ncc_lane`` and ``maxnum-cones-ncc_lane_eco``: the released and ECO netlists,
  each with the 96 special value registers of the four adders taking their next state from new
  inputs, proved equal (exit 0). So every other register, every output and every macro pin of the
  partition is the released netlist's, the special flag registers included.
- ``make case-maxnum-cones``: one pin of the sum path (``_39727_/B``, into
  ``u_fp_unit.g_lane[0].u_lane.u_wide.sum_q[5]``) moved to another net fails that proof
  (NOT-EQUIVALENT).

- Sign-off's ``frozen`` check of each 1.1 top, which starts at the revision's routed top (written
  by make as ``start.odb`` from its DEF) and keeps ports, pins, pin order, outline, clock tree,
  logic, placement and the wires and vias of every layer: 28 of 28 items passed on both tops, with
  no cell added, removed, resized or moved and no net rerouted (``signoff run --only lock,frozen``
  at eec3c65). Until then the check stopped on a DEF start equal to the final layout, and a byte
  comparison of the two DEFs stood in for it (runs, Whole sign-off, section Frozen start of the
  tops).
