# OWN CHECKS
CHECKS := $(BUILD)/checks
PYTHON := python3 -B
NLDM := $(PLATFORM_DIR)/lib/NLDM
MACRO_MODELS := models/fakeregfile_128x64.sv models/fakeregfile_32x46.sv models/fakeram7_64x256.sv
MACRO_TIMING := $(NLDM)/fakeregfile_128x64.lib $(NLDM)/fakeregfile_32x46.lib $(NLDM)/fakeram7_64x256.lib
CHECK_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(LANE)/ncc_lane.lef

# The latest layout of each level: final once it exists, else placed.
LANE_NETLIST ?= $(firstword $(wildcard $(LANE)/final.v) $(LANE)/place.v)
TOP_NETLIST ?= $(firstword $(wildcard $(TOP)/final.v) $(TOP)/place.v)
LANE_DEF ?= $(firstword $(wildcard $(LANE)/final.def) $(LANE)/place.def)
TOP_DEF ?= $(firstword $(wildcard $(TOP)/final.def) $(TOP)/place.def)
LANE_SPEF_SS ?= $(wildcard $(LANE)/final.ss.spef)
LANE_SPEF_FF ?= $(wildcard $(LANE)/final.ff.spef)
TOP_SPEF_SS ?= $(wildcard $(TOP)/final.ss.spef)
TOP_SPEF_FF ?= $(wildcard $(TOP)/final.ff.spef)
LANE_STITCHING ?= $(LANE)/cts.log
TOP_STITCHING ?= $(TOP)/cts.log

.PHONY: checks check-cases
checks: check-scan-ncc_lane check-scan-saimaa_ncc check-reset-x check-utilization-ncc_lane \
  check-channels-saimaa_ncc check-slvt-ncc_lane check-slvt-saimaa_ncc check-flat-ss check-flat-ff
check-cases: case-scan case-reset-x case-utilization case-channels case-slvt case-flat-timing case-flat-reset case-hold-cells \
  case-eco-limits case-scan-description case-fp-lanes case-cells-by-unit case-drc-windows \
  case-maxnum-released case-maxnum-cones case-spare-map case-drc-windows-wires case-drc-windows-spares \
  case-metal-eco case-changed-paths case-patch-pushin case-unscanned

# SCAN SHIFT
# The chains are stitched again after the clock tree, so the clock tree's log holds
# the lengths that the layout has.
SCAN_PORTS := --clock core_clk --clock mesh_clk --high core_rst_n --high mesh_rst_n \
  --high lane_rst_n --high scan_en --high test_mode

.PHONY: check-scan-ncc_lane check-scan-saimaa_ncc
check-scan-ncc_lane:
	$(PYTHON) scripts/scan_shift.py --netlist $(LANE_NETLIST) --top ncc_lane \
	  --stitching ncc_lane=$(LANE_STITCHING) $(addprefix --models ,$(MACRO_MODELS)) $(SCAN_PORTS) \
	  --simulator "$(SIMULATE_BENCH)" --work $(CHECKS)/scan-ncc_lane

check-scan-saimaa_ncc:
	$(PYTHON) scripts/scan_shift.py --netlist $(LANE_NETLIST) --netlist $(TOP_NETLIST) --top saimaa_ncc \
	  --stitching ncc_lane=$(LANE_STITCHING) --stitching saimaa_ncc=$(TOP_STITCHING) \
	  $(addprefix --models ,$(MACRO_MODELS)) $(SCAN_PORTS) \
	  --simulator "$(SIMULATE_BENCH)" --work $(CHECKS)/scan-saimaa_ncc

# X AFTER RESET
.PHONY: check-reset-x
RESET_X_ROOT ?= .
check-reset-x:
	$(PYTHON) scripts/reset_x.py --root $(RESET_X_ROOT) $(addprefix --models ,$(MACRO_MODELS)) \
	  --simulator "$(SIMULATE_BENCH)" --work $(CHECKS)/reset-x

# UTILIZATION, CHANNELS AND SLVT
.PHONY: check-utilization-ncc_lane check-channels-saimaa_ncc check-slvt-ncc_lane check-slvt-saimaa_ncc
check-utilization-ncc_lane:
	$(PYTHON) scripts/floorplan_figures.py utilization --name ncc_lane --def $(LANE_DEF) \
	  $(addprefix --lef ,$(CHECK_LEFS)) --limit 54 --band 1

check-channels-saimaa_ncc:
	$(PYTHON) scripts/floorplan_figures.py channels --name saimaa_ncc --def $(TOP_DEF) \
	  $(addprefix --lef ,$(CHECK_LEFS)) --limit 12

check-slvt-ncc_lane check-slvt-saimaa_ncc: check-slvt-%:
	$(PYTHON) scripts/floorplan_figures.py slvt --name $* \
	  --netlist $(if $(filter ncc_lane,$*),$(LANE_NETLIST),$(TOP_NETLIST)) $(addprefix --lef ,$(CHECK_LEFS)) --limit 25

# HOLD CELLS BY ENDPOINT CLASS
# A report, not a check with a limit. It fails only on a netlist or DEF that it cannot read.
HOLD_REPORTS := $(BUILD)/hold-report

.PHONY: hold-report hold-report-ncc_lane hold-report-saimaa_ncc
hold-report: hold-report-ncc_lane hold-report-saimaa_ncc

hold-report-ncc_lane hold-report-saimaa_ncc: hold-report-%:
	@mkdir -p $(HOLD_REPORTS)
	$(PYTHON) scripts/hold_cells.py --name $* \
	  $(if $(filter ncc_lane,$*),--netlist $(LANE_NETLIST) --def $(LANE_DEF),\
	  --netlist $(TOP_NETLIST) --def $(TOP_DEF)) \
	  $(addprefix --lef ,$(CHECK_LEFS)) > $(HOLD_REPORTS)/$*.txt; \
	  status=$$?; cat $(HOLD_REPORTS)/$*.txt; exit $$status

# HOLD BUFFER DENSITY
# Two routed tops side by side on one colour scale. Each level's partition LEF is taken from
# the ncc_lane folder beside the DEF, because the partition's height can change between them.
HOLD_DEF_AFTER ?= $(TOP)/final.def
HOLD_LEF_BEFORE ?= $(dir $(HOLD_DEF_BEFORE))../ncc_lane/ncc_lane.lef
HOLD_LEF_AFTER ?= $(dir $(HOLD_DEF_AFTER))../ncc_lane/ncc_lane.lef

.PHONY: hold-density
hold-density:
	$(if $(HOLD_DEF_BEFORE),,$(error hold-density needs HOLD_DEF_BEFORE=<routed DEF of the earlier top>))
	$(PYTHON) scripts/hold_density.py --def before=$(HOLD_DEF_BEFORE) --lef $(HOLD_LEF_BEFORE) \
	  --def after=$(HOLD_DEF_AFTER) --lef $(HOLD_LEF_AFTER) --png doc/images/saimaa_ncc_hold_density.png

# FLAT TIMING
# Both levels linked flat, each partition copy with its own SPEF. Before routing there is
# no SPEF, and the placed netlists are timed with ideal wires and clocks.
LANE_COPIES := u_lane0 u_lane1 u_lane2 u_lane3
flat_parasitics = $(if $(and $(TOP_SPEF_$(1)),$(LANE_SPEF_$(1))),\
  --spef-top $(TOP_SPEF_$(1)) --spef-partition $(LANE_SPEF_$(1)) $(addprefix --instance ,$(LANE_COPIES)),\
  --no-parasitics)

.PHONY: check-flat-ss check-flat-ff
check-flat-ss check-flat-ff: check-flat-%:
	$(PYTHON) scripts/flat_timing.py --corner $* --netlist $(LANE_NETLIST) --netlist $(TOP_NETLIST) \
	  $(addprefix --lib ,$(if $(filter ss,$*),$(SS_LIBS),$(FF_LIBS)) $(MACRO_TIMING)) \
	  --sdc $(TOP_SDC) $(call flat_parasitics,$(if $(filter ss,$*),SS,FF)) --work $(CHECKS)/flat

# CELLS BY UNIT
# The table of the specification's section Cell counts. It fails on a cell that reaches no
# unit and on a total that differs from the netlist's standard cells.
.PHONY: cells-by-unit
cells-by-unit:
	$(PYTHON) scripts/cells_by_unit.py --netlist $(TOP)/synth.v --top saimaa_ncc $(addprefix --lef ,$(CHECK_LEFS))

# BAD INPUTS
# Each case feeds a check one broken input and passes only when the check fails on it.
.PHONY: case-scan case-reset-x case-utilization case-channels case-slvt case-flat-timing case-flat-reset case-hold-cells \
  case-eco-limits case-scan-description case-cells-by-unit case-drc-windows
case-scan:
	@mkdir -p $(CHECKS)/case-scan
	$(PYTHON) tests/cases/break_scan_chain.py $(LANE_NETLIST) $(CHECKS)/case-scan/broken.v
	scripts/expect_failure.sh scan '^shift .*FAIL$$' \
	  $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS)/case-scan/broken.v --top ncc_lane \
	  --stitching ncc_lane=$(LANE)/cts.log $(addprefix --models ,$(MACRO_MODELS)) $(SCAN_PORTS) \
	  --simulator "$(SIMULATE_BENCH)" --work $(CHECKS)/case-scan
	grep -v 'scan_in\[3\]' $(LANE)/cts.log > $(CHECKS)/case-scan/unreported.log
	scripts/expect_failure.sh scan-log '^trace ncc_lane scan_in\[3\] .*no stitching.*FAIL$$' \
	  $(PYTHON) scripts/scan_shift.py --netlist $(LANE_NETLIST) --top ncc_lane \
	  --stitching ncc_lane=$(CHECKS)/case-scan/unreported.log $(addprefix --models ,$(MACRO_MODELS)) $(SCAN_PORTS) \
	  --simulator "$(SIMULATE_BENCH)" --work $(CHECKS)/case-scan-log

case-reset-x:
	@rm -rf $(CHECKS)/case-reset-x && mkdir -p $(CHECKS)/case-reset-x/tree
	cp -r rtl $(CHECKS)/case-reset-x/tree/
	patch -s -p1 -d $(CHECKS)/case-reset-x/tree < tests/cases/reset_x_pointer_clear.patch
	scripts/expect_failure.sh reset-x '^x after reset rsp_valid: [1-9].*FAIL$$' \
	  $(PYTHON) scripts/reset_x.py --root $(CHECKS)/case-reset-x/tree $(addprefix --models ,$(MACRO_MODELS)) \
	  --simulator "$(SIMULATE_BENCH)" --work $(CHECKS)/case-reset-x

case-utilization:
	scripts/expect_failure.sh utilization '^utilization utilization_case: .*FAIL$$' \
	  $(PYTHON) scripts/floorplan_figures.py utilization --name utilization_case \
	  --def tests/cases/utilization_over.def $(addprefix --lef ,$(CHECK_LEFS)) --limit 54 --band 1
	scripts/expect_failure.sh utilization '^utilization utilization_sparse_case: .*FAIL$$' \
	  $(PYTHON) scripts/floorplan_figures.py utilization --name utilization_sparse_case \
	  --def tests/cases/utilization_sparse.def $(addprefix --lef ,$(CHECK_LEFS)) --limit 54 --band 1

case-channels:
	scripts/expect_failure.sh channels '^channel u_lane0 north to u_lane2: [0-9.]+ um, limit 12 um FAIL$$' \
	  $(PYTHON) scripts/floorplan_figures.py channels --name channels_case \
	  --def tests/cases/channels_wide.def $(addprefix --lef ,$(CHECK_LEFS)) --limit 12

case-slvt:
	scripts/expect_failure.sh slvt '^slvt slvt_case: 50.0%.*FAIL$$' \
	  $(PYTHON) scripts/floorplan_figures.py slvt --name slvt_case \
	  --netlist tests/cases/slvt_over.v $(addprefix --lef ,$(CHECK_LEFS)) --limit 25

case-flat-timing:
	scripts/expect_failure.sh flat-timing '^flat hold ff: WNS -[0-9.]+ ps .*FAIL$$' \
	  $(PYTHON) scripts/flat_timing.py --corner ff --netlist $(LANE_NETLIST) --netlist $(TOP_NETLIST) \
	  $(addprefix --lib ,$(FF_LIBS) $(MACRO_TIMING)) --sdc tests/cases/flat_timing_tight.sdc \
	  $(call flat_parasitics,FF) --work $(CHECKS)/case-flat

case-flat-reset:
	scripts/expect_failure.sh flat-reset '^flat reset_ports ss: WNS -[0-9.]+ ps .*FAIL$$' \
	  $(PYTHON) scripts/flat_timing.py --corner ss --netlist $(LANE_NETLIST) --netlist $(TOP_NETLIST) \
	  $(addprefix --lib ,$(SS_LIBS) $(MACRO_TIMING)) --sdc tests/cases/flat_timing_reset.sdc \
	  $(call flat_parasitics,SS) --work $(CHECKS)/case-flat-reset

case-hold-cells:
	scripts/expect_failure.sh hold-cells '^hold cells: .*hold_truncated.v: the text ends early FAIL$$' \
	  $(PYTHON) scripts/hold_cells.py --name hold_case --netlist tests/cases/hold_truncated.v \
	  $(addprefix --lef ,$(CHECK_LEFS))

case-eco-limits:
	scripts/expect_failure.sh eco-limits '^ECO limits broken: 3\.40% of the base cells moved, over 3%, SLVT is 26\.0%' \
	  tclsh tests/cases/eco_limits_over.tcl

# The stitching log gives the first chain one flop more than the netlist holds.
case-scan-description:
	scripts/expect_failure.sh scan-description \
	  '^scan description scan_case scan_in\[0\] to scan_out\[0\]: 2 flops, the stitching log gives 3 FAIL$$' \
	  $(PYTHON) scripts/scan_description.py --netlist tests/cases/scan_description_short.v --top scan_case \
	  --stitching scan_case=tests/cases/scan_description_short.stitching --out $(CHECKS)/case-scan-description/scan_case.scan

# The AND gate's output is left open, so its fan-out reaches no unit.
case-cells-by-unit:
	scripts/expect_failure.sh cells-by-unit '^cells by unit: 1 of 3 other cells reach no unit FAIL$$' \
	  $(PYTHON) scripts/cells_by_unit.py --netlist tests/cases/cells_unreached.v --top cells_case \
	  $(addprefix --lef ,$(CELL_LEFS))

# A run folder that holds no DRC windows must stop the count.
case-drc-windows:
	@rm -rf $(CHECKS)/case-drc-windows && mkdir -p $(CHECKS)/case-drc-windows/drc
	scripts/expect_failure.sh drc-windows ': no DRC windows FAIL$$' \
	  $(KLAYOUT_PYTHON) -B scripts/drc_windows.py $(CHECKS)/case-drc-windows

# SPARE MAP
# A spare input that is not on the tie net the inventory gives, a gate type that no
# spare or decomposition makes, and a mend that holds a gate which no plan line makes,
# must each stop the map.
.PHONY: case-spare-map
case-spare-map:
	@mkdir -p $(CHECKS)/case-spare-map
	scripts/expect_failure.sh spare-map-tie 'spare_g00_and2_0/B is on spare_g00_lo, the inventory gives spare_g00_hi FAIL$$' \
	  $(PYTHON) scripts/spare_map.py --plan tests/cases/spare_map_case.tcl --spares tests/cases/spare_map_tie.json \
	  --def tests/cases/spare_map_case.def $(addprefix --lef ,$(CELL_LEFS)) \
	  --out-change $(CHECKS)/case-spare-map/change.json --out-record $(CHECKS)/case-spare-map/record.json
	scripts/expect_failure.sh spare-map-type 'no realisation from spares for XNOR2x1 .* FAIL$$' \
	  $(PYTHON) scripts/spare_map.py --plan tests/cases/spare_map_xnor.tcl --spares tests/cases/spare_map_case.json \
	  --def tests/cases/spare_map_case.def $(addprefix --lef ,$(CELL_LEFS)) \
	  --out-change $(CHECKS)/case-spare-map/change.json --out-record $(CHECKS)/case-spare-map/record.json
	scripts/expect_failure.sh spare-map-mends 'maxnum_group names no gate: maxnum_lane0_wide_9 FAIL$$' \
	  $(PYTHON) scripts/spare_map.py --plan tests/cases/spare_map_case.tcl --spares tests/cases/spare_map_case.json \
	  --def tests/cases/spare_map_case.def $(addprefix --lef ,$(CELL_LEFS)) --mends tests/cases/spare_map_mends_unknown.mends \
	  --out-change $(CHECKS)/case-spare-map/change.json --out-record $(CHECKS)/case-spare-map/record.json

# The push-in moves a point (an AND with a) into its AO21 driver by a new net on the early
# pin B, and an arrival that is no number stops it.
.PHONY: case-patch-pushin
PUSHIN_CASE = $(PYTHON) scripts/patch_pushin.py --plan tests/cases/patch_pushin_case.tcl \
  --netlist tests/cases/patch_pushin_case.v $(addprefix --lib ,$(MAXNUM_FUNCTION_LIBS)) \
  --out-plan $(CHECKS)/case-patch-pushin/plan.tcl --out-slacks $(CHECKS)/case-patch-pushin/slacks.txt \
  --report $(CHECKS)/case-patch-pushin/report.txt
case-patch-pushin:
	@mkdir -p $(CHECKS)/case-patch-pushin
	$(PUSHIN_CASE) --arrivals tests/cases/patch_pushin_arrivals.txt
	grep -qx 'maxnum_rewire {u_d} B c maxnum_lane0_wide_101_y' $(CHECKS)/case-patch-pushin/plan.tcl
	grep -qx 'maxnum_cell maxnum_lane0_wide_101 AND2x2 {A a B c} maxnum_lane0_wide_101_y {u_d}' \
	  $(CHECKS)/case-patch-pushin/plan.tcl
	scripts/expect_failure.sh patch-pushin-arrival 'unparsed line: PIN u_d B c early$$' \
	  $(PUSHIN_CASE) --arrivals tests/cases/patch_pushin_unparsed.txt

# The moved DEF shortens one wire inside drawn windows and gives another a branch into
# window (2, 1), which the run does not draw. The unread DEF holds a point with no y, and
# the second run's record names another layout than the first.
.PHONY: case-drc-windows-wires case-drc-windows-spares
DRC_CASE_DRAWS = $(KLAYOUT_PYTHON) -B tests/cases/drc_windows_draws.py
DRC_CASE_RUN = $(CHECKS)/case-drc-windows-wires
case-drc-windows-wires:
	@rm -rf $(DRC_CASE_RUN) $(DRC_CASE_RUN)-rebuilt
	$(DRC_CASE_DRAWS) $(DRC_CASE_RUN) --die 30 20 --layout first \
	  --input tests/cases/drc_windows_moved.def --input tests/cases/drc_windows_unread.def \
	  --centre 5 5 --centre 15 5 --centre 25 5 --centre 5 15 --centre 15 15
	$(DRC_CASE_DRAWS) $(DRC_CASE_RUN)-rebuilt --die 30 20 --layout second \
	  --input tests/cases/drc_windows_moved.def --centre 25 15
	scripts/expect_failure.sh drc-windows-wires '^changed wires: 5 shapes of 2 nets in 4 windows, 3 drawn FAIL$$' \
	  $(KLAYOUT_PYTHON) -B scripts/drc_windows.py $(DRC_CASE_RUN) \
	  --changed-wires tests/cases/drc_windows_base.def tests/cases/drc_windows_moved.def
	scripts/expect_failure.sh drc-windows-unread "net a: unread wiring 'M2 \( 12100 \)' FAIL$$" \
	  $(KLAYOUT_PYTHON) -B scripts/drc_windows.py $(DRC_CASE_RUN) \
	  --changed-wires tests/cases/drc_windows_base.def tests/cases/drc_windows_unread.def
	scripts/expect_failure.sh drc-windows-rebuilt 'rebuilt: drawn from another layout than .*case/final.gds\) FAIL$$' \
	  $(KLAYOUT_PYTHON) -B scripts/drc_windows.py $(DRC_CASE_RUN) $(DRC_CASE_RUN)-rebuilt \
	  --changed-wires tests/cases/drc_windows_base.def tests/cases/drc_windows_moved.def

# The spare flop is placed in a drawn window and reaches 0.58 um into window (1, 0), which
# is not drawn. The report lists the same group without failing, and fails on a window
# file that cannot be read and on a DEF that the run did not draw.
DRC_CASE_SPARES = $(CHECKS)/case-drc-windows-spares
case-drc-windows-spares:
	@rm -rf $(DRC_CASE_SPARES) $(DRC_CASE_SPARES)-unread
	$(DRC_CASE_DRAWS) $(DRC_CASE_SPARES) --die 30 20 --layout first --input tests/cases/drc_windows_spares.def \
	  --centre 5 5 --centre 25 5 --centre 5 15 --centre 15 15 --centre 25 15
	scripts/expect_failure.sh drc-windows-spares '^window \(1, 0\): 1 spare cell \(spare_g00_flop\), not drawn$$' \
	  $(KLAYOUT_PYTHON) -B scripts/drc_windows.py $(DRC_CASE_SPARES) \
	  --spares tests/cases/drc_windows_spares.def $(addprefix --lef ,$(CELL_LEFS))
	$(KLAYOUT_PYTHON) -B scripts/drc_windows.py $(DRC_CASE_SPARES) \
	  --spares-report tests/cases/drc_windows_spares.def $(addprefix --lef ,$(CELL_LEFS)) \
	  | grep '^spare groups: 1 of 1 not checked by the deck'
	$(DRC_CASE_DRAWS) $(DRC_CASE_SPARES)-unread --die 30 20 --layout first --input tests/cases/drc_windows_spares.def \
	  --centre 15 5
	printf 'not a layout\n' > $(DRC_CASE_SPARES)-unread/drc/window0.gds
	scripts/expect_failure.sh drc-windows-report 'window0.gds in Layout.read FAIL$$' \
	  $(KLAYOUT_PYTHON) -B scripts/drc_windows.py $(DRC_CASE_SPARES) $(DRC_CASE_SPARES)-unread \
	  --spares-report tests/cases/drc_windows_spares.def $(addprefix --lef ,$(CELL_LEFS))
	scripts/expect_failure.sh drc-windows-report-def 'drc_windows_moved.def \(sha256 [0-9a-f]+\) is not the DEF that the runs drew FAIL$$' \
	  $(KLAYOUT_PYTHON) -B scripts/drc_windows.py $(DRC_CASE_SPARES) \
	  --spares-report tests/cases/drc_windows_moved.def $(addprefix --lef ,$(CELL_LEFS))

# METAL-ONLY ROUTE
# A change that names a pin not on its net, a routed net left in two pieces, a shape
# added on M4, and a missing DRC count must each stop the route's check.
METAL_CASE = $(PYTHON) scripts/metal_eco.py check --def tests/cases/metal_eco_open_base.def \
  --change tests/cases/metal_eco_open_change.json --pins tests/cases/metal_eco_open_pins.json
.PHONY: case-metal-eco case-changed-paths
case-metal-eco:
	@mkdir -p $(CHECKS)/case-metal-eco && echo 'drc 0' > $(CHECKS)/case-metal-eco/drc0.figures
	scripts/expect_failure.sh metal-eco-wrong-from '_26306_/A is on _05698_, not on _02934_' \
	  $(PYTHON) scripts/metal_eco.py validate --def tests/cases/metal_eco_open_base.def \
	  --change tests/cases/metal_eco_wrong_from.json
	scripts/expect_failure.sh metal-eco-open '^metal eco: syn_n4: open, 2 groups of pins' \
	  $(METAL_CASE) --result tests/cases/metal_eco_open.def --figures $(CHECKS)/case-metal-eco/drc0.figures \
	  --report $(CHECKS)/case-metal-eco/open.rpt
	scripts/expect_failure.sh metal-eco-m4 '^metal eco: syn_n4: shape added on M4' \
	  $(METAL_CASE) --result tests/cases/metal_eco_m4.def --figures $(CHECKS)/case-metal-eco/drc0.figures \
	  --report $(CHECKS)/case-metal-eco/m4.rpt
	scripts/expect_failure.sh metal-eco-no-drc '^metal eco: no DRC count in' \
	  $(METAL_CASE) --result tests/cases/metal_eco_open.def --figures $(CHECKS)/case-metal-eco/missing.figures \
	  --report $(CHECKS)/case-metal-eco/no_drc.rpt

# CHANGED PATHS
# A setup miss after the change on a path that runs through no changed cell must fail.
case-changed-paths:
	scripts/expect_failure.sh changed-paths '^changed paths: 2 misses outside the change after, 1 before, 1 worse FAIL$$' \
	  $(PYTHON) scripts/changed_paths_compare.py tests/cases/changed_paths_before.log tests/cases/changed_paths_after.log
