Bench of release 1.1: FP MAX as maximumNumber
=============================================

Release 1.1 makes FP MAX follow maximumNumber in ``MAP`` and in every step of a ``REDUCE``. The
RTL patch gives the rule to the four adders of ``lane_fp_unit`` alone, and the fold and the top
keep the released logic. The released bench could not see the change, because its operands held
no NaN on purpose, so ``eco/maxnum/model.patch`` and ``eco/maxnum/tb.patch`` change a copy of the
model and of the bench of ``special_values.rst`` (testbench notes, FP MAX as maximumNumber). The
patched bench must fail on the released RTL and pass on the patched one.

Released and patched RTL
------------------------

``make maxnum-bench`` ran every bench run in the simulator on ``build/maxnum``, and the same model
and bench on the released RTL in ``build/maxnum-released``:

=============================  ==========================  ================================
Run                            Released RTL                Patched RTL
=============================  ==========================  ================================
``+test=workload``             fail, NaN REDUCE MAX        pass, figures 1000, 500 and 2
``+test=random +seed=1``       fail, MAP MAX write         pass
``+test=random +seed=2``       fail, MAP MAX write         pass
``+test=tlb +seed=3``          fail, MAP MAX write         pass
``+test=directed +seed=4``     fail, NaN REDUCE MAX        pass
``+test=core_reset +seed=5``   fail, MAP MAX write         pass
``+test=mesh_reset +seed=6``   fail, MAP MAX write         pass
``+test=reset_sweep +seed=7``  pass                        pass
=============================  ==========================  ================================

The first failures on the released RTL are, for example::

    [1362.000 ns] FAIL command 32 (op2 BF16 op 3, 62 lines, a 5a17301046): response 0000000000007fc0 is a NaN, so a NaN reached a fold or top MAX
    [970.000 ns] FAIL command 22 (op1 FP32 op 3, 109 lines, a 5a17300069): line 0 written with 7fc00000c5a6...

The NaN check of REDUCE MAX responses stops the directed and workload runs: a NaN accumulator of
the released adders reaches the fold, whose released rule carries it to the response. A first
version of the check was bound to the FP adders under the fold and the top, and was replaced by
the check on the responses, which needs no access inside the design and also holds on netlists. The reset sweep has no FP
command. Most runs fail before their special values, because FP commands also read lines that
integer commands or FP32 commands of other types had filled (``special_values.rst``).
``make case-maxnum-released`` keeps the directed run as a case that must fail on that check.

In the patched runs the new rule is hit in every column where it can occur, each cell giving
MAP BF16 / MAP FP32 / REDUCE BF16 / REDUCE FP32 in the simulator:

==========================  =====================  =========================  ======================
Rule                        directed               random, seed 1             random, seed 2
==========================  =====================  =========================  ======================
``max_one_quiet_nan``       285 / 119 / 533 / 280  1,581 / 1,481 / 123 / 425  4,258 / 974 / 161 / 64
``max_one_signalling_nan``  212 / 105 / 674 / 332  1,300 / 668 / 139 / 473    1,212 / 398 / 126 / 62
``max_two_nans``            96 / 48 / 0 / 0        45 / 54 / 0 / 0            191 / 29 / 0 / 0
==========================  =====================  =========================  ======================

Two NaNs never meet in a REDUCE, because each accumulator starts at -inf and a single NaN leaves it
as it was. The response check rests on that, and the count check leaves the column out.

Sign-off runs of the 1.1 levels
-------------------------------

``signoff run signoff/ncc_lane_maxnum.toml --only lock,design,bench,coverage,mutants -j 4`` passed
lock and design (the patched sources of ``build/maxnum`` are read as the 1.1 design), and was
stopped by a termination signal during its bench build, while a whole sign-off run of the same
level was in progress. ``saimaa_ncc_maxnum`` was not run. The bench, coverage and mutant figures of
the 1.1 levels, and any survivor with the test that catches it, come from the whole sign-off runs
of those levels.

What did not run or is not checked
----------------------------------

- The bench, coverage and mutant checks of sign-off on the 1.1 levels from this bench (above), and
  gate-level runs of the patched bench on the ECO netlists.
