Saimaa-NCC hand-off notes
=========================

Saimaa-NCC is delivered as one hard macro, ``saimaa_ncc``, with its four lane partitions
(``ncc_lane``, instances ``u_lane0`` to ``u_lane3``) merged into its GDS. There are two revisions
from one floorplan: the base at 0.925 ns and the ECO revision at 0.888 ns, which is an ECO round on
the routed base and keeps its outline, pins, clock tree and scan chains. These notes are for the
engineer who places the macro in the slice. They add the figures of the built layouts to the
integration notes and do not repeat them. The slice's duties at the ports are in the integration
notes, section What the slice must do.

The partition's views are those of release 1.0, commit b1d7a8a. ``make release`` built both
revisions from a clean checkout of that commit and judged each level with ``signoff run --release``
(Sign-off runs, below). Its partition layouts and views are byte for byte those built at commit
27e0387 and those of the current build, so the partition figures below, which were read from the
27e0387 build unless a row names another source, hold for both. The top was laid out again after
release 1.1, on the RTL with the repaired mesh-reset ports and read pacing (run top-route-10,
commit 8a47e3f), and every top level was made again from that layout by its own scripted stage
(runs, Mesh reset at the ports and read pacing). The top's figures below are read from the current
build, which holds that layout, and from the sign-off runs of its levels, unless a row names
another source. The partition's layout is also byte-identical to the one built at 46be4c7. The
top's changed after 46be4c7, because its M6 straps were doubled over the partitions and its M7
straps moved (Power, below). The ECO levels are built by ``make eco`` on the base of the same
checkout, whose commit each ECO folder names in ``base.commit`` (b1d7a8a in the release build and
edb43ab in the current one).

Views
-----

``make handoff`` writes both revisions into ``build/handoff/``, one folder a level: ``ncc_lane``
and ``saimaa_ncc`` for the base, ``ncc_lane_eco`` and ``saimaa_ncc_eco`` for the ECO revision. Each
holds the merged GDS, the LEF, Liberty at SS, TT and FF, the routed Verilog netlist, SPEF at each
corner, the SDC of the ``func`` and ``shift`` modes and the scan description (``LEVEL.scan``). The
small views (LEF, SDC, scan description and Liberty) of all four levels are also committed under
``views/``, copied by ``make views-commit``, and sign-off checks that they equal the ones just
built. What each view holds is in the integration notes, section Hand-off views.

The ECO revision's files carry the level's name (``saimaa_ncc_eco.lef``), but the cells inside them
keep the base names (``MACRO saimaa_ncc``, ``library (saimaa_ncc_ss)``), so the two revisions cannot
be read into one session. The ECO top's LEF and scan description are identical to the base top's.

The hand-off SDC is written from the routed layout. Its port delays are given against the clock pin
of one port register whose arrival is nearest the mean (``-reference_pin``), so it must be read with
the routed netlist. The Liberty views need no netlist, since their port arcs count from the clock
pin.

Outline and orientation
-----------------------

The outline and the pin plan are in the integration notes, section Floorplan and pins. The built
layouts give (``DIEAREA`` and ``COMPONENTS`` of each ``final.def``, the same in both revisions):

====================  ===========================================================================
Item                  Value
====================  ===========================================================================
Top outline           L, corners (0, 0), (280, 0), (280, 112.86), (140, 112.86), (140, 333.18),
                      (0, 333.18) um
Notch                 northeast, x 140 to 280 um, y 112.86 to 333.18 um, no pins on its edges
Partition outline     130 x 73.98 um rectangle, every pin on its south edge
Partitions            all R0 (``N``), origins ``u_lane0`` (4.032, 83.136), ``u_lane1``
                      (145.92, 33.024), ``u_lane2`` (4.032, 168.96), ``u_lane3`` (4.032, 254.784)
Routing               M1 to M7 at the top, M1 to M5 in the partition (sign-off ``routing``)
====================  ===========================================================================

The views are for an R0 placement, with the south edge on the data-array banks and the west edge
toward the mesh stop. A mirrored placement would reverse the byte order along the south edge, which
the banks would then have to follow.

Pins
----

From the ``PINS`` section of the top's ``final.def``, the same in the ECO top. Positions are the pin
centres along the edge. The signal pins did not move with the new grid.

=======  ======  ===============================================================  ==============
Edge     Layer   Pins                                                             Span (um)
=======  ======  ===============================================================  ==============
south    M5, M7  ``da_rsp_rdata[511:0]``, ``da_req_wbe[63:0]``,                   6.0 to 271.8
                 ``da_req_wdata[511:0]``, even bits on M5 and odd on M7
south    M5, M7  ``da_req_addr[39:0]``, ``da_req_valid``, ``da_req_ready``,       123.5 to 130.6
                 ``da_req_write``, ``da_rsp_valid``, ``da_rsp_ready``,
                 ``llc_req``, ``llc_fill``, ``llc_gnt``, ``core_rst_n`` (M5),
                 ``core_clk`` (M7 at x = 130.576)
west     M4, M6  ``scan_en``, ``test_mode``, ``scan_in[17:0]``,                   6.0 to 13.1
                 ``scan_out[17:0]``
west     M4, M6  ``mesh_clk`` (M4 at y = 13.308), ``mesh_rst_n`` (M6)             13.3 to 13.5
west     M4, M6  ``cmd_valid``, ``cmd_ready``, ``cmd_flit[127:0]``,               13.7 to 51.3
                 ``rsp_valid``, ``rsp_ready``, ``rsp_fault``, ``rsp_data[63:0]``
top      M7      ``VDD`` and ``VSS``, 29 strap shapes each (LEF): 26 at 10.8 um
                 pitch and three short ones along the west edge, beside
                 ``u_lane0``, ``u_lane2`` and ``u_lane3``
=======  ======  ===============================================================  ==============

The partition's 402 signal pins are all on M5 along its south edge, in five groups from west to
east (``stage_*`` from 5.1 um, ``issue_*``, reset, test and clock at 61.8 to 65.0 um, ``part_*``,
``drain_*`` up to 125.2 um). Its supplies are M5 straps. The top connects to both, so the slice
never sees them.

Clocks
------

Each Liberty view carries the insertion delay from the clock pin to the registers as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The slice's tree must deliver
``core_clk`` to the NCC's pin early by the NCC's insertion delay, so that the NCC's port registers
are clocked together with the slice's data-array registers. The port budgets below count from the
mean arrival at those registers. ``mesh_clk`` is matched in the same way by the mesh stop.

Insertion delay from the Liberty views (``build/handoff/``, equal to those under ``views/``), the
tops' from the current build and the partitions' from the 27e0387 build and the ECO level built on
it, rising edge at 20 ps input transition, the fourth point of each table:

===========================  ================  ================  ================
Pin                          SS (min, max)     TT (min, max)     FF (min, max)
===========================  ================  ================  ================
base top ``core_clk``        244.6, 296.2 ps   191.2, 229.8 ps   160.2, 194.5 ps
base top ``mesh_clk``        66.0, 82.6 ps     51.1, 63.9 ps     43.1, 53.6 ps
base partition ``core_clk``  117.7, 158.0 ps   91.3, 120.4 ps    76.3, 100.2 ps
ECO top ``core_clk``         244.6, 296.2 ps   191.2, 230.0 ps   160.2, 194.6 ps
ECO top ``mesh_clk``         66.0, 82.6 ps     51.1, 63.9 ps     43.1, 53.6 ps
ECO partition ``core_clk``   117.7, 158.0 ps   91.3, 120.6 ps    76.3, 100.3 ps
===========================  ================  ================  ================

The ECO levels' insertion delays differ from the base's by 0.2 ps at most.

Arrival and skew from the sign-off run of each level (``report.json``, check ``clocks``), the
tops' from their whole runs on the current build:

==================  ======================  =====================  =======  =========  =======
Level               ``core_clk`` arrival    ``mesh_clk`` arrival   Skew     Port skew  Slew
==================  ======================  =====================  =======  =========  =======
``ncc_lane``        139.9, 106.1, 88.2 ps                          18.2 ps  10.7 ps    28.3 ps
                                                                            (SS)
``saimaa_ncc``      270.0, 207.9, 175.1 ps  88.5, 65.2, 53.2 ps    31.5 ps  12.1 ps    23.4 ps
                                                                            (SS)
``ncc_lane_eco``    139.9, 106.1, 88.3 ps                          18.4 ps  11.0 ps    28.3 ps
                                                                            (SS)
``saimaa_ncc_eco``  270.0, 207.9, 175.1 ps  88.5, 65.2, 53.2 ps    31.5 ps  12.1 ps    23.4 ps
                                                                            (SS)
==================  ======================  =====================  =======  =========  =======

Arrivals are the mean at the port registers at SS, TT and FF. Skew is over all registers, port skew
is the worst corner's spread of the port registers about their mean (limit 5% of the period, 46.25
ps in the base and 44.4 ps in the ECO revision), and slew is the worst clock slew at TT (limit
60 ps). The partition's figures equal those of its run at 46be4c7, as its layout does.

The slice's data-array registers are to be clocked 270.0 ps after the NCC's ``core_clk`` pin at SS
(207.9 ps at TT, 175.1 ps at FF), the mean arrival at the NCC's 1,154 ``core_clk`` port registers.
This is 1.2 ps earlier than in the 27e0387 build, and the ECO top is the same. The mesh stop's
registers are to be clocked 88.5 ps after the ``mesh_clk`` pin at SS.

A slice tree that clocks its registers at the NCC's pin instead loses about that difference, as
hold on the paths into the NCC and as setup on the paths out of it.

Port timing
-----------

The budgets are the specification's limits, in the sign-off limits of each level and in the SDC of
each revision (``constraints/saimaa_ncc.func.sdc``, ``constraints/saimaa_ncc_eco.func.sdc`` and
the partition's). Every minimum delay is 0 ps. Drivers and loads are as in the integration notes,
section Ports and budgets.

=============================  ======  ===================  ===================
Ports                          Mode    Base, 0.925 ns       ECO, 0.888 ns
=============================  ======  ===================  ===================
``da_*``, ``llc_*``            func    370 ps in and out    355 ps in and out
``cmd_*``, ``rsp_*``           func    500 ps in and out    500 ps in and out
every port                     shift   1.0 ns in and out    1.0 ns in and out
partition inputs               func    508.75 ps (55%)      440 ps
partition outputs              func    601.25 ps (65%)      580 ps
=============================  ======  ===================  ===================

The partition rows concern the NCC alone. The ECO partition budgets are those of
``constraints/ncc_lane_eco.func.sdc`` and ``signoff/ncc_lane_eco.toml``, derived on the top of
46be4c7 and checked again on the top of 27e0387, where they hold 28 ps (inputs) and 43 ps (outputs)
in hand (specification, section Port budgets at 0.888 ns). Setup uncertainty is 28 ps in the base
and 26.7 ps in the ECO revision on ``core_clk``, 30 ps on ``mesh_clk`` and 150 ps in shift, with
8 ps of hold uncertainty everywhere (hand-off SDCs).

ECO revision
------------

Each ECO level is the routed base with one ECO round at 0.888 ns, the partition on the base of
27e0387 and the top on that of the current build. The round may only size cells, swap Vt and add
buffers, legalizes the new and resized cells alone and routes the touched nets again. The figures
are the round's own (``eco.figures`` of each ECO build), setup at SS and hold at SS and FF in the
functional mode, before the round on the base's SPEF and after it on its own extraction:

==========================  ======================  ======================
Figure                      ``ncc_lane_eco``        ``saimaa_ncc_eco``
==========================  ======================  ======================
Setup at 0.888 ns, before   +11.0 ps                -8.7 ps (TNS -8.7 ps)
Setup at 0.888 ns, after    +14.9 ps (TNS 0)        +15.9 ps (TNS 0)
Hold SS / FF, before        +32.6 / +10.1 ps        +29.6 / +7.1 ps
Hold SS / FF, after         +38.4 / +13.8 ps        +31.0 / +10.1 ps
Cells                       27,499 (base 27,377)    44,177 (base 44,158)
Added / resized / removed   122 / 34 / 0            19 / 22 / 0
Moved base cells            0 (0.00%)               2 (0.00%)
SLVT share                  9.8% (base 9.9%)        5.1% (base 5.1%)
Nets routed again           344                     110
==========================  ======================  ======================

The new cells are hold buffers (``hold*``): the partition has 1,010 of them against 888 in the
base, and the top 3,431 against 3,412 (``final.def`` of each level). The final step of the ECO top
reads hold at FF as +10.1 ps (``final.figures``). Both levels stay well inside the limits of 3%
moved cells and 25% SLVT. Sign-off's ``frozen`` check counted the same cells at both levels, none
moved in the partition and two at the top, with 381 nets routed again in the partition and 97 at
the top.

Release 1.1
-----------

Release 1.1 changes one function: a BF16 or FP32 MAX with exactly one NaN input returns the other
input (interface specification, section Floating point). Nothing changes at the ports: pins, pin
order, outline, clock tree, scan chains, the SDC of both modes and the port timing are those of the
revision that each 1.1 level is built on. No register, port or latency is added.

=========================  =============================  ========================================
1.1 level                  Replaces                       Views
=========================  =============================  ========================================
``saimaa_ncc_maxnum``      ``saimaa_ncc`` (0.925 ns)      ``build/handoff/saimaa_ncc_maxnum/``
``saimaa_ncc_eco_maxnum``  ``saimaa_ncc_eco`` (0.888 ns)  ``build/handoff/saimaa_ncc_eco_maxnum/``
``ncc_lane_maxnum``        ``ncc_lane``                   ``build/handoff/ncc_lane_maxnum/``
``ncc_lane_eco_maxnum``    ``ncc_lane_eco``               ``build/handoff/ncc_lane_eco_maxnum/``
=========================  =============================  ========================================

The files carry the level's name and the cells inside them keep the base names, as for the ECO
revision. The 1.1 tops' LEF, SDC and scan description equal those of the top that they replace,
and their layout is the same file apart from the partition's GDS merged into it. Only the
partition's layout changes, by a functional ECO in the four adders of its FP unit (specification,
Release 1.1):

==========================  ===========================  ===========================
Figure                      ``ncc_lane_maxnum``          ``ncc_lane_eco_maxnum``
==========================  ===========================  ===========================
Cells added / resized       43 / 8                       43 / 10
Cells removed / moved       0 / 0                        0 / 0
Standard cells              27,420 (base 27,377)         27,542 (base 27,499)
SLVT share                  9.8%                         9.8%
Setup at SS, flow           +46.7 ps (base +46.7 ps)     +14.9 ps (base +14.9 ps)
Hold at FF, flow            +10.1 ps (base +10.1 ps)     +13.8 ps (base +13.8 ps)
Flat timing, setup SS       +28.6 ps (base +28.6 ps)     +15.0 ps (base +15.0 ps)
Flat timing, hold SS / FF   +29.8 / +7.0 ps (base same)  +31.0 / +10.1 ps (base same)
==========================  ===========================  ===========================

The flow figures are the ECO round's (``eco.figures``), and flat timing is ``make checks-maxnum``
and ``make checks-eco-maxnum`` on the 1.1 layouts of both levels in the current build, against
``make checks`` and ``make checks-eco`` on their bases. Both revisions keep their margin, because
the round sized cells on the changed paths, by threshold swaps alone, to 6 ps over the base's worst
slack, so that the worst path of each level is its base's. Timing and power at
sign-off are in Sign-off runs, below.

The layouts of releases 1.0 and 1.1 carry no spare cells. Release 1.1 was made on the routed
databases before any masks, and a functional change after masks would need every layer. Release
1.2 adds spare cells.

Release 1.2
-----------

Release 1.2 adds spare cells to both revisions, on the logic of release 1.0, and shows with a drill
that release 1.1's change can be made on them in metal layers alone. The spare levels keep every
cell of their revision in place, and their pins, pin order, outline, clock tree, scan chains, SDC
and port timing are the revision's. The partition's LEF is the revision's byte for byte.

===============================  ==============================  ============================================
1.2 level                        Replaces                        Views
===============================  ==============================  ============================================
``saimaa_ncc_spare``             ``saimaa_ncc`` (0.925 ns)       ``build/handoff/saimaa_ncc_spare/``
``saimaa_ncc_eco_spare``         ``saimaa_ncc_eco`` (0.888 ns)   ``build/handoff/saimaa_ncc_eco_spare/``
``ncc_lane_spare``               ``ncc_lane``                    ``build/handoff/ncc_lane_spare/``
``ncc_lane_eco_spare``           ``ncc_lane_eco``                ``build/handoff/ncc_lane_eco_spare/``
``saimaa_ncc_spare_maxnum``      ``saimaa_ncc_maxnum``           ``build/handoff/saimaa_ncc_spare_maxnum/``
``saimaa_ncc_eco_spare_maxnum``  ``saimaa_ncc_eco_maxnum``       ``build/handoff/saimaa_ncc_eco_spare_maxnum/``
``ncc_lane_spare_maxnum``        ``ncc_lane_maxnum``             ``build/handoff/ncc_lane_spare_maxnum/``
``ncc_lane_eco_spare_maxnum``    ``ncc_lane_eco_maxnum``         ``build/handoff/ncc_lane_eco_spare_maxnum/``
===============================  ==============================  ============================================

The base revision's metal-only levels meet 0.925 ns and the 1.125 GHz ones 0.888 ns, each
``SIGNOFF PASS`` in a whole recorded run (below). Each replaces the 1.1 level named beside it, and
each spare level the 1.0 level that it was built on, with the same function and pins.

Spare map and mix
~~~~~~~~~~~~~~~~~

Each group holds 16 logic spares, a scan flop, a TIELO and a TIEHI (specification, Release 1.2:
spare cells). The groups stand on a grid of about 15 x 15 µm, 35 in each partition's datapath and
73 at the top, 50 in the hub and 23 in the channels. Their places are in ``build/<level>/spares.json``
(grid point, region and each cell's centre) and in the pictures ``doc/images/<level>.png``.
Every cell of a group has M2 free above it, apart from its own tie wires, and the tie nets run on
M2 and M3 alone.

After the drill, 504 logic spares of the base partition and 496 of the 1.125 GHz one, and all 35
spare flops of each, are free: the change used 56 spares from groups g07, g08, g14, g15, g21, g23,
g24, g30 and g31 in the base partition, and 64 from the same groups but g21 at 1.125 GHz. The free
spares of each group are in the map's record (``build/<level>/record.json``, ``map.txt``). The
top's 1,168 logic spares and 73 flops are all free.

Using a spare gate
~~~~~~~~~~~~~~~~~~

A gate is brought into use by moving its inputs from the group's tie net to their signals and its
output onto the net that it drives, in metal alone. ``make metal-ncc_lane`` shows the procedure on
release 1.1's change:

1. ``scripts/eco_nets.py`` plans the change as gates on the level's nets (``plan.tcl``).
2. ``scripts/patch_pushin.py`` rewrites the plan with the level's arrivals
   (``scripts/net_arrival.tcl``): a point whose function the old net's driver can give with new
   nets on its early pins moves into that driver, one of two complementary gates becomes an
   inverter of the other, and an early net that many new gates read goes behind a spare buffer
   (``plan_pushed.tcl``, ``pushin.txt``).
3. ``scripts/spare_map.py`` maps the gates onto free spares and writes the pin moves
   (``change.json``). It weighs wire by each net's slack, may split a NAND3 or AND3 so that the
   latest input goes into the second spare, and cuts an old driver off its wire where every sink
   moves to the new function. Where the paths need more than the map gives, a mends file adds
   copies of old gates from spares next to their late sinks, holds a gate to named groups or to one
   way of making it, and weighs chosen wires (``eco/metal/ncc_lane_eco.mends``, which closed
   0.888 ns; runs, Release 1.2 spare cells and metal-only drill, Drill rounds).
4. ``scripts/metal_eco.py`` with ``flow/common/metal_route.tcl`` prunes the wire that served a lost
   pin, holds every other net, routes the changed nets on the allowed layers (``METAL_LAYERS``,
   M2 and M3) and splices them into the DEF, then checks the result as a whole.
5. The ECO netlist is proved equal to the new RTL, and everything outside the changed cones to the
   spare level (``make equivalence-ncc_lane_spare_maxnum``, ``metal-cones-ncc_lane``).

The drill changed shapes on M1 (via enclosures), V1, M2, V2 and M3 and none on V3, M4, V4 or M5, in
both partitions. A change that uses a spare flop needs its clock buffer's output as the flop's clock,
which is already in place, and a plan for its test, since the flop is on no scan chain.

Timing and power of the new levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare levels keep their revisions' timing within 1 ps in the flow's analysis and at sign-off,
and add 0.18 to 0.19 mW to a partition (Sign-off runs, below). The metal-only partitions lose 37
and 14 ps on the paths through the change in the flow's analysis. The base one keeps +26.9 ps of
setup at sign-off (+9.5 ps in the flow); the 1.125 GHz one keeps +12.2 ps at sign-off, +1.0 ps in
the flow's own, more pessimistic timing, which its timing views carry (minimum period 887.13 ps),
and +0.5 ps in the flat check. Hold is unchanged, and
power is within 0.02 mW of the spare level (runs, Release 1.2 spare cells and metal-only drill).

Reset
-----

The sequences are in the interface specification, section Clocks and resets, and the internal
steps in the specification, section Clocks, modes and resets. What the slice must provide:

=============================  =========================================================
Item                           Requirement
=============================  =========================================================
``core_rst_n`` low             at least 16 ``mesh_clk`` cycles (16 ns)
``mesh_rst_n`` low             at least 16 ``mesh_clk`` cycles (16 ns)
Order                          either alone or both, in any order
Clocks during reset            both running, because the handshakes count edges of
                               both clocks
After ``core_rst_n`` rises     the first command is taken only after the TLB sweep of
                               its 64 sets, one set a ``core_clk`` cycle
``mesh_rst_n`` falling         from a ``mesh_clk`` register, or with the mesh stop reset
                               by it, so that ``cmd_ready`` and ``rsp_valid``, which the
                               reset gates at once, are seen low at the next edge
After a mesh reset             the mesh stop starts again at a flit 0
Read data                      a beat held until ``da_rsp_ready`` takes it, since read
                               data are taken at the compute rate
=============================  =========================================================

With ``test_mode`` at 1 both resets bypass their synchronizers; the handshake between the domains
still runs.

Power
-----

=============================  =================================================================
Item                           Value and source
=============================  =================================================================
Supplies                       ``VDD`` and ``VSS``, one domain (``flow/saimaa_ncc/pdn.tcl``)
Top grid                       M1 and M2 rails at 0.54 um, M5 straps 0.12 um at 5.4 um pitch,
                               M6 straps 0.288 um at 5.4 um with a second set at 5.4 um
                               (offset 3.9 um) over the partitions, M7 straps 0.544 um at
                               10.8 um, offset 4.32 um (``flow/saimaa_ncc/pdn.tcl``)
Supply pins                    the M7 straps (``-pins M7``), where the chip grid lands, 29
                               shapes of each net in the LEF
Partition grid                 M1 and M2 rails, M5 straps 0.12 um at 4.32 um pitch, which are
                               its supply pins (``flow/ncc_lane/pdn.tcl``,
                               ``flow/ncc_lane/setup.tcl``)
IR sources in sign-off         no ``power.sources`` in ``signoff/saimaa_ncc.toml`` or
                               ``signoff/ncc_lane.toml``, so sign-off feeds each supply over
                               all its pin shapes (partition: 30 M5 straps each, ideal supply)
Static drop, partition         0.72% (VSS), 0.66% (VDD), limit 1%, sign-off ``ir``, and 0.75%
                               in the ECO partition
Static drop, top               1.53% (VSS, at ``u_lane1``) and 1.40% (VDD), limit 2%, sign-off
                               ``ir``, fed over the 29 M7 pin shapes of each net, and 1.57%
                               at the ECO top
Power on the workload          208.37 mW at TT for the whole NCC, each partition counted at
                               the 42.09 mW of its own run (35.87 mW of that in its buffer
                               macros), sign-off ``power`` on the run ``test=workload``, and
                               214.25 mW at 0.888 ns in the ECO revision (43.33 mW a partition)
=============================  =================================================================

The M6 straps over the partitions halve the pitch there, because a partition draws all of its
current through the crossings of the top's M6 and its own M5 straps. The M7 straps stand at an
offset of 4.32 um, so that no pair straddles a partition edge, where the vias of the two M6 sets
would break the V6 spacing rule. The drop figures assume that the chip grid holds every M7 strap at
the supply. With real bumps the drop is larger (integration notes, section Power), and the chip
grid's own drop is outside the NCC's budget. Every power figure rests on the macros' typical views
and is an estimate.

Test
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 5.0 ns (200 MHz,
``set period 5000`` in the shift SDCs). There are 18 chains on ``scan_in[17:0]`` and
``scan_out[17:0]``. The lengths below come from the scan descriptions of the current build, which
trace every chain in the routed netlist and agree with the stitching lines of the clock tree step
(``cts.log``).

=========  =========  ===========  ========================================================
Chains     Clock      Length       Contents
=========  =========  ===========  ========================================================
0 to 15    core_clk   1,349 each   chain k mod 4 of ``u_lane(k/4)`` (909 flops), then 440
                                   hub flops
16         core_clk   1,357        hub flops
17         mesh_clk   319          the mesh side of the front end
=========  =========  ===========  ========================================================

A load therefore takes 1,357 shift cycles (6.8 us at 5.0 ns). The spare flops of release 1.2 (35 in
each partition, ``spare_g00_flop`` to ``spare_g34_flop``, and 73 at the top, ``spare_g00_flop`` to
``spare_g72_flop``) are on no chain. Their data, scan data and scan enable are tied low and their
output is open, so they hold 0 in both modes and are not tested. The ASAP7 scan flop has only an
inverting output, and every chain of the base comes out inverted (``output`` line of each chain in
``saimaa_ncc.scan``). The four flops of the two reset synchronizers are not scanned. The ECO
revision keeps the chains, and its scan descriptions, traced again in the ECO netlists, are the
same.

SRAM views
----------

The 16 ``fakeregfile_128x64`` in the partitions, the three ``fakeregfile_32x46`` and the
``fakeram7_64x256`` have a typical Liberty view only (0.7 V, 25 C). Sign-off derates them by 10% at
every corner. Every figure through them is an estimate: the TLB and buffer read paths, macro hold,
the macro powers (3, 1 and 5 mW each, from the sign-off limits) and the IR drop. The SS and FF views
of the NCC contain these paths as they are. The kit has no layout for them, so they are empty in the
GDS and are checked by their LEF pins only.

Sign-off runs
-------------

==================  ==========================  ============  ======================================
Level               Run                         Verdict       Figures
==================  ==========================  ============  ======================================
``ncc_lane``        release run at b1d7a8a      SIGNOFF PASS  setup +53.1 ps, hold +9.7 ps, IR drop
                                                              0.72%, power 42.09 mW
``saimaa_ncc``      whole run on current build  SIGNOFF PASS  setup +37.4 ps, hold +6.6 ps, IR drop
                                                              1.53%, power 208.37 mW
``ncc_lane_eco``    release run at b1d7a8a      SIGNOFF PASS  setup +22.1 ps, hold +13.7 ps, IR drop
                                                              0.75%, power 43.33 mW
``saimaa_ncc_eco``  whole run on current build  SIGNOFF PASS  setup +23.3 ps, hold +10.0 ps, IR drop
                                                              1.57%, power 214.25 mW
==================  ==========================  ============  ======================================

The partitions were judged by ``signoff run --release`` within ``make release`` on a clean checkout
of b1d7a8a, one after another (runs, Whole sign-off, section Release 1.0), and their figures equal
those of the whole runs at 27e0387, whose layouts were the same byte for byte. The tops were judged
by whole sign-off runs on the current build, without the release bars. The verdict is the
``SIGNOFF`` line of the run's log, and the figures come from its ``report.json``: setup at SS and
hold at the worst corner (FF), both in the functional mode, at 0.925 ns in the base and 0.888 ns in
the ECO revision. The top's run at 46be4c7 had failed ``ir`` alone (2.09% against 2%), which led to
the new grid.

The 1.1 levels were judged with the release bars in ``make release`` at 65ec47c (runs, Whole
sign-off, sections Sized round, Frozen start of the tops and Release run of 1.1 at 65ec47c). The
rows marked this build come from whole recorded runs on the current build, whose tops are the new
layout:

=========================  =======================  ============  ======================================
Level                      Run                      Verdict       Figures
=========================  =======================  ============  ======================================
``ncc_lane_maxnum``        this build               SIGNOFF PASS  setup +53.1 ps, hold +9.7 ps, IR drop
                                                                  0.72%, power 42.09 mW
``saimaa_ncc_maxnum``      this build               SIGNOFF PASS  setup +37.4 ps, hold +6.6 ps, IR drop
                                                                  1.53%, power 208.39 mW
``ncc_lane_eco_maxnum``    this build               SIGNOFF PASS  setup +22.1 ps, hold +13.7 ps, IR drop
                                                                  0.75%, power 43.33 mW
``saimaa_ncc_eco_maxnum``  this build               SIGNOFF PASS  setup +23.3 ps, hold +10.0 ps, IR drop
                                                                  1.57%, power 214.28 mW
=========================  =======================  ============  ======================================

In the release runs at 65ec47c, timing, IR drop and power of the 1.1 levels equal those of the
release 1.0 levels that they replace, and the tops' workload power rose by 0.02 mW with the changed
partitions. Each
top's ``frozen`` check found its released layout unchanged: no cell added, removed, resized or
moved, no net rerouted, and every layer's wires and vias the same.

Not checked: the DRC deck ran on a sample of windows in each run (191 of 952 at the top, 36 of 104
in the partition), as the command draws them, and markers in the rules that stock blocks also break
are not judged. Further draws on the release build passed and covered at least 86 of the
partition's 104 windows and 293 of the top's 952 (runs, Whole sign-off, section Release 1.0). In
the 1.1 partitions the draws covered every window that holds an ECO cell (runs, Whole sign-off,
section DRC of the ECO cells), and 21 runs at ``saimaa_ncc_maxnum`` covered at least 509 of the
top's 952 windows, about a third of which lie in the notch (section Draws at the 1.1 top). At the
spare tops of the current layout, the whole runs and 23 further draws at ``saimaa_ncc_eco_spare``
(7 at ``saimaa_ncc_spare``) drew every window of all 73 spare groups, and every draw passed (runs,
Mesh reset at the ports and read pacing, section DRC draws at the spare tops).

The 1.2 levels were judged by whole recorded runs on the current build, whose tops are the new
layout (runs, Mesh reset at the ports and read pacing, section Sign-off):

===============================  ============  ======================================
Level                            Verdict       Figures
===============================  ============  ======================================
``ncc_lane_spare``               SIGNOFF PASS  setup +53.1 ps, hold +9.6 ps, IR drop
                                               0.72%, power 42.27 mW
``saimaa_ncc_spare``             SIGNOFF PASS  setup +37.4 ps, hold +6.6 ps, IR drop
                                               1.53%, power 209.37 mW
``ncc_lane_eco_spare``           SIGNOFF PASS  setup +22.2 ps, hold +13.7 ps, IR drop
                                               0.75%, power 43.52 mW
``saimaa_ncc_eco_spare``         SIGNOFF PASS  setup +22.7 ps, hold +10.0 ps, IR drop
                                               1.58%, power 215.30 mW
``ncc_lane_spare_maxnum``        SIGNOFF PASS  setup +26.9 ps, hold +9.6 ps, IR drop
                                               0.72%, power 42.29 mW
``saimaa_ncc_spare_maxnum``      SIGNOFF PASS  setup +37.4 ps, hold +6.6 ps, IR drop
                                               1.53%, power 209.43 mW
``ncc_lane_eco_spare_maxnum``    SIGNOFF PASS  setup +12.2 ps, hold +13.7 ps, IR drop
                                               0.75%, power 43.54 mW
``saimaa_ncc_eco_spare_maxnum``  SIGNOFF PASS  setup +22.7 ps, hold +10.0 ps, IR drop
                                               1.58%, power 215.37 mW
===============================  ============  ======================================

Known limits and open items
---------------------------

- The ECO revision passed sign-off but waits for the package team's power approval (integration
  notes).
- Releases 1.0 and 1.1 carry no spare cells (review finding RV-1). The levels of release 1.2 do,
  and all eight passed sign-off, but release 1.2 is not declared until its release run passes.
  The 1.125 GHz metal-only partition meets 0.888 ns by 1.0 ps in the flow's own timing, which its
  views carry (review finding SR-2).
- The SRAM views are typical only, so timing, power and IR drop through them are estimates.
- The top's ``core_clk`` tree is long (insertion about 245 to 296 ps at SS), and the top holds
  3,412 hold cells (``final.def`` of the current build), about half of them (1,662) on port and
  partition paths (``make hold-report-saimaa_ncc``, classes as in runs, Closure on the 54%
  outline). A shorter trunk would change the Liberty views' clock arcs.
- The IR drop was computed with ideal supplies on every top strap. It must be repeated with the
  chip's bump map once the pitch of the chip grid is agreed.
