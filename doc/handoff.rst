Saimaa-NCC hand-off notes
=========================

Saimaa-NCC is delivered as one hard macro, ``saimaa_ncc``, with its four lane partitions
(``ncc_lane``, instances ``u_lane0`` to ``u_lane3``) merged into its GDS. There are two revisions
from one floorplan: the base at 0.925 ns and the ECO revision at 0.888 ns, which is an ECO round on
the routed base and keeps its outline, pins, clock tree and scan chains. These notes are for the
engineer who places the macro in the slice. They add the figures of the built layouts to the
integration notes and do not repeat them. The slice's duties at the ports are in the integration
notes, section What the slice must do.

Unless a row names another source, the base figures come from the layouts built from a clean
checkout at commit 46be4c7 and from the sign-off run of those layouts. The ECO partition was built
from the same base by ``make eco``. The ECO top's build had not ended when these notes were written,
so its views are not yet in ``views/`` and its figures are missing below.

Views
-----

``make handoff`` writes both revisions into ``build/handoff/``, one folder a level: ``ncc_lane``
and ``saimaa_ncc`` for the base, ``ncc_lane_eco`` and ``saimaa_ncc_eco`` for the ECO revision. Each
holds the merged GDS, the LEF, Liberty at SS, TT and FF, the routed Verilog netlist, SPEF at each
corner, the SDC of the ``func`` and ``shift`` modes and the scan description (``LEVEL.scan``). The
small views (LEF, SDC, scan description and the partition's Liberty) are also committed under
``views/``, copied by ``make views-commit``, and sign-off checks that they equal the ones just
built. What each view holds is in the integration notes, section Hand-off views.

The ECO revision's files carry the level's name (``saimaa_ncc_eco.lef``), but the cells inside them
keep the base names (``MACRO saimaa_ncc``, ``library (saimaa_ncc_ss)``), so the two revisions cannot
be read into one session.

The hand-off SDC is written from the routed layout. Its port delays are given against the clock pin
of one port register whose arrival is nearest the mean (``-reference_pin``), so it must be read with
the routed netlist. The Liberty views need no netlist, since their port arcs count from the clock
pin.

Outline and orientation
-----------------------

The outline and the pin plan are in the integration notes, section Floorplan and pins. The built
layouts give (``DIEAREA`` and ``COMPONENTS`` of each ``final.def``):

====================  ======================================================================
Item                  Value
====================  ======================================================================
Top outline           L, corners (0, 0), (280, 0), (280, 112.86), (140, 112.86), (140, 333.18),
                      (0, 333.18) um
Notch                 northeast, x 140 to 280 um, y 112.86 to 333.18 um, no pins on its edges
Partition outline     130 x 73.98 um rectangle, every pin on its south edge
Partitions            all R0 (``N``), origins ``u_lane0`` (4.032, 83.136), ``u_lane1``
                      (145.92, 33.024), ``u_lane2`` (4.032, 168.96), ``u_lane3`` (4.032, 254.784)
Routing               M1 to M7 at the top, M1 to M5 in the partition (sign-off ``routing``)
====================  ======================================================================

The views are for an R0 placement, with the south edge on the data-array banks and the west edge
toward the mesh stop. A mirrored placement would reverse the byte order along the south edge, which
the banks would then have to follow.

Pins
----

From the ``PINS`` section of the top's ``final.def``. Positions are the pin centres along the edge.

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
top      M7      ``VDD`` and ``VSS`` straps over the whole L
=======  ======  ===============================================================  ==============

Note that ``core_clk`` stands at x = 130.6 um in the built layout, not near 134 um as the
integration notes have it.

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

Insertion delay from the base Liberty views, rising edge at 20 ps input transition (the fourth
point of each table):

===================  ==================  ==================  ==================
Pin                  SS (min, max)       TT (min, max)       FF (min, max)
===================  ==================  ==================  ==================
top ``core_clk``     249.9, 299.0 ps     194.8, 231.9 ps     163.5, 197.0 ps
top ``mesh_clk``     66.2, 76.1 ps       51.5, 59.6 ps       43.4, 50.5 ps
partition            117.7, 158.0 ps     91.3, 120.4 ps      76.3, 100.2 ps
``core_clk``
===================  ==================  ==================  ==================

Arrival and skew from the sign-off run of each level at 46be4c7 (``report.json``, check
``clocks``):

============================================  =====================  =====================
Figure                                        ``ncc_lane``           ``saimaa_ncc``
============================================  =====================  =====================
Mean ``core_clk`` arrival at port registers,  139.9, 106.1, 88.2 ps  276.8, 214.6, 182.2 ps
SS, TT, FF
Mean ``mesh_clk`` arrival at port registers,                         86.9, 64.4, 52.9 ps
SS, TT, FF
Skew over all registers                       18.2 ps                26.2 ps
Port register skew, worst corner (limit       10.7 ps (SS)           13.8 ps (FF)
46.25 ps)
Clock slew at TT (limit 60 ps)                28.3 ps                25.0 ps
============================================  =====================  =====================

The slice's data-array registers are to be clocked 276.8 ps after the NCC's ``core_clk`` pin at SS
(214.6 ps at TT, 182.2 ps at FF), the mean arrival at the NCC's 1,155 ``core_clk`` port registers.
The mesh stop's registers are to be clocked 86.9 ps after the ``mesh_clk`` pin at SS.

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
``constraints/ncc_lane_eco.func.sdc`` and ``signoff/ncc_lane_eco.toml``, set from the re-closed
base. Their derivation is in the specification, section Port budgets at 0.888 ns, whose table still
gives the earlier 465 and 565 ps. Setup uncertainty is 28 ps in the base and 26.7 ps in the ECO
revision on ``core_clk``, 30 ps on ``mesh_clk`` and 150 ps in shift, with 8 ps of hold uncertainty
everywhere (hand-off SDCs).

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
=============================  =========================================================

With ``test_mode`` at 1 both resets bypass their synchronizers and act at once.

Power
-----

=============================  =================================================================
Item                           Value and source
=============================  =================================================================
Supplies                       ``VDD`` and ``VSS``, one domain (``flow/saimaa_ncc/pdn.tcl``)
Top grid                       M1 and M2 rails at 0.54 um, M5 straps 0.12 um at 5.4 um pitch,
                               M6 straps 0.288 um at 5.4 um, M7 straps 0.544 um at 10.8 um
                               (``flow/saimaa_ncc/pdn.tcl``)
Supply pins                    the M7 straps (``-pins M7``), where the chip grid lands
Partition grid                 M1 and M2 rails, M5 straps 0.12 um at 4.32 um pitch, which are
                               its supply pins (``flow/ncc_lane/pdn.tcl``,
                               ``flow/ncc_lane/setup.tcl``)
IR sources in sign-off         no ``power.sources`` in ``signoff/saimaa_ncc.toml`` or
                               ``signoff/ncc_lane.toml``, so sign-off feeds each supply over
                               all its pin shapes (partition: 30 M5 straps each, ideal supply)
Static drop, partition         0.72% (VSS), 0.66% (VDD), limit 1%, sign-off ``ir``
Static drop, top               2.09% (VDD) and 2.08% (VSS), limit 2%, which failed sign-off
                               ``ir`` at 46be4c7 (``report.json``), fed over the 26 M7 pin shapes
                               of each net
Power on the workload          208.25 mW at TT for the whole NCC, each partition counted at
                               the 42.09 mW of its own run (35.87 mW of that in its buffer
                               macros), sign-off ``power`` on the run ``test=workload``
=============================  =================================================================

The top's grid has since been given M6 straps at twice the mesh's density over the partitions
(``flow/saimaa_ncc/pdn.tcl``), and its drop is to be signed off again on the re-closed base. The
drop figures assume that the chip grid holds every M7 strap at the supply. With real bumps the
drop is larger (integration notes, section Power), and the chip grid's own drop is outside the NCC's
budget. Every power figure rests on the macros' typical views and is an estimate.

Test
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 5.0 ns (200 MHz,
``set period 5000`` in the shift SDCs). There are 18 chains on ``scan_in[17:0]`` and
``scan_out[17:0]``. The lengths below come from the scan descriptions, which trace every chain in
the routed netlist and agree with the stitching lines of the clock tree step (``cts.log``).

=========  =========  ===========  ========================================================
Chains     Clock      Length       Contents
=========  =========  ===========  ========================================================
0 to 15    core_clk   1,349 each   chain k mod 4 of ``u_lane(k/4)`` (909 flops), then 440
                                   hub flops
16         core_clk   1,355        hub flops
17         mesh_clk   317          the mesh side of the front end
=========  =========  ===========  ========================================================

A load therefore takes 1,355 shift cycles (6.8 us at 5.0 ns). The ASAP7 scan flop has only an
inverting output, and every chain of the base comes out inverted (``output`` line of each chain in
``saimaa_ncc.scan``). The four flops of the two reset synchronizers are not scanned. The ECO
revision keeps the chains, and its scan descriptions are traced again in the ECO netlists.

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

==================  ===========  ===================  ==============================================
Level               Commit       Verdict              Figures
==================  ===========  ===================  ==============================================
``ncc_lane``        46be4c7      SIGNOFF PASS         setup +53.1 ps, hold +9.7 ps, IR drop 0.72%,
                                                      power 42.09 mW
``saimaa_ncc``      46be4c7      SIGNOFF FAIL (ir)    setup +51.0 ps, hold +5.4 ps, IR drop 2.09%,
                                                      power 208.25 mW
``ncc_lane_eco``    not yet run  not yet run          to be filled in by the lead
``saimaa_ncc_eco``  not yet run  not yet run          to be filled in by the lead
==================  ===========  ===================  ==============================================

Setup is at SS and hold at FF, both in the functional mode. The figures are those of
``runs/signoff.csv`` as the runs recorded them (IR drop from ``report.json``). The top failed only
``ir``, and every other check passed. The base is being closed again with the new grid, and this
table is to be renewed with that run. The ECO revision has had
partial runs only (runs, ECO at 1.125 GHz: analysis and first round), and no whole sign-off of
either ECO level has run.

Known limits and open items
---------------------------

- The ECO revision is not signed off. Its views are handed over for early integration.
- The SRAM views are typical only, so timing, power and IR drop through them are estimates.
- The top's ``core_clk`` tree is long (insertion about 250 to 300 ps at SS), and the top still
  holds 4,305 hold cells, most of them on port and partition paths (runs, Closure on the 54%
  outline). A shorter trunk would change the Liberty views' clock arcs.
- The IR drop was computed with ideal supplies on every top strap. It must be repeated with the
  chip's bump map once the pitch of the chip grid is agreed.
- The Liberty views of the top are about 3.6 MB each. They are built by ``make handoff``, and only
  the partition's are committed under ``views/``.
- The ECO top's views are to be built and committed (``make handoff views-commit``) before its
  sign-off, whose ``rebuilt`` check needs them.
