Saimaa-NCC specification
========================

Saimaa-NCC is the near-cache vector unit of one LLC slice. It takes ``MAP``, ``REDUCE`` and
``CONFIG`` commands from the mesh stop, stages whole 64-byte lines from the slice's data array into
lane buffers, computes on them at one line per core cycle and returns lines to the data array or one
64-bit result to the mesh. It is built in ASAP7 as a top level with four copies of one hardened lane
partition, about 122,000 standard cells after synthesis and 20 SRAMs in all. The base revision
closes at 1.08 GHz at SS (0.63 V, 100 C), and a second revision reaches 1.125 GHz by ECO.

What is seen at the ports is given in the interface specification and is not repeated here.

Levels
------

=========  ==============  ===========================  ==========================================
Level      Module          Instances                    SRAMs
=========  ==============  ===========================  ==========================================
partition  ``ncc_lane``    ``u_lane0`` to ``u_lane3``   4 x ``fakeregfile_128x64``
top        ``saimaa_ncc``  1                            3 x ``fakeregfile_32x46``, 1 x ``fakeram7_64x256``
=========  ==============  ===========================  ==========================================

The four partitions are one layout placed four times. Lane partition k owns bytes 16k to 16k+15 of
every line, but the partition itself does not know k, and the top instantiates it with no parameter
override. The sign-off settings give 48,000 cells for the partition and 32,000 for the top, against
which the synthesized size is judged. The floorplan below is sized from the first placements of both
levels.

The top level is called the hub. It holds the front end and the command queue on ``mesh_clk``, the
command decoder, TLB, sequencer, data-array arbiter, response slots, top reduction and response
queue on ``core_clk``, the port registers of the slice, and the port registers and repeaters of the
four partitions.

The lane partition stages lines into its two buffers, computes ``MAP`` results into the result
buffer, drains results for write-back and reduces ``REDUCE`` lines to one 64-bit partial. It holds
no command state beyond the lines in flight. The hub tells it every cycle what to do.

``FP_LANES`` in ``rtl/ncc_pkg.sv`` sets the FP adder lanes per partition. Each lane does one FP32 or
two BF16 adds a cycle. It is 4 or 2, since 3 lanes still take two cycles a line. We plan 4 and set it
after the first synthesis to the value that brings the partition nearest its planned size. An FP line
then takes ``FP_CYCLES_PER_LINE`` (4 / ``FP_LANES``) cycles.

Cell counts
~~~~~~~~~~~

The plan gave 24,000 cells to each partition and 16,000 to the top's own logic, about 112,000 in
all. The partition came in within 1% of its plan and the top at 1.7 times it. Counts are standard
cells without taps and fill, with macros and partitions left out. The partition's counts are from
the synthesis of the release build (commit b1d7a8a) and the run lane-route-13 (commit 27e0387),
whose layout every later build repeats. The top's are from its synthesis and the run top-route-10
on the RTL with the repaired mesh-reset ports and read pacing (commit 8a47e3f).

=========================  =======  ===========  =======  =======================
Level                      Plan     Synthesized  Routed   Registers (synthesized)
=========================  =======  ===========  =======  =======================
partition, each copy       24,000   23,781       27,377   3,636
top, its own cells         16,000   27,070       44,158   8,720
chip, top and four copies  112,000  122,194      153,666  23,264
=========================  =======  ===========  =======  =======================

From synthesis to the routed layout the partition grows by 15% and the top by 63%. The growth is the
clock tree, the buffers of repair and the hold cells (888 in the partition and 3,412 at the top).
At the top most of it is the buffers of setup and slew repair, many of them on the partitions'
buses, which run up to 330 um from the hub.

The top's synthesized cells are given below by unit. The table is written by ``make cells-by-unit``
from the synthesized netlist of commit 8a47e3f. Registers are counted by the instance name of the
flop, and macros by theirs (the command queue's RAM is ``u_cmd_ram``). Other
cells mostly carry no unit in their names, so each is counted with the registers and macro inputs
that its fan-out reaches, split evenly where it reaches several units. The fractions are summed per
unit and rounded only at the end, so the total is exact. A cell that drives only partition pins or
output ports is counted with the registers behind it (794 cells). Two buffers carry the output of a
tie-low cell to ``scan_out[16]`` and ``scan_out[17]``. They have no register on either side and are
given a row of their own. Any other cell that reaches no unit makes the count fail.

===============================  ==========================================================  =========  ===========  ======
Unit                             Instance prefix                                             Registers  Other cells  Total
===============================  ==========================================================  =========  ===========  ======
top reduction                    ``u_hub.u_top_reduce``                                      1,192      6,327        7,519
data-array port registers        ``u_hub.u_da_port``                                         1,753      5,527        7,280
sequencer                        ``u_hub.u_decode``, ``u_issue``, ``u_gen``, ``g_stream``    1,234      2,274        3,508
write side and write-data queue  ``u_hub.u_write``                                           1,789      811          2,600
response queue                   ``u_front_end.u_rsp_write``, ``u_rsp_read``                 701        1,053        1,754
response slots                   ``u_hub.u_slots``                                           538        936          1,474
partition port registers         ``u_hub.g_lane``                                            1,049      420          1,469
TLB                              ``u_hub.u_tlb``                                             44         650          694
command queue                    ``u_front_end.u_cmd_write``, ``u_cmd_read``, ``u_cmd_ram``  391        275          666
arbiter and reset control        ``u_hub.u_arbiter``, ``u_front_end.u_reset_ctrl``           29         75           104
tie-offs at output ports         none                                                        0          2            2
total                                                                                        8,720      18,350       27,070
===============================  ==========================================================  =========  ===========  ======

The top is large because it holds whole lines. Seven 512-bit lines are kept in registers: the three
entries of the write-data queue, the spare entry, the request entry at ``da_req_wdata`` and the
read-data register of the data-array port, and the 128-bit ``drain_data`` port registers of the four
partitions. These are 3,584 registers, 41% of the top's. The port's three line registers each load
from a select, and the select of the write data (queue head or drained line) feeds them, which gives
the port about 3.6 other cells per line bit. The top reduction holds the four 64-bit partials and
folds them twice, with three FP32 adders and three 64-bit
integer folds that compare and add over two cycles. Inverters are 6,134 of the other cells, 3,983 of
them on a register's output, because the flop that synthesis uses (``DFFHQNx1``) has only an
inverted output.

Pipeline
--------

All latencies below are in ``core_clk`` cycles. The lane latencies are named constants of
``rtl/ncc_pkg.sv``, counted from the cycle in which a signal is present at the partition's input
pins. The hub reads them from the package, so a change there needs no change in the hub.

Read path
~~~~~~~~~

1. The sequencer registers the next virtual line address of a stream (A, B or dst).
2. On a page change, the TLB is read and its four ways are compared and selected into the physical
   line address register, in one cycle, because the arbiter grants in the next. Each stream keeps
   its last translation until a ``CONFIG`` drops it (the interface specification, section
   Translation), so the TLB is read once per page and stream.
3. The arbiter decides and loads the two-entry output buffer behind ``da_req_*``.
4. ``da_rsp_rdata`` is registered at its pin and sent to the partitions in the next cycle as a
   stage write.

A command's first read waits until every write of the earlier commands has been accepted at the
port. Reads are issued at the compute rate of the command's type, and with ``FP_LANES`` = 2 an FP
command reads one line every two cycles. The array may still return answers closer together, so
read data are also taken at the compute rate. ``da_rsp_ready`` leaves a register and falls when
the lines staged and not yet issued, with the beat that may be taken in the current cycle, reach
two where a two-cycle FP line is at the head of the issue queue or being staged, and three
otherwise. A binary ``MAP`` at the head issues only once every read has returned, so it never
closes the port. Staging therefore never runs ahead of compute by more than one line, whatever the
array's latency.

The operand buffer is a circular staging queue for A. The result buffer holds B and then the results
until they are written back. A line holds its slot from its read request until its write-back leaves
the partition, that is the data-array latency plus about 16 cycles of staging, compute and drain. The
128 slots therefore sustain one line per cycle for data-array latencies up to about 100 cycles.

Compute and write-back
~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  ==============================================================
Constant                   Value  Meaning
=========================  =====  ==============================================================
``LANE_STAGE_LATENCY``     2      a stage write at the pins in cycle s can be read by an issue in cycle s+2
``LANE_RESULT_LATENCY``    8      a ``MAP`` issued in cycle t can be drained in cycle t+8
``LANE_DRAIN_LATENCY``     4      a drain in cycle d gives ``drain_data`` at the output pins in cycle d+4
``LANE_FOLD_BUDGET``       13     ``part_valid`` leaves at most 13 cycles after ``issue_last``
``REDUCE_BOUND``           27     last staging write to the write into the response queue
=========================  =====  ==============================================================

Inside the partition an issued line reads its buffers (2 cycles), passes the integer ALU (1 to 2
cycles) or the two-stage FP adder, and is written into the result buffer or into the reduction.
``LANE_RESULT_LATENCY`` is the same for every type and for both values of ``FP_LANES``, because
the shorter paths are padded. The hub can then schedule the result buffer without knowing the type.

For write-back the hub drains one line from all four partitions, joins the four 128-bit slices into
``da_req_wdata`` with the command's mask on ``da_req_wbe``, and loads the output buffer. Lines are
written back in order. A ``MAP`` completes its response slot only when the request of its last
write has been accepted at the port (the interface specification, section Ordering).

Reduction and fold
~~~~~~~~~~~~~~~~~~

A ``REDUCE`` of integers keeps one running value per partition over every element of every line.
The 64-bit sum cannot overflow. The largest case is 4,096 lines of 16 INT32 elements, whose sum is
at most 2^47 in magnitude.

An FP ``REDUCE`` keeps two accumulators per element position, for the even and the odd lines of the
command, chosen by ``issue_parity`` and not by the cycle. Each accumulator is updated at most once
every two cycles, so the two-stage adder fits in the loop, and stalls and ``FP_LANES`` never change
the result. After the last line the partition folds its partials in the fixed order of the interface
specification, section Floating point (steps 1 to 3), and the hub folds the four partition partials
(step 4). The reference model follows the same order bit for bit.

A new ``REDUCE`` accumulates while the previous one folds. The partition has two accumulator sets,
which alternate at ``issue_first``, and its fold has adders of its own. At most two commands are open
in a partition, one accumulating and one folding.

The reduce bound runs from the hub's staging write of the last line to the write of the result into
the response queue, and an assertion in the top checks it in every run:

====================================================  ==========================================
Step                                                  Cycles
====================================================  ==========================================
stage write to the last line's issue                  2 (``LANE_STAGE_LATENCY``)
issue of the last line to ``part_valid`` at the pins  14 (``LANE_FOLD_BUDGET`` with two FP lanes)
partial into the hub's edge register                  1
partial into the top reduction's input register       1
top fold, two levels of the two-stage FP adder        4
response slot and write into the response queue       3
margin                                                2
total                                                 27 (``REDUCE_BOUND``)
====================================================  ==========================================

The bound is a no-contention figure. It assumes a free entry in the response queue, which holds only
while the mesh takes responses, so the assertion does not count cycles in which the queue is full.

Throughput
~~~~~~~~~~

Back-to-back ``REDUCE`` commands of 128 lines may leave at most one idle cycle between commands,
since 128 lines in 129 cycles give 992 lines per 1,000 cycles and two idle cycles give only 985,
below the goal of 990. The response slot is the credit for a ``REDUCE`` and its partials, so the hub
issues a ``REDUCE`` only with a free slot. The fold of 13 cycles is far shorter than a 128-line
command, so the limit of two open commands never stalls this workload.

Memories
--------

=====================  ========================  ============  =====  ==========================================
Use                    Macro                     Size (um)     Count  Where
=====================  ========================  ============  =====  ==========================================
operand buffer         ``fakeregfile_128x64``    8.36 x 33.6   8      two per partition, west side, MY
result buffer          ``fakeregfile_128x64``    8.36 x 33.6   8      two per partition, east side, R0
command queue          ``fakeregfile_32x46``     6.08 x 16.8   3      hub, west edge beside the command pins
TLB                    ``fakeram7_64x256``       33.25 x 46.8  1      hub, beside the arbiter and address pins
=====================  ========================  ============  =====  ==========================================

Each lane buffer is 128 lines of 128 bits, built of two macros side by side behind
``rtl/ncc_buffer_ram.sv``. Each macro has one write port with a bit mask and one registered read port,
both on ``core_clk`` in the partition. The command queue is 32 flits of up to 138 bits, with its write
side on ``mesh_clk`` and its read side on ``core_clk``. The TLB holds 64 sets of four 64-bit ways in
one 256-bit word. It has no write mask, so a ``CONFIG`` write of one way is a read-modify-write of its
set while lookups wait. The response queue is built of flops.

The macro models in ``models/`` are our own, with the pins of the platform's LEF, because the shipped
ones are empty or have other ports. All three macros have a typical Liberty view only (0.7 V, 25 C),
with 218 ps from clock to read data and 50 ps of setup and hold. Sign-off derates them by 10%, and
every figure that rests on them (the TLB path, the buffer reads, macro hold and the macro powers) is
an estimate.

Clocks, modes and resets
------------------------

==============  ======================================  ============================================
Clock           Period                                  Reaches
==============  ======================================  ============================================
``core_clk``    0.925 ns (1.08 GHz), 0.888 ns in ECO    everything but the mesh side of the queues
``mesh_clk``    1.000 ns, asynchronous to ``core_clk``  command queue write side, response queue read side, ``cmd_*`` and ``rsp_*``
==============  ======================================  ============================================

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 5.0 ns and ``scan_en`` and
``test_mode`` are 1. Setup uncertainty is 3% of the period (28 ps on ``core_clk``, 30 ps on
``mesh_clk``, 150 ps in shift), hold uncertainty is 8 ps, and every corner carries 5% OCV.

Each domain has one asynchronous active-low reset pin, ``core_rst_n`` and ``mesh_rst_n``. Each is
synchronized in its own domain by ``rtl/ncc_reset_sync.sv`` and bypassed when ``test_mode`` is 1.
Every other flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
partitions get ``lane_rst_n`` from a hub register.

The port-level behaviour of each reset is in the interface specification, sections Core reset alone,
Mesh reset alone and Both resets. Inside, the sequences are as follows.

Core reset alone:

1. ``core_rst_n`` is synchronized into ``mesh_clk``, and the mesh-side registers of ``cmd_ready``
   and ``rsp_valid`` fall (at most 4 mesh edges, 4.0 ns, when the fall lands in the sampling window
   of the first edge).
2. The acknowledgement crosses back, and the core domain enters its reset within four ``core_clk``
   edges (3.7 ns). The slice holds ``da_req_ready`` low meanwhile, so no request is accepted in the
   gap.
3. The core domain holds ``lane_rst_n`` low for the rest of the reset. The partition needs at least
   4 cycles (3.7 ns).
4. The mesh side keeps counting flits through the reset and discards the rest of a cut command.
5. After the release the TLB is invalidated by a sweep of its 64 sets, one set a cycle, before the
   first command is taken.

Mesh reset alone:

1. The reset clears the synchronizer at once, whose output gates ``cmd_ready`` and ``rsp_valid``
   low before the next edge, and at its first edge the mesh side drops their registers (1.0 ns). The
   gates take the synchronizer ahead of its test bypass, so ``test_mode`` has no path to the ports.
   The mesh side's queue pointers are held until the core side acknowledges and are cleared only
   then, because pointers cleared at once would look to the running core side like new flits.
2. The core side sees the reset through a two-flop synchronizer (at most 3 core edges, 2.8 ns). It
   discards a partial command and records how many responses the hub still owes, and drops that
   many responses as they arrive, so every command already handed to the hub finishes with no
   response. It then clears its side of both queues.
3. Each side holds its side cleared until both have left reset, and ``cmd_ready`` rises after a
   round-trip acknowledgement.

The core sequence is the longer one: 4.0 + 3.7 + 3.7 = 11.4 ns from the fall of ``core_rst_n`` to the
earliest point at which the partitions have been reset. The mesh sequence needs 1.0 + 2.8 + 0.9 =
4.7 ns. We set the minimum length of both resets to 16 ``mesh_clk`` cycles (16 ns), which leaves
about 5 core cycles of margin on the core sequence and holds ``lane_rst_n`` low for at least 10 core
cycles.

Partition interface
-------------------

Every pin of the partition is on its south edge. Every input is registered at the edge and every
output leaves a register.

======================  ===  =====  =================================================================
Port                    Dir  Width  Meaning
======================  ===  =====  =================================================================
``core_clk``            in   1      clock
``lane_rst_n``          in   1      synchronous reset, active low, held for at least 4 cycles
``scan_en``             in   1      scan shift enable
``test_mode``           in   1      test mode
``scan_in``             in   4      scan chain inputs, stitched by the flow (unused in RTL)
``scan_out``            out  4      scan chain outputs (tied to 0 in RTL)
``stage_valid``         in   1      staging write
``stage_target``        in   1      0 operand buffer, 1 result buffer
``stage_index``         in   7      buffer slot
``stage_data``          in   128    the partition's 16 bytes of the line
``issue_valid``         in   1      one line of compute
``issue_reduce``        in   1      0 ``MAP``, 1 ``REDUCE``
``issue_type``          in   3      ``elem_type_t``
``issue_op``            in   4      ``op_t``
``issue_scalar_en``     in   1      ``MAP``: B is ``issue_scalar`` in every element
``issue_scalar``        in   32     the scalar, in its low element-width bits
``issue_index``         in   7      A from operand[index], B from result[index], result to result[index]
``issue_first``         in   1      ``REDUCE``: first line of a command
``issue_last``          in   1      ``REDUCE``: last line of a command (may also be the first)
``issue_parity``        in   1      ``REDUCE``: bit 0 of the line's index within its command
``drain_valid``         in   1      read of a result for write-back
``drain_index``         in   7      result slot
``drain_data``          out  128    the drained line, held until the next drain
``part_valid``          out  1      one-cycle pulse with a ``REDUCE`` command's partial
``part_data``           out  64     the partial
======================  ===  =====  =================================================================

The partition computes each ``MAP`` element as the interface specification gives in section
Operations. The partial of a ``REDUCE`` is one 64-bit value formed as the interface specification
gives for the whole command (section Operations), taken over the partition's own elements. An FP
partial is the FP32 value in ``part_data[31:0]`` or the BF16 value in ``part_data[15:0]``, with the
upper bits zero.

The hub keeps these rules, and the partition may assert them:

- It issues at most one line a cycle for integer types and at most one FP line every
  ``FP_CYCLES_PER_LINE`` cycles, and only ADD and MAX for FP types.
- It issues a line no earlier than ``LANE_STAGE_LATENCY`` cycles after the last stage write of its A
  and B, and drains a result no earlier than ``LANE_RESULT_LATENCY`` cycles after its issue.
- A drain and a binary (non-scalar) ``MAP`` issue never come in the same cycle, because both use the
  result buffer's read port.
- A result-buffer stage write never meets the result write of an earlier ``MAP`` issue on the result
  buffer's write port. The partition writes both at the last cycle that their latencies allow and
  reads the result buffer at the same offset for issues and drains. A stage write in cycle s and a
  ``MAP`` issued in cycle t therefore meet exactly when s = t + ``LANE_RESULT_LATENCY`` -
  ``LANE_STAGE_LATENCY`` (t + 6), and the hub sends no result-buffer stage write in that cycle.
- At most two ``REDUCE`` commands are open in the partition. The first line of a third is issued
  only after the first one's ``part_valid``.
- ``lane_rst_n`` is low for at least 4 cycles.

The pins are 205 inputs and 197 outputs, 402 in all. They are placed on M5 at 0.288 um (every
sixth track) in five groups, from west to east: ``stage_*``, ``issue_*``, clock, reset and test,
``part_*``, and ``drain_*``. That takes about 120 um of the 130 um edge. Staging enters under the
operand buffers, and partials and drained lines leave under the result buffers.

Port budgets
~~~~~~~~~~~~

The budgets are set by the longest wire between the hub and a partition edge. It runs about 330 um
from the port strip to ``u_lane3`` (from the data-array pins at y = 0 up to the partition's edge at
y = 283 um, and about 50 um across the hub). We assume that a repeated M6 or M7 wire at SS costs
0.6 to 0.8 ps per um. That comes from the platform's M7 figures (12.5 ohm and 0.147 fF per um) and the
SS delay tables of BUFx4 to BUFx12 repeaters placed every 100 to 150 um, so 330 um takes 200 to
265 ps. This is our estimate until the first routed top gives the real figure.

=============  ===============================  ============  ==============================
Direction      Partition constraint             Inside        Outside (the top's share)
=============  ===============================  ============  ==============================
inputs         input delay 55% (509 ps)         388 ps        509 ps
outputs        output delay 65% (601 ps)        296 ps        573 ps
shift mode     1.0 ns on every port, min 0
=============  ===============================  ============  ==============================

Inside is what the partition has after 28 ps of uncertainty (925 - 509 - 28 = 388 ps and 925 - 601 -
28 = 296 ps). Outside on the output side is 925 - 324 - 28 = 573 ps. Minimum delays are 0 ps for
hold. The ECO revision does not scale these shares but derives its budgets again from the routed
top (Port budgets at 0.888 ns).

The top's input path, from a hub register to a ``u_lane3`` edge register, needs about 90 ps from
clock to output (an RVT scan flop at SS, about 60 ps in LVT), 265 ps of wire, 18 ps of OCV on both
and 30 ps of clock arrival spread between the two registers, which is 403 ps. The remaining 106 ps
of the 509 ps cover detours, via stacks and the channel repeaters. The partition's inside needs
only an input buffer, a short wire and setup, about 100 ps of its 388 ps. The rest leaves room for
hold buffers.

The output side is split the other way because the top's wire is the longer path. A partition
output register needs about 90 ps to its output and 50 ps to the pin, which is 140 ps of 296 ps. The
top needs 265 ps of wire, 25 ps of setup, 15 ps of OCV and 30 ps of spread, which is 335 ps of
573 ps. We give the top the larger margin because its repeaters can still be moved after the
partition is hardened.

Partition inputs are modeled as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 3 fF,
as at the top's own ports, since the top places a repeater next to every partition pin.

Port budgets at 0.888 ns
~~~~~~~~~~~~~~~~~~~~~~~~

For the 1.125 GHz revision we measured the budgets on the routed base top instead of scaling the
shares above. ``make eco-budgets`` times the top at SS with its extracted wires, the partition's
timing view and the 0.888 ns constraints of the functional sign-off mode, and takes the worst path
through every pin of the four partition copies. An input's outside time is its arrival at the pin,
and an output's is the period less the required time at the pin and the uncertainty. Both count
from the mean clock arrival at the partition's registers, as the partition's SDC does. That mean is
141 ps after the partition's clock pin at SS (the partition's own analysis run).

The budgets were derived on the base of commit 46be4c7 and checked again on the final base of
27e0387, whose top differs only in its supply grid:

===========  ===========  ===================================  ===========  ===========
Pin group    Direction    Worst pin at 27e0387                 46be4c7      27e0387
===========  ===========  ===================================  ===========  ===========
issue        in           ``u_lane1/issue_valid``              422.8 ps     411.7 ps
stage        in           ``u_lane3/stage_index[4]``           379.1 ps     350.8 ps
drain_index  in           ``u_lane1/drain_index[6]``           343.9 ps     354.5 ps
drain_valid  in           ``u_lane1/drain_valid``              212.5 ps     181.3 ps
lane_rst_n   in           ``u_lane3/lane_rst_n``               211.6 ps     143.4 ps
drain_data   out          ``u_lane3/drain_data[83]``           564.9 ps     536.7 ps
part_data    out          ``u_lane0/part_data[63]``            197.4 ps     211.5 ps
part_valid   out          ``u_lane0/part_valid``               163.3 ps     88.0 ps
===========  ===========  ===================================  ===========  ===========

The longest input path runs from a hub register to the issue pins of ``u_lane1``, and the longest
output path carries ``drain_data`` from ``u_lane3`` down to the write-back registers, 492 ps from the
pin to the register's data pin at 27e0387.

Each direction gets its longest path on the base of 46be4c7 with 15 ps to spare for the ECO's
rerouted nets, rounded up to 5 ps. On the final base the same rule would give 430 and 555 ps, so
the budgets below hold 28 and 43 ps in hand there:

=============  ===========================  ======  =======
Direction      Partition constraint         Inside  Outside
=============  ===========================  ======  =======
inputs         input delay 440 ps (49.5%)   421 ps  440 ps
outputs        output delay 580 ps (65.3%)  281 ps  580 ps
shift mode     1.0 ns on every port, min 0
=============  ===========================  ======  =======

Inside is 888 - 440 - 26.7 = 421 ps for inputs and 888 - 580 - 26.7 = 281 ps for outputs, against
the 100 and 140 ps that the partition's edge registers need. The scan pins are left out of the
derivation. The functional sign-off mode holds ``scan_en`` and ``test_mode`` at 0, so they carry
no data there, and the top's chains reach them through the test pins' own budget. Minimum delays
stay at 0 ps. ``make eco-budgets`` derives these figures again on any re-closed base.

Floorplan
---------

The outline is an L. Its northeast notch holds the slice's tag and state pipeline. The hub is a
south strip with a step. The partitions stand above it in two columns with 12 um channels.

=====================  =============================  ==================================
Block                  Lower left (x, y, um)          Size (um)
=====================  =============================  ==================================
hub, west part         4, 4                           130 x 67
hub, east part         134, 4                         142 x 17
``u_lane1``            146, 33                        130 x 73.98
``u_lane0``            4, 83                          130 x 73.98
``u_lane2``            4, 168.96                      130 x 73.98
``u_lane3``            4, 254.78                      130 x 73.98
die (bounding box)     0, 0                           280 x 333.18
notch                  140, 112.86 to 280, 333.18     140 x 220.32
=====================  =============================  ==================================

The outline runs through (0, 0), (280, 0), (280, 112.86), (140, 112.86), (140, 333.18) and
(0, 333.18). The bounding box is 93,290 um2, and the notch is 30,845 um2 of it (33%), which leaves
62,446 um2. Partition corners are placed on a 0.192 um grid, where the M5 and M7 tracks of both
levels meet, within 0.2 um of the corners in the table.

Sizes
~~~~~

The partition is sized so that its routed contents fill 54% of the core, counted as standard
cells, taps and macros over the core. The sign-off limits bound its die at 10,000 um2.

- Standard cells: the routed partition with the shorter clock tree and the hold repair of the
  Hold repair run record holds about 3,780 um2 of cells and taps.
- Macros: 4 x 8.36 x 33.6 = 1,124 um2.
- Core needed: (3,780 + 1,124) / 0.54 = 9,081 um2.

The width stays at 130 um, because the two columns and the channels are built on it. The core is
then 127.84 um wide and needs 71.0 um of height. The two macro stacks take 68.16 um with their
halos, and the M5 straps over them reach the rails only through rows above the stacks, so the core
keeps five rows there: 266 rows, 71.82 um high, and an outline of 130 x 73.98 um (9,617 um2), with
1.08 um from the die edge to the rows. That core holds the routed partition at about 53.5%, inside
the band of 54% plus or minus one point that the own utilization check applies.

The hub's west part holds the top's own logic and all four top macros at about 58%:

- Standard cells: in the first top placement, 2,896 um2 of cells stand in the west part. The rest
  are the port registers and repeaters of ``u_lane1`` in the east part and the repeaters in the
  channels.
- With 12% growth: 3,244 um2. Macros: 3 x 6.08 x 16.8 + 33.25 x 46.8 = 306 + 1,556 = 1,862 um2.
- Area needed: (3,244 + 1,862) / 0.58 = 8,803 um2, or 130 x 67.7 um. We keep 130 x 67 um, at 58.6%.

The die follows from the columns. The hub's west part, three partitions, three 12 um channels and
4 um margins give 4 + 67 + 12 + 3 x 73.98 + 2 x 12 + 4 = 332.94 um, which the rows of the top's
core round to 333.18 um. Two columns of 130 um with a 12 um channel and 4 um margins give 280 um.
The notch starts about 6 um above ``u_lane1`` (33 + 73.98 + 5.86 = 112.86 um, on the row grid) and
6 um east of the west column, so both keep clear of the tag pipeline, and it stays at a third of
the box.

The bounding box of 93,290 um2 is the figure that the sign-off limits bound at 96,000 um2, and the
die area inside the L is 280 x 333.18 - 140 x 220.32 = 62,446 um2.

Placement
~~~~~~~~~

- All four partitions are placed R0, so their pins face the hub.
- Partitions 2 and 3 sit on the far leg. Their ``stage_*``, ``drain_*`` and ``part_*`` buses run
  over ``u_lane0`` and ``u_lane2`` on M6 and M7, with repeaters in the 12 um channels. About 850
  wires cross ``u_lane0``, on 2,031 M7 tracks (130 um at 0.064 um), 42% of them.
- Data-array pins are ordered along the south edge by the partition that they serve, on M5 and M7.
  About 870 stand under the west column (partitions 0, 2 and 3, the address and control) and 280
  under the east (partition 1). No bus crosses another in the hub.
- Command, response, ``mesh_clk``, ``mesh_rst_n`` and test pins are on the west edge of the hub.
  ``core_clk`` and ``core_rst_n`` are on the south edge. No pin is placed on the two notch edges.
- In each partition the two operand-buffer macros are stacked on the west side (MY, pins facing
  east) and the two result-buffer macros on the east side (R0, pins facing west). The datapath lies
  between them and is fed from the south edge. A band at each pin edge is held half empty for the
  hold buffers of the macro inputs.
- In the hub the TLB macro stands next to the arbiter and the address pins, and the three
  command-queue macros stand at the west edge beside the command pins.
- Layers are M1 to M5 in the partitions and M1 to M7 at the top.

Clock and power
---------------

``core_clk`` enters on the south edge at the step. A top trunk drives the hub's own tree and the
four partition clock pins. It is balanced against the partition's insertion delay as its timing view
reports it. The routed partition reports 177 to 233 ps, the trunk reaches the partition pins at
128 to 150 ps, and the hub's registers are clocked at about 400 ps. ``mesh_clk`` enters on the west
edge and drives only the west end of the hub.

The tree builder would give the macros a tree of their own, clocked far from the flops that feed
them. Their clock pins are therefore taken off the clock before the tree is built, and each macro
then gets a clock buffer of its own beside its pins. The buffer hangs on the net that feeds the
nearest leaf buffer, so the macro is clocked with the flops around it. Each macro clock pin loads
25 fF, which a leaf net cannot take on top of its flops.

Clock gates are ``ICGx*`` cells behind ``rtl/ncc_clock_gate.sv``, with the test enable on
``scan_en``, in every unit that has an enable. Port registers are not gated and use load-enable
muxes instead. A gated branch and a free one drift apart in arrival, and sign-off holds port
registers close to the mean arrival. If we build our own trunk, every gated net is listed for the
tree builder so that gated and free branches are balanced, and port skew is checked at SS and FF.

Each partition has M1 and M2 rails and M5 straps and brings its supplies out as M5 pins. The top has
M1 and M2 rails in the hub and the channels and an M6 and M7 mesh over everything, joined to the
partition pins. The feed points are on the M7 straps, at the pitch of the chip grid above.

The specification's 3% static drop is shared between the levels, whose drops add:

=========  =====  ====================================  ==========================================
Level      Share  Drop at 0.7 V                         Macro power taken
=========  =====  ====================================  ==========================================
partition  1%     7 mV, from its M5 pins                4 x 3 mW = 12 mW
top        2%     14 mV, from the M7 feed points        3 x 1 mW + 5 mW = 8 mW, plus each partition's own power
=========  =====  ====================================  ==========================================

Cell power comes from the activity of the workload run.

Timing plan
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Path
     - Budget at 0.925 ns
     - Derivation
   * - TLB macro to physical address register
     - 240 ps macro, about 600 ps after it
     - 218 ps + 10% = 240 ps. 925 - 240 - 28 = 657 ps, and 5% OCV on the compare and select
       leaves about 600 ps for four 28-bit compares, the hit select and setup.
   * - data-array pin to port register
     - 527 ps inside
     - 925 - 370 - 28. In the ECO revision 888 - 355 - 27 = 506 ps.
   * - ``cmd_*`` and ``rsp_*`` pins
     - 470 ps inside
     - 1000 - 500 - 30.
   * - ``da_req_ready`` to the output buffer's select
     - 527 ps
     - One mux level to about 620 flops (512 data, 64 enables, 40 address, write). Three buffer
       levels (180 ps), the mux (40 ps), 130 um of hub (100 ps) and setup (25 ps) use about 345 ps.
   * - hub register to partition edge register
     - 509 ps outside
     - See Port budgets. The longest run is 330 um, to ``u_lane3``.
   * - partition output to hub register
     - 573 ps outside
     - See Port budgets.
   * - partition partial to the top reduction
     - one cycle
     - Captured at the hub edge and again at the top reduction's input, then folded in two
       levels of two cycles each, integer and FP alike.
   * - macro hold
     - 63 ps
     - 50 ps + 10% derate + 8 ps uncertainty, at every corner.

The base flow repairs setup to a margin of 40 ps at SS. The ECO revision cuts 37 ps of period and
gives back about 1 ps of uncertainty, so a 40 ps margin leaves the 1.125 GHz revision mostly to
sizing and Vt swaps. The data-array ports lose 21 ps inside (527 to 506 ps) and need the same treatment. SLVT
cells stay at or below 25% of each level's cells in both revisions. Hold is closed at SS and FF.

Test
----

Both levels have full scan, with chains per clock domain, so no chain crosses between ``core_clk``
and ``mesh_clk``.

=========  ============  ======  ====================================================
Level      Domain        Chains  Pins at the top
=========  ============  ======  ====================================================
partition  ``core_clk``  4       ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]`` for ``u_lanek``
top        ``core_clk``  1       ``scan_in[16]``, ``scan_out[16]``
top        ``mesh_clk``  1       ``scan_in[17]``, ``scan_out[17]``
=========  ============  ======  ====================================================

That is 18 chains. They are stitched by location after the first global placement, which gives the
placer their wires, and stitched again after the clock tree. The second stitching runs each chain
through all the flops of one leaf clock buffer before it moves on to a near one, because a link
between two leaves sees their whole OCV gap and needs hold buffers. At the top, each partition chain
continues through a segment of hub ``core_clk`` flops between the partition's scan output and
``scan_out[k]``, and the hub chain keeps the rest. The 17 ``core_clk`` chains at the top's pins are
balanced so that the longest is within 10% of their mean. Shift runs at 5.0 ns (200 MHz) with
150 ps of uncertainty and 1.0 ns outside on every port. The ASAP7 scan flops have only an inverting output, so a chain may invert.

The only unscanned flops are the four of the two reset synchronizers at the top (two each for
``core_rst_n`` in ``core_clk`` and ``mesh_rst_n`` in ``mesh_clk``). They carry the only asynchronous
clear in the design and are listed in the scan settings. The partitions have none, since
``lane_rst_n`` is synchronous. No chain ends on the first stage of a synchronizer.

ECO revision
------------

The base revision ships at 1.08 GHz. The 1.125 GHz revision waits for the package team's power
approval, so both are delivered.

- RTL, floorplan, macros, pins and the clock tree are frozen.
- Each round is a script on the routed base database of one level. It resizes cells, swaps Vt or
  adds cells, and moves at most 3% of that level's standard cells (about 900 in the routed
  partition).
- SLVT stays at or below 25% of each level's cells in every round.
- Each round is proved equivalent to the frozen netlist.
- Any RTL or test change is a patch in ``eco/`` that make applies to a copy, so that the frozen
  sources still rebuild the base database.
- The ECO sign-off configuration carries the same limits, a ``[frozen]`` table, the 0.888 ns period
  and the 355 ps data-array budget. The partition budgets are those of section Port budgets at
  0.888 ns.

Release 1.1: FP MAX as maximumNumber
------------------------------------

Release 1.1 changes one function after both revisions were released. A BF16 or FP32 MAX with
exactly one NaN input returns the other input, so NaN elements drop out of a maximum (the interface
specification, section Floating point). We make it as a functional ECO on the routed databases of
both revisions, as a change this late in a chip's schedule would be made.

Where the rule applies
~~~~~~~~~~~~~~~~~~~~~~

Only the adders of ``lane_fp_unit`` see the operands of a command. They compute every
``MAP`` result and every accumulator update of a ``REDUCE``. At the released ``FP_LANES`` = 2 these
are four adders, the wide and the low adder of each of the two lanes
(``u_fp_unit.g_lane[k].u_lane.u_wide`` and ``u_low``). They take the new rule.

The fold's nine adders and the top reduction's three keep the released logic. They only combine
accumulators, and an accumulator starts at -inf. Under the new rule a MAX gives a NaN only when
both inputs are NaN, so an accumulator of a MAX never holds one, and the two rules agree on every
input that the fold and the top can see. Patching them anyway would add ECO cells on the fold
adders, which hold the partition's tightest paths at 0.888 ns (``u_fold.u_l3_add`` at +11.1 ps on
the base before its ECO round, in the run record ECO at 1.125 GHz). It would also need a logic ECO
at both top levels whose effect no port can show. The patched bench instead checks that no
``REDUCE`` MAX answers a NaN. The fold and the top keep the released rule, under which a NaN input
gives the canonical NaN, so a NaN that reached any of their MAX operations would reach the
response.

The rule is the parameter ``MAX_NUMBER`` of the FP add and max unit (``ncc_fp_add``), passed on by
``ncc_fp_lane``. Its default is the released rule, and only ``lane_fp_unit`` sets it. The frozen
RTL, model and bench stay as released, so make still rebuilds the 1.0 databases from them. The
change to each is a patch in ``eco/maxnum/`` that make applies to a copy (``make maxnum-sources``).

Change in each adder
~~~~~~~~~~~~~~~~~~~~

==================  ==========================  ==========================================
Signal              Release 1.0                 Release 1.1
==================  ==========================  ==========================================
max pick            ``pick``                    ``nan_b | (!nan_a & pick)``
NaN flag of a MAX   ``nan_a | nan_b``           ``nan_a & nan_b``
NaN flag of an ADD  unchanged                   unchanged
==================  ==========================  ==========================================

``pick`` is the released order of the two flushed inputs, and a max pick of 1 takes input a. The
NaN flags come from the exponent and mantissa fields alone and are ready well before the magnitude
compare ends. No cell or net of the compare, alignment and sum cone changes, so the sum path keeps
its timing. The only register whose next state changes is the one that holds the special value
(``special_value_q``), and no register is added.

In the routed netlists the change lands on three points of each adder, because synthesis kept no
net of the NaN flags (it shares their exponent and mantissa terms with the infinity flags) and
takes the sign of a max as ``sign_a & sign_b`` without the pick:

- the max pick, ``(max & nan_b) | (pick & !(max & nan_a))``, which equals the new pick in a MAX and
  keeps the old one in an ADD;
- the NaN flag, which in a MAX becomes ``nan_a & nan_b``;
- the sign register's input, ``old | (max & !(nan_a & nan_b) & (sign_a | nan_a) & (sign_b | nan_b))``.

Each NaN flag is built in the new gates from the base's exponent and mantissa terms, with the late
mantissa terms last. The round adds 43 cells to each revision's partition and sizes only cells that
feed the special value registers alone (runs, Release 1.1 ECO).

Levels of release 1.1
~~~~~~~~~~~~~~~~~~~~~

=========================  ==========================================================  ========
Level                      Start of the ECO                                            Period
=========================  ==========================================================  ========
``ncc_lane_maxnum``        routed ``ncc_lane``                                         0.925 ns
``saimaa_ncc_maxnum``      routed ``saimaa_ncc``, reading ``ncc_lane_maxnum``          0.925 ns
``ncc_lane_eco_maxnum``    routed ``ncc_lane_eco``                                     0.888 ns
``saimaa_ncc_eco_maxnum``  routed ``saimaa_ncc_eco``, reading ``ncc_lane_eco_maxnum``  0.888 ns
=========================  ==========================================================  ========

- Each level carries the locked limits of its revision under its own name.
- Its ``[frozen]`` table starts at the routed database of its revision and keeps ports, pins, pin
  order, outline and the clock tree. The partition does not keep logic. It keeps its netlist, and
  lists its changed instances under ``except``: the new gates, the cells whose pins moved to them
  and the cells sized on the changed paths. The top keeps logic as well, since it only reads the
  new partition views.
- At most 3% of a level's standard cells move, and SLVT stays at or below 25%.
- The ECO netlist is proved equivalent to the patched RTL, and every register and output outside
  the changed cones is proved equivalent to the released netlist.

The 1.0 levels stay buildable and unchanged. They are rebuilt and judged from the 1.1 commit, whose
1.0 configurations and limits are those of release 1.0, because a checkout of b1d7a8a predates the
1.1 limits and fails the lock check.

Neither revision's layouts carry spare cells. Release 1.1 is made on the routed databases before
any masks, and a functional change after masks would need every layer.

Release 1.2: spare cells
------------------------

Release 1.2 adds spare cells to the routed layouts of both revisions, on the logic of release 1.0,
and proves them by making release 1.1's change again with spares and metal alone. The spare levels
keep every cell of their revision where it stands, so their base layers are the revision's plus the
spares.

Spare group
~~~~~~~~~~~

Each group holds 16 logic cells, one scan flop and a tie cell of each polarity. The logic cells are
the small gates that a late fix most often needs. The mix was set by mapping release 1.1's patch
gate by gate. Its 43 gates use AND2, NAND3, NAND2, AND3, OA22, AO32, OA21, AO21, AO31 and INV. AO31,
AO32 and OA22 are made from an AND2, an AND3 or an AO21 wired as an OR2 in front of an AO21 or
OA21, so one adder's three points take about 13 spares, mostly AO21 and AND2. Against a plain mix of
two NAND2, two NOR2, an AND2, an AO21 and an AOI21 with the rest below, the group trades the second
RVT NAND2, the second NOR2 and the AOI21 for a second AND2, an AND3 and a third AO21. The spare
trials at 0.888 ns then moved the gates on late paths to LVT, and two AO21 to x2 drive (runs,
Release 1.2 spare cells and metal-only drill).

=========  ========================  =====  ======
Cell       Type                      Count  Inputs
=========  ========================  =====  ======
inverter   ``INVx2`` RVT             2      TIELO
buffer     ``BUFx2`` RVT             1      TIELO
NAND2      ``NAND2x1`` RVT, LVT      1, 1   TIELO
NAND3      ``NAND3x1`` LVT           1      TIELO
NOR2       ``NOR2x1`` RVT            1      TIEHI
AND2       ``AND2x2`` RVT, LVT       1, 1   TIELO
AND3       ``AND3x1`` LVT            1      TIELO
AO21       ``AO21x1`` RVT            1      TIEHI
AO21       ``AO21x2`` LVT            2      TIEHI
OA21       ``OA21x2`` LVT            1      TIEHI
AOI22      ``AOI22x1`` RVT           1      TIEHI
XOR2       ``XOR2x1`` RVT            1      TIELO
scan flop  ``SDFHx1`` LVT            1      TIELO
tie cells  ``TIELOx1``, ``TIEHIx1``  1, 1   none
=========  ========================  =====  ======

- Nine of the 16 logic cells are RVT. The inverters, the buffer and two AO21 are x2, so that they
  can drive a split load or a long wire. The other gates have the smallest drive of their type
  that the flow may use.
- OR-type gates rest on TIEHI, so an AO21 can serve as an OR2 with its A2 left where it is.
- Outputs are open, and every spare is ``dont_touch`` and named ``spare_<group>_<cell>``.
- The flop is the type that scan insertion uses, with data, scan data and scan enable on TIELO. It
  is on no scan chain. Its clock comes from the nearest ungated ``core_clk`` leaf through a
  ``BUFx2`` SLVT of its own (``spare_<group>_clktap``) placed beside that leaf's nearest clock
  pin. Wired straight to the leaf, up to 60 µm away, the flops cost the partition 3.8 ps of hold at
  FF in the first trial. Leaves that launch paths within 12 ps of the level's worst setup slack
  take no spare flop, and each further flop on a leaf counts as 40 µm farther.
- M2 is kept clear over every cell of a group when the level is routed again, and the tie nets run
  on M2 and M3 alone. A change can then reach each spare pin on M2 and cut a spare off its tie
  without touching M4. Routed in one pass, seven spare pins had no M2 track left and 25 of 70 tie
  nets climbed to M4.

Grid
~~~~

One group stands at each point of a uniform grid of about 15 x 15 µm over the standard-cell rows,
and is legalized into free sites around the point with every existing cell locked. A point inside
a macro or partition, or within its 1.08 µm halo, takes no group.

=========  ===================================================  ======  =====  =========
Level      Regions                                              Grid    Cells  Area
=========  ===================================================  ======  =====  =========
partition  datapath between the buffer macros, 106.5 x 71.8 µm  7 x 5   700    74.0 µm2
top        hub (two boxes) and the three 12 µm channels         73 pts  1,460  154.3 µm2
=========  ===================================================  ======  =====  =========

The partition has 35 groups, 2.6% of its standard cells, and its utilization rises from 53.3% to
54.1%. The top has 73 groups (32 of the 45 points of the west hub, which holds the macros, 18 in the
east hub, 5 in the channel west of ``u_lane1`` and 9 in each channel between stacked partitions),
3.3% of its own standard cells. Counts include the clock buffers of the spare flops. Every cell
landed within 5 µm of its grid point (4.84 µm at most in the partition, 3.57 µm at the top).

Levels of release 1.2
~~~~~~~~~~~~~~~~~~~~~

===============================  ======================================================================  ====  ========
Level                            Start                                                                   Func  Period
===============================  ======================================================================  ====  ========
``ncc_lane_spare``               routed ``ncc_lane``                                                     1.0   0.925 ns
``saimaa_ncc_spare``             routed ``saimaa_ncc``, reading ``ncc_lane_spare``                       1.0   0.925 ns
``ncc_lane_eco_spare``           routed ``ncc_lane_eco``                                                 1.0   0.888 ns
``saimaa_ncc_eco_spare``         routed ``saimaa_ncc_eco``, reading ``ncc_lane_eco_spare``               1.0   0.888 ns
``ncc_lane_spare_maxnum``        routed ``ncc_lane_spare``, metal only                                   1.1   0.925 ns
``saimaa_ncc_spare_maxnum``      routed ``saimaa_ncc_spare``, reading ``ncc_lane_spare_maxnum``          1.1   0.925 ns
``ncc_lane_eco_spare_maxnum``    routed ``ncc_lane_eco_spare``, metal only                               1.1   0.888 ns
``saimaa_ncc_eco_spare_maxnum``  routed ``saimaa_ncc_eco_spare``, reading ``ncc_lane_eco_spare_maxnum``  1.1   0.888 ns
===============================  ======================================================================  ====  ========

- Each level carries its revision's locked limits under its own name.
- A spare level's ``[frozen]`` table starts at the revision's routed layout and keeps ports, pins,
  pin order, outline, clock tree, logic and placement, with ``spare_*`` under ``except``. The
  partition's abstract equals its revision's, and setup and hold at every corner stay within 1 ps
  of the revision's unless the record names the path and its cause.
- A metal-only level adds, removes, resizes and moves no cell. Its ``[frozen]`` table starts at the
  spare level's routed layout and also keeps ``base_layers``, and lists under ``layers`` the masks
  that the change must not touch.

Verification
------------

The reference model is ``model/ncc_model_pkg.sv``. It is written from this specification and the
interface specification and follows the FP fold order bit for bit. The top-level testbench is
written from the same documents by someone other than the RTL's author. It has a data-array model
that answers in order after a random delay and an LLC traffic generator on ``llc_req`` and
``llc_fill``, and checks every response and every data-array write against the model.

===============================  ===============================================================
Run                              Purpose
===============================  ===============================================================
``+test=workload``               back-to-back 128-line ``REDUCE`` commands of every type with no
                                 contention. Prints ``FIGURE int_lines_per_kcycle``,
                                 ``FIGURE fp_lines_per_kcycle`` and ``FIGURE fp_cycles_per_line``,
                                 and gives the activity for power
``+test=random +seed=N``         random commands, data-array delays, ``llc_fill`` stalls and
                                 random ``da_req_ready`` and ``rsp_ready`` (seeds 1 and 2 are the standing runs)
``+test=directed``               the cases of the design review, one by one
``+test=tlb``                    misses, permission faults, ``CONFIG`` writes and remaps
``+test=core_reset``             core resets in random traffic (review cases DR-11 and SR-2)
``+test=mesh_reset``             mesh resets in random traffic, then mesh, core and joint resets
                                 with ``test_mode`` at 1
``+test=reset_sweep``            core, mesh and joint resets at the minimum length, started in
                                 each cycle of a command transfer and of a response transfer
``+test=mesh_reset_edge``        mesh and joint resets that fall just before the ``mesh_clk``
                                 edge at which a flit or a response would be handed over
``+test=reduce_bound``           FP ``REDUCE`` commands with others behind them while the array
                                 holds its answers and then returns them one a cycle. Prints
                                 ``FIGURE reduce_response_core_cycles``
===============================  ===============================================================

The goals of the specification hold the integer rate, and the FP rate times its cycles per line, at
990 lines or more per 1,000 core cycles. Every run times each ``REDUCE`` at the ports against 28
``core_clk`` plus 4 ``mesh_clk`` cycles from the edge that takes its last read beat. The top's
assertions (the reduce bound, with no exemption, and no data-array response without a read
outstanding) and the partition's assertions on the hub rules run in every
run. The bench runs at the released ``FP_LANES`` = 2. The value 4 is checked by every run of the
bench against a copy of the package with the constant changed (``make test-fp-lanes-4``).

Freeze
------

The RTL is frozen at commit e1fc71b ("Hold the design's assertions until both resets have acted,
and declare before use"). The bench's eight runs pass on it, its coverage is above 90% of lines
and branches, and the mutant check catches 29 of 30 mutants over all modules and 19 of 20 in
control logic. From this commit on, coverage and mutants run in every landing, and an RTL change
needs a reason from a report, a review or a failing test, which its commit message gives.

The top's RTL changed since, at commits c9f7d9a and 8a47e3f, for two faults at the ports: the mesh
reset now gates ``cmd_ready`` and ``rsp_valid`` through its synchronizer, and read data are taken
at the compute rate. Each has its own bench run that fails without it (``+test=mesh_reset_edge``
and ``+test=reduce_bound``), so the bench has ten runs. The partitions' RTL is unchanged.
