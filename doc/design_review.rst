Design review
=============

The plan was reviewed against the requirements before design work started. Each fault below was
shown with a concrete failing case, and the plan was fixed. The cover column names the testbench
run by its plusargs, or the sign-off check or run record that shows the fix. Every testbench run
named here passes, both in sign-off's bench check (Verilator) and in the simulator. A cover
marked planned does not exist yet, and one marked not run exists but has no result yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - ``da_req_ready`` registered at its pin. The output register is then loaded from the ready of
       two cycles before, so a line is sent twice (later lines land one entry off) or lost (the
       command hangs). ``rsp_ready`` can repeat a response in the same way.
     - high
     - ``da_req_ready`` and ``rsp_ready`` select hold or advance of a two-entry output buffer.
       ``cmd_ready`` and ``da_rsp_ready`` stay registered, and their receivers keep two spare
       entries.
     - ``+test=random +seed=1`` and ``+test=random +seed=2``, with both readies random in every
       cycle. The scoreboard fails on a line or response that is lost or repeated. The
       ready-to-select path is left to sign-off timing at the top, which has not run yet.
   * - DR-2
     - A mesh reset of 6 to 8 cycles at line 10 of a 128-line command. The command finishes into a
       live queue after both sides have left reset, and its response goes to the first new command.
       Every later response is then off by one.
     - high
     - Every command taken before the synchronized mesh reset is marked in its response slot, and
       its response is dropped when it completes.
     - ``+test=mesh_reset +seed=6``, with three minimum-length mesh resets during a 128-line ``MAP``
       under steady ``llc_fill``. The first response after each reset must belong to the command sent
       after it. Partly covered: a command taken before the reset that had not started when the next
       one did is counted as dropped, and the bench cannot tell whether the core side took it whole
       and then lost it (Saimaa-NCC testbench, section Limits).
   * - DR-3
     - ``core_rst_n`` falls while ``cmd_ready`` is a register that learns of it through a two-flop
       synchronizer. One to three flits are accepted and then flushed with no response. After a
       mesh reset the mesh side can raise ``cmd_ready`` before the core side has left its clear.
     - high
     - ``cmd_ready`` and ``rsp_valid`` fall before the other domain enters reset and rise only after
       a round-trip acknowledgement that both sides of the queue have left reset (the mechanism was
       later changed, see DR-16). The minimum reset lengths cover the round trip. A mesh reset also
       gates both ports through its synchronizer, so no transfer completes at the ``mesh_clk`` edge
       after ``mesh_rst_n`` falls.
     - ``+test=reset_sweep +seed=7``, with core, mesh and joint resets of the minimum length started
       in each cycle of a command transfer and of a response transfer, two cycles beyond the measured
       latency of each. ``+test=mesh_reset_edge +seed=8``, with mesh and joint resets that fall 0.05
       to 0.7 ns before an edge at which a flit, a response or both would be handed over, and a mesh
       stop that keeps its valid or starts again at a flit 0. The scoreboard fails a transfer at any
       edge at which the mesh side is in reset. The own flat check times the path from
       ``mesh_rst_n`` to both ports.
   * - DR-4
     - FP32 elements 2^24, 1, 1 and -2^24 over four lines. With partials chosen by cycle slot, no
       stall gives 1.0, a one-cycle delay of line 2 gives 2.0 and two FP lanes give 0.0, so the
       model cannot match the RTL.
     - high
     - Two partials per element, chosen by the parity of the line index, folded in the fixed tree
       of the interface specification, section Floating point, for every lane count.
     - ``+test=directed +seed=4`` with that case, then 24 FP ``MAP`` and ``REDUCE`` commands at
       data-array delays of 0 to 40 cycles with ``llc_fill`` bursts, and the FP commands of both
       ``+test=random`` runs, all against the model, at the released ``FP_LANES`` = 2.
       ``make test-fp-lanes-4``, in CI, builds a copy of the package with ``FP_LANES`` = 4 and
       runs all eight bench runs on it in the simulator, with the same bench and model. All eight
       pass, and its workload run gives 1,000 FP lines per 1,000 core cycles at one cycle a line.
       At 4 lanes the ``REDUCE_BOUND`` assertion leaves out no FP line, and it held in every run.
       Sign-off's Verilator bench has not run at 4 lanes.
   * - DR-5
     - With two FP lanes a 128-line FP32 ``REDUCE`` staged at one line a cycle reads its last line
       128 cycles after staging it, so the result comes about 150 cycles after the last staging
       write. With separate load commands a correct run fails the bound.
     - high
     - ``MAP`` and ``REDUCE`` stream their own operands, reads are issued at the compute rate of the
       type, and the bound counts from the staging write of the command's own last line. Read data
       are taken at the compute rate too (``da_rsp_ready``), so an array that holds its answers and
       returns them together queues no lines behind the issue.
     - The ``REDUCE_BOUND`` assertion in the hub, with no exemption, in every run. The bench times
       every REDUCE at the ports against 28 ``core_clk`` plus 4 ``mesh_clk`` cycles from the edge
       that takes its last read beat (32.3 core cycles). The worst measured is 28.2 core cycles at
       two FP lanes and 26.2 at four. ``+test=reduce_bound +seed=9`` with FP REDUCE commands and
       integer ones behind them while the array holds its answers for 4 to 1,500 cycles, and
       ``+test=directed +seed=4`` with ``REDUCE`` of 1, 5 and 128 lines of every type with no
       contention and a 20-line ``REDUCE`` of every type whose last lines are held back by a demand
       fill.
   * - DR-6
     - The result buffer has one write port. A staging write of B and the result write of an
       earlier line fall in the same cycle at data-array delays above about 5 cycles, and one is
       lost. A write-back or a following command can read a line before its result lands.
     - high
     - The buffers are internal to the engine. The hub reserves the fixed-latency result write cycle
       at issue, so staging never meets it. A command's first read waits until every earlier write
       has been accepted.
     - ``+test=directed +seed=4`` with a binary ``MAP`` at each data-array delay from 0 to 40 cycles,
       and a ``MAP`` followed by a ``REDUCE`` of its output for n from 1 to 6 in every type. The
       partition's assertion on the write-port rule in every run.
   * - DR-7
     - A 1-line ``REDUCE`` behind a long ``MAP`` with a 40-cycle data array finishes first, and its
       response would leave ahead of the ``MAP``'s.
     - medium
     - A response slot per command, taken in command order at issue and drained in order. A
       ``REDUCE`` issues only with a free slot.
     - ``+test=directed +seed=4`` with 1-line commands behind a 128-line ``REDUCE`` and a 100-line
       ``MAP`` at data-array delays of 30 to 40 cycles, and both ``+test=random`` runs. Responses are
       checked in order against the model.
   * - DR-8
     - The hub's west part at 130 x 51 um held the top's cells and macros at about 70% of its area,
       against 53% in a partition, before any hold buffers on the TLB and port inputs.
     - medium
     - The west part is sized from its contents, 130 x 67 um at about 58%. The die grew to 280 x
       375 um with a 33% notch, and to 280 x 351 um once the partition outline was derived again
       from its placed area.
     - The routed top (top-route-3) has no global-route overflow and no router marker, and meets
       setup and hold (Runs, Top: clock tree and routing). Utilization by region and a congestion
       map were not recorded.
   * - DR-9
     - Scan adds 11 to 13% of area on ASAP7 and routing a further 8 to 24%, so a 15% allowance put a
       130 x 80 um partition at 55 to 62% against the 54% target.
     - medium
     - A 30% allowance, giving 130 x 88 um. Macro hold is 63 ps, not 50 ps.
     - The outline was derived again after the first placement, as 130 x 79.92 um, and the routed
       partition reaches 51.8% utilization (Runs, Outline at 54%). The floorplan check runs on the
       partition in CI.
   * - DR-10
     - With our own trunk, branches behind a clock gate are not balanced against free ones (84 ps
       on a 72-gate ASAP7 block). Gated and free port registers then sit about 42 ps either side of
       the mean, outside the port-register window of sign-off.
     - medium
     - Port registers use load-enable muxes and no clock gate. An own trunk lists every gated net for
       the tree builder.
     - Sign-off's clocks check passed at both levels, at every corner: port skew 15 ps in the
       partition and 18 ps at the top (Runs, Whole sign-off of both levels).
   * - DR-11
     - If the data array were not reset with ``core_rst_n``, the answer to a read made before the
       reset would be staged into the first new command.
     - low
     - The interface specification makes it an integration requirement. The bench's data-array
       model follows it, and an assertion checks that no response arrives with no read outstanding.
     - ``+test=core_reset +seed=5``, with core resets while 1 to 12 reads are outstanding, and the
       hub's assertion that no read data arrives without a read outstanding, in every run.
   * - DR-12
     - Three FP lanes take ceil(4/3) = 2 cycles a line, the same as two, for one more adder and an
       uneven fold.
     - low
     - ``FP_LANES`` is 4 or 2, chosen at the first synthesis as the value that brings the partition
       nearest its planned size.
     - The first synthesis gave 32,636 cells at ``FP_LANES`` = 4 and 24,441 at 2, and ``FP_LANES``
       is 2 (Partition: first synthesis and placement, section Cell count and ``FP_LANES``).

Second review
-------------

The revised plan was reviewed again in the same way. Its six cases are numbered on from the first
review. The testbench's checks call them SR-1 to SR-6, in the same order.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-13
     - A ``CONFIG`` rewrites the TLB way of a page that a stream holds as its kept translation. The
       next command on that page still uses the old physical page and reads or writes the wrong
       lines.
     - high
     - A ``CONFIG`` waits until every earlier command has issued all its data-array requests, then
       drops the kept translation of every stream (the interface specification, section
       Translation).
     - ``+test=tlb +seed=3``, which remaps the page last used by a ``REDUCE`` and by the B and
       destination streams of a ``MAP``, and sends ``CONFIG`` during random traffic.
   * - DR-14
     - A reset of one domain between flit 0 and flit 1 of a ``MAP``. The side that was not reset
       hands the remaining flit to the cleared side, which decodes it as flit 0 of a new command.
     - high
     - On a core reset the mesh side keeps track of flit boundaries and discards the rest of the cut
       command. On a mesh reset the core side discards its partial command and drops the response
       of every command already handed on (the interface specification, sections Core reset alone
       and Mesh reset alone).
     - ``+test=core_reset +seed=5`` and ``+test=mesh_reset +seed=6``, each with resets 0 to 3 mesh
       cycles after flit 0 while flit 1 is held back. Flit 1 is built to read as a 1-line ``REDUCE``
       if it were decoded as flit 0. The mesh reset is partly covered, with the blind spot of DR-2.
   * - DR-15
     - A request granted by the arbiter waits in the output buffer while the LLC gets the next grant
       for the same line. The order at the array is then not the grant order, and the plan's
       ordering rule between the NCC and other LLC traffic does not hold.
     - high
     - The order is that of acceptance at the array. The slice holds ``da_req_ready`` low in every
       cycle in which ``llc_gnt`` is high, and a ``MAP`` responds only after the handshake of its
       last write (the interface specification, sections Ordering and Data-array port).
     - ``+test=directed +seed=4`` holds the last write of a ``MAP`` at the array for 60 to 100
       cycles, and the scoreboard fails a ``MAP`` response offered before its last write is accepted.
       The bench's array holds ``da_req_ready`` low while ``llc_gnt`` is high in every run.
       Arbitration is only partly checked: the share is taken as a bound on the LLC's wait, with the
       largest ``arb_share`` written since the last core reset.
   * - DR-16
     - The plan forced ``cmd_ready`` and ``rsp_valid`` low asynchronously from a copy of the core
       reset. That edge can fall inside the mesh stop's setup window, so the mesh stop may see a
       handshake that the NCC did not.
     - high
     - Both fall from ``mesh_clk`` registers after a synchronizer. The core domain enters its reset
       only after that acknowledgement, and the minimum reset length covers the delay.
     - ``+test=reset_sweep +seed=7`` starts the reset in each cycle of a transfer, at more than one
       phase of the cycle. The scoreboard checks that no transfer completes from the fourth
       ``mesh_clk`` edge of a core reset. Simulation has no setup window, and the sweep shows the
       handshake rules at every start but not a metastable capture.
   * - DR-17
     - The 27-cycle bound was checked at the response slot. The slot then drains into the response
       queue, which the cache's completion timer counts to, so a design could pass the assertion and
       still be late.
     - medium
     - The bound and its assertion end at the write into the response queue (``REDUCE_BOUND``).
     - The assertion of DR-5, which ends at the write into the response queue, in every run.
       ``+test=workload`` and the ``REDUCE`` cases of ``+test=directed +seed=4``.
   * - DR-18
     - A ``MAP`` whose destination overlaps a source at an offset. The plan's rule (each overlapped
       line ends with its old or new value) accepts a lost write and rejects a correct result
       computed from a source line that this command had already written.
     - medium
     - Each source read may return the line from before or after this command's write to it, and
       every enabled destination byte is written with the result computed from the values read (the
       interface specification, section Ordering).
     - ``+test=directed +seed=4`` with a 192-line ``MAP`` at dst = A + 64, one at dst = A - 64 and a
       150-line ``MAP`` in place. The scoreboard checks every write against the values the array
       returned.

Review of the physical design
-----------------------------

The base revision's records, constraints, flow and pictures were reviewed after its first
sign-off. The layouts were then rebuilt on the 54% outline, and each finding is covered by the run
record named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Finding
     - Severity
     - Fix
     - Cover
   * - PR-1
     - The partition was laid out at 130 x 79.92 um and filled 51.8%, so its die (10,390 um2) broke
       the 10,000 um2 that 54% gives, and the top's box (98,280 um2) broke its 96,000 um2.
     - high
     - The partition is 130 x 73.98 um (266 rows) and routes at 53.3%. The top's L is
       280 x 333.18 um (93,290 um2), with the notch at 33% and 11.88 um channels. The own
       utilization check passes only within one point of 54%.
     - Runs, Closure on the 54% outline (lane-route-13, top-route-9). ``make checks`` and the
       ``die_area_um2`` goals of both sign-off runs. ``make check-cases`` fails the check on an
       outline too dense and on one too large.
   * - PR-2
     - The routed layouts held 24,494 hold buffers, one cell in seven, most of them at scan
       inputs and port registers.
     - medium
     - Chains are stitched again after the clock tree, a leaf buffer at a time. Clock gates and
       clock buffers are SLVT, which takes the partition's insertion delay from 214-226 ps to
       146-157 ps. The top's partition pins hang on their own trunk on M6 and M7. Hold repair may
       use the delay cells and keeps its full margin only on extracted wires. The chip now holds
       6,906 hold cells (470 um2 against 2,014).
     - ``make hold-report``, Runs, Hold repair and Closure on the 54% outline, with the counts by
       class before and after. The trunk's 100 ps and the hub's 280 ps targets were missed (129 to
       143 ps and 308 ps), as that record explains.
   * - PR-3
     - The top's core scan chain held 8,395 flops against 909 in each partition chain, so it set
       the shift time.
     - medium
     - Each partition chain continues at the top through 440 hub flops to its own scan output,
       and the hub chain keeps 1,357. The core chains are at most 0.6% over their mean, and a
       pattern takes 1,357 shift cycles instead of 8,395. No chain crosses clock domains.
     - ``make check-scan-saimaa_ncc`` traces and shifts all 18 chains at their new lengths.
   * - PR-4
     - The specification planned 16,000 cells for the top's own logic, and synthesis gives 27,070.
     - low
     - The specification's cell counts give the synthesized and routed figures of both levels and
       the chip, and the top's cells by unit. Seven whole lines are held in registers, 41% of the
       top's registers.
     - Specification, Cell counts. No design change.
   * - PR-5
     - The margin for the 1.125 GHz revision had not been measured, so it was not known whether an
       ECO by sizing, Vt swaps and buffering alone, moving at most 3% of each level's cells, could
       reach 0.888 ns.
     - medium
     - The base was timed at 0.888 ns before the ECO, by endpoint class. On the first base six hub
       paths missed by up to 8.7 ps. On the re-closed base no endpoint fails at either level or
       flat (setup +11.1 ps, hold +7.5 ps), and the ECO rounds move no base cell.
     - ``make eco-analysis``, Runs, ECO at 1.125 GHz.
   * - PR-6
     - Both levels had to pass sign-off again on the new outline, with the die-area goals, and
       ``make signoff`` had never run as one command from a clean checkout.
     - high
     - ``make signoff`` ran whole on a clean checkout of 46be4c7 and failed the top on static drop
       (2.09%), which M6 straps over the partitions and M7 straps clear of the partition edges
       cured. Both levels of 27e0387, built from a clean checkout, then passed whole sign-off with
       the goals (top drop 1.53%).
     - Runs, Sign-off, and ``runs/signoff.csv``.

Review of the late change after release 1.0
-------------------------------------------

Release 1.1 changes FP MAX to maximumNumber after both revisions were released, so the change was
reviewed as the plan was, against the requirements, the plan and the released design, with cases
worked through the change. The plan was fixed for each of the four findings. A cover that has not
run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - CR-1
     - The released bench draws FP operands with exponents 0 or 112 to 142 only, so no NaN or
       infinity reaches an adder. The patched and released adders then agree in every cycle, and
       the 1.1 levels would pass bench, gate simulation and coverage with the old rule, or with a
       pick that returns the NaN. NaN cases added without a model change fail at once: a ``MAP``
       FP32 MAX of 0x7FC00000 and 0x3F800000 gives 0x3F800000 from the patched RTL and 0x7FC00000
       from the model.
     - high
     - The patches in ``eco/maxnum/`` change the RTL, the model and the bench. The bench adds a
       known-answer check for each row of the new rule, and random NaN operands in ``MAP`` and
       ``REDUCE``, BF16 and FP32, scalar and vector.
     - ``make maxnum-bench``, every run passing on the patched RTL, and
       ``make case-maxnum-released``, failing on the released RTL (runs, Bench of release 1.1: FP MAX
       as maximumNumber), and sign-off's gate simulation of all four 1.1 levels with the patched
       bench, 16 of 16 in each release run (3a9cb21, 65ec47c).
   * - CR-2
     - Of the sixteen FP adders of one partition and the top at ``FP_LANES`` = 2 (four in
       ``lane_fp_unit``, nine in the fold and three in the top reduction), twelve only combine
       accumulators. These start at -inf and under the new rule
       never become a NaN, so the twelve never see a NaN in a MAX. Patching them puts ECO cells on
       the fold adders, which hold the tightest paths at 0.888 ns, and needs a logic ECO at both top
       levels whose effect no port can show.
     - medium
     - The rule is the parameter ``MAX_NUMBER`` of ``ncc_fp_add``, set in ``lane_fp_unit`` alone.
       The fold and the top reduction keep the released logic, and the top levels keep logic in
       their ``[frozen]`` tables.
     - The patched bench's check that no ``REDUCE`` MAX answers a NaN, which any NaN in a MAX of the
       fold or the top would cause, since they keep the released rule (in every run of
       ``make maxnum-bench``). Sign-off's ``frozen`` check, which compares
       each 1.1 top's logic, placement and wires with its released routed top (28 of 28 items
       passed on both tops, no cell added, removed, resized or moved).
   * - CR-3
     - Only the register that holds the special value (``special_value_q``) gets a new next
       state. Its cone runs through the magnitude compare, which also starts the alignment and
       sum path. A cone copied from a fresh synthesis replaces or duplicates the compare and loads
       every operand net of the adder (62 in a wide adder), on paths with 11 to 15 ps of slack at
       0.888 ns.
     - medium
     - New cells go only on the max pick, which becomes ``nan_b | (!nan_a & pick)``, and on the
       NaN flag of a max, which becomes "both NaN". No cell or net of the compare, alignment and
       sum cone changes.
     - The proof that every register and output outside the changed cones equals the released
       netlist (``make maxnum-cones-ncc_lane``, ``maxnum-cones-ncc_lane_eco``), seen to fail with
       one pin of the sum path moved (``make case-maxnum-cones``), and the changed paths read before
       and after the ECO (runs, Release 1.1 ECO).
   * - CR-4
     - The lock now holds the limits of the four 1.1 levels. A checkout of b1d7a8a lacks them, so
       its lock check fails and ``make release`` cannot pass there.
     - medium
     - The 1.0 levels are rebuilt and judged from the 1.1 commit, whose 1.0 configurations and
       limits are those of release 1.0. The README's rebuild section says so.
     - ``make release`` at 3a9cb21 and at 65ec47c from a clean checkout rebuilt the 1.0 layouts,
       and ``make layouts-1.0`` found their final DEF and GDS equal to those of the release 1.0
       build (runs, Whole sign-off, sections Release run of 1.1 and Release run of 1.1 at
       65ec47c).

Review of release 1.2
---------------------

The plan for spare cells and a metal-only change was reviewed before the spare stage was written,
from the requirements, the plan, the released design and the records of release 1.1's functional
ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - SR-1
     - One adder's three points took about ten cells in release 1.1. Rebuilt from NAND2, NOR2,
       INV, AOI21, AOI22 and XOR2 they need 15 to 17 spares, and nearest-first assignment leaves
       the last adder the farthest spares.
     - high
     - A group of 16 logic cells with NAND3, AND2, AND3, three AO21 and OA21, set from the patch
       mapped gate by gate. All twelve points are assigned together by one integer program, and
       groups stand where the grid puts them.
     - The map records of both drills: 56 spares from 9 groups (8 at 1.125 GHz), each adder
       within two to four groups around it, 26 and 27 groups untouched (runs, Release 1.2 spare
       cells and metal-only drill).
   * - SR-2
     - Without resizing, the 1.125 GHz drill may miss its period. Release 1.1's new gates, at
       their drivers, missed 0.888 ns by 7.7 ps before threshold swaps.
     - high
     - LVT and x2 spares in the mix, a timed trial before the spare levels were frozen, and a map
       that weighs wire by release 1.1's slack.
     - Seven trials, from -118.4 ps to -68.2 ps at 0.888 ns, and -34.8 ps at 0.925 ns, then eleven
       drill rounds that move a point into its old driver where early pins allow, share
       complementary gates and split gates so that late nets load fewer groups. Met at 0.925 ns
       (``ncc_lane_spare_maxnum`` ``SIGNOFF PASS``, setup +26.9 ps). At 0.888 ns round 16 missed by
       21.6 ps at sign-off; rounds 19 to 33 put the late mantissa terms' relaxed readers behind
       spare buffers and added mends (copies of the special flag's old terms from spares next to
       the registers, groups held), and ``ncc_lane_eco_spare_maxnum`` and its top passed
       (``SIGNOFF PASS``, partition setup +12.2 ps; +1.0 ps in the flow's own timing, which the
       views carry to the top), with no cell added, moved or resized (runs, Release 1.2 spare
       cells and metal-only drill, Drill rounds).
   * - SR-3
     - A spare flop with a tied clock is an unclocked register in both modes, which fails the
       constraint check at every level.
     - high
     - Each spare flop is clocked from its nearest ungated ``core_clk`` leaf through a buffer of
       its own, with leaves near the worst setup slack kept free. The flops stay off the chains.
     - Sign-off of the four spare levels (constraint and clock checks passed), leaf loads, skew
       and hold before and after in the run record, and the spare flops in the testbench notes.
   * - SR-4
     - A layer list written after the result cannot fail, and the stock incremental route moves
       neighbours and trunks on every layer.
     - high
     - The held-net route changes M1 to M3 with V1 and V2 only, and ``layers`` keeps V3, M4, V4
       and M5, fixed from the trials before the final run. No trial needed a further layer.
     - Sign-off ``frozen`` with ``base_layers`` and ``layers`` at both metal-only partitions, and
       the route's own check of every shape against the spare level (``metal/metal.rpt``).
   * - SR-5
     - Sampled DRC draws about a third of a partition's windows, and the drill adds no instance,
       so a count of windows with changed instances passes on zero.
     - medium
     - Draws continue until every window with a changed wire (metal-only partitions) or a spare
       group (spare partitions) has been drawn, with the check failing otherwise; at a spare top
       a planned budget, with undrawn groups listed.
     - The DRC records of the eight levels (runs, Whole sign-off, section Release 1.2), and the
       draws at the spare tops of the current layout (runs, Mesh reset at the ports and read
       pacing, section DRC draws at the spare tops), which drew every window of every group there.

Review of release 1.0
---------------------

Release 1.0 was reviewed from what had landed at 1c93b09 (records, constraints, flow, pictures and
worst paths), with one ``make signoff`` from a clean checkout of b1d7a8a.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - RV-1
     - Neither level carries spare cells, so a functional fix after the masks are made needs every
       layer.
     - medium
     - Release 1.2 puts spare groups into both levels of both revisions and makes release 1.1's
       change again with spares and M1 to M3 alone (review of release 1.2 below).
     - Sign-off of the four spare levels (runs, Whole sign-off, section Release 1.2) and the spare
       map and mix in the hand-off notes. The drill routes and times release 1.1's change on M1 to
       M3 alone at both metal-only partitions, each ``SIGNOFF PASS`` (SR-2).
   * - RV-2
     - The released bench draws random FP operands with exponents 0 or 112 to 142, and its
       directed lines are finite. No NaN, infinity, overflow to infinity or inf + -inf reaches the
       FP units, so the rule that the interface specification gives for each is untested in
       release 1.0.
     - high
     - The released bench gains known-answer checks for every rule of the interface
       specification, section Floating point, and random operands that include NaNs, infinities
       and exponents near overflow. They run on the 1.0 RTL and netlists, and a failure stays in
       as a listed miss.
     - The special-value runs of the released bench on the 1.0 RTL and the partition's 1.0
       netlists: every rule holds, also in sign-off's gate simulation of the top's 1.0 netlists (runs,
       Special values in the released bench).

Found sound
-----------

These were checked and need no change: the macro sizes, pin sides and timing, the notch share and
channel widths, pin counts against the M4, M5 and M7 pitches, about 850 wires across ``u_lane0`` on
2,031 M7 tracks, the one-cycle TLB path (about 600 ps after the macro), the uncertainties, the 1% and
2% IR split and macro powers, the flit and TLB field widths, one scan chain set per clock domain and
the 64-bit integer sums, which stay within 2^47 over 4,096 lines.

Later work that changes the architecture is reviewed in the same way, and its findings are added
here.
