# Saimaa-NCC

Saimaa-NCC is the near-cache vector unit of one LLC slice. It takes `MAP`, `REDUCE` and `CONFIG`
commands from the mesh, stages whole 64-byte lines from the slice's data array into lane buffers,
computes INT8/16/32, BF16 and FP32 operations on them at one line per core cycle, and writes lines
back or returns one 64-bit result. It is built in ASAP7 as a top level, `saimaa_ncc`, with four
placed copies of one hardened lane partition, `ncc_lane`, and 20 SRAMs in all. The base revision
targets 1.08 GHz (0.925 ns) at SS (0.63 V, 100 C); a second revision is to reach 1.125 GHz
(0.888 ns) by ECO.

![The routed top level: the L outline with its northeast notch, the four partitions, and the hub along the south edge](doc/images/saimaa_ncc.png)

**Status: the base revision at 1.08 GHz is signed off.** Whole sign-off runs gave `SIGNOFF PASS`
for `ncc_lane` (commit 53d697f) and for `saimaa_ncc` (commit 854052e, which changes only the top's
sign-off configuration and constraints), on layouts rebuilt from a clean checkout. A first ECO round
of the 1.125 GHz revision met setup and hold at 0.888 ns on both levels of that base, with partial
sign-off runs only (runs, ECO at 1.125 GHz: analysis and first round).

## Targets and results

Figures come from the whole sign-off runs above (they are recorded in `runs/signoff.csv` and
in `runs/signoff.rst`), unless the row names another source. The SRAMs have typical-only timing
views, so every figure through them (timing, power, IR drop) is an estimate.

| Target | Limit | `ncc_lane` | `saimaa_ncc` | Source |
|---|---|---|---|---|
| Setup at SS, 0.925 ns, 5% OCV, 3% uncertainty | >= 0 | +51.8 ps | +32.8 ps | sign-off |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +6.6 ps (FF) | +8.5 ps (FF) | sign-off |
| Flat timing across both levels | >= 0 | | setup +27.0 ps (SS), hold +8.0 ps (FF) | `make checks` |
| Port registers' clock arrival | within 30 ps of the mean | 15 ps | 18 ps | sign-off |
| Clock slew at typical | <= 60 ps | 27.6 ps | 25.2 ps | sign-off |
| Data-array ports 370 ps, command and response 500 ps | in the SDC | | pass | sign-off `sdc` |
| Static IR drop | 1% partition, 2% top | 0.28% | 1.74% | sign-off (estimate: typical SRAM views) |
| Partition utilization | 54% | 51.8% | | `make checks` |
| Channels between partitions | <= 12 um | | 11.9 um | `make checks` |
| Routing layers | M1-M5, M1-M7 | pass | pass | sign-off `routing` |
| SLVT share | <= 25% of cells | 8.3% | 2.9% | `make checks` |
| DRC and LVS | clean | pass | pass | sign-off (deck on a sample of windows) |
| Integer REDUCE throughput | >= 990 lines per 1,000 cycles | | 1000 | bench `+test=workload` |
| FP REDUCE throughput times cycles per line | >= 990 | | 500 x 2 = 1000 | bench `+test=workload` |
| REDUCE result to response queue | <= 27 cycles | | 25 worst measured | hub assertion in every run |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 99.8% | sign-off |
| Mutants caught, all and control | >= 85%, >= 70% | 93%, 95% | 100%, 95% | sign-off |
| Cells (plan: 24,000 and 16,000) | | 23,781 synthesized, 30,133 routed | 27,071 synthesized, 53,116 routed | sign-off |
| Power on the workload | | 42.4 mW | 210.5 mW | sign-off (estimate) |
| Die | L outline | 130 x 79.92 um | 280 x 351 um box, 65,800 um2 inside the L | specification |

## What is closed and what is open

Closed:

- The specification, interface specification, integration notes and review table (DR-1 to DR-18).
- The reference model, the RTL (frozen at e1fc71b) and the self-checking bench with eight runs.
- Both levels through scan, clock tree, routing, GDS and hand-off views, with `SIGNOFF PASS` at
  each level and every own check passing (scan shift through all 18 chains, no unknown control
  output after reset, utilization, channels, SLVT share, flat timing).

Open:

- The 1.125 GHz ECO revision (0.888 ns, 355 ps data-array budget): its constraints, ECO rounds and
  sign-off configurations exist, but no whole sign-off has run on it, and it must be run again on
  the base that is being closed again.
- The SRAMs have typical-only views, so figures through them are estimates.
- The top holds about 11,700 hold buffers because the hub is clocked about 370 ps after the pin;
  a shorter trunk to the partitions is the next step (runs, Top: clock tree and routing).
- One control mutant survives (a command-queue read during a reset's clear, which no port can
  see), and the bench's known limits are listed in `tb/README.rst`.
- The top's core scan chain is 8,395 flops long against 909 in each partition chain, so it sets
  the shift time.
- The top's own cell count (27,071 synthesized) is well above the plan's 16,000, mostly the
  512-bit port and write-queue registers of the hub.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ncc_pkg.sv` holds the encodings and the lane latencies |
| `models/` | behavioural models of the three SRAM macros, with the pins of their LEF views |
| `model/` | the reference model that the testbench checks against |
| `tb/` | the self-checking top-level testbench and its notes |
| `doc/` | specification, interface specification, integration notes, hand-off notes, review table |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow: shared steps in `flow/common/`, per-level setup, floorplan, grid, placement, clock tree, routing and final steps |
| `tools/` | the command lines of the synthesis, layout, simulation and equivalence programs, their versions, and which step each runs (`tools/README.rst`) |
| `scripts/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configurations, the specification's limits, and the open items (`signoff/pending`) |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
| `tests/cases/` | inputs that the own checks must fail on |
| `views/` | generated: LEF, SDC by mode, scan chains and (partitions only) Liberty of each level of both revisions, copied from `build/handoff/` by `make views-commit` and compared with the built ones by sign-off |

## Tools

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA,
Yosys, Verilator, KLayout and Python 3, the four programs that `tools/README.rst` lists for
synthesis, layout, simulation and equivalence, and the sign-off command `signoff`, which judges
every level. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

```
.ci/run             # the test command: make ci (bench, coverage, mutants, flow to placement,
                    # equivalence, floorplan check and early sign-off of both levels)
make place          # synthesis, floorplan and placement of both levels
make final          # clock tree, routing, final database and GDS of both levels
make handoff        # GDS, LEF, Liberty, netlists, SPEF, SDC by mode and scan chains of both
                    # revisions in build/handoff/ (handoff-base, handoff-eco)
make views-commit   # the small hand-off views into views/, to be committed
make signoff        # every level from a clean checkout, both sign-offs, then the own checks
make checks         # the own checks on what is built
make eco-analysis   # the routed base timed at 0.888 ns, endpoints by class, flat timing
make eco-budgets    # the partition's port budgets at 0.888 ns from the routed base top
make eco            # ECO round, final step, views and equivalence of both levels at 0.888 ns,
                    # on the base under ECO_BASE (this build unless given), BASE_COMMIT=...
make eco-flat       # flat timing of both ECO layouts
```

`build/` holds everything that is built and is not part of the repository.
