Saimaa-NCC integration notes
============================

One Saimaa-NCC is placed in each of the 48 LLC slices, beside the slice's data array, with its
south edge on the data-array banks and its west edge toward the mesh stop. Its outline is an L that
leaves a northeast notch for the slice's tag and state pipeline. Two revisions are delivered from one
floorplan: the base at 1.08 GHz and the ECO revision at 1.125 GHz, which waits for the package
team's power approval.

The ports and their behaviour are given in the interface specification. These notes cover what the
slice and the chip have to provide around them.

Clocks and resets
-----------------

==============  ===========  ==========================================================
Pin             Edge         Notes
==============  ===========  ==========================================================
``core_clk``    south        slice clock, 0.925 ns (0.888 ns in the ECO revision)
``core_rst_n``  south        asynchronous, active low, synchronized inside
``mesh_clk``    west         mesh clock, 1.000 ns, asynchronous to ``core_clk``
``mesh_rst_n``  west         asynchronous, active low, synchronized inside
==============  ===========  ==========================================================

``core_clk`` enters the south edge on M7 at x = 130.576 um in the built layout, at the east end of
the address and control pins. The NCC builds its own tree and balances it against its partitions,
and the clock latency at the pin is given in the Liberty views. Each reset must be held low for at
least 16 ``mesh_clk`` cycles (16 ns), alone or together (the interface specification, section Clocks
and resets). The resets are bypassed around their synchronizers when ``test_mode`` is 1.

What the mesh stop must do
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Start again at a flit 0 after a mesh reset, for example by being reset with ``mesh_rst_n``.
- Drive ``mesh_rst_n`` from a ``mesh_clk`` register, unless the mesh stop is itself reset with it, so
  that ``cmd_ready`` and ``rsp_valid`` are seen low at the edge after its fall.

What the slice must do
~~~~~~~~~~~~~~~~~~~~~~

- Hold ``da_req_ready`` low in every cycle in which ``llc_gnt`` is high.
- Reset its data-array port with ``core_rst_n``.
- Hold ``da_req_ready`` and ``da_rsp_valid`` low while ``core_rst_n`` is low.
- Send no read data after a core reset for a request accepted before it.
- Return read data in the order of acceptance, one ``da_rsp_*`` beat per read.
- Hold a read beat, ``da_rsp_valid`` and ``da_rsp_rdata`` unchanged, until ``da_rsp_ready`` takes it.

The NCC in turn keeps ``da_req_valid``, ``da_rsp_ready`` and ``llc_gnt`` low while its core domain
is in reset. Out of reset it takes read data no faster than it computes the lines, so
``da_rsp_ready`` falls in some cycles, for example every other cycle while floating-point lines
arrive back to back. The arbitration rules and the two-cycle grant delay are in the interface specification,
section Arbitration.

Ports and budgets
-----------------

Every output leaves a register, and ``cmd_ready`` and ``rsp_valid`` are also gated by the mesh
reset synchronizer. Every input is registered at its pin except ``da_req_ready`` and
``rsp_ready``. Those two select whether a two-entry output buffer holds or advances, so each drives
one mux level inside the NCC. The budgets below are the specification's limits. The outside delay is
what the slice or the mesh stop may use, counted from the mean clock arrival at the NCC's port
registers.

====================  ======  ======================  =======================  ====================
Ports                 Mode    Input delay (min, max)  Output delay (min, max)  ECO revision, both
====================  ======  ======================  =======================  ====================
``da_*``, ``llc_*``   func    0, 370 ps               0, 370 ps                0, 355 ps
``cmd_*``, ``rsp_*``  func    0, 500 ps               0, 500 ps                unchanged
every port            shift   0, 1.0 ns               0, 1.0 ns                unchanged
====================  ======  ======================  =======================  ====================

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with 3 fF. The
minimum delays are 0 ps because the data array abuts. A driver that is weaker than a BUFx4, or a
longer wire than the abutment gives, has to be buffered on the slice's side.

Floorplan and pins
------------------

The bounding box is 280 x 333.18 um (93,290 um2). The notch runs from (140, 112.86) to
(280, 333.18), 140 x 220.32 um, which is 33% of the box. The outline's corners are (0, 0), (280, 0),
(280, 112.86), (140, 112.86), (140, 333.18) and (0, 333.18), with 62,446 um2 inside it. The NCC routes on M1 to M7 and leaves M8 and above to the chip.
The notch belongs to the tag and state pipeline, and no NCC pin faces it.

============  =====================================================================================
Edge          Pins
============  =====================================================================================
south         ``core_clk``, ``core_rst_n``, ``da_req_*``, ``da_rsp_*``, ``llc_req``, ``llc_fill``,
              ``llc_gnt``, on M5 and M7
west          ``mesh_clk``, ``mesh_rst_n``, ``cmd_*``, ``rsp_*``, ``scan_en``, ``test_mode``,
              ``scan_in``, ``scan_out``
notch edges   none
============  =====================================================================================

The data-array pins are ordered along the south edge by the lane partition that they serve. Bytes
16 to 31 of the line (``da_req_wdata`` and ``da_rsp_rdata`` bits [255:128], ``da_req_wbe`` bits
[31:16]) stand under the east part, 272 pins between x = 146.0 and 271.8 um in the built layout.
The other three partitions' bytes, the address and the control stand under the west column, 866
pins. The banks should present their bytes in the same order to keep the abutment straight. The
exact order is in the LEF.

Power
-----

The supplies are ``VDD`` and ``VSS``. The NCC has an M6 and M7 mesh over the whole L, and takes its
supply from its M7 straps (10.8 um pitch), where the chip grid above lands. The specification's 3%
static drop is the NCC's own, from those feed points down, with 1% in the lane partitions and 2% in
the top. The chip grid's drop down to the M7 straps is outside this budget.

The macros are counted at 3 mW for each of the sixteen ``fakeregfile_128x64``, 1 mW for each of the
three ``fakeregfile_32x46`` and 5 mW for the ``fakeram7_64x256``, 56 mW in all. Their Liberty views
are typical only, so these powers and any timing through the macros are estimates. The power on the
sustained workload and the static drop of the built layouts are in the hand-off notes, section
Power.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1 and both clocks run
at 5.0 ns (200 MHz). ``scan_in[17:0]`` and ``scan_out[17:0]`` carry 18 chains: four for each lane
partition, each continued through some of the top's ``core_clk`` flops, one for the rest of those
flops and one for the top's ``mesh_clk`` flops. The chain
assignment is in the interface specification, section Test and scan. A chain may invert, since the
ASAP7 scan flops have only an inverting output. The four flops of the two reset synchronizers are the
only unscanned flops.

Hand-off views
--------------

``make handoff`` builds the views of both revisions into ``build/handoff/``, with a folder for
each level (``ncc_lane`` and ``saimaa_ncc``, and ``ncc_lane_eco`` and ``saimaa_ncc_eco`` for the
ECO revision). The figures of the built views are in the hand-off notes.

============  ==============================================================================
View          Contents
============  ==============================================================================
GDS           the merged layout, the four partitions included
LEF           the L outline, the pins and the obstructions on M1 to M7
Liberty       a timing view at each sign-off corner (SS 0.63 V 100 C, FF, and typical)
netlist       the routed Verilog netlist of the top and the partition
SPEF          parasitics of the top and the partition at each corner
SDC           one file for each mode, ``func`` and ``shift``, as read on the routed layout, with
              the port budgets taken from the built clock tree
scan          each chain's ports, clock, length, polarity and flop order, traced in the routed
              netlist, with a partition's chain as one entry
============  ==============================================================================

The partition budgets and the ECO scripts are handed over with them.

Open items
----------

Release 1.0 is commit b1d7a8a. ``make release`` built both revisions from a clean checkout of it,
and all four levels passed ``signoff run --release``. Its layouts are byte for byte those built at
commit 27e0387. The runs and their figures are in the hand-off notes, section Sign-off runs. What is
still open:

- The ECO revision waits for the package team's power approval.
- The pitch of the chip grid, which sets the NCC's feed points, is to be agreed. The static drop was
  computed with an ideal supply on every M7 strap and must be repeated with the chip's bump map.
- The SRAMs have typical-only timing views, so timing, power and IR drop through them are estimates.
- The NCC's ``core_clk`` tree is long, 247 to 299 ps from the pin to the registers at SS in the
  Liberty views of the 27e0387 build. A shorter trunk to the partitions would change those clock
  arcs, and with them the slice's clock offset.
