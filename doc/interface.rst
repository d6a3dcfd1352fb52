Saimaa-NCC interface
====================

Saimaa-NCC sits beside the data array of one LLC slice. It takes commands from the mesh stop on
``mesh_clk``, reads and writes whole 64-byte lines through the slice's data-array port on
``core_clk``, and returns one 64-bit response per command to the mesh stop. This note gives what is
seen at the ports, fully enough to verify from. The two clocks are asynchronous.

Ports
-----

=================  ===  =====  ============  ================================================
Port               Dir  Width  Clock         Meaning
=================  ===  =====  ============  ================================================
``core_clk``       in   1                    slice clock, 0.925 ns (0.888 ns in the ECO revision)
``core_rst_n``     in   1      async         core domain reset, active low
``mesh_clk``       in   1                    mesh clock, 1.000 ns
``mesh_rst_n``     in   1      async         mesh domain reset, active low
``cmd_valid``      in   1      mesh_clk      command flit valid
``cmd_ready``      out  1      mesh_clk      command flit accepted
``cmd_flit``       in   128    mesh_clk      command flit
``rsp_valid``      out  1      mesh_clk      response valid
``rsp_ready``      in   1      mesh_clk      response taken
``rsp_data``       out  64     mesh_clk      response value
``rsp_fault``      out  1      mesh_clk      the command ended in a fault
``da_req_valid``   out  1      core_clk      data-array request valid
``da_req_ready``   in   1      core_clk      data-array request accepted
``da_req_write``   out  1      core_clk      1 for a write, 0 for a read
``da_req_addr``    out  40     core_clk      physical line address
``da_req_wdata``   out  512    core_clk      write data, byte i in bits [8i+7:8i]
``da_req_wbe``     out  64     core_clk      write byte enables
``da_rsp_valid``   in   1      core_clk      read data valid
``da_rsp_ready``   out  1      core_clk      read data accepted
``da_rsp_rdata``   in   512    core_clk      read data
``llc_req``        in   1      core_clk      other LLC traffic wants the data-array port
``llc_fill``       in   1      core_clk      a demand fill wants the data-array port
``llc_gnt``        out  1      core_clk      the LLC owns the data-array port in this cycle
``scan_en``        in   1                    scan shift enable, 0 in functional mode
``test_mode``      in   1                    test mode, 0 in functional mode
``scan_in``        in   18                   scan chain inputs
``scan_out``       out  18                   scan chain outputs
=================  ===  =====  ============  ================================================

Every output leaves a register, and ``cmd_ready`` and ``rsp_valid`` are also gated by the mesh
reset (see Mesh reset alone). Every input is registered at its pin, except ``da_req_ready``
and ``rsp_ready``, which select whether the two-entry output buffer behind their interface holds
or advances. A transfer on a valid/ready pair takes place at a rising edge of its clock at which
both are high. A valid, once raised, stays high with its payload unchanged until the transfer,
on every interface except the data-array request (see Arbitration). Ready may rise and fall in
any cycle.

Lane partition k (``u_lane0`` to ``u_lane3``) owns bytes 16k to 16k+15 of every line, that is
``da_req_wdata``, ``da_rsp_rdata`` bits [128k+127:128k] and ``da_req_wbe`` bits [16k+15:16k].

Commands
--------

A command is one or two flits, accepted back to back in the sense that no flit of another command
comes between them. ``MAP`` has two flits; ``REDUCE``, ``CONFIG`` and an illegal opcode have one.
Commands execute in order, and every command returns exactly one response, in command order.

Flit 0
~~~~~~

==========  =========  ======================================================
Bits        Field      Meaning
==========  =========  ======================================================
[3:0]       opcode     1 ``MAP``, 2 ``REDUCE``, 3 ``CONFIG``; others illegal
[6:4]       type       0 INT8, 1 INT16, 2 INT32, 3 BF16, 4 FP32; others illegal
[10:7]      op         see Operations
[11]        scalar     ``MAP``: B is the scalar of flit 1, ignored by ``REDUCE``
[23:12]     count      number of lines minus one (1 to 4,096 lines)
[71:32]     a          virtual line address of A[0]
[111:72]    dst        ``MAP``: virtual line address of dst[0], ignored by ``REDUCE``
others                 ignored
==========  =========  ======================================================

Line k of a stream is at virtual line address base + k (40 bits, wrapping).

Flit 1 (``MAP``)
~~~~~~~~~~~~~~~~

==========  =========  ======================================================
Bits        Field      Meaning
==========  =========  ======================================================
[63:0]      mask       byte i of every destination line is written if mask[i] is 1
[103:64]    b          scalar = 0: virtual line address of B[0]
[127:64]    value      scalar = 1: the scalar, in its low element-width bits
others                 ignored
==========  =========  ======================================================

``CONFIG`` flit
~~~~~~~~~~~~~~~

==========  =========  ======================================================
Bits        Field      Meaning
==========  =========  ======================================================
[3:0]       opcode     3
[7:4]       target     0 write a TLB way, 1 invalidate the whole TLB, 2 write a control register; others illegal
[13:8]      set        TLB set (target 0)
[15:14]     way        TLB way (target 0)
[23:16]     register   control register number (target 2)
[95:32]     value      the TLB entry or the register value
others                 ignored
==========  =========  ======================================================

Fields that a target does not use are ignored.

There is one control register, number 0, ``arb_share`` (bits [3:0] of the value, reset value 1,
0 read as 1, the other bits of the value are ignored): the number of cycles in a row that the NCC may own the data-array port while other
LLC traffic waits. Other register numbers are illegal.

Operations
~~~~~~~~~~

====  =======  ===============================  ======================  ====================
Code  Op       ``MAP`` result element           ``MAP`` types           ``REDUCE`` types
====  =======  ===============================  ======================  ====================
0     ADD      A + B (integers wrap)            all                     all
1     SUB      A - B (wraps)                    INT8, INT16, INT32      none
2     MIN      signed minimum                   INT8, INT16, INT32      INT8, INT16, INT32
3     MAX      signed (or FP) maximum           all                     all
4     AND      A & B                            INT8, INT16, INT32      INT8, INT16, INT32
5     OR       A | B                            INT8, INT16, INT32      INT8, INT16, INT32
6     XOR      A ^ B                            INT8, INT16, INT32      INT8, INT16, INT32
7     CMPEQ    all ones if A == B, else zero    INT8, INT16, INT32      none
8     CMPGT    all ones if A > B (signed)       INT8, INT16, INT32      none
====  =======  ===============================  ======================  ====================

A combination outside this table, an illegal type or opcode, or an illegal ``CONFIG`` target or
register ends the command with the fault ``ILLEGAL`` and no other effect.

Element e of a line is bits [8e+7:8e] for INT8, [16e+15:16e] for INT16 and BF16, and
[32e+31:32e] for INT32 and FP32. With scalar set, every element of B is the low element-width bits
of the scalar.

``MAP`` computes dst[k] = op(A[k], B[k]) for k = 0 to n-1 and writes dst[k] with ``da_req_wbe``
equal to the command's mask.

``REDUCE`` computes one 64-bit value over every element of A[0] to A[n-1]:

- ADD of integers: the 64-bit signed sum of the sign-extended elements.
- MIN and MAX of integers: the signed extreme, sign-extended to 64 bits.
- AND, OR and XOR of integers: the element-width result, zero-extended to 64 bits.
- ADD and MAX of BF16 and FP32: the result in bits [15:0] or [31:0], upper bits zero, computed in
  the fixed order given below.

Floating point
~~~~~~~~~~~~~~

FP32 and BF16 arithmetic follows IEEE 754 with round to nearest, ties to even, and these rules:

- An input with a zero exponent field (a zero or a subnormal) is read as a zero of its sign.
- In an ADD, a NaN input and inf + -inf give the canonical quiet NaN, 0x7FC00000 (FP32) or
  0x7FC0 (BF16).
- -0 + -0 = -0. Every other exact zero sum is +0.
- A sum is rounded at 24 (FP32) or 8 (BF16) significant bits. A rounded magnitude of 2^128 or more
  gives an infinity of the sum's sign. A magnitude below 2^-126 gives a zero of the sum's sign; such
  a sum is always exact.
- MAX of two inputs that are not NaN returns the larger flushed input, with +0 larger than -0. A
  MAX with a NaN input follows the rule of its release (NaN in MAX, below).

A floating-point ``REDUCE`` folds in this order, which makes the result independent of stalls and
of the number of FP adder lanes:

1. In each lane partition, every element position e keeps two partials, one over the even lines
   and one over the odd lines of the command, each starting at the identity (-0 for ADD, -inf for
   MAX) and taking its lines in order: even[e] = ((id op A[0][e]) op A[2][e]) op ..., and
   odd[e] = ((id op A[1][e]) op A[3][e]) op ...
2. p[e] = even[e] op odd[e].
3. The partition's partial L is (p0 op p1) op (p2 op p3) for FP32, and
   ((p0 op p1) op (p2 op p3)) op ((p4 op p5) op (p6 op p7)) for BF16, where p0 is the lowest
   element of the partition's 16 bytes.
4. The result is (L0 op L1) op (L2 op L3), where Lk is lane partition k's partial.

NaN in MAX
^^^^^^^^^^

Release 1.1 changes one rule. A MAX with exactly one NaN input returns the other input, so that
NaN elements, which software uses to mark missing values, drop out of a maximum. The rule holds for
BF16 and FP32, in ``MAP`` and in every step of a ``REDUCE``:

======================  ==============================  ==============================
Inputs of a MAX         Release 1.0                     Release 1.1
======================  ==============================  ==============================
no NaN                  the larger, +0 above -0         the larger, +0 above -0
exactly one NaN         the canonical quiet NaN         the other input, flushed
both NaN                the canonical quiet NaN         the canonical quiet NaN
======================  ==============================  ==============================

A NaN input may be quiet or signalling. The other input is returned as the zero flush leaves it,
so a subnormal comes back as a zero of its sign. Release 1.1 is maximumNumber of IEEE 754-2019
(section 9.6) on flushed inputs. FP ADD and every integer operation are the same in both releases,
and release 1.1 adds no register, port or latency.

The levels ``ncc_lane``, ``saimaa_ncc``, ``ncc_lane_eco`` and ``saimaa_ncc_eco`` follow release
1.0, in which any NaN input gives the canonical quiet NaN. The levels ``ncc_lane_maxnum``,
``saimaa_ncc_maxnum``, ``ncc_lane_eco_maxnum`` and ``saimaa_ncc_eco_maxnum`` follow release 1.1.

The fold order above and its -inf identity are the same in both releases. Under release 1.1 a NaN
element leaves its partial as it was, so a ``REDUCE`` MAX skips its NaN elements, and one whose
elements are all NaN returns -inf (0xFF800000, or 0xFF80 for BF16). Under release 1.0 one NaN
element makes the result the canonical quiet NaN.

In the examples, A and B are the elements of one position in a ``MAP``. The BF16 word is elements 1
and 0 of a line, read as bits [31:0]. A ``REDUCE`` result is ``rsp_data[31:0]`` for FP32 and
``rsp_data[15:0]`` for BF16, with the upper bits zero.

.. list-table::
   :header-rows: 1
   :widths: 17 11 24 14 17 17

   * - Case
     - Command
     - A
     - B
     - Release 1.0
     - Release 1.1
   * - one quiet NaN
     - ``MAP`` FP32
     - 0x7FC00000
     - 0x3F800000 (1.0)
     - 0x7FC00000
     - 0x3F800000
   * - one quiet NaN, negative, with a payload
     - ``MAP`` FP32
     - 0xC2C80000 (-100.0)
     - 0xFFC12345
     - 0x7FC00000
     - 0xC2C80000
   * - one signalling NaN
     - ``MAP`` FP32
     - 0x7F800001
     - 0x40490FDB (3.1415927)
     - 0x7FC00000
     - 0x40490FDB
   * - both NaN, one signalling
     - ``MAP`` FP32
     - 0x7FA00000
     - 0xFFC00000
     - 0x7FC00000
     - 0x7FC00000
   * - NaN against -inf
     - ``MAP`` FP32
     - 0x7FC00000
     - 0xFF800000
     - 0x7FC00000
     - 0xFF800000
   * - NaN against -0
     - ``MAP`` FP32
     - 0x80000000
     - 0x7FC00000
     - 0x7FC00000
     - 0x80000000
   * - NaN against a subnormal
     - ``MAP`` FP32
     - 0x7FC00000
     - 0x807FFFFF
     - 0x7FC00000
     - 0x80000000
   * - signalling NaN against a subnormal
     - ``MAP`` BF16
     - 0x0045
     - 0xFF81
     - 0x7FC0
     - 0x0000
   * - NaN in one half of a word
     - ``MAP`` BF16
     - 0x7FC14080 (NaN, 4.0)
     - 0x40004040 (2.0, 3.0)
     - 0x7FC04080
     - 0x40004080
   * - every element NaN
     - ``REDUCE`` FP32
     - two lines, every element 0x7FC00000 or 0xFF800001
     - none
     - 0x7FC00000
     - 0xFF800000
   * - every element NaN
     - ``REDUCE`` BF16
     - one line, every element 0xFFC0
     - none
     - 0x7FC0
     - 0xFF80
   * - some elements NaN
     - ``REDUCE`` FP32
     - A[0]: every element 0x7FC00000 except element 5, 0x40400000 (3.0). A[1]: every element
       0xBF800000 (-1.0) except element 9, 0x7F800001. A[2]: every element 0x7FC00000.
     - none
     - 0x7FC00000
     - 0x40400000
   * - some elements NaN, the largest a subnormal
     - ``REDUCE`` BF16
     - A[0]: every element 0xFFC0. A[1]: every element 0xC000 (-2.0) except element 17,
       0x8001.
     - none
     - 0x7FC0
     - 0x8000

In the last FP32 example, partition 1 (elements 4 to 7) takes 3.0 into the even partial of its
position 1, and partition 2 skips the signalling NaN, so its position 1 gives -inf from both
partials. The partials are -1.0, 3.0, -1.0 and -1.0, and the result is 3.0. In the BF16 example the
even partials stay at -inf, and partition 2 (elements 16 to 23) takes 0x8001 as -0 into the odd
partial of its position 1. -0 is above -2.0 at every later step, so the result is -0.

Responses
~~~~~~~~~

==============  ===========  ================================================================
Command         rsp_fault    rsp_data
==============  ===========  ================================================================
``MAP``         0            [12:0] the number of lines written (n), other bits 0
``REDUCE``      0            the result
``CONFIG``      0            0
any, faulted    1            [63:56] cause, [12:0] index of the line that faulted, other bits 0
==============  ===========  ================================================================

============  =====  ====================================================================
Cause         Code   Raised by
============  =====  ====================================================================
TLB_MISS      1      a line whose A, B or dst page has no valid matching TLB way
PERMISSION    2      a dst page whose entry is valid but not writable
ILLEGAL       3      an illegal opcode, type, op, combination, target or register (index 0)
============  =====  ====================================================================

When line j is the first line whose A, B or dst translation fails (checked in that order), lines
0 to j-1 are written in full, no line from j on is written (whether such lines are read is free), and
the response carries j. A faulted
``REDUCE`` discards its partials.

Translation
-----------

The TLB has 64 sets of four ways. A virtual line address va selects set va[11:6] and is compared
with the tag va[39:12]. The physical line address is {ppn, va[5:0]}. Pages are 4 KiB (64 lines).

=========  =========  ===============================================
Bits       Field      Meaning
=========  =========  ===============================================
[63]       valid
[62]       writable   dst pages must be writable
[61:34]    tag        va[39:12]
[33:0]     ppn        physical line address [39:6]
=========  =========  ===============================================

When several valid ways match, the lowest way number is taken. Each of the three streams (A, B
and dst) keeps its last translation, across commands, so the TLB is read once for each page and
stream. A ``CONFIG`` waits until every earlier command has issued all its data-array requests,
then writes the TLB or the register, then drops the kept translation of every stream, so that
every later command translates through the new entries. After a core reset every TLB way is
invalid and no translation is kept.

Ordering
--------

- A command's first data-array read is accepted at the port after every write of every earlier
  command has been accepted.
- A command's first write is accepted after every read of every earlier command.
- A ``MAP`` reads A[k] and B[k] before it writes dst[k]. Its response is written only after the
  request of its last write has been accepted.
- Within one ``MAP``, a read of a line that the same command also writes may return the line as
  it was before or after that write, and the order of such a read and write is free. Every
  enabled destination byte is written with the result computed from the values that were read.
  A destination equal to its source (dst = A or dst = B) is an in-place update, since line k is
  read before it is written.
- Between the NCC and other LLC traffic to one line, the order is the order of acceptance at the
  array: an NCC request counts when ``da_req_valid`` and ``da_req_ready`` are high at an edge, and
  an LLC access in a cycle in which ``llc_gnt`` is high.
- Responses leave in command order, although commands may finish out of order internally.

Data-array port
---------------

Reads return one ``da_rsp_*`` beat each, in the order in which they were accepted. The slice may
hold ``da_req_ready`` low in any cycle and must hold it low in every cycle in which ``llc_gnt`` is
high. Because the arbiter may give the port to the LLC, ``da_req_valid`` may fall without a
transfer; its payload is unchanged until it is accepted or the valid falls.

Read data are taken no faster than the lines can be computed, so ``da_rsp_ready`` falls in some
cycles while lines wait for compute, for example every other cycle while floating-point lines
arrive back to back with ``FP_LANES`` = 2. The slice must then hold its beat, ``da_rsp_valid`` and
``da_rsp_rdata`` unchanged, until it is taken. A held beat never stops the NCC from taking the
beats that follow once the lines ahead of it are computed, whatever the slice does with its
request port meanwhile.

Arbitration
~~~~~~~~~~~

``llc_req`` and ``llc_fill`` are sampled at their pins, and ``llc_gnt`` leaves a register, so
``llc_gnt`` in cycle t+2 is decided from ``llc_req`` and ``llc_fill`` as they stand in cycle t. A
grant may therefore come up to two cycles after a request is dropped. A grant that the LLC does not use is lost. For each cycle the arbiter grants:

1. the LLC, while ``llc_fill`` is high (demand fills always win);
2. otherwise, when both the LLC and the NCC want the port, the NCC for up to ``arb_share`` cycles
   in a row and then the LLC for one;
3. otherwise whichever of the two wants it.

Clocks and resets
-----------------

``core_rst_n`` and ``mesh_rst_n`` are asynchronous and active low. Each is synchronized in its
own domain and bypassed when ``test_mode`` is 1. Each must stay low for at least 16 cycles of
``mesh_clk`` (16 ns), which covers the handshakes below. A reset may start in any cycle, also right
after the end of an earlier one.

Core reset alone
~~~~~~~~~~~~~~~~

- ``cmd_ready`` and ``rsp_valid`` fall from mesh-domain registers within four ``mesh_clk``
  edges of ``core_rst_n`` falling. The core domain then enters its reset, within four ``core_clk``
  edges of that acknowledgement. No transfer on the command or response port completes while the
  core domain is in reset.
- Every command that was accepted and has not yet had its response taken is discarded, with no
  response. Both sides of both clock-crossing queues are cleared.
- A command cut by the reset after its first flit was accepted is completed by the mesh side: the
  rest of its flits are accepted and discarded, so the next command starts at a flit 0.
- ``da_req_valid``, ``da_rsp_ready`` and ``llc_gnt`` are low from at most five ``core_clk`` edges
  after the ``mesh_clk`` edge at which ``cmd_ready`` falls until the third ``core_clk`` edge after
  ``core_rst_n`` rises, from which ``da_rsp_ready`` is high. ``core_rst_n`` also resets the
  slice's data-array port, so the slice must hold ``da_req_ready`` and ``da_rsp_valid`` low while
  ``core_rst_n`` is low, and must send no read data afterwards for a request accepted before the
  reset.
- After the release the TLB is invalidated by a sweep of its 64 sets before the first command is
  taken. ``cmd_ready`` rises once both sides of the command queue have left reset.

Mesh reset alone
~~~~~~~~~~~~~~~~

- ``cmd_ready`` and ``rsp_valid`` fall with ``mesh_rst_n``, through the clear of the mesh reset
  synchronizer and not at the next ``mesh_clk`` edge, so no transfer on either port completes at
  an edge at which the mesh side is in reset. The path from the pin to both ports is timed at one
  ``core_clk`` period less the ports' 500 ps output delay. A ``mesh_rst_n`` that falls with a
  ``mesh_clk`` edge therefore has both low for the mesh stop at the next edge. The same holds with
  ``test_mode`` at 1.
- Every command that the core side has taken whole, or taken in part, keeps no response: a whole
  command finishes (its writes take place) and its response is dropped; a command of which only
  flit 0 was taken is discarded. Both sides of both queues are cleared.
- ``cmd_ready`` rises after both sides of the command queue have left reset. The first response
  after the reset belongs to the first command accepted after it.

Both resets
~~~~~~~~~~~

The NCC starts empty, with no command and no response. ``cmd_ready`` rises after both domains
have left reset and the core side has acknowledged.

Throughput and latency
----------------------

- Compute runs at one line per core cycle on staged data, for every type. With ``FP_LANES`` = 2 a
  floating-point line takes two cycles.
- Back-to-back 128-line ``REDUCE`` commands with a data array that accepts every request and
  answers in order sustain at least 990 lines per 1,000 core cycles (integer, and floating point
  times its cycles per line), counted between the first and the last read accepted, at read
  latencies up to 100 ``core_clk`` cycles.
- A ``REDUCE`` result is written into the response queue at most 27 core cycles after the hub
  sends the staging write of the command's last line to the lane partitions, when no earlier
  response is waiting and the response queue has room. Cycles in which the queue is full, because
  ``rsp_ready`` is held low, are not counted. At the ports, ``rsp_valid`` rises at most 28
  ``core_clk`` cycles plus 4 ``mesh_clk`` cycles after the ``core_clk`` edge that takes the
  command's last read beat, when every earlier response was taken before that beat and
  ``rsp_ready`` stays high.

Test and scan
-------------

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1 and both clocks
run at 5.0 ns. ``scan_in[15:0]`` and ``scan_out[15:0]`` carry the four chains of each lane
partition (chains 4k to 4k+3 for ``u_lanek``), each followed by a segment of the top's ``core_clk``
flops. ``scan_in[16]``/``scan_out[16]`` carry the rest of the top's ``core_clk`` flops and
``scan_in[17]``/``scan_out[17]`` its ``mesh_clk`` chain. The 17 ``core_clk`` chains are within 10%
of their mean length. The scan flops of
ASAP7 have only an inverting output, so a chain may invert.
