Whole sign-off
==============

First base revision
-------------------

Both levels were rebuilt from a clean checkout with ``make handoff`` (8 threads) and then judged by
whole sign-off runs, the partition first, each at ``-j 4`` and with ``--record``, which wrote
``runs/signoff.csv``. The layouts are lane-route-6 and top-route-3 rebuilt from the frozen RTL;
the partition run was at commit 53d697f and the top run at commit 854052e, which changes only the
top's sign-off configuration and constraints.

Partition
~~~~~~~~~

The partition passed every check::

    PASS  slack        36 of 36 items passed, 252 s
    PASS  clocks       10 of 10 items passed, 646 s
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 1042 s
    SIGNOFF PASS ncc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

An earlier whole run on lane-route-4 had failed on four checks outside the layout. ``structure``
found ``test_mode`` unread: the partition takes its reset synchronous from the top and has no test
mux, so the pin is now listed with that reason. ``gatesim`` hit the hub's partial assertion in the
first nanoseconds of a run from a random state, before the core reset had reached the hub, and
``coverage`` stopped on a scoreboard fault; the bench now holds the design's assertions until both
resets have acted, and the scoreboard matches B reads only after the A read of their line.
``record`` had no row yet.

Top
~~~

The first whole run of the top failed on ``crossings``: with ``scan_en`` and ``test_mode`` free
in the functional SDC, the raw resets reached registers through the reset synchronizers'
test-mode bypass::

    fail reset/core_rst_n: core_rst_n to u_front_end.u_reset_ctrl.core_clear: stage 1 of 2
    (u_front_end.u_reset_ctrl.core_clear) must feed one flip-flop of its own clock and nothing else

Sign-off's functional mode now adds ``constraints/saimaa_ncc.func_case.sdc``, which holds both
pins at 0, and the core reset pin's synchronizer entry comes ahead of the reset entry. The run
was stopped once every other check but DRC had passed, and the second whole run passed::

    PASS  crossings    7 of 7 items passed, 160 s
    PASS  slack        42 of 42 items passed, 434 s
    PASS  clocks       16 of 16 items passed, 1108 s
    PASS  ir           2 of 2 items passed, 1327 s
    PASS  drc          3 of 3 items passed, 2472 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS saimaa_ncc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ============  ============
Figure                      ncc_lane      saimaa_ncc
==========================  ============  ============
Setup slack, SS             +51.8 ps      +32.8 ps
Hold slack, FF              +6.6 ps       +8.5 ps
Clock latency               202 ps        368 ps
Clock skew                  23 ps         27 ps
Port skew                   15 ps         18 ps
Static IR drop              0.28%         1.74%
Power                       42.4 mW       210.5 mW
Synthesized cells           23,781        27,071
==========================  ============  ============

``make checks`` on the same build passed every own check: all 18 chains shift with their traced
length, no control output is unknown after reset, and flat timing gives +27.0 ps setup at SS and
+8.0 ps hold at FF.

Not checked: the DRC deck ran on a sample of windows (36 of 104 in the partition, 202 of 1,008 at
the top), as the command draws them, and markers in the classes that stock blocks also break are
not judged. The SRAMs have typical views only.

make signoff from a clean checkout
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran once as one command on a clean checkout of commit
46be4c7, then covering the base revision alone: synthesis, layout and hand-off of both levels, the
two whole sign-off runs and ``make checks``. It took 1 h 30 min (1:29:49 wall, 5 h 12 min of CPU,
at most 6.2 GB in the make process itself) and ended with exit 2::

    SIGNOFF PASS ncc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  ir           0 of 2 items passed, 1458 s
            fail drop/VDD: 2.0864 % (at most 2), 14.6 mV at u_lane0 (69.024, 120.126)
    SIGNOFF FAIL saimaa_ncc (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every own check passed: all 18 chains shifted at their traced lengths, no control output was
unknown after reset, the partition filled 53.3% of its core, the channels were at most 11.89 um,
SLVT was 9.9% and 4.9%, and flat timing read +45.0 ps of setup at SS and +5.6 ps of hold at FF.
Against the README of that commit, the partition's figures matched its whole run of the same
commit, and the top's drop was new: the README gave the first base's 1.74%. The drop was mended in
the top's grid (Runs, Closure on the 54% outline, section Supply grid), and the top was built and
judged again below. ``make signoff`` now covers both revisions, and has not run whole since.

Both revisions at 27e0387
-------------------------

The final layouts were built from a clean checkout of commit 27e0387 by ``make views-commit``,
which runs ``make handoff`` for both revisions: the base flow of both levels, then the ECO round of
each level on that base, and the hand-off views (7 min 40 s at four threads, with the partition's
synthesis and layout stages byte for byte those of 46be4c7). The four whole sign-off runs then ran
in turn on that build, each at ``-j 4`` with ``--record``, which wrote ``runs/signoff.csv``. The
later commits change only documents, records and the committed views that this build wrote.

Each run passed every check it had to judge::

    SIGNOFF PASS ncc_lane: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS saimaa_ncc: 29 passed; not applicable: lock, frozen, antenna, faults, record
    SIGNOFF PASS ncc_lane_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS saimaa_ncc_eco: 30 passed; not applicable: lock, antenna, faults, record

The runs took 24, 57, 21 and 45 minutes. The ECO levels are timed at 0.888 ns with their own
constraints, and their ``frozen`` check compared each layout with the base's routed database:
ports, pins, pin order, outline, clock tree and logic were kept, and no base cell moved.

============================  ==========================  ==========================  ==========================  ==========================
Figure                        ``ncc_lane``                ``saimaa_ncc``              ``ncc_lane_eco``            ``saimaa_ncc_eco``
============================  ==========================  ==========================  ==========================  ==========================
Verdict                       PASS                        PASS                        PASS                        PASS
Setup slack, SS               +53.1 ps                    +56.4 ps                    +22.1 ps                    +20.7 ps
Hold slack, SS                +31.7 ps                    +30.2 ps                    +38.2 ps                    +33.6 ps
Hold slack, FF                +9.7 ps                     +7.1 ps                     +13.7 ps                    +11.1 ps
Clock latency, mean SS        140 ps                      271 ps                      140 ps                      271 ps
Clock skew                    18 ps                       33 ps                       18 ps                       33 ps
Port skew                     10.7 ps                     11.8 ps                     11.0 ps                     11.8 ps
Clock slew, TT                28.2 ps                     24.8 ps                     28.3 ps                     24.8 ps
Static IR drop                0.72%                       1.53%                       0.75%                       1.57%
Power                         42.1 mW                     208.4 mW                    43.3 mW                     214.2 mW
Die area                      9,617.4 um2                 93,290.4 um2                9,617.4 um2                 93,290.4 um2
Placed cells                  27,377                      44,915                      27,499                      44,949
Cells added, resized, moved                                                           122, 34, 0                  34, 48, 0
============================  ==========================  ==========================  ==========================  ==========================


The die-area goals passed at every level (``goals``), and the committed views equalled the ones just
built (``rebuilt``). The top's drop, 1.53%, is the figure that failed at 46be4c7. On the same build
``make checks`` and ``make checks-eco`` passed every own check: all 18 chains shift at their traced
lengths in both revisions, no control output is unknown after reset, the partition fills 53.3%
(53.4% after the ECO), the channels are at most 11.89 um, SLVT is at most 9.9%, and flat timing
gives setup +46.8 ps at SS and hold +31.0 ps at SS and +7.5 ps at FF in the base, and +15.0 ps,
+34.2 ps and +11.4 ps at 0.888 ns in the ECO revision. The flat hold at SS was read by the flat
check of commit 27c2c06, which added hold at SS after 27e0387.

Not checked: the lock check was not applicable in these runs, because the clean checkout stood
outside the project's folder; ``signoff run --only lock`` passed on all four configurations in the
project's folder. The DRC deck ran on a sample of windows, as the command draws them. No run used
``--release``, and ``make signoff`` did not run whole as one command on this commit. The SRAMs have
typical views only.

Release 1.0
-----------

``make release`` ran once as one command on a clean checkout of commit b1d7a8a, with ``build/``
empty: synthesis and layout of both levels, the ECO round of both levels on that base, the
hand-off views, ``signoff run --release`` of ``ncc_lane``, ``saimaa_ncc``, ``ncc_lane_eco`` and
``saimaa_ncc_eco`` in turn (each at ``-j 4``), then ``make checks`` and ``make checks-eco``. It took
2 h 4 min (2:03:57 wall, at most 6.8 GB in one process) and ended with exit 0::

    SIGNOFF PASS ncc_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS saimaa_ncc: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS ncc_lane_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS saimaa_ncc_eco: 32 passed; not applicable: antenna, faults

The release bars allow no open item, and none was listed. The ``lock`` check passed at every
level, since the checkout stood in the project's folder, and the ``record`` check passed at every
level: each figure of ``runs/signoff.csv`` was measured again within its bound. The runs took about
17, 38, 17 and 37 minutes.

The build was the same as that of 27e0387: ``final.def``, ``final.v`` and ``final.gds`` of all four
levels are byte for byte those of the 27e0387 build, and the ``rebuilt`` check found the committed
views equal to the new ones. Every figure in the table of the section Both revisions at 27e0387
came out the same, to the digit given there, and so did coverage (lines and branches: 100% and
100%, 100% and 99.8%, 99.6% and 99.4%, 99.8% and 99.6%) and the mutant check (93% and 95% in the
partition, 100% and 95% at the top, in both revisions). The README's figures at b1d7a8a, which
came from the 27e0387 runs, all matched the release runs. Every own check passed with the
figures of that section: all 18 chains shift at their traced lengths in both revisions,
utilization 53.3% and 53.4%, channels at most 11.89 um, SLVT 9.9% and 5.3% (9.8% and 5.2% after
the ECO), flat setup at SS +46.8 ps and +15.0 ps, flat hold at SS +31.0 ps and +34.2 ps, and at FF
+7.5 ps and +11.4 ps.

Not checked: the DRC deck ran on a sample of windows in each run (36 of 104 in the partition, 191
of 952 at the top), as the command draws them. The SRAMs have typical views only. The bench of the
release is that of b1d7a8a. Two known-answer checks were added to its directed run afterwards
(7539753); with them the partition's mutant check catches 30 of 30 over all modules (testbench
notes, Mutants).

Further DRC draws
~~~~~~~~~~~~~~~~~

Sign-off's DRC draws a sample of windows in each run, and ``--seed`` draws another. On the release
build, 28 further runs of ``signoff run --only drc --seed N`` (as ``make drc-draws`` runs them) were
made after the release run, and ``make drc-windows`` counted the windows that they covered together
with the release run. Every run passed, with no marker outside the rules that stock blocks also
break:

==================  ============  ========================  =========================
Level               Seeds         Runs, with the release's  Windows drawn, at least
==================  ============  ========================  =========================
``ncc_lane``        2 to 20       20                        86 of 104
``saimaa_ncc``      2 to 4        4                         293 of 952
``ncc_lane_eco``    2 to 6        6                         77 of 104
``saimaa_ncc_eco``  2             2                         236 of 952
==================  ============  ========================  =========================

The draws are not uniform. In the partition the last ten seeds added four windows between them, and
at the top the third and fourth draws added 29 and 28. Windows over the black-box macros and in the
notch hold almost no layout and are placed by the shapes of their margins, so the counts are lower
bounds. Most of the top is still unchecked by the deck.

Release 1.1
-----------

The four levels of release 1.1 are judged with the same command line, ``signoff run
signoff/LEVEL.toml -j 4 --record``, on the build of this checkout after ``make maxnum``, the hand-off
and ``make views-commit``. Each partition ran before its top, since the top's ``levels`` check asks
for a whole run of the partition on the same GDS and RTL.

Partitions
~~~~~~~~~~

Both partitions were judged side by side on the sources of commit dc8385b, and both passed every
check::

    SIGNOFF PASS ncc_lane_maxnum: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS ncc_lane_eco_maxnum: 30 passed; not applicable: antenna, levels, faults, record

The runs took about 25 minutes each. Two earlier attempts were stopped: the first ran with the
patched bench's NaN check bound into the design, which the ``design`` check refuses
(``bench/inside``), and the second with the bench that the simulator of ``bench`` expanded to 134 MB
of C++, whose builds took 10 to 17 minutes each.

==========================  ======================  ======================  =======================  ======================
Figure                      ``ncc_lane_maxnum``     ``ncc_lane`` (1.0)      ``ncc_lane_eco_maxnum``  ``ncc_lane_eco`` (1.0)
==========================  ======================  ======================  =======================  ======================
Period                      0.925 ns                0.925 ns                0.888 ns                 0.888 ns
Setup slack, SS             +53.1 ps                +53.1 ps                +22.1 ps                 +22.1 ps
Hold slack, FF              +9.7 ps                 +9.7 ps                 +13.7 ps                 +13.7 ps
Static IR drop              0.72%                   0.72%                   0.75%                    0.75%
Power on the workload       42.09 mW                42.09 mW                43.33 mW                 43.33 mW
Lines, branches covered     100%, 100%              100%, 100%              100%, 100%               99.6%, 99.4%
Mutants, all and control    100%, 95%               93%, 95%                100%, 95%                93%, 95%
Cells added, resized        43, 4                                           43, 8
Wire length                 164,980 um                                      165,065 um
==========================  ======================  ======================  =======================  ======================

The 1.0 columns are the release run of b1d7a8a with the bench of that commit. Sign-off's worst
setup paths are the revisions' own, so its setup slack is that of 1.0, whereas the flow's analysis
of the ECO round put the base partition's worst path on the new max pick at +42.4 ps (runs, Release
1.1 ECO); the two analyses differ in their derates and uncertainty. ``frozen`` found the 79 listed
changes and no other; gate simulation passed 16 of 16 on the synthesized and the ECO netlists with
the patched bench. Not checked: the DRC deck ran on 36 of the 104 windows in each run, as the
command draws them.

Tops
~~~~

Each top was judged after its partition. Every check but one passed in both. ``frozen`` stopped
with an error, not a finding::

    ERROR frozen       0 of 1 items passed, 8 s
            error run: frozen.start is the final layout itself

A 1.1 top keeps its revision's routed layout, so its final DEF is its start byte for byte
(``make check-maxnum-tops``, removed since), and the command refuses to compare a layout with
itself. Each top now has a row in ``signoff/pending`` whose reason starts with ``tool:``, and the byte comparison
stands in. ``saimaa_ncc_maxnum`` was run again with the row in place::

    SIGNOFF OPEN saimaa_ncc_maxnum (not signed off): 30 passed; open: frozen; not applicable: antenna, faults, record

``saimaa_ncc_eco_maxnum`` ran first before the row existed and ended ``SIGNOFF FAIL`` on ``frozen``
alone (30 passed); its second run, with the row, gave the same figures::

    SIGNOFF OPEN saimaa_ncc_eco_maxnum (not signed off): 30 passed; open: frozen; not applicable: antenna, faults, record

========================  ======================  ======================  =========================  ========================
Figure                    ``saimaa_ncc_maxnum``   ``saimaa_ncc`` (1.0)    ``saimaa_ncc_eco_maxnum``  ``saimaa_ncc_eco`` (1.0)
========================  ======================  ======================  =========================  ========================
Setup slack, SS           +56.4 ps                +56.4 ps                +20.7 ps                   +20.7 ps
Hold slack, FF            +7.1 ps                 +7.1 ps                 +11.1 ps                   +11.1 ps
Static IR drop            1.53%                   1.53%                   1.57%                      1.57%
Power on the workload     208.38 mW               208.36 mW               214.27 mW                  214.25 mW
Lines, branches covered   100%, 99.8%             100%, 99.8%             100%, 99.8%                99.8%, 99.6%
Mutants, all and control  100%, 95%               100%, 95%               100%, 95%                  100%, 95%
========================  ======================  ======================  =========================  ========================

The tops took about 40 minutes each; the ECO top's first run went side by side with the base top's
last checks, and neither used more than 18 GB. Not checked: the DRC deck ran on 191 of the 952
windows of each top.

Sized round
~~~~~~~~~~~

After the first release run below, the ECO round of both partitions was made again with the
changed paths sized 6 ps over the base's worst slack (runs, Release 1.1 ECO), so that the base
partition keeps its base's flow and flat setup. Only threshold swaps changed (8 and 10 cells
resized, none moved), and the ``frozen`` except lists name them. All four levels were judged
again with ``--record`` on the sources of caf5070, each revision's partition before its top, the
two revisions side by side::

    SIGNOFF PASS ncc_lane_maxnum: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS ncc_lane_eco_maxnum: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN saimaa_ncc_maxnum (not signed off): 30 passed; open: frozen; not applicable: antenna, faults, record
    SIGNOFF OPEN saimaa_ncc_eco_maxnum (not signed off): 30 passed; open: frozen; not applicable: antenna, faults, record

Setup, hold, IR drop, coverage and mutant figures equal those of the first round in every level.
Power rose by 0.1 uW to 1 uW a level and wire length by 3 um in each partition (``signoff.csv``).
``frozen`` allowed 82 and 84 listed changes in the partitions and found no other.

Release run of 1.1
~~~~~~~~~~~~~~~~~~

``make -j3 release`` ran on a clean checkout of 3a9cb21 with an empty HOME and a new build folder.
It built every level of both releases from the committed files, compared the 1.0 layouts with
``runs/release-1.0-layouts.sha256``, judged the four 1.1 levels with ``signoff run -j 4
--release``, the two revisions side by side and each partition before its top, and ran the own
checks of both 1.1 revisions. It took 68 minutes (06:22 to 07:30 UTC), of which the layouts took
5 and sign-off about 62.

The 1.0 layouts were equal to those of release 1.0 (eight files ``OK``), and both partitions
passed the release bars::

    SIGNOFF PASS ncc_lane_eco_maxnum: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ncc_lane_maxnum: 31 passed; not applicable: antenna, levels, faults

The release bars let no pending row stand, so each top failed on ``frozen`` alone, with the same
error as in every earlier run, while its other 31 checks passed::

    ERROR frozen       0 of 1 items passed, 8 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF FAIL saimaa_ncc_eco_maxnum (not signed off): 31 passed; failed: frozen; not applicable: antenna, faults
    SIGNOFF FAIL saimaa_ncc_maxnum (not signed off): 31 passed; failed: frozen; not applicable: antenna, faults

Every figure equalled the recorded runs of the sized round (the ``record`` check passed in all
four), and every own check passed::

    flat setup ss: WNS 46.8 ps TNS 0.0 ps PASS          (base; 15.0 ps at 0.888 ns)
    flat hold ff: WNS 7.5 ps TNS 0.0 ps PASS            (base; 11.4 ps at 0.888 ns)
    saimaa_ncc_maxnum: final DEF equals its start PASS
    saimaa_ncc_eco_maxnum: final DEF equals its start PASS

``frozen`` was tried again at the start of this work with sign-off 1.6d, on its own and with the
released top's routed database as the start. The DEF start gave the same error, and the database
start could not be read (``incompatible database schema revision 0.139 > 0.129``), because the
router writes a newer database than sign-off's OpenROAD reads. The ``tool:`` rows stand.

A first release run, at 259e394, came before the sized round and the scoreboard fix, and ended the
same way in 69 minutes: both partitions ``SIGNOFF PASS``, both tops ``SIGNOFF FAIL`` on ``frozen``
alone, the 1.0 layouts equal, every own check passing, but with flat setup at +42.5 ps in the base
revision. Its first attempt had stopped at once, because the ECO round of each level did not wait
for its base under ``make -j``; the dependencies were added in 259e394.

Not checked in the release runs: the DRC deck ran on 36 of the 104 windows of each partition and
191 of the 952 of each top, as the command draws them.

Frozen start of the tops
~~~~~~~~~~~~~~~~~~~~~~~~

``frozen`` was tried again at the start of the next session, with sign-off 1.6d. The DEF start
still stopped with "frozen.start is the final layout itself". The released top's layout was then
written by OpenROAD from its routed DEF as a database that sign-off reads (``scripts/def_to_odb.tcl``;
make writes it as ``start.odb`` of each 1.1 top), and the check ran on that start and passed. Each
top's ``[frozen]`` now starts there and keeps placement and the wires and vias of every layer as
well as ports, pins, pin order, outline, clock tree and logic. ``signoff run --only lock,frozen``
at eec3c65 passed on both tops::

    PASS  frozen       28 of 28 items passed, 61 s

with 0 cells added, removed, resized or moved and 0 nets rerouted in each. The ``tool:`` rows were
taken out of ``signoff/pending``, and the byte comparison of the two DEFs that stood in for the
check was removed. Both tops were then judged whole with ``signoff run signoff/LEVEL.toml -j 4
--record`` on the build of eec3c65, side by side (08:00 to 08:40 UTC), after the partitions'
whole runs of the sized round on the same GDS and RTL::

    SIGNOFF PASS saimaa_ncc_maxnum: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS saimaa_ncc_eco_maxnum: 31 passed; not applicable: antenna, faults, record

Every figure written to ``signoff.csv`` equals the sized round's (setup +56.4 and +20.7 ps, hold
+7.1 and +11.1 ps, 208.38 and 214.27 mW), so the file did not change. Not checked: the DRC deck
ran on a sample of each top's windows, as the command draws them.

Release run of 1.1 at 65ec47c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j3 release`` ran again on a clean checkout of 65ec47c, with an empty HOME and a new build
folder, after the tops' frozen start was changed. It took 68 minutes (08:40 to 09:48 UTC) and
exited 0. The 1.0 layouts were equal to those of release 1.0 (eight files ``OK``), and all four
1.1 levels passed the release bars, each ``record`` check matching ``signoff.csv``::

    PASS  frozen       28 of 28 items passed, 91 s                 (saimaa_ncc_maxnum)
    PASS  frozen       28 of 28 items passed, 82 s                 (saimaa_ncc_eco_maxnum)
    SIGNOFF PASS ncc_lane_maxnum: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ncc_lane_eco_maxnum: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS saimaa_ncc_maxnum: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS saimaa_ncc_eco_maxnum: 32 passed; not applicable: antenna, faults

Every own check of both 1.1 revisions passed, with the same figures as the run at 3a9cb21::

    flat setup ss: WNS 46.8 ps TNS 0.0 ps PASS          (base; 15.0 ps at 0.888 ns)
    flat hold ss: WNS 31.0 ps TNS 0.0 ps PASS           (base; 34.2 ps at 0.888 ns)
    flat hold ff: WNS 7.5 ps TNS 0.0 ps PASS            (base; 11.4 ps at 0.888 ns)
    slvt ncc_lane: 9.8% = 2699 of 27420 cells, limit 25% PASS
    utilization ncc_lane: 53.3% ... target 54% within 1 point PASS

with every chain shifted (909 cycles in the partition, 1,349 to 1,355 at the top), no X on a
control output after reset, and every channel within 12 um. Not checked: the DRC deck ran on 36 of
the 104 windows of each partition and 191 of the 952 of each top, as the command draws them; the
partitions' ECO windows were drawn in the runs below.

DRC of the ECO cells
~~~~~~~~~~~~~~~~~~~~

The ECO cells of each 1.1 partition and the fill placed again around them lie in three of the 104
windows (93 instances in the base revision, 102 in the 1.125 GHz one, counted against the start
DEF, fill included). The release run's sample drew only one of the three, so ``make drc-windows``
now fails at a 1.1 partition unless every such window was drawn. It failed on the release run
alone::

    window (2, 3): 46 changed instances, not drawn
    window (5, 6): 38 changed instances, not drawn
    changed instances: 93 in 3 windows, 1 drawn FAIL

``make drc-draws DRC_SEEDS="2 3 4 5 6 7 8 9"`` then ran on the release build for both
partitions, side by side, about 5 minutes a draw. Every draw passed, with no marker outside the
rules that stock blocks also break. The second window was first drawn by seed 3 and the third by
seed 5, in both partitions::

    windows drawn: at least 80 of 104 in 9 runs
    changed instances: 93 in 3 windows, 3 drawn PASS        (ncc_lane_maxnum)
    changed instances: 102 in 3 windows, 3 drawn PASS       (ncc_lane_eco_maxnum)

Those draws were made on the layouts of the first round. The sized round changed the threshold
of a few cells in the same windows, so seeds 2 to 5 were drawn again on its layouts, one run at a
time, and passed, with every window that holds a changed instance among those drawn::

    changed instances: 100 in 3 windows, 3 drawn PASS       (ncc_lane_maxnum)
    changed instances: 105 in 3 windows, 3 drawn PASS       (ncc_lane_eco_maxnum)
    windows drawn: at least 74 of 104 in 5 runs             (each)

The tops' layouts are those of release 1.0, whose draws are above. A window is placed by the
median of its shapes, so the counts are lower bounds, as for release 1.0.

Draws at the 1.1 top
~~~~~~~~~~~~~~~~~~~~

After the release run at 65ec47c, ``signoff run signoff/saimaa_ncc_maxnum.toml --only drc --seed N
-j 4`` ran for seeds 2 to 21 (as ``make drc-draws`` runs them), three at a time, about 21 minutes
each, on the build of this checkout, whose final DEF and GDS of ``saimaa_ncc_maxnum`` equal those of
the release build byte for byte. Every draw passed, with 75,595 to 79,280 markers in the 16 rules
that stock blocks also break and none in another rule. ``make drc-windows
DRC_LEVEL=saimaa_ncc_maxnum`` counted the windows drawn with the whole run's::

    build/signoff/saimaa_ncc_maxnum-drc-2: 191 windows at 175 places, 56 not drawn before
    build/signoff/saimaa_ncc_maxnum-drc-3: 191 windows at 171 places, 29 not drawn before
    ...
    build/signoff/saimaa_ncc_maxnum-drc-20: 191 windows at 179 places, 5 not drawn before
    build/signoff/saimaa_ncc_maxnum-drc-21: 191 windows at 180 places, 11 not drawn before
    windows drawn: at least 509 of 952 in 21 runs

The last ten draws added 3 to 20 windows each. About a third of the 952 windows lie in the notch,
outside the L, and hold no layout; others lie over the black-box SRAMs. The count is a lower
bound, and the windows with layout that no draw reached were not listed, so part of the top is
still unchecked by the deck. The
1.125 GHz top (``saimaa_ncc_eco_maxnum``) was not drawn again. Its layout differs from this top's
only by the ECO cells of release 1.0's 1.125 GHz round and by its partitions.

Release 1.2
-----------

The eight levels of release 1.2 were judged by whole runs with ``--record``, each partition before
its top and at most two at a time: the spare partitions on the sources of cefe4f9 and their tops
after them; the base revision's metal-only levels on the sources of aabed16, whose drill (round 16
of the drill record) replaced the one of fa3c9c2; the 1.125 GHz metal-only partition on the
sources of 11a1b47 and its top on those of 4934fbc, whose drill (round 33, with the mends of
dd9aa91) replaced round 16 there. The base metal-only partition rebuilt at fd3b799 (its inputs
unchanged since) is the same layout as at aabed16 (netlist, GDS and views equal), so its runs stand. The verdicts are the last lines of the runs' logs, and the figures
come from their ``report.json``:

===============================  ============  ===============  ===============  ======  =========
Level                            Verdict       Setup SS         Hold FF          IR      Power
===============================  ============  ===============  ===============  ======  =========
``ncc_lane_spare``               SIGNOFF PASS  +53.1 (+53.1)    +9.6 (+9.7)      0.72%   42.27 mW
``saimaa_ncc_spare``             SIGNOFF PASS  +55.8 (+56.4)    +7.1 (+7.1)      1.53%   209.37 mW
``ncc_lane_eco_spare``           SIGNOFF PASS  +22.2 (+22.1)    +13.7 (+13.7)    0.75%   43.52 mW
``saimaa_ncc_eco_spare``         SIGNOFF PASS  +19.9 (+20.7)    +11.1 (+11.1)    1.58%   215.29 mW
``ncc_lane_spare_maxnum``        SIGNOFF PASS  +26.9 (+53.1)    +9.6 (+9.6)      0.72%   42.29 mW
``ncc_lane_eco_spare_maxnum``    SIGNOFF PASS  +12.2 (+22.2)    +13.7 (+13.7)    0.75%   43.54 mW
``saimaa_ncc_spare_maxnum``      SIGNOFF PASS  +55.8 (+55.8)    +7.1 (+7.1)      1.53%   209.43 mW
``saimaa_ncc_eco_spare_maxnum``  SIGNOFF PASS  +19.9 (+19.9)    +11.1 (+11.1)    1.58%   215.36 mW
===============================  ============  ===============  ===============  ======  =========

Timing is in ps, with the revision's figure (for a spare level) or the spare level's (for a
metal-only level) in brackets. The spare levels keep every figure within 1 ps of their revisions.
Their ``frozen`` check passed every item, the clock tree among them, with ``spare_*`` excepted::

    PASS  frozen       8 of 8 items passed, 55 s

At both metal-only partitions ``frozen`` passed with ``base_layers`` and ``layers`` (V3, M4, V4 and
M5), with no cell excepted, because no cell changed, and the slew limits are met. The base one
passed every check::

    PASS  frozen       11 of 11 items passed, 52 s
    PASS  electrical   13 of 13 items passed, 120 s
    PASS  slack        36 of 36 items passed, 120 s
    SIGNOFF PASS ncc_lane_spare_maxnum: 30 passed; not applicable: antenna, levels, faults, record

The 1.125 GHz one, on the drill of round 33, passed every check too; its worst setup path is lane
0's narrow special value bit 1, a path of the spare level that the change does not cross::

    PASS  frozen       11 of 11 items passed, 89 s
    PASS  slack        36 of 36 items passed, 268 s
    SIGNOFF PASS ncc_lane_eco_spare_maxnum: 30 passed; not applicable: antenna, levels, faults, record

Its run of aabed16 (round 16) had stood open on setup alone, -21.6 ps at 19 endpoints of lane 1's
wide special value, with the top open on the same miss as a minimum period (-40.2 ps from the
flow's view) and on ``levels``. The runs of round 27 (sources of cff41f7 and f0f53f5) passed at
the partition (setup +12.2 ps) and failed at the top on that item alone::

    FAIL  slack        41 of 42 items passed, 233 s
            fail min_period/func/SS: -0.004467 ns (at least 0), u_lane0/core_clk; 4 of 4 endpoints miss
    SIGNOFF FAIL saimaa_ncc_eco_spare_maxnum (not signed off): 30 passed; failed: slack

The partition's timing views are written from the flow's own timing on the flow's extraction,
where round 27 stood at -4.3 ps, and carry it as a minimum period of 892.47 ps; sign-off's own
extraction gives the partition about 16 ps more on these paths. Round 33 meets 0.888 ns in the
flow's timing too (+1.0 ps), and its views give 887.13 ps.

The metal-only tops keep their spare tops' layout (``frozen`` passed with every layer kept) and
time their own paths as before. They read the partition's timing view, whose minimum period at
each copy's clock pin is 887.13 ps at 0.888 ns (round 33)::

    SIGNOFF PASS saimaa_ncc_spare_maxnum: 31 passed; not applicable: antenna, faults, record

    PASS  frozen       28 of 28 items passed, 133 s
    PASS  slack        42 of 42 items passed, 239 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS saimaa_ncc_eco_spare_maxnum: 31 passed; not applicable: antenna, faults, record

The two metal-only partitions' whole runs started before the hand-off views of aabed16 were
written and committed, so their ``rebuilt`` item compared the views of fa3c9c2; ``signoff run ...
--only rebuilt`` on each afterwards passed on the committed views (7 of 7 items), and the tops'
runs started after them. The base metal-only top passed every check, ``levels`` reading the
partition's pass, and so did the top at 0.888 ns on the drill of round 33. Its run of aabed16
(round 16) had stood open on the partition's miss as a minimum period (-40.2 ps) and on
``levels``.

The drill of fa3c9c2, which these runs replace, had left both metal-only partitions open (-10.5 ps
at 0.925 ns with 12 spare inputs over the slew limit, and -46.1 ps at 0.888 ns). A first pair of
runs on it listed the used spares and the moved cells under ``except`` and failed ``frozen`` on the
item ``listed``, since sign-off refuses names that match no change. Those runs were stopped and run
again without the list.

DRC of release 1.2
~~~~~~~~~~~~~~~~~~

Sign-off's DRC draws a sample of the die's windows (13 x 8 in a partition, 28 x 34 at the top),
and the sample depends on the seed and the die alone, not on the layout: seeds 2 to 5 drew the same
windows on ``ncc_lane_maxnum`` and on ``ncc_lane_eco_spare``. ``make drc-windows`` counts the
windows that a level's whole run and its further draws (``signoff run ... --only drc --seed N``)
covered. At a spare partition it fails until every window with a spare cell has been drawn, and at
a metal-only partition until every window with a wire that differs from the spare level's has been
drawn. The draws of the spare levels ran on the layouts of fa3c9c2, those of the base metal-only
level on the layout of aabed16, whose drill replaced that of fa3c9c2, and those of the 1.125 GHz
metal-only level on the layout of dd9aa91 (round 33 of the drill), with its whole run of 11a1b47
(each run's report names the same GDS, which the count checks). Every draw passed with no violation, its markers all in the rules
that stock blocks also break. ``make drc-windows`` passes at all four partitions::

    spare cells: 700 in 79 windows, 79 drawn PASS               (ncc_lane_spare, ncc_lane_eco_spare)
    changed wires: 4337 shapes of 112 nets in 21 windows, 21 drawn PASS   (ncc_lane_spare_maxnum)
    changed wires: 4659 shapes of 121 nets in 18 windows, 18 drawn PASS   (ncc_lane_eco_spare_maxnum)

=============================  =====================================  =====================================  ========
Level                          Windows to draw                        Further seeds                          Result
=============================  =====================================  =====================================  ========
``ncc_lane_eco_spare``         79 with a spare, 30 in the whole run   2 to 9, 101 to 112                     79 drawn
``ncc_lane_spare``             79 with a spare, 30 in the whole run   3, 5, 6, 101, 104, 105, 107, 110, 111  79 drawn
``ncc_lane_spare_maxnum``      21 with a changed wire, 10 in the run  2, 8, 106                              21 drawn
``ncc_lane_eco_spare_maxnum``  18 with a changed wire, 8 in the run   3, 7, 103                              18 drawn
=============================  =====================================  =====================================  ========

The seeds of ``ncc_lane_eco_spare`` were drawn blind. Those of the other partitions were picked from
the windows that each seed had drawn there, so that the fewest draws finish the count. The drill
of aabed16 touches the same windows as that of fa3c9c2, and the 1.125 GHz drill of round 33 the
same as round 16 there, so the same seeds were drawn again on their layouts. The changed
wires of both metal-only partitions lie on M2, M3, V1 and V2 alone, and their components, pins and
special nets equal the spare level's.

At the tops the budget was the whole run's own sample, planned in advance, since a top's draw takes
about 21 minutes and both tops carry the revision's layout outside their groups. ``make drc-windows``
lists the groups that the sample left undrawn, the same at all four tops, whose spare layouts are
equal in place::

    spare groups: 30 of 73 not checked by the deck (7 with no window drawn, 23 in part)

Groups g26, g43, g46, g47, g68, g69 and g70 have no window drawn, and g00, g01, g05, g07, g08, g09,
g19, g21, g23, g24, g27, g36, g40, g44, g45, g48, g49, g52, g56, g57, g63, g66 and g72 only part of
theirs (a group's windows include its flop's clock buffer). Those 30 groups are not checked by the
deck.
