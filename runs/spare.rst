Release 1.2 spare cells and metal-only drill
============================================

Release 1.2 puts spare groups into the routed layouts of both revisions and then makes release
1.1's change again with free spares and the wires of M1 to M3 alone. The spare stage runs on each
level's routed database (``make spare``), and the drill on each spare partition (``make metal``).
The figures of the spare stage and the trials come from the build of commit fa3c9c2, those of
the drill at 0.925 ns from the build of commit aabed16 (round 16), and those of the drill at
0.888 ns from the build of commit dd9aa91 (round 33; rounds 8 to 15 and 19 to 32 ran in scratch
folders on the scripts as they stood before aabed16 and dd9aa91), and were read from ``spare.figures``,
``final.figures``, ``spare_clocks.txt``, ``skew_*.rpt``, ``map.txt``, ``metal/metal.rpt`` and
``changed_*.rpt`` of each level, and from the whole sign-off runs named in the last section.

Spare stage
-----------

The stage locks every cell of the level, removes the fill, drops one group at each point of the
grid and legalizes the groups into free sites around their points. Every cell of a group gets an
M2 blockage while the level is routed again, so that the nets which ran over the new cells move
off them. The blockages then go, a second pass mends what they left, and the tie nets are routed
on M2 and M3 alone by the held-net route of the drill, with every other wire held. The level is
read back from that route, filled, checked and extracted. Each spare level copies its revision's
routed database, DEF, SPEF and netlist beside it (``base.*``), and ``base.commit`` names the commit
that they were built from.

========================  ======  =====  =========  =============  ============  ==========
Level                     Groups  Cells  Area       Utilization    Worst offset  Nets moved
========================  ======  =====  =========  =============  ============  ==========
``ncc_lane_spare``        35      700    74.0 µm2   53.3 to 54.1%  4.84 µm       664
``ncc_lane_eco_spare``    35      700    74.0 µm2   54.2%          5.00 µm       649
``saimaa_ncc_spare``      73      1,460  154.3 µm2  not banded     3.57 µm       873
``saimaa_ncc_eco_spare``  73      1,460  154.3 µm2  not banded     3.57 µm       874
========================  ======  =====  =========  =============  ============  ==========

Cells include the clock buffer of each spare flop. Utilization is the project's own check
(``make checks-spare``, ``checks-eco-spare``), which bands the partition at 54% plus or minus one
point. No cell of any revision moved, was resized or was removed (``spare.figures``). Nets moved
are those with M2 over a group. Nets within 10 ps of the level's worst setup slack, and clock
nets, kept their wires, because a new route of such nets had cost 1.5 ps of setup.

Timing of the spare levels against their revisions, in the flow's own analysis:

========================  =============  =============  =============
Level                     Setup SS       Hold SS        Hold FF
========================  =============  =============  =============
``ncc_lane_spare``        +46.7 (+46.7)  +31.9 (+32.6)  +10.1 (+10.1)
``ncc_lane_eco_spare``    +14.7 (+14.9)  +38.8 (+38.4)  +13.8 (+13.8)
``saimaa_ncc_spare``      +52.3 (+52.5)  +31.4 (+31.4)  +7.7 (+7.7)
``saimaa_ncc_eco_spare``  +16.5 (+16.8)  +34.2 (+34.2)  +11.7 (+11.7)
========================  =============  =============  =============

Figures are in ps, the revision's in brackets. Every difference is within 1 ps. Sign-off's own
figures are in the last section.

Spare flop clocks (SR-3)
~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop is clocked from the nearest ungated ``core_clk`` leaf, measured to that leaf's
nearest clock pin, through a ``BUFx2`` SLVT of its own (``spare_<group>_clktap``) placed beside
that pin. The first trial wired the flops straight to the leaves: five flops on one leaf, the
farthest 39 µm away, slowed its launch by 7 ps (setup +14.9 to +7.7 ps at 0.888 ns). Keeping the
leaves within 12 ps of the worst setup slack free mended setup but cost 3.8 ps of hold at FF, from
wires up to 60 µm on the leaves. With the buffers, each leaf sees one more pin and a short stub.

============  ======  ======================  =====================  ================
Level         Leaves  Buffers on a leaf       Flop to leaf pin       Skew SS setup
============  ======  ======================  =====================  ================
partition     21      8 with 1, 12 with 2,    24.5 µm mean,          108.4 to 108.6 ps
                      1 with 3                63.4 µm at most
top           73      1 each                  4.6 µm mean, 19.6 µm   189.1 to 189.6 ps
============  ======  ======================  =====================  ================

Hold skew moved by less than 0.4 ps at every level. Seven leaves of the partition and one of the
top launch paths within 12 ps of the worst setup slack and take no spare flop.

Trials (SR-1, SR-2)
-------------------

Each trial mapped all 43 gates of release 1.1's patch (12 points in four adders) onto the spare
layout of the 1.125 GHz revision at once, routed it by the held-net method, extracted it and timed
it at 0.888 ns. The spare levels were frozen after the last trial. Setup is the flow's worst slack
of the drill level, whose spare level stands at +14.7 ps.

=====  ================================================  =============================  ==========
Trial  Mix, pitch and map                                Route                          Setup SS
=====  ================================================  =============================  ==========
1      first mix, 15 µm, shortest wire, one-pass spare   36 DRC markers, 7 pins         not timed
       route                                             unreached, 5 dead ends
2      as 1, M2 cleared over the spares, old drivers     clean                          -118.4 ps
       cut off their wires where all sinks move
3      LVT NAND3, AND2, AND3 and OA21 and an x2 LVT      clean                          -108.5 ps
       AO21 in the mix
4      as 3, tie nets on M2 and M3 by held route,        clean                          -100.6 ps
       tie cells cleared as well
5      as 4, pitch 12 µm                                 tie route left one short       not timed
6      as 4, a second x2 LVT AO21 in the mix, wire       clean                          -70.7 ps
       weighted by release 1.1's slack
7      as 6, LVT taken on every late role that has one   clean                          -68.2 ps
=====  ================================================  =============================  ==========

The base revision's drill, at 0.925 ns, gave -65.2 ps at trial 4, -30.0 ps with the weights on the
mix of trial 3, -31.4 ps at trial 6 and -34.8 ps at trial 7, whose settings the build keeps because
they serve the 1.125 GHz revision best. The 12 µm pitch was given up after its tie route failed. It
adds about half a point of utilization to a band of one, and shortens each hop by a fifth at most.

Every trial missed at the same place. Release 1.1 put each new gate at the cell that drives the
net it replaces, so its changed paths kept 25 to 64 ps of slack at 0.888 ns. A spare stands 10 to
20 µm from its driver and from its sinks, and a late signal goes out to it and back: the sign of a
max leaves ``_39589_`` (an AO32, which the drill may not resize) for the group 14.6 µm away and
returns along the old wire to ``special_value_q[31]``. The worst path of trial 7 crosses two such
hops, the OA21 of the NaN flag in group g15 and the AO21 of the sign in group g08, and loses 82 ps
against the spare level. Half of that loss lay before the first hop: each late mantissa term of an
adder (an OR3 or OR4 of size 1) had gained four spare pins in two or three groups, and its delay
rose from about 52 to 91 ps. The drill rounds below, made after the spare levels were frozen,
change the patch and its map, never the spare levels.

Metal-only drill
----------------

``scripts/eco_nets.py`` plans the patch on the spare netlist (the same 43 gates as release 1.1).
``scripts/patch_pushin.py`` then rewrites that plan with the arrivals of the spare level
(``scripts/net_arrival.tcl``), in three steps:

- A point whose old net loses every sink to the patch, and whose function the old net's driver
  can give with new nets on its early pins (each made by one spare over the point's nets), moves
  into that driver: the late inputs keep their wires and no spare follows them. The function must
  hold on every row of the truth table; only the check that a sink left on the old net sees no
  change counts the rows that a biased random simulation of the netlist reaches (the OR3 of the
  special flag, which a max sets in any case). A move is taken when the driver's estimated arrival
  stays within 25 ps of the spare level's. Lane 0's wide NaN flag moved into ``_39543_`` (an AO32)
  at both revisions, by an AO21 and an AND2 on its pins A2 and B2; the other eleven points found
  no such pins within the margin.
- Of two gates on the same inputs, one the complement of the other (the AND3 and NAND3 of both NaN
  terms of lane 1), the one that feeds the sign becomes an inverter of the other, so that each late
  mantissa term loses a reader.
- An early net that four or more patch gates read (``_19115_`` and ``_24144_``, the max operation
  of each lane) goes behind a spare buffer, for the slew limit.
- At 0.888 ns alone, the readers of a late net (under 70 ps of slack on the spare level) that
  feed only points with 130 ps or more there (the signs, and lane 1's max pick) go behind a spare
  buffer, even one reader alone, where another reader stays on the net. The late mantissa terms
  ``_19372_`` and ``_20370_`` and lane 1's ``_20314_`` so lose the branches to the sign's group.
  Complements are shared before this step, so that it counts the readers that remain.

``scripts/spare_map.py`` maps the result onto free spares, all points in one integer program solved
by SCIP. Wire counts by the slack that each net had in release 1.1's ECO of the revision, and a
new patch net by the spare-level slack of the points that it feeds; late roles take LVT spares.
A NAND3 or AND3 may be split into an AND2 and a second gate that takes the latest input, so that
the readers of one late net can share a group, which holds one NAND3 and one AND3. Where every
sink of an old net moves to one patch output, the old driver is cut off its wire instead, which
then carries the patch output. At 0.888 ns the map may also make a buffer from an OA21 whose A pins
stay high or an XOR2 whose B stays low, and an OR term from an OA21 or AO21 with one pin high
(``--more-realisations``), and it reads the mends of that level (``eco/metal/ncc_lane_eco.mends``,
below). ``scripts/metal_eco.py`` and ``flow/common/metal_route.tcl`` then
patch the DEF, prune the branches that served only a lost pin, hold every other net as special
wiring, route the changed nets on M2 and M3, and splice the result into the layout, which is
checked as a whole by the router's DRC.

Drill rounds
~~~~~~~~~~~~

Each round ran ``make metal-ncc_lane`` and ``make metal-ncc_lane_eco`` with the settings named,
each in a folder of its own, and is judged by the flow's worst setup slack at SS (``final.figures``)
of the drill level. Trial 7 above is the starting point.

=====  ===============================================  ==========  ==========  ===============================
Round  Plan and map                                     0.925 ns    0.888 ns    Outcome
=====  ===============================================  ==========  ==========  ===============================
7      trial 7's plan and map                           -34.8 ps    -68.2 ps    recorded at 00171f2
8      three NaN flags moved into their drivers on the  -2.2 ps     -41.8 ps    dropped with round 9
       rows that simulation reached; each late net's
       readers behind a spare buffer
9      as 8 without the buffers                         +21.0 ps    -7.9 ps     NOT EQUIVALENT to the patched
                                                                                RTL (0.888 ns netlist): the
                                                                                reached rows were too few
10     as 9, the sign's readers of late nets behind a   +12.7 ps    route fault dropped
       buffer                                                       on M2
11     as 9, early nets of four or more readers behind  +24.2 ps    -4.6 ps     same moves as 9, dropped
       a buffer (slew)
12     moves exact on every row (one point), buffers    -19.6 ps    -52.9 ps
       as 11
13     as 12, each operand's NaN flag made once in the  -33.8 ps    -63.2 ps    dropped: a spare stage more on
       plan                                                                     the late paths
14     as 12, NAND3 and AND3 split, late input last     -9.8 ps     -48.6 ps    EQUIVALENT (0.888 ns)
15     as 14, every reader of a late net that drives    -12.5 ps    -53.0 ps    dropped (-47.3 ps at 0.888 ns
       no point behind a buffer                                                 with the sign's readers only)
16     as 14, complements made by an inverter           +9.5 ps     -40.2 ps    kept; both EQUIVALENT
=====  ===============================================  ==========  ==========  ===============================

Two further rounds at 0.888 ns alone, after round 16, were not kept: an AO21 that may be made of
an AOI22 with its B pins on one net and an inverter, so that lane 1's third reader of
``_20370_`` could join the other two in g31 (round 17, -41.7 ps, with or without heavier wire
weights; a scratch change of the map that was not committed), and wire weights three times
heavier (round 18, ``--slack-scale 300``: the same map, -40.2 ps).

Rounds 8 to 11 trusted the truth-table rows that the simulation reached (18 to 29 of 256) for the
point's function itself. Their netlists gave the best figures because their NaN flags were wrong;
the proof of round 9 failed, and from round 12 on the function must hold on every row.

Round 16 met 0.925 ns, and the base revision keeps it. At 0.888 ns it missed by 40.2 ps in the
flow (-21.6 ps at sign-off). Its paths were read endpoint by endpoint (OpenSTA on the drill's
netlist and SPEF, with the cells, loads and locations of every net on them). The loss had three
causes:

- The late mantissa terms ran to groups in two or three directions: ``_19372_`` of lane 0 (an
  OR3x1) to g07, g08 and g15 (11.4 fF of wire, 93 ps against about 52 on the spare level), and
  ``_20370_`` of lane 1 to g24 and g31. The readers that went the other way fed the signs, whose
  points had 130 ps or more on the spare level.
- Lane 1's special value registers read the special flag through old cells far from any group:
  AOI21 ``remap4510``, AND2x2 ``_40590_`` with 23 loads, and an INVx1 with eight loads, 116 ps
  after the spare OA21 that makes the flag.
- Lane 1's narrow NaN flag left OR5x1 ``_40067_`` (124 ps) while the max pick and the sign read the
  same net in g23, 14 µm the other way.

Rounds 19 to 33, at 0.888 ns alone, took these one at a time, in the folder of the 1.125 GHz
drill level, each from the plan onwards (figures from ``final.figures``; sta is OpenSTA's worst
setup slack of a register on the drill's netlist and SPEF, which the flat own check also reads):

=====  ======================================================  ==========  ==================================
Round  Plan, map and mends                                     0.888 ns    Outcome
=====  ======================================================  ==========  ==================================
19     late readers of points with 134 ps behind a buffer;     route fault a branch of ``_20463_`` kept for one
       copies of ``_20381_`` (AOI22) and ``_20463_`` (NAND2)               register left a dead end under the
       for seven registers                                                 held M4
20     as 19, all eight registers moved; buffers also of two   -38.2 ps    lane 0's wide adder met; lane 1's
       inverters, inverters of a NAND2                                     narrow -44.1 ps (its late net
                                                                           behind an XOR2), lane 0's narrow
                                                                           -18.3 ps (its inverter taken for
                                                                           a buffer)
21     late nets under 70 ps only, complements shared first,   -36.3 ps    lane 1's wide adder through the
       neither of those two; a copy of ``_20464_`` too                     copies' slow AOI22
22     copies held to g24; an AND2 copy of ``_20433_`` for     -32.2 ps    the AOI22 drove three copies from
       six AO32 (a seventh had no M2 track for a via)                      14 µm, 47 ps
23     ``X`` from an x2 AO21 beside the flag, OR terms in      -41.9 ps    eight OA22 met; the NOR2 copy of
       g24, a NOR2 copy of ``_20433_`` in g31                              ``_20433_`` 15 ps later than
                                                                           ``_40590_``
24     NOR2 copy dropped; lane 1's max pick behind a buffer    -22.8 ps    the buffer went to g24 and
       too (points of 130 ps)                                              ``remap6047`` kept 98 ps
25     that buffer held to g31                                 -14.0 ps    it was an XOR2 (66 ps)
26     it is the group's BUFx2; lane 1's narrow readers of     -22.8 ps    lane 1's narrow adder met; the
       ``_19904_`` held to g30                                             flag's AND3 as a NAND3 and an
                                                                           inverter, 66 ps
27     the flag's AND3 is the group's AND3x1 LVT               -4.3 ps     sta +0.4 ps; sign-off PASS, but
                                                                           the top failed: the partition's
                                                                           views carry -4.3 ps as a minimum
                                                                           period
28     a copy of ``_20433_`` for the six east AO32, from a     -1.4 ps     ``remap4510`` 12 ps slower for the
       NAND2 on ``_20381_`` and an INVx2 in g31                            NAND2's wire
29     as 28, a NOR2 !(X | P) for the ``_20435_`` pins of      -8.6 ps     the map moved the max pick's AO21
       bits 16, 17 and 20                                                  to g31
30     the NOR2 for bit 16's pin alone, lane 1's groups held   -0.3 ps     bit 9 through ``remap4510``
31     the copy from an AOI22 on the flag, not ``_20381_``;    -0.5 ps     lane 0's sign
       NOR2 dropped
32     lane 0's max pick AND3 held to g15                      -3.5 ps     the map moved half of lane 0's
                                                                           gates
33     as 31, lane 0's sign OR from g07's OA21 (B high),       +1.0 ps     kept: sta +0.5 ps; EQUIVALENT
       lane 0's groups held
=====  ======================================================  ==========  ==================================

Round 27 passed sign-off at the partition (+12.2 ps), but its top failed on ``min_period``
(-4.5 ps at each partition's clock pin). The partition's timing views are written from the flow's
own timing, which reads the flow's extraction and stood at -4.3 ps; sign-off's own extraction gives
about 16 ps more on these paths. Rounds 28 to 33 therefore judge the flow's own figure. Round 33
is built from commit dd9aa91 (``make metal-ncc_lane_eco``), where the drill's settings at
0.888 ns are ``PUSHIN_ECO_ARGS``, ``SPARE_MAP_ECO_ARGS`` and the mends file
``eco/metal/ncc_lane_eco.mends``. The mends, written from the paths above, are plan lines that the
map reads after the plan, each with its reason in that file:

- ``X = (net3948 & _03448_) | F`` (``F`` the new NaN flag) once, from an x2 LVT AO21 beside the
  flag's OA21 in g31, and from it ``X | !P`` and ``X | P`` (``P`` the max pick) in OR terms of
  an AO21 and an OA21 in g24, which replace ``_20463_`` and ``_20464_`` at the eight OA22 of
  lane 1's special value bits 23 to 30. The map cuts ``_40620_`` and ``_40621_`` off their wires,
  which carry the copies; those two inverters are left with no load.
- A copy of ``_20433_ = !X & P`` for the six AO32 east of x = 60 µm (bits 15 to 21 but 19),
  from an AOI22 that makes ``!X`` from the flag, a NAND2 and an INVx2, all in g31.
- Lane 0's sign OR term made of g07's OA21 with B high (14 and 10 µm from the old sign gate and
  the register, against 17 and 13 µm in g08).
- Groups held: the flag's OA21, ``X``, the copies of ``_20433_`` and the buffer of ``_20370_`` in
  g31, the OR copies in g24, lane 1's narrow readers of ``_19904_`` in g30, and the other gates
  of both wide adders where round 27 put them; the flag's AND3 held to the AND3x1 LVT of g31 and
  the buffer of ``_20370_`` to the BUFx2 there; the wires of the copies weighed as nets without
  slack.

The base partition rebuilt at fd3b799, whose inputs have not changed since, is the same layout as
round 16 (netlist and GDS equal to its hand-off of aabed16, the same ``final.figures``), since its
settings did not change. In the
flow's own timing the 1.125 GHz drill level of round 33 stands at +1.0 ps (bit 16 of lane 1's wide
special value, and lane 0's narrow bit 1 at +1.0 ps); sign-off's figure is in runs, Whole
sign-off, section Release 1.2. Its worst path in sta is lane 0's narrow special value bit 1
(``_39294_``, a NAND2x1 of the spare level, 61 ps), which stood at +1.9 ps in round 16 too.

Against release 1.1's functional ECO, at the kept rounds (16 at 0.925 ns, 33 at 0.888 ns):

==============================  ===================  ==================================
Figure                          Release 1.1 ECO      Metal-only drill
==============================  ===================  ==================================
cells added, removed, resized   43, 0, 8 or 10       0, 0, 0
cells moved                     0                    0
spares used                     none                 56 (base) and 64 (1.125 GHz) of 560
                                                     logic spares
nets rerouted                   83                   112 (base), 121 (1.125 GHz)
masks changed                   every layer          M1, V1, M2, V2, M3
setup at SS against its base    0.0 ps, both         -37.2 ps (base), -13.7 ps (1.125 GHz)
==============================  ===================  ==================================

Spares used, by type, in ``ncc_lane_spare_maxnum``: 11 x2 LVT AO21, 7 RVT AO21, 9 LVT AND2, 4 RVT
AND2, 7 LVT AND3, 3 NAND3, 4 NAND2, 4 OA21, 5 INV and 2 BUF. The adders took groups g07, g08, g14,
g15 and g21 (lane 0) and g23, g24, g30 and g31 (lane 1). In ``ncc_lane_eco_spare_maxnum``: 11 x2
LVT AO21, 7 RVT AO21, 8 LVT AND2, 4 RVT AND2, 8 LVT AND3, 7 OA21, 6 INV, 4 NAND2, 3 NAND3, 3 XOR2,
2 BUF and 1 AOI22 (the XOR2 and three of the OA21 as buffers or OR terms), from groups g07, g08,
g14 and g15 (lane 0) and g23, g24, g30 and g31 (lane 1). Of the 35 groups, 26 (27 at 1.125 GHz)
were not touched, and 504 logic spares (496 at 1.125 GHz) and every spare flop are free in the
datapath region after the drill.

The route changed 243 V1, 993 M2, 1,491 V2 and 818 M3 shapes of the base partition and removed 189,
269, 193 and 141, and no shape on V3, M4, V4 or M5 (``metal/metal.rpt``; at 1.125 GHz 241, 907,
1,549 and 851 added, 222, 314, 216 and 156 removed). Its DRC check found no marker. The listed
layers of the frozen check are V3, M4, V4 and M5, fixed from trial 4 before the final run. No
trial or round needed a layer beyond M3.

The ECO netlists of rounds 16 (base) and 33 (1.125 GHz) were proved equal to the patched RTL (``make
equivalence-ncc_lane_spare_maxnum``, ``equivalence-ncc_lane_eco_spare_maxnum``), and every register
and output outside the changed cones equal to the spare level's netlist (``make
metal-cones-ncc_lane``, ``metal-cones-ncc_lane_eco``), all EQUIVALENT. The failing case of release
1.1's cone proof (``make case-maxnum-cones``) stands for the cone proof, and ``make
case-patch-pushin`` shows a move into a driver and fails on an arrival that is no number.

Changed paths
~~~~~~~~~~~~~

``make metal-ncc_lane`` writes ``changed_before.rpt`` and ``changed_after.rpt``: the worst paths
at SS setup and FF hold through the 275 to 287 cells on a changed net, on the spare level and on
the drill level, and ``changed_*.log`` counts the setup misses. Every setup miss of the drill lies
on such a path (``scripts/changed_paths_compare.py``: 0 misses outside the change before and
after). Hold is unchanged at both corners (base +32.0 / +10.1 ps, 1.125 GHz +38.8 / +13.8 ps).
Rounds 16 (base) and 33 (1.125 GHz; its changed cells differ from round 16's, so the spare
level's figure does too):

=============================  ============  ============  ==================================
Level                          Spare level   Drill         Endpoints that miss
=============================  ============  ============  ==================================
``ncc_lane_spare_maxnum``      +46.8 ps      +9.8 ps       none
``ncc_lane_eco_spare_maxnum``  +20.6 ps      +0.5 ps       none
=============================  ============  ============  ==================================

Not done
~~~~~~~~

- The 1.125 GHz drill meets its period with little margin: +1.0 ps in the flow's own timing,
  which the partition's views carry to the top, and about +0.5 ps in sta and the flat check.
  Its mends are written by hand for this layout; a later change on these spares would need its
  paths read again.
- ``_40620_`` and ``_40621_`` of the 1.125 GHz partition are left with no load after the mends.
- The top's spare groups were not used, and no drill was made at a top.
