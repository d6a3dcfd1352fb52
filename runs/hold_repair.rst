Hold repair: hold cells by endpoint class
=========================================

Hold is repaired at SS and FF with 10 ps in hand, after the clock tree and again on extracted wires
after detailed routing. Every buffer that the repair adds is named ``hold*``. On the current
layouts, the rebuild of top-route-3 and lane-route-6 at commit 124dce0, these buffers are 11% of the
partition's routed cells and 22% of the top's. Over the chip (the top and four partition copies)
they come to 24,494 cells and 2,014 um2. The figures below are the state before any change to the
hold repair.

After the clock tree the top's repair started from 4,661 failing ends, the worst at -53.9 ps on
``u_hub.u_da_port.rsp_data[174]`` (D), and put in 6,004 buffers. The partition's started from 1,230,
the worst at -48.2 ps on the scan input of ``issue_scalar_q[16]``, and put in 2,150. The rest went in
during and after routing. The report gives::

    hold cells ncc_lane: 3189 hold* cells, 262.98 um2, 43 serve more than one class
    hold cells saimaa_ncc: 11738 hold* cells, 962.34 um2, 261 serve more than one class

What was counted
----------------

``make hold-report`` reads each level's routed netlist and counts its ``hold*`` instances, which
must agree with the count placed in the level's DEF. From each hold cell the chain is followed
forward through buffers, inverters and further hold cells to the pins that end it, and back through
the same cells to the pin or port that drives it. Inverters are followed because the flops have
only an inverted output, so a register's value often reaches a macro or another register through
one. Each end gives one class, taken in this order:

- Scan: the SI pin of an ``SDFH*`` flop, from whatever source.
- Partition (top only): an end at an ``ncc_lane`` pin, or a chain that starts at one.
- Port: an end at an output port, or a chain that starts at an input port. This takes in the port
  registers, whose D is fed from a port through buffers.
- Macro: an input pin of a ``fakeregfile_*`` or ``fakeram7_*`` macro.
- Other: everything else, mostly register to register inside the level.

A hold cell whose chain reaches ends of k classes counts 1/k in each, in cells and in area, so the
columns add up to the level's totals. "Only" counts the cells that serve that class alone, and
"serving" those that serve it at all. Area is the LEF size of the cell.

Results
-------

Partition, 3,189 hold cells and 262.98 um2, of which 43 cells serve more than one class:

=====  =======  =====  =======  ==========  ======
Class  Cells    Only   Serving  Area (um2)  Area
=====  =======  =====  =======  ==========  ======
scan   1,366.5  1,355  1,378    105.68      40.2%
port   605.3    604    608      52.59       20.0%
macro  974.3    965    985      86.32       32.8%
other  242.8    222    265      18.39       7.0%
=====  =======  =====  =======  ==========  ======

Top, 11,738 hold cells and 962.34 um2, of which 261 cells serve two classes (scan and other):

=========  =======  =====  =======  ==========  ======
Class      Cells    Only   Serving  Area (um2)  Area
=========  =======  =====  =======  ==========  ======
scan       6,858.5  6,728  6,989    565.70      58.8%
port       1,419.0  1,419  1,419    124.41      12.9%
partition  943.0    943    943      72.94       7.6%
macro      399.0    399    399      34.02       3.5%
other      2,118.5  1,988  2,249    165.27      17.2%
=========  =======  =====  =======  ==========  ======

By cell type:

=====  =====================  =====  ==============  ==========
Level  Cell                   Count  Each (um2)      Area (um2)
=====  =====================  =====  ==============  ==========
lane   ``BUFx2_ASAP7_75t_L``  2,143  0.07290         156.22
lane   ``BUFx4_ASAP7_75t_L``  1,046  0.10206         106.75
top    ``BUFx2_ASAP7_75t_R``  8,080  0.07290         589.03
top    ``BUFx4_ASAP7_75t_R``  3,656  0.10206         373.13
top    ``BUFx3_ASAP7_75t_R``  2      0.08748         0.17
=====  =====================  =====  ==============  ==========

Every hold cell is a plain buffer. In these layouts the kit's ``HB1xp67`` to ``HB4xp67`` delay
cells are barred from layout with every other ``*xp*`` cell, so one delay cell could not stand in
for a chain of buffers.

Causes
------

Scan is the largest class at both levels. At the top 4,456 of the 8,712 scan flops have a hold chain
on SI, and in the partition 1,218 of 3,636. A shift path is a QN to SI wire with no logic, so the
flop's hold time, the 8 ps uncertainty, the 5% early and late derates and the 10 ps margin are all
paid in buffers. The derates weigh more the later the clock arrives, and the hub's registers are
clocked some 400 ps after the root. The chains are stitched by location after the first global
placement, before the clock tree is known, so neighbours on different tree branches are common.
Stitching along the tree's leaves, or giving the shift path the delay cells, are the first things to
try.

The port class comes from the inputs, which have a minimum delay of 0 against the clock's mean
arrival, so every register clocked later than that mean needs the difference in buffers. In the
partition it is mostly ``stage_data`` and ``issue_scalar``, and at the top ``da_rsp_rdata`` into
``u_hub.u_da_port`` and ``cmd_flit`` into the command queue's write side. The partition class at the
top is the same effect on ``drain_data`` and ``part_data``, which leave a partition register and are
caught in the hub's partition port registers.

The macro class is large in the partition only. Its chains end at the write data of the operand
buffers (from the staging registers) and of the result buffers (from the result logic). The macros
have a typical view only, so they carry an early derate of 0.90, twice that of the cells, and their
clock comes through a buffer of its own. At the top the class is the command queue's write data.

Other is mostly register to register inside the hub, in the write-data queue, the data-array port,
the top reduction and the sequencer. The 261 mixed cells at the top sit on a register output that
feeds both the next flop's SI and functional logic, so the fix for one class moves them too.

Not checked
-----------

- The classes follow the netlist's connections, not the timer. A cell is given to every end below
  it, whether or not that end was the one that failed when the cell went in, and no slack was read
  with the hold cells taken out.
- A chain that ends at a gate input is classed by its source alone (76 cells in the partition and
  170 at the top end at one). Nothing was traced through that logic.
- The counts are for the routed netlists only. The split between the repair after the clock tree
  and the repair after routing was read from the logs, not counted per class.

The report failed, as it must, on a truncated netlist (``make case-hold-cells``)::

    hold cells: tests/cases/hold_truncated.v: the text ends early FAIL
    case hold-cells: failed as expected PASS
