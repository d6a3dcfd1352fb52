Flow stops
==========

The partition's flow through placement is the CI run of the layout, so it must stop
on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
and an open supply pin (``flow/common/checks.tcl``). Each was seen to stop a run.

Unconstrained endpoint
----------------------

The first top floorplan with the real RTL stopped here. ``core_rst_n`` reaches the
first stage of a synchronizer into the mesh domain, and a port with only a
``set_max_delay`` gives its paths no start::

    Error: floorplan.tcl, 111 unconstrained endpoints:
    Warning: There is 1 unconstrained endpoint.
      u_front_end.u_reset_ctrl.u_core_pin_sync.stage1$_DFF_P_/D

Both resets now arrive with their own clock's edge (input delay 0 in the functional
mode, 1.0 ns in shift), and keep their bound of one period and no hold check.

Constraint that matches nothing
-------------------------------

A copy of the partition's constraints with a misspelt port stopped the floorplan::

    Error: floorplan.tcl, 10 constraints in /tmp/gs/bad.sdc match nothing:
    [WARNING STA-0366] port 'stage_vald' not found. Near it: stage_valid.
    [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.

Illegal macro and open supply
-----------------------------

On a copy of the placed partition, one buffer macro was moved onto the other and
one flop's VDD pin was cut::

    check_macros: illegal macros:
      u_operand_buffer.g_half\[1\].u_macro overlaps u_operand_buffer.g_half\[0\].u_macro
    check_supplies: 1 supply pins unconnected, such as {a_line\[0\]$_DFF_P_/VDD}

The grids of both supplies are also checked whole after the grid is built and after
placement.

Equivalence
-----------

The placed partition's netlist, scan flops and chains included, is proved equal to
the RTL with ``scan_en`` held at 0 and the scan outputs removed, in about 10
seconds. In a copy of that netlist one inverter was turned into a buffer, and the
check answered not equivalent, with exit code 1.
