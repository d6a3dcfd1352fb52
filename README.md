# Saimaa-NCC

Saimaa-NCC is the near-cache vector unit of one LLC slice. It takes `MAP`, `REDUCE` and `CONFIG`
commands from the mesh, stages whole 64-byte lines from the slice's data array into lane buffers,
computes INT8/16/32, BF16 and FP32 operations on them at one line per core cycle, and writes lines
back or returns one 64-bit result. It is built in ASAP7 as a top level, `saimaa_ncc`, with four
placed copies of one hardened lane partition, `ncc_lane`, and 20 SRAMs in all. The base revision
targets 1.08 GHz (0.925 ns) at SS (0.63 V, 100 C); a second revision is to reach 1.125 GHz
(0.888 ns) by ECO on the routed base.

![The routed top level: the L outline with its northeast notch, the four partitions, and the hub along the south edge](doc/images/saimaa_ncc.png)

**Status: all sixteen levels give `SIGNOFF PASS` in whole recorded runs on the sources of 00c6fff,
whose tops carry the repairs of the mesh-reset handshake and of the read pacing, and full scan.
Release 1.2 is not declared. Release 1.1 is commit 65ec47c and release 1.0 is commit b1d7a8a, and
their tops carry both faults.**

Two faults at the ports were repaired in the top's RTL. A mesh reset now gates `cmd_ready` and
`rsp_valid` through its synchronizer, so no command or response transfer completes at a `mesh_clk`
edge at which the mesh side is in reset (interface specification, Mesh reset alone). Read data are
now taken no faster than the lines are computed, so `da_rsp_ready` falls in some cycles and the
slice holds its beat, and a `REDUCE` answers within its bound whatever the array's latency, also
with two FP lanes (interface specification, Data-array port, and Throughput and latency). The hub's
bound assertion covers every `REDUCE`, and only the four flops of the two reset synchronizers are
off the scan chains. The partitions' RTL did not change, and their layouts are byte for byte those
of releases 1.0 and 1.1. The top was laid out once more (run top-route-10), and every top level
was made again from it by its own scripted stage: the ECO round at 0.888 ns, the 1.1 tops, and the
spare and metal-only tops of release 1.2. Every ECO, spare and metal-only script still runs on the
new layouts, so none was retired (runs, Mesh reset at the ports and read pacing).

| Level | Release | Built on | Period | Verdict | Setup at SS | Hold at FF |
|---|---|---|---|---|---|---|
| `ncc_lane` | 1.0 | RTL | 0.925 ns | `SIGNOFF PASS` | +53.1 ps | +9.7 ps |
| `saimaa_ncc` | 1.0 | RTL, reading `ncc_lane` | 0.925 ns | `SIGNOFF PASS` | +37.4 ps | +6.6 ps |
| `ncc_lane_eco` | 1.0 | ECO round on routed `ncc_lane` | 0.888 ns | `SIGNOFF PASS` | +22.1 ps | +13.7 ps |
| `saimaa_ncc_eco` | 1.0 | ECO round on routed `saimaa_ncc` | 0.888 ns | `SIGNOFF PASS` | +23.3 ps | +10.0 ps |
| `ncc_lane_maxnum` | 1.1 | functional ECO on routed `ncc_lane` | 0.925 ns | `SIGNOFF PASS` | +53.1 ps | +9.7 ps |
| `saimaa_ncc_maxnum` | 1.1 | routed `saimaa_ncc`, reading `ncc_lane_maxnum` | 0.925 ns | `SIGNOFF PASS` | +37.4 ps | +6.6 ps |
| `ncc_lane_eco_maxnum` | 1.1 | functional ECO on routed `ncc_lane_eco` | 0.888 ns | `SIGNOFF PASS` | +22.1 ps | +13.7 ps |
| `saimaa_ncc_eco_maxnum` | 1.1 | routed `saimaa_ncc_eco`, reading `ncc_lane_eco_maxnum` | 0.888 ns | `SIGNOFF PASS` | +23.3 ps | +10.0 ps |
| `ncc_lane_spare` | 1.2 | spare stage on routed `ncc_lane` | 0.925 ns | `SIGNOFF PASS` | +53.1 ps | +9.6 ps |
| `saimaa_ncc_spare` | 1.2 | spare stage on routed `saimaa_ncc` | 0.925 ns | `SIGNOFF PASS` | +37.4 ps | +6.6 ps |
| `ncc_lane_eco_spare` | 1.2 | spare stage on routed `ncc_lane_eco` | 0.888 ns | `SIGNOFF PASS` | +22.2 ps | +13.7 ps |
| `saimaa_ncc_eco_spare` | 1.2 | spare stage on routed `saimaa_ncc_eco` | 0.888 ns | `SIGNOFF PASS` | +22.7 ps | +10.0 ps |
| `ncc_lane_spare_maxnum` | 1.2 | routed `ncc_lane_spare`, metal only | 0.925 ns | `SIGNOFF PASS` | +26.9 ps | +9.6 ps |
| `saimaa_ncc_spare_maxnum` | 1.2 | routed `saimaa_ncc_spare`, reading `ncc_lane_spare_maxnum` | 0.925 ns | `SIGNOFF PASS` | +37.4 ps | +6.6 ps |
| `ncc_lane_eco_spare_maxnum` | 1.2 | routed `ncc_lane_eco_spare`, metal only | 0.888 ns | `SIGNOFF PASS` | +12.2 ps | +13.7 ps |
| `saimaa_ncc_eco_spare_maxnum` | 1.2 | routed `saimaa_ncc_eco_spare`, reading `ncc_lane_eco_spare_maxnum` | 0.888 ns | `SIGNOFF PASS` | +22.7 ps | +10.0 ps |

Each verdict is a whole `signoff run` with `--record` on this build, each partition's run before its
top's (`runs/signoff.csv`, runs, Mesh reset at the ports and read pacing).

Release 1.2 puts spare cells into both revisions and makes release 1.1's change again with spares
and metal alone (specification, Release 1.2: spare cells). The drill routes the change on M1 to M3
alone at both partitions, with no cell added, moved or resized and every layer above M3 unchanged.
At 0.925 ns it meets timing with the mapped patch (partition setup +26.9 ps at sign-off); at 0.888
ns it met only after the relaxed readers of the late mantissa terms went behind spare buffers and
hand-written mends copied the special flag's old terms next to their registers (setup +12.2 ps at
sign-off, +1.0 ps in the flow's own timing, which the partition's views carry to the top, +0.5 ps
in the flat check; runs, Release 1.2 spare cells and metal-only drill). Every window of the four
1.2 partitions that holds a spare or a changed wire, and every window of a spare group at the two
spare tops, has been through the DRC deck. `make release` for 1.2 has not run, and release 1.2 is
declared only at a commit whose release run passed.

![The 1.125 GHz spare partition: 35 spare groups (red) on their 15 um grid, each spare flop's clock buffer (orange) beside its leaf, drawn by make spare-images](doc/images/ncc_lane_eco_spare.png)

**Release 1.1 is commit 65ec47c.** Release 1.1 makes FP MAX
follow maximumNumber (a NaN element drops out of a maximum) by a functional ECO on the routed
layouts of both revisions, giving four new levels. `make release` ran whole on a clean checkout of
65ec47c: it built every level of both releases from the committed files, found the 1.0 layouts equal
to those of release 1.0, judged the four 1.1 levels with `signoff run --release`, and ran the own
checks of both 1.1 revisions. Every level passed, and so did every own check (runs, Whole
sign-off, section Release run of 1.1 at 65ec47c).

| Level | Built on | Period | Verdict with the release bars | Run |
|---|---|---|---|---|
| `ncc_lane_maxnum` | routed `ncc_lane` | 0.925 ns | `SIGNOFF PASS` | `signoff run --release` in `make release` at 65ec47c |
| `saimaa_ncc_maxnum` | routed `saimaa_ncc`, reading `ncc_lane_maxnum` | 0.925 ns | `SIGNOFF PASS` | `signoff run --release` in `make release` at 65ec47c |
| `ncc_lane_eco_maxnum` | routed `ncc_lane_eco` | 0.888 ns | `SIGNOFF PASS` | `signoff run --release` in `make release` at 65ec47c |
| `saimaa_ncc_eco_maxnum` | routed `saimaa_ncc_eco`, reading `ncc_lane_eco_maxnum` | 0.888 ns | `SIGNOFF PASS` | `signoff run --release` in `make release` at 65ec47c |

A 1.1 top keeps its revision's routed layout; only the partition under it changes. Sign-off's
`frozen` check of each top starts at that released layout, written by make as an OpenROAD
database (`start.odb`), and finds no cell added, removed, resized or moved and no net rerouted.
It cannot start at the DEF, since it stops on a DEF start that equals the final layout, nor at the
router's own database, which sign-off's OpenROAD cannot read; until that start was made, the tops
stood open on a `tool:` row each (runs, Whole sign-off, section Frozen start of the tops). The
frozen RTL and model stay as released, and the released bench gained only the special values and
a scoreboard fix (runs, Special values in the released bench). The change is three patches under
`eco/maxnum/` that make applies to a copy in `build/maxnum/`. An earlier release run at 3a9cb21
built the same layouts and ended with both tops failing `frozen` alone.

Release 1.0 stays as it was declared. Both revisions are laid out on the 54% outline (partition
130 x 73.98 um, top 280 x 333.18 um) from the frozen RTL. `make release` at b1d7a8a, which was
`make signoff` with the release bars, ran whole on a clean checkout: it built every level of both
revisions from the committed files, judged each with `signoff run --release`, and ran the own
checks of both revisions. Every level passed, and so did every own check:

| Level | Revision | Verdict | Run |
|---|---|---|---|
| `ncc_lane` | base, 0.925 ns | `SIGNOFF PASS` | `signoff run --release` in `make release` at b1d7a8a |
| `saimaa_ncc` | base, 0.925 ns | `SIGNOFF PASS` | `signoff run --release` in `make release` at b1d7a8a |
| `ncc_lane_eco` | 1.125 GHz, 0.888 ns | `SIGNOFF PASS` | `signoff run --release` in `make release` at b1d7a8a |
| `saimaa_ncc_eco` | 1.125 GHz, 0.888 ns | `SIGNOFF PASS` | `signoff run --release` in `make release` at b1d7a8a |

The layouts of that run are byte for byte those of commit 27e0387, whose whole runs wrote
`runs/signoff.csv`, and each release run matched that record. This commit rebuilds the same 1.0
layouts (`make layouts-1.0` compares their hashes with `runs/release-1.0-layouts.sha256`). Since
b1d7a8a the released bench has gained known-answer checks and special values (runs, Special values
in the released bench), and `make release` is now the release run of 1.1.

## Targets and results

Figures come from the whole recorded runs of this build (`runs/signoff.csv`, runs, Mesh reset at
the ports and read pacing) and from its own checks, unless the row names another source. The
partitions' layouts and figures equal those of the release runs at b1d7a8a. The ECO levels are
timed at 0.888 ns with the 1.125 GHz constraints. The SRAMs have typical-only timing views, so
every figure through them (timing, power, IR drop) is an estimate.

| Target | Limit | `ncc_lane` | `saimaa_ncc` | `ncc_lane_eco` | `saimaa_ncc_eco` | Source |
|---|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 3% uncertainty | >= 0 | +53.1 ps | +37.4 ps | +22.1 ps | +23.3 ps | sign-off |
| Hold at FF (worst corner), 8 ps uncertainty | >= 0 | +9.7 ps | +6.6 ps | +13.7 ps | +10.0 ps | sign-off |
| Flat timing across both levels, setup SS / hold FF | >= 0 | | +28.6 / +7.0 ps (hold at SS +29.8 ps) | | +15.0 / +10.1 ps (hold at SS +31.0 ps) | `make checks`, `make checks-eco` |
| Flat paths from `mesh_rst_n` to `cmd_ready` and `rsp_valid` through the synchronizer's clear | within one core period less 500 ps | | +194.3 ps | | +157.3 ps | `make checks`, `make checks-eco` |
| Die area | 10,000 um2 partition, 96,000 um2 top box | 9,617 | 93,290 | 9,617 | 93,290 | sign-off goals |
| Partition utilization | 54% within 1 point | 53.3% | | 53.4% | | `make checks`, `make checks-eco` |
| Channels between partitions | <= 12 um | | 11.89 um | | 11.89 um | `make checks` |
| Static IR drop | 1% partition, 2% top | 0.72% | 1.53% | 0.75% | 1.57% | sign-off (estimate) |
| Clock latency, mean at SS | | 140 ps | 270 ps | 140 ps | 270 ps | sign-off |
| Clock slew at TT | <= 60 ps | 28.2 ps | 23.4 ps | 28.3 ps | 23.4 ps | sign-off |
| SLVT share | <= 25% of cells | 9.9% | 5.1% | 9.8% | 5.1% | `make checks`, ECO round |
| Hold cells (was 3,189 and 11,738, 24,494 over the chip) | half | 888 | 3,412 | | | `make hold-report` |
| Longest core scan chain, against the mean | within 10% | 909 | 1,357 against 1,349 | 909 | 1,357 | `make check-scan-*` |
| Shift cycles per pattern (was 8,395 at the top) | | 909 | 1,357 | 909 | 1,357 | `make check-scan-*` |
| Unscanned flops | the four of the two reset synchronizers | none | 4 | none | 4 | `make check-floorplan-*` |
| ECO cells added, resized, moved | moved <= 3% | | | 122, 34, 0 | 19, 22, 2 | ECO round (`eco.figures`) |
| ECO netlist equivalent to the RTL | proved | | | proved | proved | `make eco` (equivalence) and sign-off `equiv` |
| ECO layout against its base (ports, pins, pin order, outline, clock tree, logic) | unchanged | | | pass | pass | sign-off `frozen` |
| DRC and LVS | clean | pass | pass | pass | pass | sign-off (deck on a sample of windows; further draws in `runs/signoff.rst`) |
| Integer REDUCE throughput | >= 990 lines per 1,000 cycles | | 1000 | | 1000 | bench `+test=workload` |
| FP REDUCE throughput times cycles per line | >= 990 | | 500 x 2 = 1000 | | 500 x 2 = 1000 | bench `+test=workload` |
| REDUCE result to response queue | <= 27 cycles | | held | | held | hub assertion, with no exemption, in every run |
| REDUCE result at the ports, from the edge that takes the last read beat | <= 28 core plus 4 mesh cycles (32.3 core cycles at 0.925 ns) | | 28.2 worst | | 28.4 worst | every bench run in sign-off (`FIGURE reduce_response_core_cycles`) |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 99.8% | 100%, 100% | 100%, 99.8% | sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% | sign-off |
| Cells, synthesized and routed | | 23,781, 27,377 | 27,070, 44,158 | 27,499 routed | 44,177 routed | specification, Cell counts |
| Power on the workload | | 42.1 mW | 208.4 mW | 43.3 mW | 214.3 mW | sign-off (estimate) |

![Hold cells per 5 x 5 um bin at the top, in the first base (left, 11,738) and the final base of 27e0387 (right, 3,354), drawn by make hold-density](doc/images/saimaa_ncc_hold_density.png)

### Release 1.1

Figures of the 1.1 levels come from the whole recorded runs of this build (`runs/signoff.csv`),
the ECO round's from its `eco.figures`, and the own checks' from `make checks-maxnum` and `make
checks-eco-maxnum`. The partitions' figures equal those of the release run at 65ec47c (runs, Release
1.1 ECO, and Whole sign-off, section Release run of 1.1 at 65ec47c), whose tops are the layouts
before the repairs.

| Target | Limit | `ncc_lane_maxnum` | `saimaa_ncc_maxnum` | `ncc_lane_eco_maxnum` | `saimaa_ncc_eco_maxnum` | Source |
|---|---|---|---|---|---|---|
| Setup at SS | >= 0 | +53.1 ps | +37.4 ps | +22.1 ps | +23.3 ps | sign-off |
| Hold at FF | >= 0 | +9.7 ps | +6.6 ps | +13.7 ps | +10.0 ps | sign-off |
| Flat timing, setup SS / hold FF (hold SS) | >= 0 | | +28.6 / +7.0 ps (+29.8 ps) | | +15.0 / +10.1 ps (+31.0 ps) | `make checks-maxnum`, `make checks-eco-maxnum` |
| Setup at SS in the ECO round, against its base | | +46.7 ps (+46.7) | +27.0 ps (+27.0) | +14.9 ps (+14.9) | +15.9 ps (+15.9) | `eco.figures` |
| ECO cells added, resized, moved | moved <= 3% | 43, 8, 0 | 0, 0, 0 | 43, 10, 0 | 0, 0, 0 | `eco.figures`, sign-off `frozen` (partitions) |
| ECO layout against its base (ports, pins, pin order, outline, clock tree; at the tops also logic, placement and every layer) | unchanged | pass (except allows 82 changes) | pass, 0 changes | pass (except allows 84 changes) | pass, 0 changes | sign-off `frozen` |
| SLVT share | <= 25% | 9.8% | 5.1% | 9.8% | 5.1% | own checks |
| ECO netlist equal to the patched RTL | proved | proved | | proved | | `make equivalence-ncc_lane_maxnum`, `-eco_maxnum` |
| Registers and outputs outside the changed cones equal to the released netlist | proved | proved | layout unchanged | proved | layout unchanged | `make maxnum-cones-*`, sign-off `frozen` (tops) |
| Scan shift of all 18 chains, no X after reset, utilization, channels | pass | pass | pass | pass | pass | own checks |
| Static IR drop | 1%, 2% | 0.72% | 1.53% | 0.75% | 1.57% | sign-off (estimate) |
| Power on the workload | | 42.1 mW | 208.4 mW | 43.3 mW | 214.3 mW | sign-off (estimate) |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 99.8% | 100%, 100% | 100%, 99.8% | sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 100%, 95% | 100%, 95% | 100%, 95% | 100%, 95% | sign-off |

### Release 1.2

Sign-off figures of the 1.2 levels come from their whole recorded runs of this build
(`runs/signoff.csv`), the spare stage's from `spare.figures`, the drill's from the
metal-only stages of aabed16 (base; the same layout at dd9aa91) and dd9aa91 (1.125 GHz), and the
own checks' from
`make checks-spare`, `checks-eco-spare`, `checks-metal` and `checks-eco-metal` (runs,
Release 1.2 spare cells and metal-only drill). The revision's figure is in brackets.

| Target | Limit | `ncc_lane_spare` | `saimaa_ncc_spare` | `ncc_lane_eco_spare` | `saimaa_ncc_eco_spare` | Source |
|---|---|---|---|---|---|---|
| Setup at SS | >= 0, within 1 ps of the revision | +53.1 ps (+53.1) | +37.4 ps (+37.4) | +22.2 ps (+22.1) | +22.7 ps (+23.3) | sign-off |
| Hold at FF | >= 0, within 1 ps of the revision | +9.6 ps (+9.7) | +6.6 ps (+6.6) | +13.7 ps (+13.7) | +10.0 ps (+10.0) | sign-off |
| Spare groups, cells, area | one group per about 15 x 15 um | 35, 700, 74.0 um2 | 73, 1,460, 154.3 um2 | 35, 700, 74.0 um2 | 73, 1,460, 154.3 um2 | `spare.figures` |
| Cells of the revision moved, resized, removed | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | `spare.figures`, sign-off `frozen` |
| Layout against the revision (ports, pins, pin order, outline, clock tree, logic, placement; `spare_*` excepted) | unchanged | pass | pass | pass | pass | sign-off `frozen` |
| Partition LEF against the revision's | equal | equal | | equal | | `views/` |
| Partition utilization | 54% within 1 point | 54.1% | | 54.2% | | own checks |
| Static IR drop | 1%, 2% | 0.72% | 1.53% | 0.75% | 1.58% | sign-off (estimate) |
| Power on the workload | | 42.3 mW (42.1) | 209.4 mW (208.4) | 43.5 mW (43.3) | 215.3 mW (214.3) | sign-off (estimate) |
| Flat timing, setup SS / hold FF (hold SS) | >= 0 | | +28.7 / +7.0 ps (+29.8 ps) | | +14.8 / +10.1 ps (+31.0 ps) | `make checks-spare`, `make checks-eco-spare` |
| Scan shift of all 18 chains, no X after reset, channels, SLVT | pass | pass | pass | pass | pass | own checks |

The drill, release 1.1's change on the spare partitions in metal alone:

| Figure | `ncc_lane_spare_maxnum` | `ncc_lane_eco_spare_maxnum` | Source |
|---|---|---|---|
| Cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | `frozen` with `base_layers` |
| Spares used, groups touched | 56, 9 of 35 | 64, 8 of 35 | `map.txt` |
| Mends written from the paths | none | copies of lane 1's special flag terms; the groups of both wide adders and three realisations held | `eco/metal/ncc_lane_eco.mends` |
| Points moved into their old driver | lane 0's wide NaN flag | lane 0's wide NaN flag | `pushin.txt` |
| Nets rerouted | 112 | 121 | `make drc-windows` on the two DEFs |
| Masks changed | M1, V1, M2, V2, M3 | M1, V1, M2, V2, M3 | `metal/metal.rpt`, `frozen` `layers` |
| Netlist equal to the patched RTL; outside the changed cones, to the spare netlist | proved, proved | proved, proved | `make equivalence-*_spare_maxnum`, `make metal-cones-*` |
| Setup at SS in the flow (spare level) | +9.5 ps (+46.7) | +1.0 ps (+14.7) | `final.figures` |
| Hold at SS / FF in the flow | +31.9 / +10.1 ps, unchanged | +38.8 / +13.8 ps, unchanged | `final.figures` |
| Setup at SS, sign-off (spare level) | +26.9 ps (+53.1 ps) | +12.2 ps (+22.2 ps) | sign-off |
| Hold at FF, sign-off (spare level) | +9.6 ps (+9.6 ps) | +13.7 ps (+13.7 ps) | sign-off |
| Slew at SS, at most 0.32 ns | met | met | sign-off |
| Flat timing, setup SS / hold FF (hold SS) | +9.8 / +7.0 ps (+29.8 ps) | +0.5 ps / +10.1 ps (+31.0 ps) | `make checks-metal`, `make checks-eco-metal` |
| Scan shift, no X after reset, utilization, channels, SLVT | pass | pass | own checks |

## What is closed and what is open

Closed:

- The mesh-reset handshake: `cmd_ready` and `rsp_valid` are gated by the mesh reset synchronizer,
  so no transfer completes at a `mesh_clk` edge at which the mesh side is in reset, in either mode.
  `+test=mesh_reset_edge` drops the reset 0.05 to 0.7 ns before such an edge with a flit, a
  response or both offered, and fails on the RTL without the gates. The own flat check times the
  path from `mesh_rst_n` to both ports through the synchronizer's clear (+194.3 ps at 0.925 ns,
  +157.3 ps at 0.888 ns), which sign-off leaves out, and `make case-flat-reset` must fail.
- The REDUCE bound with two FP lanes: read data are taken at the compute rate, the hub's assertion
  covers every `REDUCE` with no exemption, and every bench run times each `REDUCE` at the ports
  against 28 `core_clk` plus 4 `mesh_clk` cycles. `+test=reduce_bound` holds the array's answers
  for 4 to 1,500 cycles and fails on the RTL without the pacing (271.3 core cycles there). The
  worst at the ports is 28.4 core cycles in sign-off's runs, against 32.3.
- Full scan: only the four flops of the two reset synchronizers are plain, and the floorplan
  check compares the plain flops with its own list of them (`make case-unscanned` must fail).
- Release 1.2, spare cells: the spare stage on both levels of both revisions (35 groups in each
  partition, 73 at each top), with no cell of a revision moved or resized, the spare flops clocked
  from ungated leaves, M2 kept clear over the spares and the tie nets on M2 and M3; the four spare
  levels `SIGNOFF PASS` in whole recorded runs, their setup and hold within 1 ps of their
  revisions, and the partitions' LEF equal to the revisions'.
- Release 1.2 DRC at the spare tops (review finding SR-5): with 23 further draws at
  `saimaa_ncc_eco_spare` and 7 at `saimaa_ncc_spare`, every window of all 73 spare groups of the
  new tops has been through the deck, and every draw passed (runs, Mesh reset at the ports and read
  pacing, section DRC draws at the spare tops).
- Release 1.2, the drill's route: release 1.1's change made on both spare partitions with 56 and 64
  free spares and M1 to M3 alone, DRC clean, every other net unchanged, proved equal to the
  patched RTL and, outside the changed cones, to the spare netlist.
- Release 1.2, the drill at 0.925 ns: `ncc_lane_spare_maxnum` and `saimaa_ncc_spare_maxnum`
  `SIGNOFF PASS` in whole recorded runs, with `frozen` passing on `base_layers` and `layers` V3,
  M4, V4 and M5, and every own check of the base metal-only revision passing. Lane 0's wide NaN
  flag moved into its old driver by new nets on two early pins, so no spare follows that late
  signal (runs, Release 1.2 spare cells and metal-only drill, Drill rounds).
- Release 1.2, the drill at 0.888 ns (review finding SR-2): `ncc_lane_eco_spare_maxnum` and
  `saimaa_ncc_eco_spare_maxnum` `SIGNOFF PASS` in whole recorded runs, `frozen` passing on
  `base_layers` and the same `layers`, and every own check of the 1.125 GHz metal-only revision
  passing (`make checks-eco-metal`, flat setup +0.5 ps). Rounds 19 to 33 put the relaxed readers
  of the late mantissa terms behind spare buffers and added the mends in
  `eco/metal/ncc_lane_eco.mends`, written from the paths of round 16 and after (runs, Release
  1.2 spare cells and metal-only drill, Drill rounds).
- Review finding RV-1 (no spare cells): the layouts of release 1.2 carry spares; the spare map and
  how to use a spare are in the hand-off notes.
- Release 1.1 at 65ec47c: `make release` from a clean checkout, with `SIGNOFF PASS` under
  `--release` for all four 1.1 levels, the 1.0 layouts rebuilt byte for byte, and every own check
  of both 1.1 revisions passing (runs, Whole sign-off, section Release run of 1.1 at 65ec47c).
- Release 1.1, special values: the released bench checks every rule of the interface
  specification's Floating point section by known answers and random special operands, and every
  rule holds on the 1.0 RTL and on the 1.0 netlists of both levels, in sign-off's gate simulation
  (runs, Special values in the released bench).
- Release 1.1, the change: the RTL, model and bench patches under `eco/maxnum/`; the patched bench
  passes on the patched RTL (`make maxnum-bench`) and fails on the released RTL
  (`make case-maxnum-released`); the interface specification and specification give the rule.
- Release 1.1, the layouts: the scripted ECO of both partitions (43 cells each, no cell moved), the
  top levels on their released layouts, both ECO netlists proved equal to the patched RTL, every
  register and output outside the changed cones proved equal to the released netlist (with a
  failing case), the own checks of both 1.1 revisions, and the hand-off views of the four levels.
- The specification, interface specification, integration and hand-off notes, and the review table
  (DR-1 to DR-18, PR-1 to PR-6).
- The reference model, the RTL (frozen at e1fc71b, and changed since only at c9f7d9a and 8a47e3f
  for the two faults at the ports) and the self-checking bench with ten runs, which also run at
  four FP lanes against a copy of the package (review finding DR-4).
- The 54% outline at both levels, with the die-area goals met (runs, Closure on the 54% outline).
- Hold repair at its causes: the chains are stitched after the clock tree, the trees are shorter,
  and hold repair uses the delay cells; the chip's hold cells fell from 24,494 to 6,906.
- Scan balance: the core chains are at most 0.6% over their mean, and a pattern takes 1,357 shift
  cycles instead of 8,395.
- Release 1.0 at b1d7a8a: `make release` from a clean checkout, with `SIGNOFF PASS` under
  `--release` for the base at 0.925 ns and the 1.125 GHz revision at 0.888 ns at both levels, each
  with its die-area goal, and every own check passing (runs, Whole sign-off, section Release 1.0).
- The 1.125 GHz constraints, the analysis of the base at 0.888 ns (runs, ECO at 1.125 GHz) and the
  ECO round of both levels, which moves no base cell and is proved equivalent.
- Hand-off views of both revisions (`make handoff`), the committed small views under `views/`, and
  the hand-off notes.

Open:

- The bench's scoreboard cannot tell a design that issued the first reads of a command and then
  dropped it in a mesh reset from one that dropped it whole, when the next command starts on the
  same lines, and it moves no B read ahead of a fault (testbench notes, Limits). The `mesh_reset`
  failure on drifted stimulus was such a scoreboard fault and is fixed since 0107f90 (runs,
  Special values in the released bench). The release runs at 3a9cb21 and 65ec47c used the fixed
  bench.
- Release 1.2 is not declared: `make release` on a clean checkout has not run to its end for
  the eight 1.2 levels as they now stand.
- The 1.125 GHz metal-only revision meets 0.888 ns with little margin: +0.5 ps in the flat check
  and +1.0 ps in the flow's own, more pessimistic timing (which its timing views carry to the top
  as a minimum period of 887.13 ps), against +12.2 ps at sign-off. Its mends are written by hand
  for this layout, and leave two old inverters (`_40620_`, `_40621_`) with no load.
- Release 1.2 DRC at the metal-only tops (review finding SR-5): they were judged by their whole
  runs' sample alone, not drawn further. Their own layout is that of their spare tops, where every
  window of all 73 spare groups has been drawn (seeds 2 to 24 at `saimaa_ncc_eco_spare`, seven of
  them at `saimaa_ncc_spare`, every draw passing; runs, Mesh reset at the ports and read pacing,
  section DRC draws at the spare tops), and their partitions differ by the drill's wires, every
  window of which was drawn at the partitions.
- The SRAMs have typical-only views, so figures through them are estimates.
- The 1.125 GHz revision and its 1.1 level wait for the package team's power approval
  (integration notes).
- Static IR drop was computed with an ideal supply on every top strap; it must be repeated with
  the chip's bump map (integration notes, section Power).
- The top's hub is still clocked up to 308 ps after the pin, because the partitions' trunk needs
  four buffer levels (129 to 143 ps) to reach `u_lane3`; the targets of 100 ps and 280 ps were
  missed (runs, Closure on the 54% outline).
- One control mutant survives at each level, #91 in the partition (its even and odd FP partials
  swapped) and #94 at the top (a command-queue read during a reset's clear). Neither can be seen at
  a port; `tb/README.rst`, Mutants, gives the reasoning and a proof that ran outside the bench. The
  bench's known limits are listed there too.
- The top's own cells (27,070 synthesized) stand well above the plan's 16,000; the specification,
  Cell counts, says where they are.
- The DRC deck runs on a sample of windows, as the sign-off command draws them. Further draws on
  the release build (`make drc-draws`) all passed and covered at least 86 of the partition's 104
  windows and 293 of the top's 952 (runs, Whole sign-off, section Release 1.0). The new top
  layouts have been through each sign-off run's own sample alone (191 of 952 windows), so most of
  each top has not been through the deck. In release 1.1 the draws of both partitions covered at least 80 of
  the 104 windows, every window with an ECO cell among them (runs, Whole sign-off, section DRC of
  the ECO cells), and 21 runs at the base 1.1 top covered at least 509 of its 952, about a third
  of which lie in the notch (section Draws at the 1.1 top). All of these draws passed.
- Sign-off's own bench has run at `FP_LANES = 2` only; the value 4 is run in the simulator alone.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ncc_pkg.sv` holds the encodings and the lane latencies |
| `models/` | behavioural models of the three SRAM macros, with the pins of their LEF views |
| `model/` | the reference model that the testbench checks against |
| `tb/` | the self-checking top-level testbench and its notes |
| `doc/` | specification, interface specification, integration notes, hand-off notes, review table |
| `eco/` | the release 1.1 patches of the frozen RTL, model and bench (`eco/maxnum/`), applied by `make maxnum-sources` to a copy |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow: shared steps in `flow/common/`, per-level setup, floorplan, grid, placement, clock tree, routing and final steps |
| `tools/` | the command lines of the synthesis, layout, simulation and equivalence programs, their versions, and which step each runs (`tools/README.rst`) |
| `scripts/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configurations, the specification's limits, and the open items when there are any (`signoff/pending`; none at this commit) |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `tests/cases/` | inputs that the own checks must fail on |
| `views/` | generated: LEF, Liberty at SS, TT and FF, SDC by mode and scan chains of each level of both releases, copied from `build/handoff/` by `make views-commit` and compared with the built ones by sign-off |

## Tools

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA,
Yosys, Verilator, KLayout and Python 3, the four programs that `tools/README.rst` lists for
synthesis, layout, simulation and equivalence, and the sign-off command `signoff`, which judges
every level. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

```
.ci/run             # the test command: make ci (bench, coverage, mutants, flow to placement,
                    # equivalence, floorplan check and early sign-off of both levels, and the
                    # release 1.1 bench on the patched and the released RTL)
make place          # synthesis, floorplan and placement of both levels
make final          # clock tree, routing, final database and GDS of both levels
make handoff        # GDS, LEF, Liberty, netlists, SPEF, SDC by mode and scan chains of both
                    # revisions in build/handoff/ (handoff-base, handoff-eco)
make views-commit   # the small hand-off views into views/, to be committed
make signoff        # every level of the three releases from a clean checkout, the sixteen
                    # sign-offs, then the own checks of each revision
make release        # release 1.2 on a clean checkout: every level built, the eight 1.2 levels
                    # judged with the release bars (no open item, figures as in
                    # runs/signoff.csv), the 1.0 and 1.1 layouts compared with their release
                    # builds, and the own checks of the four 1.2 revisions
make maxnum         # the release 1.1 ECO of all four levels and the equivalence proofs
make spare          # release 1.2: the spare stage of all four levels (spare-ncc_lane, ...)
make metal          # release 1.2: release 1.1's change in metal layers only on both spare
                    # partitions, the tops on them, and the equivalence proofs
make checks         # the own checks on what is built
make eco-analysis   # the routed base timed at 0.888 ns, endpoints by class, flat timing
make eco-budgets    # the partition's port budgets at 0.888 ns from the routed base top
make eco            # ECO round, final step, views and equivalence of both levels at 0.888 ns,
                    # on the base under ECO_BASE (this build unless given), BASE_COMMIT=...
make eco-flat       # flat timing of both ECO layouts
```

`build/` holds everything that is built and is not part of the repository.

## Rebuilding the release

Every result of both releases is rebuilt from a clean checkout of this repository. `build/` may be
a link to a folder elsewhere (the whole build takes about 20 GB). The layout steps run at four
threads (`THREADS` in `tools/tools.mk`) and repeat exactly at that count, so the rebuilt views must
equal the committed ones, which sign-off's `rebuilt` check compares.

The 1.0 and 1.1 levels are rebuilt and judged from this commit, whose 1.0 and 1.1 configurations
and limits are those of their releases. Their partitions are unchanged: `make layouts-1.0` and
`make layouts-1.1` check that the partitions' final DEF and GDS are byte for byte those of the
release builds (`runs/release-1.0-layouts.sha256`, `runs/release-1.1-layouts.sha256`). Their tops
carry the repairs since 8a47e3f and differ from the released ones, which are built from b1d7a8a
and 65ec47c. A checkout of either commit itself now fails sign-off's lock check, because the lock
holds the limits of the eight 1.2 levels, which those commits lack. The spare map needs the SCIP solver that the machine has in
`/opt/or-tools/bin`.

| Result | Command | Where |
|---|---|---|
| Layouts of both levels, base revision | `make final` | `build/ncc_lane/`, `build/saimaa_ncc/` |
| ECO round of both levels at 0.888 ns, on that base | `make eco` | `build/ncc_lane_eco/`, `build/saimaa_ncc_eco/` |
| Hand-off views of both revisions | `make handoff` | `build/handoff/LEVEL/` |
| Sign-off of one level | `signoff run signoff/LEVEL.toml` (`--release` for the release bars) | `build/signoff/LEVEL/` |
| Own checks of each revision | `make checks`, `make checks-eco` | `build/checks/`, `build/checks-eco/` |
| Release 1.1 sources (patched RTL, model and bench) | `make maxnum-sources` | `build/maxnum/` |
| Release 1.1 ECO of all four levels, with equivalence | `make maxnum` | `build/*_maxnum/` |
| Proof outside the changed cones, and its failing case | `make maxnum-cones-ncc_lane`, `maxnum-cones-ncc_lane_eco`, `case-maxnum-cones` | `build/*_maxnum/cones/` |
| Own checks of the 1.1 revisions | `make checks-maxnum`, `make checks-eco-maxnum` | `build/checks-maxnum/`, `build/checks-eco-maxnum/` |
| Bench on the patched sources, and on the released RTL (must fail) | `make maxnum-bench`, `make case-maxnum-released` | `build/maxnum/`, `build/maxnum-released/` |
| 1.0 partition layouts against the release 1.0 build | `make layouts-1.0` | printed |
| 1.1 partition layouts against the release 1.1 build | `make layouts-1.1` | printed |
| Release 1.2 spare levels of both revisions | `make spare` | `build/*_spare/` |
| Release 1.2 metal-only levels, with equivalence and cone proofs | `make metal`, `make metal-cones-ncc_lane`, `metal-cones-ncc_lane_eco` | `build/*_spare_maxnum/` |
| Own checks of the 1.2 revisions | `make checks-spare`, `checks-eco-spare`, `checks-metal`, `checks-eco-metal` | `build/checks-*/` |
| Release 1.2: every level built, the eight 1.2 levels signed off with the release bars, the 1.0 and 1.1 layouts compared, and the own checks of the four 1.2 revisions (`make -j3`, two sign-offs of up to 18 GB side by side) | `make release` | `build/signoff/LEVEL/` |
| Bench at four FP lanes | `make test-fp-lanes-4` | `build/fp-lanes-4/` |
| The top's cells by unit | `make cells-by-unit` | printed |
| Pictures of both layouts | `make images` | `doc/images/` |
| Pictures of the spare levels with their groups marked | `make spare-images` | `doc/images/*_spare.png` |
| Further DRC draws of one level, and the windows covered (at a 1.1 partition, also those that hold ECO cells; at a 1.2 partition, those with a spare or a changed wire; at a 1.2 top, the groups left undrawn) | `make drc-draws DRC_LEVEL=LEVEL DRC_SEEDS="2 3 4"` | `build/signoff/LEVEL-drc-SEED/` |
