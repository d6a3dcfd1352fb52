Partition: first synthesis and placement
=========================================

The first runs of ``ncc_lane`` took the RTL through synthesis, the floorplan of
130 x 88 um, scan insertion and placement with repair. They decided the SLVT
handling, gave the cell count that set ``FP_LANES``, and confirmed the partition
outline.

SLVT
----

With ``FP_LANES`` at 4, synthesis gave 32,636 cells, and 34.5% of them were SLVT.
Placement repair raised that to 35.5%, over the cap of 25% for each level::

    place: cells 34661 utilization 52.2% cell_area 4583 um2 slvt 35.5% wns 0.0 ps
    flavours: L 11714 R 10629 SL 12318

Synthesis prices each cell's leakiest twin as larger by a small share of its area.
We raised that price (``tools/README.rst`` gives the setting), which brought
synthesis to 16% SLVT. Repair then took it to 31%, because it swaps flavours to
meet timing. Repairs now keep each cell's flavour as synthesis chose it
(``set_opt_config -keep_sizing_vt 1`` in ``flow/common/place.tcl``).

==============================  ============  =========  =========
Setting                         Synth. SLVT   Placed     Placed WNS
==============================  ============  =========  =========
default price, free flavours    34.5%         35.5%      met
raised price, free flavours     16.3%         30.7%      met
raised price, kept flavours     16.3%         14.5%      met
==============================  ============  =========  =========

Cell count and ``FP_LANES``
---------------------------

The plan sizes the partition for about 24,000 cells. We synthesized a copy of the
RTL with ``FP_LANES`` at 2 outside the repository (run lane-fp2-trial):

=========  =============  ============  ===============  ===========
FP_LANES   Synth. cells   Registers     Placed cells     Utilization
=========  =============  ============  ===============  ===========
4          32,636         3,790         34,661           52.2%
2          24,441         3,649         26,534           44.3%
=========  =============  ============  ===============  ===========

``FP_LANES`` was then set to 2 in the package. The base run (lane-base) has 23,785
cells after synthesis and 26,083 after placement.

Outline
-------

The outline follows from the synthesized area at 54% with 30% growth for scan, the
clock tree, repair and hold buffers. Synthesis gives 3,102 um2 of standard cells and
1,101 um2 for the four buffer macros::

    (3,102 x 1.3 + 1,101) / 0.54 = 9,507 um2

The core of 130 x 88 um (127.8 x 85.6 um inside the rows' margin, 10,940 um2) holds
that with room, and the top's floorplan fixes the outline, so it stays. After
placement the cells and macros fill 43.9% of the core. With ``FP_LANES`` at 4 the
same sum gives 11,800 um2, which the outline could not have held.

Port budgets
------------

Every partition input is registered at the south edge and every output leaves a
register, so the wire between the hub and the partition pin belongs to the top.
The longest such wire runs about 330 um from the hub's port strip to ``u_lane3``.
On M6 and M7 with repeaters in the channels it takes about 200 ps at SS, and the
hub register adds some 60 ps from clock to output.

- Inputs arrive 0.55 of the period (509 ps) after the mean clock arrival. The top
  then has 509 ps for about 260 ps of need, and the partition keeps 0.45 of the
  period, less the 28 ps of uncertainty, for an input buffer and a short wire to
  its edge register.
- Outputs must leave within 0.35 of the period (324 ps), so the output delay is
  0.65 of the period (601 ps). The partition needs about 100 ps from clock to pin,
  and the top gets 601 ps for the same 330 um and its own setup.

The larger share goes to the top, because its paths are longer and rest on
estimates of repeaters that are not placed yet. ``constraints/ncc_lane.func.sdc``
holds the same derivation.

Base run
--------

============================  ===============  ===============
Figure                        lane-fp4-vt      lane-base
============================  ===============  ===============
``FP_LANES``                  4                2
Cells after synthesis         32,229           23,785
Cells after placement         34,162           26,083
Registers                     3,793            3,636
Scan chains                   4 x 946 to 949   4 x 909
SLVT                          14.5%            8.7%
Utilization (check)           52.1%            43.9%
Worst setup slack             met              +64.2 ps
============================  ===============  ===============

The tightest endpoints of lane-base are in the fold's wide FP adder
(``u_fold.g_p_lane[1].u_lane.u_wide.sum_q``), at +64 ps. Placement repairs with a
margin of 40 ps, so 24 ps more stand beyond it. No RTL change is needed at this
stage.

Not checked
-----------

Hold, the clock tree, routing, DRC and the FF corner are not run yet. The
partition's timing view for the top is written from this placement with ideal
clocks.
