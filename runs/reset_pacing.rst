Mesh reset at the ports and read pacing
=======================================

Two faults at the ports needed changes to the RTL, and the top's scan setting kept three flops
off the chains that full scan wants on them. The partitions' RTL did not change, so the
partitions were built again from the committed files and their layouts came out byte for byte
those of releases 1.0 and 1.1. The top was laid out anew, and every level derived from it (the
ECO round at 0.888 ns, the 1.1 tops, the spare and metal-only tops) was made again by its own
scripted stage.

Causes and fixes
----------------

- A mesh reset clears its synchronizer at once, but ``cmd_ready`` and ``rsp_valid`` were
  registers that fell at the next ``mesh_clk`` edge. A flit or a response offered at that edge
  was handed over into logic already in reset: flit 0 of a MAP was dropped and its flit 1 ran
  as a new command. Both port signals are now gated by the synchronizer's output, ahead of its
  test bypass.
- With two FP lanes, reads were paced only by the command's nominal rate. An array that held its
  answers and then returned them one a cycle queued staged lines behind the two-cycle FP issue,
  and the last line of a REDUCE, or of an integer REDUCE behind it, issued long after its
  staging write. The hub's bound assertion left that case out. The hub now takes read data no
  faster than lines issue (``da_rsp_ready`` is a register that falls at two staged or arriving
  lines where a two-cycle FP line is at the head or being staged, and at three otherwise), and
  the assertion has no exemption.
- The top's scan setting kept every flop matching ``*reset*stage*`` plain, which also caught the
  first stages of three synchronizers in the reset control, and the floorplan check read the same
  pattern. The setting now names the four flops of the two reset synchronizers, and the check
  compares the plain flops with its own list of them (``make case-unscanned`` must fail).

Bench runs before and after
---------------------------


We ran the two new runs, and all the others, on the RTL before the mesh port gating and the read
pacing (commit 912cdae) and on the RTL with them, in the simulator, with the new bench and model.
The four-lane columns come from the script of ``make test-fp-lanes-4``. The figure is
``FIGURE reduce_response_core_cycles`` in core cycles, against the bound of 32.3.

============================  ============  ============  ============  ============
Run                           after, 2      after, 4      before, 2     before, 4
============================  ============  ============  ============  ============
``mesh_reset_edge +seed=8``   pass          pass          FAIL          FAIL
``reduce_bound +seed=9``      pass, 28.2    pass, 26.2    FAIL, 271.3   pass, 26.2
``mesh_reset +seed=6``        pass          pass          FAIL          FAIL
``reset_sweep +seed=7``       pass          pass          FAIL          FAIL
``directed +seed=4``          pass, 28.2    pass, 26.2    FAIL, 36.6    pass, 26.2
the five other runs           pass          pass          pass          pass
============================  ============  ============  ============  ============

At two lanes the RTL before the repairs fails the new runs with::

    FAIL command flit taken while in reset (core edges 0, mesh edges 1 low, 0 high)
    FAIL STOP_KEEPS, EDGE_REDUCE, response 0 wait 0, lead 0.30 ns, core 0, test_mode 0: command 000000000000005a1730002800000022 sent but never taken whole
    FAIL command 48 (op2 FP32 op 0, 147 lines, a 5a17300000): rsp_valid rose 50.1 core cycles after the last read beat, bound 32.3
    FAIL command 49 (op2 INT8 op 0, 59 lines, a 5a1730012c): rsp_valid rose 48.4 core cycles after the last read beat, bound 32.3
    FAIL command 50 (op2 FP32 op 0, 900 lines, a 5a17300000): rsp_valid rose 271.3 core cycles after the last read beat, bound 32.3

The mesh reset and reset sweep runs now fail there at the first edge of a mesh reset, where
``cmd_ready`` was still high, and the directed run fails on FP REDUCE commands of DR-4, whose
answers come after random delays. The hub assertion, which exempted a queue of staged FP lines,
fired four times in the reduce_bound run, among them on the INT8 REDUCE behind the FP32 one.
With four lanes an FP line issues in one cycle, so the read pacing has nothing to do and
``reduce_bound`` passes on either RTL. Each group of the reset-edge run fails on its own on the
RTL before the repairs. The run stops in its first group, so the others were run from a copy of
the bench in which a plusarg picks the group.

Each repair is also undone alone by a patch in ``tests/cases``: ``mesh_ports_ungated.patch``
takes the reset gating off ``cmd_ready`` and ``rsp_valid``, and ``read_data_unpaced.patch`` ties
``da_rsp_ready`` to the core reset again. Applied with ``patch -p1`` to a copy of the RTL and run
with ``make bench-runs``, the first fails ``mesh_reset_edge``, ``mesh_reset`` and ``reset_sweep``
and the second fails ``reduce_bound`` and ``directed``, with the same lines and figures as the RTL
before the repairs. The second also fires ``ncc_reduce_bound``, which no longer has the exemption.


Layout of the top
-----------------

The first run of the new top stopped being useful at its clock tree, 159.7 ps short on a path
from ``test_mode`` to ``rsp_valid``. The port gates then took the bypassed reset, whose test mux
gave ``test_mode``, a test input that the flow times with a tenth of the period, a path to the
ports. The gates now take the synchronizer's own output, which clears with ``mesh_rst_n`` in
either mode. The run that followed (top-route-10) is the layout of every top level now:

=======================  ==========  ==========  ==========  ==========
Stage                    Cells       WNS         Hold SS/FF  Area (um2)
=======================  ==========  ==========  ==========  ==========
placement                37,371      +35.3       not timed   6,284
clock tree               37,280      +15.1       +5.0 (SS)   6,142
routing, final           44,158      +27.0       +29.6/+7.1  6,739
=======================  ==========  ==========  ==========  ==========

The worst path is in the top reduction's FP adder (``u_fp_final.sum_q`` to ``fp_result``), whose
logic is unchanged. The layout it replaces (top-route-9) ended at +52.5 ps with 44,915 cells. The
router left no DRC marker. The ECO round at 0.888 ns (top-eco-2) took the new base from -8.7 ps
to +15.9 ps with 19 cells added, 22 resized and 2 moved, and 110 nets routed again, and its
netlist is proved equivalent to the RTL. The spare stage put 73 groups into each top revision,
every one within 3.25 um of its grid point, with no cell of the revision moved, resized or
removed.

Own checks on the new top: 8,716 scan flops on the chains and the four reset synchronizer flops
plain (``make check-floorplan-saimaa_ncc``), the hub's core chain 1,357 flops and the mesh chain
319, flat setup at SS +28.6 ps and hold +29.8 ps, and the new flat item for the paths from
``mesh_rst_n`` through the synchronizer's clear to ``cmd_ready`` and ``rsp_valid`` at +194.3 ps
(231 ps from the pin to ``rsp_valid`` against the 425 ps that the constraints give).

The own check of unknown outputs after reset first failed with 4 of 6 responses: its array
presented each answer for one cycle, and the beats that the NCC did not take were lost. Its array
now holds a beat until it is taken.

Sign-off
--------

Every level was judged by a whole ``signoff run`` with ``--record`` on the sources of 00c6fff, each
partition's run before its top's. The partitions' figures equal those of their earlier runs, as
their layouts do. The first whole runs of ``saimaa_ncc`` and ``saimaa_ncc_eco`` started before
their partitions' runs had ended and failed ``levels`` alone::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ncc_lane: no run of its own has judged this GDS; see 'signoff help levels'

Both were run again after their partitions. The first run of ``ncc_lane_spare_maxnum`` read a
copy of the release 1.1 bench made before the two new runs were added, and failed on them
(``unknown test mesh_reset_edge``). It was run again once make had copied the sources anew. At 13:35 UTC five tops ran side by side, and the
kernel stopped two compiler processes for want of memory, in the coverage build of
``saimaa_ncc_eco_maxnum`` and the gate simulation build of ``saimaa_ncc_spare_maxnum``, whose runs
could then only end in error. Both runs and those of ``saimaa_ncc_spare`` and
``saimaa_ncc_eco_spare_maxnum``, started at 13:27 and 13:33, were stopped, and
``saimaa_ncc_eco_maxnum`` was run again alone beside ``saimaa_ncc_maxnum``. Later, on a checkout
of 889f53c (the same design sources and the same build), ``saimaa_ncc_spare`` and
``saimaa_ncc_eco_spare_maxnum`` ran side by side and then ``saimaa_ncc_spare_maxnum``, 49 minutes
each, all three after their partitions' passing runs. Their last lines::

    SIGNOFF PASS saimaa_ncc_spare: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS saimaa_ncc_eco_spare_maxnum: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS saimaa_ncc_spare_maxnum: 31 passed; not applicable: antenna, faults, record

Power and IR drop rest on the typical-only SRAM views and are estimates.

=================================  ============  ==========  =========  =======  ==========
Level                              Verdict       Setup SS    Hold FF    IR       Power
=================================  ============  ==========  =========  =======  ==========
``ncc_lane``                       PASS          +53.1 ps    +9.7 ps    0.72%    42.1 mW
``saimaa_ncc``                     PASS          +37.4 ps    +6.6 ps    1.53%    208.4 mW
``ncc_lane_eco``                   PASS          +22.1 ps    +13.7 ps   0.75%    43.3 mW
``saimaa_ncc_eco``                 PASS          +23.3 ps    +10.0 ps   1.57%    214.3 mW
``ncc_lane_maxnum``                PASS          +53.1 ps    +9.7 ps    0.72%    42.1 mW
``saimaa_ncc_maxnum``              PASS          +37.4 ps    +6.6 ps    1.53%    208.4 mW
``ncc_lane_eco_maxnum``            PASS          +22.1 ps    +13.7 ps   0.75%    43.3 mW
``saimaa_ncc_eco_maxnum``          PASS          +23.3 ps    +10.0 ps   1.57%    214.3 mW
``ncc_lane_spare``                 PASS          +53.1 ps    +9.6 ps    0.72%    42.3 mW
``saimaa_ncc_spare``               PASS          +37.4 ps    +6.6 ps    1.53%    209.4 mW
``ncc_lane_eco_spare``             PASS          +22.2 ps    +13.7 ps   0.75%    43.5 mW
``saimaa_ncc_eco_spare``           PASS          +22.7 ps    +10.0 ps   1.58%    215.3 mW
``ncc_lane_spare_maxnum``          PASS          +26.9 ps    +9.6 ps    0.72%    42.3 mW
``saimaa_ncc_spare_maxnum``        PASS          +37.4 ps    +6.6 ps    1.53%    209.4 mW
``ncc_lane_eco_spare_maxnum``      PASS          +12.2 ps    +13.7 ps   0.75%    43.5 mW
``saimaa_ncc_eco_spare_maxnum``    PASS          +22.7 ps    +10.0 ps   1.58%    215.4 mW
=================================  ============  ==========  =========  =======  ==========

DRC draws at the spare tops
---------------------------

Sign-off's DRC draws a sample of the die's windows that depends on the seed and the die alone (runs,
Whole sign-off, section DRC of release 1.2). At the new tops, the spare groups of
``saimaa_ncc_spare`` and ``saimaa_ncc_eco_spare`` lie in the same windows, and the whole runs'
sample left 32 of the 73 groups not checked by the deck, 11 of them with no window drawn. Further
draws (``signoff run signoff/LEVEL.toml --only drc --seed N -j 4``, as ``make drc-draws`` runs them)
ran three or four at a time on this build, 19 to 25 minutes each: seeds 2 to 24 at
``saimaa_ncc_eco_spare``, drawn blind, and at ``saimaa_ncc_spare`` 7 of them, 2, 3, 4, 7, 8, 11 and
22, which together drew every group window that the 23 drew at ``saimaa_ncc_eco_spare``. Every draw
passed, with 75,155 to 83,066 markers in the rules that stock blocks also break and none in another
rule. ``make drc-windows`` counted the windows drawn with the whole run's, at
``saimaa_ncc_eco_spare``::

    build/signoff/saimaa_ncc_eco_spare: 191 windows at 179 places, 179 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-2: 191 windows at 176 places, 52 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-3: 191 windows at 171 places, 31 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-4: 191 windows at 175 places, 30 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-5: 191 windows at 179 places, 25 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-6: 191 windows at 182 places, 21 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-7: 191 windows at 166 places, 17 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-8: 191 windows at 179 places, 12 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-9: 191 windows at 174 places, 14 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-10: 191 windows at 184 places, 20 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-11: 191 windows at 185 places, 17 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-12: 191 windows at 176 places, 15 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-13: 191 windows at 188 places, 15 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-14: 191 windows at 176 places, 14 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-15: 191 windows at 171 places, 5 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-16: 191 windows at 180 places, 12 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-17: 191 windows at 178 places, 3 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-18: 191 windows at 175 places, 6 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-19: 191 windows at 179 places, 4 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-20: 191 windows at 178 places, 5 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-21: 191 windows at 178 places, 11 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-22: 191 windows at 176 places, 3 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-23: 191 windows at 180 places, 7 not drawn before
    build/signoff/saimaa_ncc_eco_spare-drc-24: 191 windows at 176 places, 6 not drawn before
    windows drawn: at least 524 of 952 in 24 runs
    spare groups: 0 of 73 not checked by the deck (0 with no window drawn, 0 in part)

and at ``saimaa_ncc_spare``::

    build/signoff/saimaa_ncc_spare: 191 windows at 179 places, 179 not drawn before
    build/signoff/saimaa_ncc_spare-drc-2: 191 windows at 176 places, 52 not drawn before
    build/signoff/saimaa_ncc_spare-drc-3: 191 windows at 171 places, 31 not drawn before
    build/signoff/saimaa_ncc_spare-drc-4: 191 windows at 175 places, 30 not drawn before
    build/signoff/saimaa_ncc_spare-drc-7: 191 windows at 166 places, 21 not drawn before
    build/signoff/saimaa_ncc_spare-drc-8: 191 windows at 179 places, 15 not drawn before
    build/signoff/saimaa_ncc_spare-drc-11: 191 windows at 185 places, 25 not drawn before
    build/signoff/saimaa_ncc_spare-drc-22: 191 windows at 176 places, 17 not drawn before
    windows drawn: at least 370 of 952 in 8 runs
    spare groups: 0 of 73 not checked by the deck (0 with no window drawn, 0 in part)

Every window of each of the 73 groups has been drawn at both spare tops, and every draw passed.

The metal-only tops were not drawn again: their own layout is that of their spare tops, and their
partitions differ only by the drill's wires, every window of which was drawn at the partitions.
