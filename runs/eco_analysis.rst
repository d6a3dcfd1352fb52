ECO at 1.125 GHz: analysis and rounds
=====================================

The 1.125 GHz revision is an ECO round on the routed base of each level, timed at 0.888 ns with
26.7 ps of setup uncertainty, 355 ps on the data-array and LLC ports and the partition's budgets of
the specification (Port budgets at 0.888 ns). The analysis and the rounds ran twice: first on the
base built at 53d697f (the lower part of this record), and then on the base re-closed on the 54%
outline, built from a clean checkout of 27e0387, whose rounds were signed off (``signoff.rst``).
Times are in ps, setup at SS and hold at FF.

The re-closed base at 0.888 ns
------------------------------

``make eco-analysis eco-budgets`` on the base of 27e0387 found no failing endpoint at either level
or flat:

==============================  ==========  =========  ===========  ============  =======
Timing                          Setup WNS   Setup TNS  Failing      Under 15 ps   Hold
==============================  ==========  =========  ===========  ============  =======
``ncc_lane``                    +11.1       0          0            3             +10.1
``saimaa_ncc``, partition view  +16.9       0          0            0             +7.5
flat, both levels               +11.1       0          0            12            +7.5
==============================  ==========  =========  ===========  ============  =======

The tightest setup paths are in the partition's fold and FP adders
(``u_fold.l2_value[24]`` to ``u_fold.u_l3_add.sum_q[11]`` at +11.1), and the tightest hold ends
are the top's command pins (``cmd_flit[105]`` at +7.5, with a 0 ps minimum input delay). The hub's
misses of the first base are gone, with the hub's registers now clocked at most about 315 ps after
the pin instead of 410 ps (runs, Closure on the 54% outline). The margin against the 1.125 GHz
limits is therefore in the base itself, and the ECO has only to widen it. The partition's budgets
were derived again from this base's top (440 ps in, 580 ps out, specification, Port budgets at
0.888 ns).

ECO round on the re-closed base
-------------------------------

``make eco`` on the base of 27e0387, with the round repairing setup to 15 ps and hold to the base
flow's margins by sizes, Vt swaps and buffers alone:

===========================  ==============  ==============  ================  ================
Figure                       ``ncc_lane``    ``ncc_lane``    ``saimaa_ncc``    ``saimaa_ncc``
                             base            ECO             base              ECO
===========================  ==============  ==============  ================  ================
Setup WNS                    +11.0           +14.9           +16.8             +16.8
Hold SS / FF                 +32.6 / +10.1   +38.4 / +13.8   +31.0 / +7.3      +34.2 / +11.7
Cells                        27,377          27,499          44,915            44,949
Added / resized / moved                      122 / 34 / 0                      34 / 48 / 0
SLVT                         9.9%            9.8%            5.3%              5.2%
Nets routed again                            344                               164
Router markers                               0                                 0
===========================  ==============  ==============  ================  ================

No base cell moved at either level, against the 3% allowed, and SLVT stays near a fifth of its cap.
Both ECO netlists were proved equivalent to the RTL by the round's own equivalence step. The whole
sign-off runs of both ECO levels are in ``signoff.rst``.

First analysis, on the base of 53d697f
---------------------------------------

We timed the signed-off base of both levels with the 1.125 GHz constraints (0.888 ns, 26.7 ps of
setup uncertainty, 355 ps on the data-array and LLC ports, the partition's budgets of section Port
budgets at 0.888 ns of the specification), and then ran one ECO round on each level. The base is
the routed layout built at commit 53d697f, the last whole build of both levels. That commit was
not recorded by the base build and is taken from the build's file times and the sign-off record,
so the rounds ran with ``BASE_COMMIT=53d697f``. Times are in ps, setup at SS and hold at FF.

Runs:

- ``make eco-analysis`` and ``make eco-budgets`` on the base (endpoints under a 15 ps margin, the
  project's flat timing check, the partition's port budgets).
- ``make eco BASE_COMMIT=53d697f``: the ECO round, final step, views and equivalence of each level.
- ``make eco-flat``: flat timing of both ECO layouts.
- ``signoff run signoff/ncc_lane_eco.toml --only slack,frozen,electrical,clocks,sdc`` and the same
  for ``saimaa_ncc_eco``, each with its own ``--out``. The top's first run ended during the
  ``sdc`` audit without a verdict, and ``clocks`` and ``sdc`` ran again alone.

The base at 0.888 ns
~~~~~~~~~~~~~~~~~~~~

==============================  ==========  =========  ===========  ============  =======
Timing                          Setup WNS   Setup TNS  Failing      Under 15 ps   Hold
==============================  ==========  =========  ===========  ============  =======
``ncc_lane``                    +7.7        0          0            8             +5.8
``saimaa_ncc``, partition view  -8.7        -21.6      6            71            +8.0
flat, both levels               -8.7        -21.6      6            97            +8.0
==============================  ==========  =========  ===========  ============  =======

The project's flat check (``scripts/flat_timing.py`` with the functional SDC alone) gave the same::

    flat setup ss: WNS -8.7 ps TNS -21.6 ps FAIL
    flat hold ff: WNS 8.0 ps TNS 0.0 ps PASS

Endpoints under the margin, by class (flat run, setup):

=====================================  =======  ===========  =====
Class                                  Failing  Under 15 ps  Worst
=====================================  =======  ===========  =====
top: hub internal                      6        64           -8.7
top: queue and TLB macros              0        1            +11.2
top: data-array and LLC ports          0        0            (+11.3 in the top's own run)
top: partition interface               0        0
partition: fold adders                 0        20           +7.7
partition: FP adders                   0        8            +8.9
partition: integer reduction           0        4            +13.9
partition: port registers, macros      0        0
=====================================  =======  ===========  =====

The data-array ports show only in the top's own run, because the flat mean clock arrival takes in
the partitions' registers and lies 14 ps earlier (350 against 364 ps), which the port budgets
count from. The six failing endpoints are all inside the hub:

======  ====================================================  ==============================================
Slack   Start                                                 End
======  ====================================================  ==============================================
-8.7    ``u_hub.g_stream[2].u_stream.address[4]``             ``u_hub.u_issue.slots_used[7]``
-4.4    ``u_hub.u_top_reduce.held_data[2][2]``                ``u_hub.u_top_reduce.u_fp_high.sum_q[20]``
-3.2    ``u_hub.u_tlb.compare_base[1]``                       ``u_hub.g_stream[2].u_stream.next[23]``
-2.8    ``u_hub.u_tlb.compare_base[1]``                       ``u_hub.g_stream[2].u_stream.next[2]``
-2.3    ``u_hub.g_stream[2].u_stream.address[1]``             ``u_hub.g_stream[2].u_stream.address[39]``
-0.2    ``u_hub.u_top_reduce.u_fp_final.sum_q[17]``           ``u_hub.u_top_reduce.fp_result[26]``
======  ====================================================  ==============================================

The worst one launches late and captures early, and its first two cells are hold buffers::

    389.20  clock network delay (propagated)    launch
     40.91  hold33721/Y (BUFx2_ASAP7_75t_R)
     41.76  hold17371/Y (BUFx4_ASAP7_75t_R)
    335.72  clock network delay (propagated)    capture
    -8.73   slack (VIOLATED)

The 53 ps between the two clock branches and the 83 ps of hold buffers cost more than the 37 ps
that the period lost. The rest of the path is a chain of six full adders, where sizing and Vt
swaps gain a few ps a stage. The partition needs no setup repair at 0.888 ns with the new budgets,
and its worst paths are the fold and FP adders at +7.7 to +8.9 ps. Hold does not depend on the
period and meets at every level. The worst ends are the partition's staging port registers (+5.8
ps alone, with a 0 ps minimum input delay, and over 15 ps flat) and the top's command pins.

So sizing, Vt swaps and buffering can close the revision. Six hub paths miss by at most 8.7 ps, none
crosses a port or a partition pin, and the partition has slack in hand. Neither level is near the
limits of 3% moved cells and 25% SLVT.

ECO round
~~~~~~~~~

Each round repairs setup to a 15 ps margin by sizes, Vt swaps and buffers alone, repairs hold to
the base flow's 10 ps margin, legalizes only the new and resized cells with every other cell
locked, and routes the touched nets again. The figures before and after are read by the round
itself, on the base's SPEF and on its own extraction.

===========================  ===================  ===================  ===================  ===================
Figure                       ``ncc_lane`` base    ``ncc_lane`` ECO     ``saimaa_ncc`` base  ``saimaa_ncc`` ECO
===========================  ===================  ===================  ===================  ===================
Setup WNS (TNS)              +7.3 (0)             +14.9 (0)            -8.8 (-23.4)         +13.0 (0)
Hold SS / FF                 +27.2 / +6.6         +31.8 / +10.6        +30.1 / +8.1         +32.2 / +12.2
Cells                        30,133               30,504               53,116               53,645
Added / resized / removed                         371 / 517 / 0                             529 / 286 / 0
Moved base cells                                  2 (0.01%)                                 10 (0.02%)
SLVT                         8.3%                 7.9%                 2.9%                 2.8%
Router markers                                    0                                         0
===========================  ===================  ===================  ===================  ===================

Setup took little at either level: 50 cells in the partition (33 of them Vt swaps) and 146 at the
top (95 Vt swaps, no buffer). Most of the change is hold repair to its margin. The partition's FF
hold stood at +6.6 ps, under the 10 ps that the base flow keeps, so 371 hold buffers and 478
resized cells went in at the ends under that margin, the staging port registers first among them.
The top's new cells are 529 hold buffers. Legalization moved only resized cells that had grown.

Both ECO netlists were proved equivalent to the RTL (``EQUIVALENT (exit 0)``, scan held off,
partitions and macros compared at their pins at the top). Two runs of each round at four threads
gave byte-identical databases and equivalence netlists.

The partial sign-off runs read:

===========================  ==============  ==============
Check                        ``ncc_lane``    ``saimaa_ncc``
===========================  ==============  ==============
frozen                       PASS            PASS
electrical                   PASS            PASS
slack                        PASS            PASS
clocks                       PASS            PASS
sdc                          PASS            PASS
Setup, func SS               +20.1           +12.9
Hold, func FF                +10.5           +12.2
===========================  ==============  ==============

For the partition, sign-off counted 371 cells added, 517 resized, 2 moved, none removed and 1,533
nets rerouted, with 23 ps of clock skew and 15.2 ps of port skew. The top read 27 ps of clock skew,
17.8 ps of port skew and 25.2 ps of clock slew, as the base did. The project's flat check on
the two ECO layouts (``make eco-flat``) met both corners::

    flat setup ss: WNS 15.4 ps TNS 0.0 ps PASS
    flat hold ff: WNS 12.2 ps TNS 0.0 ps PASS

Not checked on that base
~~~~~~~~~~~~~~~~~~~~~~~~

- No whole sign-off ran on either ECO level. DRC, LVS, antennas, IR drop, power, the bench,
  equivalence by sign-off and the levels check were not run.
- The top's frozen check passed in the run that ended without a verdict, which wrote no figures,
  so the top's cell counts above are the round's own.
- The figures rest on the base built at 53d697f. The base that is being closed again must be run
  through ``make eco-analysis eco-budgets eco ECO_BASE=... BASE_COMMIT=...`` anew, and the
  partition's budgets changed in its SDC and sign-off configuration if ``eco-budgets`` proposes
  others.
