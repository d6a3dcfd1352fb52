Special values in the released bench
====================================

The bench of release 1.0 drew its FP operands with exponents 0 or 112 to 142, and its directed
lines were finite, so none of the rules of the interface specification (section Floating point)
for NaNs, infinities, overflow, underflow or inf + -inf was checked on purpose. We added known
answers for every rule to the directed run, special values to the FP data of the random runs, and
a count of the operations that exercise each rule, which fails a run where a rule that it is
meant to hit got no hit (testbench notes, Floating-point special values). The RTL and the model
are those of release 1.0.

Known answers and rule counts
-----------------------------

The directed run checks 84 cases in each format, in MAP at every element position and in REDUCE
at every place of the fold: 1,092 REDUCE responses and 166 MAP lines. Every case gives its
answer on the 1.0 RTL, in the simulator and in Verilator, so no rule of the Floating point section
is missed by release 1.0. The model agrees with every answer as well, since the scoreboard checks
each write and response against it too.

The checks were seen to fail on a bad input: with a copy of ``ncc_fp_add`` whose sums below 2^-126
give +0 whatever their sign, the directed run fails 244 times, in MAP and in REDUCE of both formats,
for example::

    FAIL FP special values in BF16 MAP: MAP BF16 underflow ADD(80c0, 0080) at element 14 gave 00000000, known answer 00008000

None of the earlier checks of the directed run caught that fault. The count check was seen to fail
as well: before the last random phase was added, the profiles of the earlier phases alone left
cells empty, and the runs stopped on::

    FAIL FP rule max_plus_inf never hit in map_bf16
    FAIL FP rule inf_minus_inf never hit in reduce_fp32

The last phase now runs each data profile in MAP and REDUCE, ADD and MAX, BF16 and FP32 twice.
Hits in the simulator, each cell giving MAP BF16 / MAP FP32 / REDUCE BF16 / REDUCE FP32:

==============================  ===========================  ==============================  ===============================
Rule                            directed                     random, seed 1                  random, seed 2
==============================  ===========================  ==============================  ===============================
``zero_exponent_input``         1,186 / 554 / 577 / 456      1,964 / 1,418 / 2,166 / 981     3,028 / 1,419 / 2,471 / 908
``add_quiet_nan``               199 / 96 / 538 / 381         603 / 293 / 6,153 / 2,419       194 / 94 / 1,773 / 1,382
``add_signalling_nan``          162 / 80 / 35 / 30           152 / 195 / 152 / 24            143 / 103 / 136 / 72
``max_quiet_nan``               225 / 112 / 615 / 429        271 / 279 / 1,649 / 7,130       917 / 69 / 1,938 / 670
``max_signalling_nan``          192 / 96 / 49 / 42           195 / 338 / 139 / 473           293 / 84 / 126 / 62
``inf_minus_inf``               64 / 32 / 14 / 12            31 / 10 / 174 / 98              33 / 25 / 57 / 56
``inf_plus_finite_or_inf``      224 / 112 / 624 / 455        729 / 355 / 2,391 / 914         658 / 370 / 991 / 742
``minus_zero_sum``              109 / 49 / 59,669 / 19,436   39 / 22 / 74 / 30               53 / 26 / 62 / 25
``plus_zero_sum``               264 / 123 / 1,536 / 731      283 / 110 / 143 / 79            297 / 113 / 141 / 90
``tie_to_even``                 751 / 285 / 440 / 451        647 / 340 / 665 / 266           587 / 290 / 787 / 250
``overflow``                    96 / 48 / 21 / 18            185 / 98 / 90 / 50              184 / 108 / 53 / 42
``overflow_by_rounding_carry``  64 / 32 / 14 / 12            127 / 50 / 21 / 16              111 / 60 / 17 / 9
``underflow``                   160 / 80 / 35 / 30           107 / 56 / 86 / 61              134 / 62 / 161 / 54
``max_of_finite_values``        701 / 64 / 7,094 / 2,962     6,532 / 5,960 / 11,782 / 3,871  16,771 / 5,581 / 10,624 / 9,601
``max_plus_and_minus_zero``     129 / 64 / 190 / 89          91 / 59 / 29 / 21               97 / 96 / 53 / 17
``max_plus_inf``                128 / 64 / 242 / 178         459 / 317 / 1,772 / 2,135       665 / 236 / 2,122 / 859
``max_minus_inf``               224 / 112 / 26,874 / 11,041  410 / 334 / 1,202 / 803         665 / 222 / 1,318 / 721
==============================  ===========================  ==============================  ===============================

Verilator's counts differ, because its processes take the shared random generator in another
order.

Sign-off runs on the 1.0 RTL
----------------------------

We ran ``signoff run --only lock,design,bench,coverage,mutants -j 4`` on the 1.0 RTL of both
levels at 6bfbf1d, and ``--only gatesim`` on the release 1.0 netlists (the build of b1d7a8a),
one run at a time. The top's run gave::

    PASS  bench        12 of 12 items passed, 2128 s
    PASS  coverage     3 of 3 items passed, 2132 s
    PASS  mutants      2 of 2 items passed, 2312 s
            note: survivor 94 (control): rtl/ncc_cmd_read.sv:49: '!core_clear' stuck at 1, in the logic of u_front_end.u_cmd_read.ram_read
    SIGNOFF PARTIAL saimaa_ncc (not signed off): 5 passed; not run: gatesim, ...

The figures of release 1.0 are those of its bench at 7539753 (testbench notes, Mutants), whose
draw is the same as now:

=====================  ==================  ==================  ==================  ==================
Figure                 ``ncc_lane`` 1.0    ``ncc_lane`` now    ``saimaa_ncc`` 1.0  ``saimaa_ncc`` now
=====================  ==================  ==================  ==================  ==================
Mutants, all modules   30 of 30            30 of 30            30 of 30            30 of 30
Mutants, control       19 of 20 (#91)      19 of 20 (#91)      19 of 20 (#94)      19 of 20 (#94)
Line coverage          100%                100%                100%                100%
Branch coverage        100%                100%                99.8%               99.8%
Longest RTL run        0.6 s               1.2 s (directed)    0.6 s               1.2 s (directed)
=====================  ==================  ==================  ==================  ==================

The partition's run passed the same way (bench 11 of 11, coverage 3 of 3, mutants 2 of 2, with
#91 left as the one control survivor). Both levels keep their 1.0 mutant scores, and every run
stays within 1.3 s on the RTL, against the 40 s that sign-off allows.

The partition's gate-level check ran every run on the release 1.0 synthesized and routed
netlists of ``ncc_lane`` (inside the top's RTL), from three random starts and from all ones::

    PASS  gatesim      16 of 16 items passed, 1486 s

Each netlist run of the directed run checked the 1,092 known REDUCE answers and the MAP cases, in
7.2 s.

The top's gate-level check ran later, on the bench of 1a91475 and the 1.0 netlists of
``saimaa_ncc`` in a build whose 1.0 layouts equal those of release 1.0 (``make layouts-1.0``). It
simulates the top's synthesized and routed netlists, with its three FP adders of the top
reduction, around the partitions' RTL, so that with the partition's run above every FP adder of
the chip has run the special values as a netlist::

    signoff run signoff/saimaa_ncc.toml --only gatesim -j 4
    PASS  gatesim      16 of 16 items passed, 287 s

Each run passed from three random starts and from all ones. The directed run on the routed
netlist checked all 1,092 known REDUCE answers (``known_answers=1092 errors=0``).

In Verilator the directed run checked all 1,092 known REDUCE answers, and the fewest hits of a rule
in one column were 12 (directed, ``inf_minus_inf``), 13 (random seed 1,
``overflow_by_rounding_carry``) and 17 (random seed 2, ``max_plus_and_minus_zero``). The workload
figures are unchanged: 1000 integer lines and 500 FP lines per 1000 cycles, at 2 cycles a line.

The first run of ``--only lock,design,bench,coverage,mutants`` at the top, on commit 0e1346f, had
changed the order in which the random runs draw the scalar of a MAP and its op, so the mesh_reset,
core_reset and random runs drew other commands than in the release. The bench check passed, but
the coverage build and the mutant check's unmutated build both stopped the mesh_reset run::

    FAIL  read of line 5a1730001b, but command 108 (op2 INT16 op 3, 4 lines, a 5a17302050) still owes: A 0/4, B 0/0, writes 0/0

The scalar is drawn where the released bench drew it again (6bfbf1d), and the mesh_reset run gives
the release's 286 commands, 151 responses and 135 discarded in Verilator.

Cause of the mesh_reset failure
-------------------------------

The failure was reproduced on 0e1346f with ``signoff run --only coverage`` and then by hand from
that build, with a waveform. It is a fault of the bench's scoreboard, and the design was right
throughout. Core cycles below are the time over 0.925 ns.

- Command 107 is a ``MAP`` whose destination is read-only. The design accepted it at cycle 11139
  and answered with a permission fault at line 0 at cycle 11149, without a read. Command 108 is a
  ``REDUCE`` INT16 MAX of four lines from 5a17302050, the same address as 107's source, accepted
  at cycle 11148. The design read its four lines at cycles 11154 to 11160, then the first line of
  command 109.
- The scoreboard lets a command that faults read ahead of its fault, and it tried a read against
  the head of its queue before it retired a head that was already complete. 108's four reads
  therefore fitted 107's read-ahead and were counted as 107's, and the read for 109 found 108
  still owing all four.
- With that fixed, a second case of the same kind came up at 10549 ns. Commands 112 to 121 were
  taken before a mesh reset and dropped by the design, as the interface allows. The first command
  after the reset, 122, started at 112's address, and the scoreboard gave that read to 112.

Only some builds failed because one random generator serves the test sequence and the clocked
models of the mesh agent, the data array and the LLC. Processes woken on one clock edge draw in
the order that the build schedules them, so each Verilator build gets its own stimulus from a
seed. From the same sources, the plain build's mesh_reset run gave 296 commands, 151 responses and
15 faults and passed, and the coverage build's gave 296, 155 and 16 and failed.

The scoreboard now moves such reads (0107f90). When a request fits neither the head nor the next
command, the reads given to a complete, faulted head beyond its required traffic, or all reads of
a head taken before a mesh reset that has not written, move to the next command that can run,
provided they are exactly its first A reads and the request then fits it or it has nothing left
to read. The bench draws no new random number, so the released stimulus is unchanged, and no move
happened in the simulator's eight runs. The testbench notes, Limits, give the rule.

==========================================================  ================  ===============
Run                                                         Before the fix    After the fix
==========================================================  ================  ===============
Coverage build, 0e1346f draw on main, mesh_reset            fail, 10325 ns    pass
Coverage build, the other seven runs                        pass              pass
Simulator, eight runs (``make bench-runs``)                 pass              pass, same
                                                                              summaries
Patched 1.1 bench, eight runs (``make maxnum-bench``)       not run           pass
``--only lock,design,bench,coverage,mutants``, partition                      pass: 11 of 11,
                                                                              100%, 100%;
                                                                              mutants 100%, 95%
``--only lock,design,bench,coverage,mutants``, top                            pass: 12 of 12,
                                                                              100%, 99.8%;
                                                                              mutants 100%, 95%
==========================================================  ================  ===============

The new rule was seen not to hide a dropped command: on a copy of the RTL, not committed, that
silently drops the first command after every mesh reset, the fixed bench fails with
``command 14 ... never finished its data-array traffic: A 0/1``.

Still not told apart by the bench: a design that issued the first reads of a command and then
dropped it, against one that dropped it whole, when the next command starts on the same lines (no
port shows the difference). B reads ahead of a fault are never moved, and a ``MAP`` takes at most
one moved A read, so a design that does either could still be misjudged. Each Verilator build
still draws its own stimulus. The mutant check's unmutated build was not rerun on the 0e1346f
draw; it failed with the same line and is taken to have the same cause. The whole runs of the four
1.1 levels on the sources of caf5070, gate-level simulation included, ran with the fixed bench and
passed every bench, coverage, mutant and gate simulation check (runs, Whole sign-off, section Sized
round). The first release run of 1.1, at 259e394, used the bench before the fix, and the release
run at 3a9cb21 the fixed one. The 1.0 levels were not judged again with it.

What did not run or is not checked
----------------------------------

- A first run of the top's gate-level check was stopped unfinished at the end of a session. The
  run above replaced it.
- The rule counts say that an operation reached some adder, not which one. The directed cases
  reach every element position and every place of the fold by construction.
- A raw input of a REDUCE reaches only the accumulator's adder, as its second operand, so a
  signalling NaN or a subnormal as a first operand is checked in MAP alone.
- Before this change, some NaNs and infinities already reached the adders by chance, where an FP
  command read a line that a later command had filled before the read, with integer results or
  with FP32 values read as BF16, whose low halves are random. With the patched bench of release
  1.1, seven of the eight released runs fail on the released RTL for that reason (see the record
  of the 1.1 bench).
