Floorplan and scan check
========================

``scripts/check_floorplan.tcl`` reads a placed database and the level's settings in
``flow/BLOCK/setup.tcl``, and takes the top routing layers from the locked limits.
It checks utilization, SLVT share, macro halos, the density of the pin-edge bands,
pin sides and layers (and the notch edges at the top), routing layers, macro
orientation and place, channel widths, the empty notch, and every scan chain from
its scan input to its scan output. ``make check-floorplan-ncc_lane`` and
``make check-floorplan-saimaa_ncc`` run it.

Good input
----------

On the base partition (run lane-base) every check passes::

    ok   utilization 43.9%, at most 54%
    ok   SLVT is 8.7% of 26083 cells
    ok   no cell in the halos of 4 macros
    ok   2 pin-edge bands within their density
    ok   402 signal pins on their sides and layers
    ok   signal routing M2-M5, clocks M4-M5, within M5
    ok   u_operand_buffer.g_half\[0\].u_macro is MY
    ...
    ok   chain scan_in[0] to scan_out[0]: 909 flops on core_clk
    ...
    ok   every flop but the unscanned ones is on a chain

The top (run top-base) passes as well, with chains of 7,833 flops on core_clk and
317 on mesh_clk, and chains 0 to 15 joined to the partitions' scan pins.

Bad input
---------

We wrote a copy of a placed partition with one operand-buffer macro turned to R0 in
place and ``drain_data[5]`` moved to the west edge on M4. The check failed, with
exit code 1::

    FAIL 838 cells stand in macro halos
    FAIL drain_data[5] is on the west side on M4, not on the south side on M5
    FAIL u_operand_buffer.g_half\[0\].u_macro is R0, not MY
    Error: check_floorplan.tcl, 439 floorplan check of ncc_lane: 3 faults

Given a database that does not exist, it stopped at reading it, also with exit
code 1. A database with no macros or no cells stops the check before any item is
judged, and so does a limits file without its routing layers.

Fault found
-----------

The first version followed buffers on the partition's scan outputs both ways
without marking the nets it had seen, and ran for 30 minutes on a buffer pair. It
now searches breadth first over unseen nets, and the partition's check takes about
5 seconds.
