export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build

include tools/tools.mk
include scripts/checks.mk

# LIBRARIES
# The first threshold voltage gives the flops, taps, ties and clock buffers.
VTS := LVT RVT SLVT
lib_files = $(foreach vt,$(VTS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SS_LIBS := $(call lib_files,SS)
TT_LIBS := $(call lib_files,TT)
export FF_LIBS := $(call lib_files,FF)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_MERGE = klayout -zz -r scripts/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt

# Flops come from the first flavour only, and DFFHQx4 has no scan twin.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# Layout may size the scan flops that it puts in, but keeps them in the first flavour.
export PNR_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

# DESIGN
RTL := rtl/ncc_pkg.sv $(sort $(filter-out rtl/ncc_pkg.sv,$(wildcard rtl/*.sv)))
# The files of the partition's hierarchy. Its synthesis reads every file but elaborates
# ncc_lane alone, so a change to the top's files does not make the partition again.
LANE_RTL := $(addprefix rtl/,ncc_pkg.sv ncc_lane.sv lane_fold.sv lane_fp_unit.sv lane_int_alu.sv \
  lane_int_combine.sv lane_int_reduce.sv ncc_buffer_ram.sv ncc_clock_gate.sv ncc_fp_add.sv ncc_fp_lane.sv)

# STAGES
# A stage runs again only when the hash of its inputs differs from the one that its
# last good run recorded, so a touched file with the same content costs nothing.
# $(call stage,STAMP,INPUT FILES,SETTINGS,COMMAND)
define stage
	@mkdir -p $(dir $(1))
	@sum=$$( (cat $(2); echo "$(3)") | sha256sum | cut -d' ' -f1); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	  echo "$(notdir $(basename $(1))) of $(notdir $(patsubst %/,%,$(dir $(1)))): inputs unchanged"; \
	else \
	  rm -f $(1); echo "$(notdir $(basename $(1))) of $(notdir $(patsubst %/,%,$(dir $(1)))): running"; \
	  $(4) && echo $$sum > $(1); \
	fi
endef

# RELEASE 1.1 SOURCES
# FP MAX as maximumNumber is a late change: the frozen RTL, model and bench stay as
# released, and make applies the patches under eco/maxnum to a copy of each.
MAXNUM_SRC := $(BUILD)/maxnum
MAXNUM_PATCHES := $(sort $(wildcard eco/maxnum/*.patch))
MAXNUM_RTL = $(subst rtl/,$(MAXNUM_SRC)/rtl/,$(RTL))

.PHONY: maxnum-sources
maxnum-sources:
	$(call stage,$(MAXNUM_SRC)/sources.hash,$(RTL) $(wildcard model/*.sv tb/*.sv) $(MAXNUM_PATCHES),,\
	  rm -rf $(MAXNUM_SRC)/rtl $(MAXNUM_SRC)/model $(MAXNUM_SRC)/tb && cp -r rtl model tb $(MAXNUM_SRC)/ && \
	  for patch in $(MAXNUM_PATCHES); do patch -s -p1 -d $(MAXNUM_SRC) < $$patch || exit 1; done)

.DEFAULT_GOAL := place
.PHONY: synth place route final
synth: synth-ncc_lane synth-saimaa_ncc
place: place-ncc_lane place-saimaa_ncc
route: route-ncc_lane route-saimaa_ncc
final: final-ncc_lane final-saimaa_ncc

# PARTITION
LANE := $(BUILD)/ncc_lane
LANE_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
LANE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LANE_SDC := constraints/ncc_lane.func.sdc

.PHONY: synth-ncc_lane floorplan-ncc_lane place-ncc_lane
synth-ncc_lane:
	$(call stage,$(LANE)/synth.hash,$(LANE_RTL) $(LANE_SDC) constraints/common.sdc tools/synth.tcl,$(SYNTH_EFFORT) $(DONT_USE_CELLS),\
	  SYNTH_TOP=ncc_lane SYNTH_OUT=$(LANE) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(LANE_SDC) SYNTH_BLACKBOX= \
	  MACRO_SS_LIBS="$(LANE_MACRO_LIBS)" THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(LANE)/synth.log 2>&1 || { tail -30 $(LANE)/synth.log; false; })

LANE_FLOW := flow/common/physical.tcl flow/common/libraries.tcl flow/common/parasitics.tcl \
  flow/common/checks.tcl flow/common/pins.tcl flow/common/scan.tcl flow/common/reports.tcl \
  flow/ncc_lane/setup.tcl
LANE_ENV := BUILD_DIR=$(LANE) NETLIST=$(LANE)/synth.v SDC=$(LANE_SDC) \
  MACRO_SS_LIBS="$(LANE_MACRO_LIBS)" MACRO_FF_LIBS="$(LANE_MACRO_LIBS)" MACRO_LEFS="$(LANE_MACRO_LEFS)"

floorplan-ncc_lane: synth-ncc_lane
	$(call stage,$(LANE)/floorplan.hash,$(LANE)/synth.hash $(LANE_FLOW) flow/ncc_lane/floorplan.tcl flow/ncc_lane/pdn.tcl,,\
	  $(LANE_ENV) $(PNR) -log $(LANE)/floorplan.log flow/ncc_lane/floorplan.tcl > /dev/null \
	  || { tail -30 $(LANE)/floorplan.log; false; })

place-ncc_lane: floorplan-ncc_lane
	$(call stage,$(LANE)/place.hash,$(LANE)/floorplan.hash $(LANE_FLOW) flow/ncc_lane/place.tcl flow/common/place.tcl,,\
	  $(LANE_ENV) $(PNR) -log $(LANE)/place.log flow/ncc_lane/place.tcl > /dev/null \
	  || { tail -30 $(LANE)/place.log; false; })

.PHONY: cts-ncc_lane route-ncc_lane final-ncc_lane
cts-ncc_lane: place-ncc_lane
	$(call stage,$(LANE)/cts.hash,$(LANE)/place.hash $(LANE_FLOW) $(LAYOUT_HOOKS) flow/common/corners.tcl \
	  flow/common/clocks.tcl flow/common/cts.tcl flow/ncc_lane/cts.tcl,,\
	  $(LANE_ENV) $(PNR) -log $(LANE)/cts.log flow/ncc_lane/cts.tcl > /dev/null \
	  || { tail -30 $(LANE)/cts.log; false; })

route-ncc_lane: cts-ncc_lane
	$(call stage,$(LANE)/route.hash,$(LANE)/cts.hash $(LANE_FLOW) $(LAYOUT_HOOKS) flow/common/corners.tcl \
	  flow/common/route.tcl flow/ncc_lane/route.tcl,,\
	  $(LANE_ENV) $(PNR) -log $(LANE)/route.log flow/ncc_lane/route.tcl > /dev/null \
	  || { tail -30 $(LANE)/route.log; false; })

# The database, netlist and parasitics of the routed partition, and its GDS. The
# kit has no layout for the buffer macros, which stay empty.
final-ncc_lane: route-ncc_lane
	$(call stage,$(LANE)/final.hash,$(LANE)/route.hash $(LANE_FLOW) flow/common/corners.tcl flow/common/final.tcl \
	  flow/ncc_lane/final.tcl scripts/gds_merge.py,,\
	  $(LANE_ENV) $(PNR) -log $(LANE)/final.log flow/ncc_lane/final.tcl > /dev/null \
	  || { tail -30 $(LANE)/final.log; false; }; \
	  $(GDS_MERGE) -rd def=$(LANE)/final.def -rd out=$(LANE)/final.gds \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd allow_empty='fakeregfile_.*' > $(LANE)/gds.log 2>&1 || { tail -30 $(LANE)/gds.log; false; })

.PHONY: equivalence-ncc_lane
equivalence-ncc_lane: place-ncc_lane
	$(call stage,$(LANE)/equivalence.hash,$(LANE)/place.hash tools/equivalence.sh,,\
	  MACRO_SS_LIBS="$(LANE_MACRO_LIBS)" THREADS=$(THREADS) \
	  $(EQUIVALENCE_RUN) ncc_lane $(LANE)/place.eq.v $(LANE)/stages $(LANE)/equivalence core_clk $(RTL) \
	  > $(LANE)/equivalence.log 2>&1 || { tail -30 $(LANE)/equivalence.log; false; })

.PHONY: views-ncc_lane
# One session a corner, each writing that corner's timing view. The views come from
# the routed partition, and in CI, which routes nothing, from its placement.
LANE_VIEW_STAGE ?= $(if $(filter ci%,$(MAKECMDGOALS)),place,final)
# $(call view,CORNER,LIBRARIES)
view = $(LANE_ENV) VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_CORNER=$(1) VIEW_LIBS="$(2)" $(PNR) \
  -log $(LANE)/views_$(1).log flow/ncc_lane/views.tcl > /dev/null || { tail -30 $(LANE)/views_$(1).log; false; }

views-ncc_lane: $(LANE_VIEW_STAGE)-ncc_lane
	$(call stage,$(LANE)/views.hash,$(LANE)/$(LANE_VIEW_STAGE).hash $(LANE_FLOW) flow/ncc_lane/views.tcl,$(LANE_VIEW_STAGE),\
	  { $(call view,ss,$(SS_LIBS)); } && { $(call view,tt,$(TT_LIBS)); } && { $(call view,ff,$(FF_LIBS)); })

# TOP
TOP := $(BUILD)/saimaa_ncc
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(LANE)/ncc_lane_ss.lib
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(LANE)/ncc_lane.lef
TOP_SDC := constraints/saimaa_ncc.func.sdc
TOP_FLOW := $(subst ncc_lane/setup,saimaa_ncc/setup,$(LANE_FLOW))
TOP_MACRO_FF_LIBS := $(filter-out $(LANE)/ncc_lane_ss.lib,$(TOP_MACRO_LIBS)) $(LANE)/ncc_lane_ff.lib
TOP_ENV := BUILD_DIR=$(TOP) NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) \
  MACRO_SS_LIBS="$(TOP_MACRO_LIBS)" MACRO_FF_LIBS="$(TOP_MACRO_FF_LIBS)" MACRO_LEFS="$(TOP_MACRO_LEFS)"

.PHONY: synth-saimaa_ncc floorplan-saimaa_ncc place-saimaa_ncc
synth-saimaa_ncc: views-ncc_lane
	$(call stage,$(TOP)/synth.hash,$(RTL) $(TOP_SDC) constraints/common.sdc tools/synth.tcl $(LANE)/views.hash,$(SYNTH_EFFORT) $(DONT_USE_CELLS),\
	  SYNTH_TOP=saimaa_ncc SYNTH_OUT=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOX=ncc_lane \
	  MACRO_SS_LIBS="$(TOP_MACRO_LIBS)" THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(TOP)/synth.log 2>&1 || { tail -30 $(TOP)/synth.log; false; })

floorplan-saimaa_ncc: synth-saimaa_ncc
	$(call stage,$(TOP)/floorplan.hash,$(TOP)/synth.hash $(TOP_FLOW) flow/saimaa_ncc/floorplan.tcl flow/saimaa_ncc/pdn.tcl,,\
	  $(TOP_ENV) $(PNR) -log $(TOP)/floorplan.log flow/saimaa_ncc/floorplan.tcl > /dev/null \
	  || { tail -30 $(TOP)/floorplan.log; false; })

place-saimaa_ncc: floorplan-saimaa_ncc
	$(call stage,$(TOP)/place.hash,$(TOP)/floorplan.hash $(TOP_FLOW) flow/saimaa_ncc/place.tcl flow/common/place.tcl,,\
	  $(TOP_ENV) $(PNR) -log $(TOP)/place.log flow/saimaa_ncc/place.tcl > /dev/null \
	  || { tail -30 $(TOP)/place.log; false; })

.PHONY: cts-saimaa_ncc route-saimaa_ncc final-saimaa_ncc
cts-saimaa_ncc: place-saimaa_ncc
	$(call stage,$(TOP)/cts.hash,$(TOP)/place.hash $(TOP_FLOW) $(LAYOUT_HOOKS) flow/common/corners.tcl \
	  flow/common/clocks.tcl flow/common/cts.tcl flow/saimaa_ncc/cts.tcl,,\
	  $(TOP_ENV) $(PNR) -log $(TOP)/cts.log flow/saimaa_ncc/cts.tcl > /dev/null \
	  || { tail -30 $(TOP)/cts.log; false; })

route-saimaa_ncc: cts-saimaa_ncc
	$(call stage,$(TOP)/route.hash,$(TOP)/cts.hash $(TOP_FLOW) $(LAYOUT_HOOKS) flow/common/corners.tcl \
	  flow/common/route.tcl flow/saimaa_ncc/route.tcl,,\
	  $(TOP_ENV) $(PNR) -log $(TOP)/route.log flow/saimaa_ncc/route.tcl > /dev/null \
	  || { tail -30 $(TOP)/route.log; false; })

# The top's GDS takes in the partition's, and the kit has no layout for the queue and
# TLB macros, which stay empty.
final-saimaa_ncc: route-saimaa_ncc final-ncc_lane
	$(call stage,$(TOP)/final.hash,$(TOP)/route.hash $(LANE)/final.hash $(TOP_FLOW) flow/common/corners.tcl \
	  flow/common/final.tcl flow/saimaa_ncc/final.tcl scripts/gds_merge.py,,\
	  $(TOP_ENV) $(PNR) -log $(TOP)/final.log flow/saimaa_ncc/final.tcl > /dev/null \
	  || { tail -30 $(TOP)/final.log; false; }; \
	  $(GDS_MERGE) -rd def=$(TOP)/final.def -rd out=$(TOP)/final.gds \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" -rd gds="$(CELL_GDS) $(LANE)/final.gds" \
	  -rd allow_empty='fake(regfile|ram7)_.*' > $(TOP)/gds.log 2>&1 || { tail -30 $(TOP)/gds.log; false; })

.PHONY: views-saimaa_ncc
top_view = $(TOP_ENV) VIEW_CORNER=$(1) VIEW_LIBS="$(2)" MACRO_VIEW_LIBS="$(3)" $(PNR) \
  -log $(TOP)/views_$(1).log flow/saimaa_ncc/views.tcl > /dev/null || { tail -30 $(TOP)/views_$(1).log; false; }
TOP_MACRO_TT_LIBS := $(filter-out $(LANE)/ncc_lane_ss.lib,$(TOP_MACRO_LIBS)) $(LANE)/ncc_lane_tt.lib

views-saimaa_ncc: final-saimaa_ncc
	$(call stage,$(TOP)/views.hash,$(TOP)/final.hash $(TOP_FLOW) flow/saimaa_ncc/views.tcl,,\
	  { $(call top_view,ss,$(SS_LIBS),$(TOP_MACRO_LIBS)); } && \
	  { $(call top_view,tt,$(TT_LIBS),$(TOP_MACRO_TT_LIBS)); } && \
	  { $(call top_view,ff,$(FF_LIBS),$(TOP_MACRO_FF_LIBS)); })

# ECO REVISION
# The 1.125 GHz revision is an ECO round on the routed base of each level, by default
# the base in this build and otherwise the one under ECO_BASE. Each level's base
# database, DEF, SPEF and synthesized netlist are copied into its ECO folder, with the
# commit that they were built from in base.commit. Give BASE_COMMIT where that is not
# this checkout's. base.commit is a label only: the ECO stages hash the base's files, not
# the commit, so a commit that leaves them unchanged does not run the round again.
ECO_BASE ?= $(BUILD)
BASE_COMMIT ?= $(shell git rev-parse HEAD)
# A base in this build is made first; one under another ECO_BASE is taken as it is.
eco_base_dep = $(if $(filter $(BUILD),$(ECO_BASE)),$(1))

# $(call eco_base,BLOCK,ECO FOLDER)
define eco_base
	@mkdir -p $(2)
	@for part in odb def ss.spef ff.spef; do \
	  cmp -s $(ECO_BASE)/$(1)/final.$$part $(2)/base.$$part || cp $(ECO_BASE)/$(1)/final.$$part $(2)/base.$$part || exit 1; \
	done
	@cmp -s $(ECO_BASE)/$(1)/synth.v $(2)/synth.v || cp $(ECO_BASE)/$(1)/synth.v $(2)/synth.v
	@echo $(BASE_COMMIT) > $(2)/base.commit
endef

LANE_ECO := $(BUILD)/ncc_lane_eco
LANE_ECO_SDC := constraints/ncc_lane_eco.func.sdc
LANE_ECO_ENV := BUILD_DIR=$(LANE_ECO) SDC=$(LANE_ECO_SDC) \
  MACRO_SS_LIBS="$(LANE_MACRO_LIBS)" MACRO_FF_LIBS="$(LANE_MACRO_LIBS)" MACRO_LEFS="$(LANE_MACRO_LEFS)"
ECO_FLOW := flow/common/eco.tcl flow/common/eco_limits.tcl flow/common/corners.tcl flow/common/checks.tcl \
  flow/common/parasitics.tcl $(LAYOUT_HOOKS)

.PHONY: eco-ncc_lane final-ncc_lane_eco views-ncc_lane_eco equivalence-ncc_lane_eco
eco-ncc_lane: $(call eco_base_dep,final-ncc_lane)
	$(call eco_base,ncc_lane,$(LANE_ECO))
	$(call stage,$(LANE_ECO)/eco.hash,$(addprefix $(LANE_ECO)/base.,odb ss.spef ff.spef) $(ECO_FLOW) \
	  $(LANE_ECO_SDC) $(LANE_SDC) constraints/common.sdc flow/ncc_lane/setup.tcl flow/ncc_lane/eco.tcl,,\
	  $(LANE_ECO_ENV) $(PNR) -log $(LANE_ECO)/eco.log flow/ncc_lane/eco.tcl > /dev/null \
	  || { tail -30 $(LANE_ECO)/eco.log; false; })

# The ECO round writes route.odb in its own folder, so the base's final step and
# views serve unchanged.
final-ncc_lane_eco: eco-ncc_lane
	$(call stage,$(LANE_ECO)/final.hash,$(LANE_ECO)/eco.hash flow/common/final.tcl flow/ncc_lane/final.tcl scripts/gds_merge.py,,\
	  $(LANE_ECO_ENV) $(PNR) -log $(LANE_ECO)/final.log flow/ncc_lane/final.tcl > /dev/null \
	  || { tail -30 $(LANE_ECO)/final.log; false; }; \
	  $(GDS_MERGE) -rd def=$(LANE_ECO)/final.def -rd out=$(LANE_ECO)/final.gds \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd allow_empty='fakeregfile_.*' > $(LANE_ECO)/gds.log 2>&1 || { tail -30 $(LANE_ECO)/gds.log; false; })

# $(call eco_view,CORNER,LIBRARIES)
eco_view = $(LANE_ECO_ENV) VIEW_STAGE=final VIEW_CORNER=$(1) VIEW_LIBS="$(2)" $(PNR) \
  -log $(LANE_ECO)/views_$(1).log flow/ncc_lane/views.tcl > /dev/null || { tail -30 $(LANE_ECO)/views_$(1).log; false; }

views-ncc_lane_eco: final-ncc_lane_eco
	$(call stage,$(LANE_ECO)/views.hash,$(LANE_ECO)/final.hash flow/ncc_lane/views.tcl,,\
	  { $(call eco_view,ss,$(SS_LIBS)); } && { $(call eco_view,tt,$(TT_LIBS)); } && { $(call eco_view,ff,$(FF_LIBS)); })

equivalence-ncc_lane_eco: eco-ncc_lane
	$(call stage,$(LANE_ECO)/equivalence.hash,$(LANE_ECO)/eco.hash tools/equivalence.sh,,\
	  MACRO_SS_LIBS="$(LANE_MACRO_LIBS)" THREADS=$(THREADS) \
	  $(EQUIVALENCE_RUN) ncc_lane $(LANE_ECO)/eco.eq.v $(ECO_BASE)/ncc_lane/stages $(LANE_ECO)/equivalence core_clk $(RTL) \
	  > $(LANE_ECO)/equivalence.log 2>&1 || { tail -30 $(LANE_ECO)/equivalence.log; false; })

TOP_ECO := $(BUILD)/saimaa_ncc_eco
TOP_ECO_SDC := constraints/saimaa_ncc_eco.func.sdc
TOP_ECO_MACRO_LIBS := $(subst $(LANE)/,$(LANE_ECO)/,$(TOP_MACRO_LIBS))
TOP_ECO_MACRO_FF_LIBS := $(subst $(LANE)/,$(LANE_ECO)/,$(TOP_MACRO_FF_LIBS))
TOP_ECO_MACRO_TT_LIBS := $(subst $(LANE)/,$(LANE_ECO)/,$(TOP_MACRO_TT_LIBS))
TOP_ECO_MACRO_LEFS := $(subst $(LANE)/,$(LANE_ECO)/,$(TOP_MACRO_LEFS))
TOP_ECO_ENV := BUILD_DIR=$(TOP_ECO) SDC=$(TOP_ECO_SDC) \
  MACRO_SS_LIBS="$(TOP_ECO_MACRO_LIBS)" MACRO_FF_LIBS="$(TOP_ECO_MACRO_FF_LIBS)" MACRO_LEFS="$(TOP_ECO_MACRO_LEFS)"

.PHONY: eco-saimaa_ncc final-saimaa_ncc_eco views-saimaa_ncc_eco equivalence-saimaa_ncc_eco
eco-saimaa_ncc: views-ncc_lane_eco $(call eco_base_dep,final-saimaa_ncc)
	$(call eco_base,saimaa_ncc,$(TOP_ECO))
	$(call stage,$(TOP_ECO)/eco.hash,$(addprefix $(TOP_ECO)/base.,odb ss.spef ff.spef) $(ECO_FLOW) \
	  $(LANE_ECO)/views.hash $(TOP_ECO_SDC) $(TOP_SDC) constraints/common.sdc flow/saimaa_ncc/setup.tcl \
	  flow/saimaa_ncc/eco.tcl,,\
	  $(TOP_ECO_ENV) $(PNR) -log $(TOP_ECO)/eco.log flow/saimaa_ncc/eco.tcl > /dev/null \
	  || { tail -30 $(TOP_ECO)/eco.log; false; })

# The top's GDS takes in the ECO partition's.
final-saimaa_ncc_eco: eco-saimaa_ncc
	$(call stage,$(TOP_ECO)/final.hash,$(TOP_ECO)/eco.hash $(LANE_ECO)/final.hash flow/common/final.tcl \
	  flow/saimaa_ncc/final.tcl scripts/gds_merge.py,,\
	  $(TOP_ECO_ENV) $(PNR) -log $(TOP_ECO)/final.log flow/saimaa_ncc/final.tcl > /dev/null \
	  || { tail -30 $(TOP_ECO)/final.log; false; }; \
	  $(GDS_MERGE) -rd def=$(TOP_ECO)/final.def -rd out=$(TOP_ECO)/final.gds \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TOP_ECO_MACRO_LEFS)" -rd gds="$(CELL_GDS) $(LANE_ECO)/final.gds" \
	  -rd allow_empty='fake(regfile|ram7)_.*' > $(TOP_ECO)/gds.log 2>&1 || { tail -30 $(TOP_ECO)/gds.log; false; })

top_eco_view = $(TOP_ECO_ENV) VIEW_CORNER=$(1) VIEW_LIBS="$(2)" MACRO_VIEW_LIBS="$(3)" $(PNR) \
  -log $(TOP_ECO)/views_$(1).log flow/saimaa_ncc/views.tcl > /dev/null || { tail -30 $(TOP_ECO)/views_$(1).log; false; }

views-saimaa_ncc_eco: final-saimaa_ncc_eco
	$(call stage,$(TOP_ECO)/views.hash,$(TOP_ECO)/final.hash flow/saimaa_ncc/views.tcl,,\
	  { $(call top_eco_view,ss,$(SS_LIBS),$(TOP_ECO_MACRO_LIBS)); } && \
	  { $(call top_eco_view,tt,$(TT_LIBS),$(TOP_ECO_MACRO_TT_LIBS)); } && \
	  { $(call top_eco_view,ff,$(FF_LIBS),$(TOP_ECO_MACRO_FF_LIBS)); })

# The partitions are black boxes here, compared at their pins, and each is proved
# at its own level.
equivalence-saimaa_ncc_eco: eco-saimaa_ncc
	$(call stage,$(TOP_ECO)/equivalence.hash,$(TOP_ECO)/eco.hash tools/equivalence.sh,,\
	  MACRO_SS_LIBS="$(TOP_ECO_MACRO_LIBS)" THREADS=$(THREADS) \
	  $(EQUIVALENCE_RUN) saimaa_ncc $(TOP_ECO)/eco.eq.v $(ECO_BASE)/saimaa_ncc/stages $(TOP_ECO)/equivalence \
	  "core_clk mesh_clk" --blackbox ncc_lane $(RTL) \
	  > $(TOP_ECO)/equivalence.log 2>&1 || { tail -30 $(TOP_ECO)/equivalence.log; false; })

.PHONY: eco
eco: views-ncc_lane_eco views-saimaa_ncc_eco equivalence-ncc_lane_eco equivalence-saimaa_ncc_eco

# ECO ANALYSIS
# The extracted base of each level and of both flat, timed with the 1.125 GHz
# constraints: endpoints under the ECO margin by class, the worst paths, and the
# project's flat timing check. The top is timed with the base partition's views and
# in sign-off's functional mode.
ANALYSIS := $(BUILD)/eco_analysis
ANALYSIS_MARGIN ?= 15
BASE_LANE := $(ECO_BASE)/ncc_lane
BASE_TOP := $(ECO_BASE)/saimaa_ncc
ANALYSIS_TOP_SDC := $(TOP_ECO_SDC) constraints/saimaa_ncc.func_case.sdc

# $(call analysis,LEVEL,CORNER,TOP,LIBRARIES,NETLISTS,SPEF,PARTITION SPEF,INSTANCES,SDC)
analysis = @mkdir -p $(ANALYSIS); LEVEL=$(1) CORNER=$(2) TOP=$(3) LIBS="$(4)" NETLISTS="$(5)" SPEF="$(strip $(6))" \
  SPEF_PARTITION="$(strip $(7))" INSTANCES="$(8)" SDC="$(9)" MARGIN=$(ANALYSIS_MARGIN) ENDPOINTS=$(ANALYSIS)/$(1)_$(2).tsv \
  sta -no_init -no_splash -exit scripts/eco_analysis.tcl > $(ANALYSIS)/$(1)_$(2).log 2>&1; \
  grep -q "^ANALYSIS END" $(ANALYSIS)/$(1)_$(2).log && ! grep -q "^Error" $(ANALYSIS)/$(1)_$(2).log \
  || { tail -20 $(ANALYSIS)/$(1)_$(2).log; false; }; grep "^ANALYSIS [a-z_]* " $(ANALYSIS)/$(1)_$(2).log
corner_libs = $(if $(filter ss,$(1)),$(SS_LIBS),$(FF_LIBS))
ANALYSIS_RUNS := $(foreach level,ncc_lane saimaa_ncc flat,analysis-$(level)-ss analysis-$(level)-ff)

.PHONY: eco-analysis $(ANALYSIS_RUNS)
analysis-ncc_lane-ss analysis-ncc_lane-ff: analysis-ncc_lane-%:
	$(call analysis,ncc_lane,$*,ncc_lane,$(call corner_libs,$*) $(LANE_MACRO_LIBS),$(BASE_LANE)/final.v,\
	  $(BASE_LANE)/final.$*.spef,,,$(LANE_ECO_SDC))

analysis-saimaa_ncc-ss analysis-saimaa_ncc-ff: analysis-saimaa_ncc-%:
	$(call analysis,saimaa_ncc,$*,saimaa_ncc,$(call corner_libs,$*) $(filter-out $(LANE)/%,$(TOP_MACRO_LIBS)) \
	  $(BASE_LANE)/ncc_lane_$*.lib,$(BASE_TOP)/final.v,$(BASE_TOP)/final.$*.spef,,,$(ANALYSIS_TOP_SDC))

analysis-flat-ss analysis-flat-ff: analysis-flat-%:
	$(call analysis,flat,$*,saimaa_ncc,$(call corner_libs,$*) $(MACRO_TIMING),$(BASE_LANE)/final.v $(BASE_TOP)/final.v,\
	  $(BASE_TOP)/final.$*.spef,$(BASE_LANE)/final.$*.spef,$(LANE_COPIES),$(ANALYSIS_TOP_SDC))

# The flat check reads the functional SDC alone, as in the base's own checks. A miss
# is a finding here, and only a run that gives no figures fails.
eco-analysis: $(ANALYSIS_RUNS)
	$(PYTHON) scripts/eco_classes.py --out $(ANALYSIS)/classes.txt \
	  $(foreach level,ncc_lane saimaa_ncc flat,--run $(level):setup=$(ANALYSIS)/$(level)_ss.tsv \
	  --run $(level):hold=$(ANALYSIS)/$(level)_ff.tsv)
	@result=$$($(PYTHON) scripts/flat_timing.py --corner ss --netlist $(BASE_LANE)/final.v --netlist $(BASE_TOP)/final.v \
	  $(addprefix --lib ,$(SS_LIBS) $(MACRO_TIMING)) --sdc $(TOP_ECO_SDC) --spef-top $(BASE_TOP)/final.ss.spef \
	  --spef-partition $(BASE_LANE)/final.ss.spef $(addprefix --instance ,$(LANE_COPIES)) --work $(ANALYSIS)/flat-check); \
	  echo "$$result"; echo "$$result" | grep -q " WNS "
	@result=$$($(PYTHON) scripts/flat_timing.py --corner ff --netlist $(BASE_LANE)/final.v --netlist $(BASE_TOP)/final.v \
	  $(addprefix --lib ,$(FF_LIBS) $(MACRO_TIMING)) --sdc $(TOP_ECO_SDC) --spef-top $(BASE_TOP)/final.ff.spef \
	  --spef-partition $(BASE_LANE)/final.ff.spef $(addprefix --instance ,$(LANE_COPIES)) --work $(ANALYSIS)/flat-check); \
	  echo "$$result"; echo "$$result" | grep -q " WNS "

# Flat timing of the ECO layouts of both levels at 0.888 ns, the same check as the
# base's check-flat-ss and check-flat-ff.
.PHONY: eco-flat
eco-flat:
	$(PYTHON) scripts/flat_timing.py --corner ss --netlist $(LANE_ECO)/final.v --netlist $(TOP_ECO)/final.v \
	  $(addprefix --lib ,$(SS_LIBS) $(MACRO_TIMING)) --sdc $(TOP_ECO_SDC) --spef-top $(TOP_ECO)/final.ss.spef \
	  --spef-partition $(LANE_ECO)/final.ss.spef $(addprefix --instance ,$(LANE_COPIES)) --work $(ANALYSIS)/flat-eco
	$(PYTHON) scripts/flat_timing.py --corner ff --netlist $(LANE_ECO)/final.v --netlist $(TOP_ECO)/final.v \
	  $(addprefix --lib ,$(FF_LIBS) $(MACRO_TIMING)) --sdc $(TOP_ECO_SDC) --spef-top $(TOP_ECO)/final.ff.spef \
	  --spef-partition $(LANE_ECO)/final.ff.spef $(addprefix --instance ,$(LANE_COPIES)) --work $(ANALYSIS)/flat-eco

# OWN CHECKS OF THE ECO REVISION
# The own checks on the ECO layouts. The ECO keeps the base's chains, whose stitching
# the base's clock-tree logs hold.
.PHONY: checks-eco
checks-eco:
	$(MAKE) checks LANE=$(LANE_ECO) TOP=$(TOP_ECO) TOP_SDC=$(TOP_ECO_SDC) CHECKS=$(BUILD)/checks-eco \
	  LANE_STITCHING=$(ECO_BASE)/ncc_lane/cts.log TOP_STITCHING=$(ECO_BASE)/saimaa_ncc/cts.log

# PARTITION PORT BUDGETS
# The longest paths between hub registers and partition pins on the routed base top
# at SS, against the partition's own mean clock arrival from its analysis run.
.PHONY: eco-budgets
eco-budgets: analysis-ncc_lane-ss
	@mean=$$(awk '/^ANALYSIS mean_clock_arrival/ {print $$NF}' $(ANALYSIS)/ncc_lane_ss.log); \
	LIBS="$(SS_LIBS) $(filter-out $(LANE)/%,$(TOP_MACRO_LIBS)) $(BASE_LANE)/ncc_lane_ss.lib" \
	NETLIST=$(BASE_TOP)/final.v SPEF=$(BASE_TOP)/final.ss.spef SDC="$(ANALYSIS_TOP_SDC)" PARTITION_MEAN=$$mean \
	sta -no_init -no_splash -exit scripts/partition_budgets.tcl > $(ANALYSIS)/budgets.log 2>&1; \
	grep -q "^BUDGETS END" $(ANALYSIS)/budgets.log && ! grep -q "^Error" $(ANALYSIS)/budgets.log \
	|| { tail -20 $(ANALYSIS)/budgets.log; false; }
	@grep "^BUDGET" $(ANALYSIS)/budgets.log

# HAND-OFF
# GDS, LEF, Liberty, netlist, SPEF at each corner, SDC by mode and the scan chains of
# each level, the base's in handoff/LEVEL and the ECO revision's in handoff/LEVEL_eco.
# The SDC is written from the routed layout, with the port budgets resolved. The first
# line of the LEF, Liberty and SDC names the program that wrote them and is replaced by
# the step's name, so that the committed views name no tool.
HANDOFF := $(BUILD)/handoff
BASE_MODES = func=constraints/$(1).func.sdc shift=constraints/$(1).shift.sdc
ECO_MODES = func=constraints/$(1)_eco.func.sdc shift=constraints/$(1).shift.sdc
SCAN_DESCRIPTION = $(PYTHON) scripts/scan_description.py

# $(call handoff_level,LEVEL,BLOCK,ENV,MODE=SDC ...,SCAN DESCRIPTION ARGUMENTS)
define handoff_level
	@mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(BUILD)/$(1)/$(2).lef $(HANDOFF)/$(1)/$(1).lef
	for corner in ss tt ff; do \
	  cp $(BUILD)/$(1)/$(2)_$$corner.lib $(HANDOFF)/$(1)/$(1)_$$corner.lib && \
	  cp $(BUILD)/$(1)/final.$$corner.spef $(HANDOFF)/$(1)/$(1).$$corner.spef || exit 1; \
	done
	for entry in $(4); do \
	  mode=$${entry%%=*}; \
	  $(3) MODE_SDC=$${entry#*=} HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).$$mode.sdc \
	  $(PNR) -log $(BUILD)/$(1)/handoff_$$mode.log flow/common/handoff_sdc.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$(1)/handoff_$$mode.log; exit 1; }; \
	done
	sed -i -E '1s/generated-by: [^*]*[^ *]/generated by make handoff from the routed layout/' \
	  $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_*.lib $(HANDOFF)/$(1)/$(1).*.sdc
	$(SCAN_DESCRIPTION) $(5) --out $(HANDOFF)/$(1)/$(1).scan > $(BUILD)/$(1)/handoff_scan.log 2>&1 \
	  || { grep FAIL $(BUILD)/$(1)/handoff_scan.log; exit 1; }
endef

.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco handoff-maxnum handoff-spare handoff-metal

handoff-base: views-ncc_lane views-saimaa_ncc
	$(call handoff_level,ncc_lane,ncc_lane,$(LANE_ENV),$(call BASE_MODES,ncc_lane),\
	  --netlist $(LANE)/final.v --top ncc_lane --stitching ncc_lane=$(LANE)/cts.log)
	$(call handoff_level,saimaa_ncc,saimaa_ncc,$(TOP_ENV),$(call BASE_MODES,saimaa_ncc),\
	  --netlist $(LANE)/final.v --netlist $(TOP)/final.v --top saimaa_ncc \
	  --stitching ncc_lane=$(LANE)/cts.log --stitching saimaa_ncc=$(TOP)/cts.log)
	@ls -l $(HANDOFF)/ncc_lane $(HANDOFF)/saimaa_ncc

# The ECO round keeps the chains, so the base's stitching logs serve for the check of
# their lengths.
handoff-eco: views-ncc_lane_eco views-saimaa_ncc_eco
	$(call handoff_level,ncc_lane_eco,ncc_lane,$(LANE_ECO_ENV),$(call ECO_MODES,ncc_lane),\
	  --netlist $(LANE_ECO)/final.v --top ncc_lane --stitching ncc_lane=$(BASE_LANE)/cts.log)
	$(call handoff_level,saimaa_ncc_eco,saimaa_ncc,$(TOP_ECO_ENV),$(call ECO_MODES,saimaa_ncc),\
	  --netlist $(LANE_ECO)/final.v --netlist $(TOP_ECO)/final.v --top saimaa_ncc \
	  --stitching ncc_lane=$(BASE_LANE)/cts.log --stitching saimaa_ncc=$(BASE_TOP)/cts.log)
	@ls -l $(HANDOFF)/ncc_lane_eco $(HANDOFF)/saimaa_ncc_eco

# The 1.1 levels keep the chains of their revisions, so the base's stitching logs serve.
.PHONY: handoff-maxnum
handoff-maxnum: maxnum
	$(call handoff_level,ncc_lane_maxnum,ncc_lane,$(LANE_MAXNUM_ENV),$(call BASE_MODES,ncc_lane),\
	  --netlist $(LANE_MAXNUM)/final.v --top ncc_lane --stitching ncc_lane=$(LANE)/cts.log)
	$(call handoff_level,saimaa_ncc_maxnum,saimaa_ncc,$(TOP_MAXNUM_ENV),$(call BASE_MODES,saimaa_ncc),\
	  --netlist $(LANE_MAXNUM)/final.v --netlist $(TOP_MAXNUM)/final.v --top saimaa_ncc \
	  --stitching ncc_lane=$(LANE)/cts.log --stitching saimaa_ncc=$(TOP)/cts.log)
	$(call handoff_level,ncc_lane_eco_maxnum,ncc_lane,$(LANE_ECO_MAXNUM_ENV),$(call ECO_MODES,ncc_lane),\
	  --netlist $(LANE_ECO_MAXNUM)/final.v --top ncc_lane --stitching ncc_lane=$(LANE)/cts.log)
	$(call handoff_level,saimaa_ncc_eco_maxnum,saimaa_ncc,$(TOP_ECO_MAXNUM_ENV),$(call ECO_MODES,saimaa_ncc),\
	  --netlist $(LANE_ECO_MAXNUM)/final.v --netlist $(TOP_ECO_MAXNUM)/final.v --top saimaa_ncc \
	  --stitching ncc_lane=$(LANE)/cts.log --stitching saimaa_ncc=$(TOP)/cts.log)
	@ls -l $(addprefix $(HANDOFF)/,ncc_lane_maxnum saimaa_ncc_maxnum ncc_lane_eco_maxnum saimaa_ncc_eco_maxnum)

# The spare levels keep the chains of their revisions, so the base's stitching logs
# serve; the spare flops are on no chain.
.PHONY: handoff-spare
handoff-spare: spare
	$(call handoff_level,ncc_lane_spare,ncc_lane,$(LANE_SPARE_ENV),$(call BASE_MODES,ncc_lane),\
	  --netlist $(LANE_SPARE)/final.v --top ncc_lane --stitching ncc_lane=$(LANE)/cts.log)
	$(call handoff_level,saimaa_ncc_spare,saimaa_ncc,$(TOP_SPARE_ENV),$(call BASE_MODES,saimaa_ncc),\
	  --netlist $(LANE_SPARE)/final.v --netlist $(TOP_SPARE)/final.v --top saimaa_ncc \
	  --stitching ncc_lane=$(LANE)/cts.log --stitching saimaa_ncc=$(TOP)/cts.log)
	$(call handoff_level,ncc_lane_eco_spare,ncc_lane,$(LANE_ECO_SPARE_ENV),$(call ECO_MODES,ncc_lane),\
	  --netlist $(LANE_ECO_SPARE)/final.v --top ncc_lane --stitching ncc_lane=$(LANE)/cts.log)
	$(call handoff_level,saimaa_ncc_eco_spare,saimaa_ncc,$(TOP_ECO_SPARE_ENV),$(call ECO_MODES,saimaa_ncc),\
	  --netlist $(LANE_ECO_SPARE)/final.v --netlist $(TOP_ECO_SPARE)/final.v --top saimaa_ncc \
	  --stitching ncc_lane=$(LANE)/cts.log --stitching saimaa_ncc=$(TOP)/cts.log)
	@ls -l $(addprefix $(HANDOFF)/,ncc_lane_spare saimaa_ncc_spare ncc_lane_eco_spare saimaa_ncc_eco_spare)

# COMMITTED VIEWS
# The small views of every level, copied from the hand-off for integration and for
# sign-off's comparison with the views just built. Commit views/ after this target.
VIEW_LEVELS := ncc_lane saimaa_ncc ncc_lane_eco saimaa_ncc_eco ncc_lane_maxnum saimaa_ncc_maxnum \
  ncc_lane_eco_maxnum saimaa_ncc_eco_maxnum ncc_lane_spare saimaa_ncc_spare ncc_lane_eco_spare saimaa_ncc_eco_spare \
  ncc_lane_spare_maxnum saimaa_ncc_spare_maxnum ncc_lane_eco_spare_maxnum saimaa_ncc_eco_spare_maxnum
VIEW_FILES = $(1).lef $(1).func.sdc $(1).shift.sdc $(1).scan $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib

.PHONY: views-commit
views-commit: handoff
	@for level in $(VIEW_LEVELS); do \
	  rm -rf views/$$level && mkdir -p views/$$level || exit 1; \
	done
	$(foreach level,$(VIEW_LEVELS),cp $(addprefix $(HANDOFF)/$(level)/,$(call VIEW_FILES,$(level))) views/$(level)/ &&) true
	@ls -l $(addprefix views/,$(VIEW_LEVELS))

# RELEASE 1.1: FP MAX AS MAXIMUMNUMBER
# A functional ECO on the routed layouts of both revisions. The partition's round
# places the gates that scripts/eco_nets.py plans from the base netlist and the RTL as
# synthesis read it; the top keeps its layout and reads the new partition's views.
# Each level's base database, DEF, SPEF and netlist are copied beside its layout.
MAXNUM_ADDERS := $(foreach lane,0 1,$(foreach adder,wide low,u_fp_unit.g_lane[$(lane)].u_lane.u_$(adder)))
MAXNUM_SIGNALS := $(foreach lane,0 1,u_fp_unit.lane_max[$(lane)]) \
  $(foreach adder,$(MAXNUM_ADDERS),$(addprefix $(adder).,max_pick_a nan_out sign_a sign_b))
MAXNUM_REDUCED := $(foreach adder,$(MAXNUM_ADDERS),$(addprefix $(adder).,exp_a& exp_b& mant_a| mant_b|))
MAXNUM_FUNCTION_LIBS := $(filter $(PLATFORM_DIR)/lib/NLDM/%_RVT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/%_RVT_SS_nldm_220122.lib.gz,$(SS_LIBS))
MAXNUM_BOX_LIBS := $(filter %_SEQ_RVT_SS_nldm_220123.lib,$(SS_LIBS)) $(LANE_MACRO_LIBS)
MAXNUM_FLOW := flow/common/maxnum.tcl flow/common/eco_limits.tcl flow/common/corners.tcl flow/common/checks.tcl \
  flow/common/parasitics.tcl $(LAYOUT_HOOKS) $(MAXNUM_HOOKS)

# $(call maxnum_base,BASE FOLDER,LEVEL FOLDER)
define maxnum_base
	@mkdir -p $(2)
	@for part in odb def ss.spef ff.spef v; do \
	  cmp -s $(1)/final.$$part $(2)/base.$$part || cp $(1)/final.$$part $(2)/base.$$part || exit 1; \
	done
endef

# $(call maxnum_plan,LEVEL FOLDER)
maxnum_plan = yosys -q -l $(1)/read.log -p "read_liberty -lib $(MAXNUM_BOX_LIBS); \
  read_verilog -icells $(LANE)/stages/read.v; hierarchy -top ncc_lane; proc; \
  setattr -set keep 1 $(foreach signal,$(MAXNUM_SIGNALS) $(MAXNUM_REDUCED),w:$(subst |,,$(subst &,,$(signal)))); opt_clean; memory; techmap; opt_clean; \
  write_json $(1)/read.json" && \
  $(PYTHON) scripts/eco_nets.py --rtl $(1)/read.json --top ncc_lane --netlist $(1)/base.v \
  $(addprefix --lib ,$(MAXNUM_FUNCTION_LIBS)) $(addprefix --signal ,$(MAXNUM_SIGNALS)) \
  $(foreach wire,$(MAXNUM_REDUCED),--reduce '$(wire)') \
  $(addprefix --adder ,$(MAXNUM_ADDERS)) --plan $(1)/plan.tcl --out $(1)/matches.json > $(1)/plan.log 2>&1 \
  || { tail -20 $(1)/plan.log; false; }

LANE_MAXNUM := $(BUILD)/ncc_lane_maxnum
LANE_ECO_MAXNUM := $(BUILD)/ncc_lane_eco_maxnum
LANE_MAXNUM_ENV := BUILD_DIR=$(LANE_MAXNUM) SDC=$(LANE_SDC) \
  MACRO_SS_LIBS="$(LANE_MACRO_LIBS)" MACRO_FF_LIBS="$(LANE_MACRO_LIBS)" MACRO_LEFS="$(LANE_MACRO_LEFS)"
LANE_ECO_MAXNUM_ENV := $(subst $(LANE_MAXNUM),$(LANE_ECO_MAXNUM),$(subst $(LANE_SDC),$(LANE_ECO_SDC),$(LANE_MAXNUM_ENV)))

# The patched RTL synthesized, which sign-off compares with the ECO netlist. Both
# revisions take the same netlist.
.PHONY: synth-maxnum
synth-maxnum: maxnum-sources
	$(call stage,$(LANE_MAXNUM)/synth.hash,$(MAXNUM_SRC)/sources.hash $(LANE_SDC) constraints/common.sdc tools/synth.tcl,$(SYNTH_EFFORT) $(DONT_USE_CELLS),\
	  SYNTH_TOP=ncc_lane SYNTH_OUT=$(LANE_MAXNUM) SYNTH_RTL="$(MAXNUM_RTL)" SYNTH_SDC=$(LANE_SDC) SYNTH_BLACKBOX= \
	  MACRO_SS_LIBS="$(LANE_MACRO_LIBS)" THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(LANE_MAXNUM)/synth.log 2>&1 || { tail -30 $(LANE_MAXNUM)/synth.log; false; })
	@mkdir -p $(LANE_ECO_MAXNUM)
	@cmp -s $(LANE_MAXNUM)/synth.v $(LANE_ECO_MAXNUM)/synth.v || cp $(LANE_MAXNUM)/synth.v $(LANE_ECO_MAXNUM)/synth.v

# $(call maxnum_lane,LEVEL FOLDER,BASE FOLDER,ENV)
define maxnum_lane
	$(call maxnum_base,$(2),$(1))
	$(call stage,$(1)/plan.hash,$(1)/base.v $(LANE)/stages/read.v scripts/eco_nets.py,$(MAXNUM_SIGNALS) $(MAXNUM_REDUCED) $(MAXNUM_ADDERS),\
	  $(call maxnum_plan,$(1)))
	$(call stage,$(1)/eco.hash,$(1)/plan.hash $(addprefix $(1)/base.,odb ss.spef ff.spef) $(MAXNUM_FLOW) \
	  $(3) constraints/common.sdc flow/ncc_lane/setup.tcl flow/ncc_lane/maxnum.tcl,$(3),\
	  $(4) MAXNUM_PLAN=$(1)/plan.tcl $(PNR) -log $(1)/eco.log flow/ncc_lane/maxnum.tcl > /dev/null \
	  || { tail -30 $(1)/eco.log; false; })
	$(call stage,$(1)/final.hash,$(1)/eco.hash flow/common/final.tcl flow/ncc_lane/final.tcl scripts/gds_merge.py,,\
	  $(4) $(PNR) -log $(1)/final.log flow/ncc_lane/final.tcl > /dev/null \
	  || { tail -30 $(1)/final.log; false; }; \
	  $(GDS_MERGE) -rd def=$(1)/final.def -rd out=$(1)/final.gds \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd allow_empty='fakeregfile_.*' > $(1)/gds.log 2>&1 || { tail -30 $(1)/gds.log; false; })
	$(call stage,$(1)/views.hash,$(1)/final.hash flow/ncc_lane/views.tcl,,\
	  { $(call maxnum_view,$(1),$(4),ss,$(SS_LIBS)); } && { $(call maxnum_view,$(1),$(4),tt,$(TT_LIBS)); } && \
	  { $(call maxnum_view,$(1),$(4),ff,$(FF_LIBS)); })
endef

# $(call maxnum_view,LEVEL FOLDER,ENV,CORNER,LIBRARIES): one session a corner
maxnum_view = $(2) VIEW_STAGE=final VIEW_CORNER=$(3) VIEW_LIBS="$(4)" $(PNR) \
  -log $(1)/views_$(3).log flow/ncc_lane/views.tcl > /dev/null || { tail -30 $(1)/views_$(3).log; false; }

.PHONY: maxnum-ncc_lane maxnum-ncc_lane_eco
maxnum-ncc_lane: final-ncc_lane synth-maxnum
	$(call maxnum_lane,$(LANE_MAXNUM),$(LANE),$(LANE_SDC),$(LANE_MAXNUM_ENV))

maxnum-ncc_lane_eco: final-ncc_lane_eco synth-maxnum
	$(call maxnum_lane,$(LANE_ECO_MAXNUM),$(LANE_ECO),$(LANE_ECO_SDC),$(LANE_ECO_MAXNUM_ENV))

# TOP LEVELS OF RELEASE 1.1
TOP_MAXNUM := $(BUILD)/saimaa_ncc_maxnum
TOP_ECO_MAXNUM := $(BUILD)/saimaa_ncc_eco_maxnum
# $(call top_maxnum_libs,LANE FOLDER,LIBRARIES)
top_maxnum_libs = $(subst $(LANE)/,$(1)/,$(2))
TOP_MAXNUM_ENV := BUILD_DIR=$(TOP_MAXNUM) SDC=$(TOP_SDC) \
  MACRO_SS_LIBS="$(call top_maxnum_libs,$(LANE_MAXNUM),$(TOP_MACRO_LIBS))" \
  MACRO_FF_LIBS="$(call top_maxnum_libs,$(LANE_MAXNUM),$(TOP_MACRO_FF_LIBS))" \
  MACRO_LEFS="$(call top_maxnum_libs,$(LANE_MAXNUM),$(TOP_MACRO_LEFS))"
TOP_ECO_MAXNUM_ENV := BUILD_DIR=$(TOP_ECO_MAXNUM) SDC=$(TOP_ECO_SDC) \
  MACRO_SS_LIBS="$(call top_maxnum_libs,$(LANE_ECO_MAXNUM),$(TOP_MACRO_LIBS))" \
  MACRO_FF_LIBS="$(call top_maxnum_libs,$(LANE_ECO_MAXNUM),$(TOP_MACRO_FF_LIBS))" \
  MACRO_LEFS="$(call top_maxnum_libs,$(LANE_ECO_MAXNUM),$(TOP_MACRO_LEFS))"

# The start of a 1.1 top's frozen check: its revision's routed layout, as a database that
# sign-off's OpenROAD reads, written from the DEF with the revision's partition LEF.
START_ODB = openroad -no_splash -exit -threads 1 scripts/def_to_odb.tcl

# $(call maxnum_top,LEVEL FOLDER,BASE FOLDER,ENV,PARTITION FOLDER,BASE PARTITION FOLDER)
define maxnum_top
	$(call maxnum_base,$(2),$(1))
	@cmp -s $(2)/synth.v $(1)/synth.v || cp $(2)/synth.v $(1)/synth.v
	$(call stage,$(1)/start.hash,$(1)/base.def $(5)/ncc_lane.lef scripts/def_to_odb.tcl,,\
	  START_LEFS="$(TECH_LEF) $(CELL_LEFS) $(subst $(LANE)/,$(5)/,$(TOP_MACRO_LEFS))" START_DEF=$(1)/base.def \
	  START_ODB=$(1)/start.odb $(START_ODB) > $(1)/start.log 2>&1 || { tail -30 $(1)/start.log; false; })
	$(call stage,$(1)/eco.hash,$(addprefix $(1)/base.,odb ss.spef ff.spef) $(4)/views.hash flow/common/corners.tcl \
	  flow/common/checks.tcl flow/common/parasitics.tcl flow/saimaa_ncc/setup.tcl flow/saimaa_ncc/maxnum.tcl,$(3),\
	  $(3) $(PNR) -log $(1)/eco.log flow/saimaa_ncc/maxnum.tcl > /dev/null || { tail -30 $(1)/eco.log; false; })
	$(call stage,$(1)/final.hash,$(1)/eco.hash $(4)/final.hash flow/common/final.tcl flow/saimaa_ncc/final.tcl \
	  scripts/gds_merge.py,,\
	  $(3) $(PNR) -log $(1)/final.log flow/saimaa_ncc/final.tcl > /dev/null || { tail -30 $(1)/final.log; false; }; \
	  $(GDS_MERGE) -rd def=$(1)/final.def -rd out=$(1)/final.gds \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call top_maxnum_libs,$(4),$(TOP_MACRO_LEFS))" \
	  -rd gds="$(CELL_GDS) $(4)/final.gds" \
	  -rd allow_empty='fake(regfile|ram7)_.*' > $(1)/gds.log 2>&1 || { tail -30 $(1)/gds.log; false; })
	$(call stage,$(1)/views.hash,$(1)/final.hash flow/saimaa_ncc/views.tcl,,\
	  { $(call maxnum_top_view,$(1),$(3),ss,$(SS_LIBS),$(call top_maxnum_libs,$(4),$(TOP_MACRO_LIBS))); } && \
	  { $(call maxnum_top_view,$(1),$(3),tt,$(TT_LIBS),$(call top_maxnum_libs,$(4),$(TOP_MACRO_TT_LIBS))); } && \
	  { $(call maxnum_top_view,$(1),$(3),ff,$(FF_LIBS),$(call top_maxnum_libs,$(4),$(TOP_MACRO_FF_LIBS))); })
endef

# $(call maxnum_top_view,LEVEL FOLDER,ENV,CORNER,LIBRARIES,MACRO LIBRARIES)
maxnum_top_view = $(2) VIEW_CORNER=$(3) VIEW_LIBS="$(4)" MACRO_VIEW_LIBS="$(5)" $(PNR) \
  -log $(1)/views_$(3).log flow/saimaa_ncc/views.tcl > /dev/null || { tail -30 $(1)/views_$(3).log; false; }

.PHONY: maxnum-saimaa_ncc maxnum-saimaa_ncc_eco maxnum
maxnum-saimaa_ncc: maxnum-ncc_lane final-saimaa_ncc
	$(call maxnum_top,$(TOP_MAXNUM),$(TOP),$(TOP_MAXNUM_ENV),$(LANE_MAXNUM),$(LANE))

maxnum-saimaa_ncc_eco: maxnum-ncc_lane_eco final-saimaa_ncc_eco
	$(call maxnum_top,$(TOP_ECO_MAXNUM),$(TOP_ECO),$(TOP_ECO_MAXNUM_ENV),$(LANE_ECO_MAXNUM),$(LANE_ECO))

maxnum: maxnum-saimaa_ncc maxnum-saimaa_ncc_eco equivalence-ncc_lane_maxnum equivalence-ncc_lane_eco_maxnum

# Each ECO netlist proved equal to the patched RTL.
.PHONY: equivalence-ncc_lane_maxnum equivalence-ncc_lane_eco_maxnum
equivalence-ncc_lane_maxnum equivalence-ncc_lane_eco_maxnum: equivalence-%_maxnum: maxnum-%
	$(call stage,$(BUILD)/$*_maxnum/equivalence.hash,$(BUILD)/$*_maxnum/eco.hash $(LANE_MAXNUM)/synth.hash tools/equivalence.sh,,\
	  MACRO_SS_LIBS="$(LANE_MACRO_LIBS)" THREADS=$(THREADS) \
	  $(EQUIVALENCE_RUN) ncc_lane $(BUILD)/$*_maxnum/eco.eq.v $(LANE_MAXNUM)/stages $(BUILD)/$*_maxnum/equivalence \
	  core_clk $(MAXNUM_RTL) > $(BUILD)/$*_maxnum/equivalence.log 2>&1 || { tail -30 $(BUILD)/$*_maxnum/equivalence.log; false; })

# Every register and output outside the changed cones proved equal to the released
# netlist: both netlists take the special value registers of the four adders from new
# inputs, and every other register, output and macro pin must then match.
MAXNUM_CUT := 'u_fp_unit\.g_lane\[\d\]\.u_lane\.u_(wide|low)\.special_value_q\[\d+\]\$$_DFF_P_'
# $(call maxnum_cones,LEVEL FOLDER,WORK,EXTRA ARGUMENTS FOR THE CANDIDATE)
maxnum_cones = mkdir -p $(2) && \
  $(PYTHON) scripts/cut_registers.py $(1)/base.v $(2)/golden.v --register $(MAXNUM_CUT) && \
  $(PYTHON) scripts/cut_registers.py $(1)/eco.eq.v $(2)/candidate.v --register $(MAXNUM_CUT) $(3) && \
  MACRO_SS_LIBS="$(LANE_MACRO_LIBS)" THREADS=$(THREADS) \
  $(EQUIVALENCE_NETLISTS) ncc_lane $(2)/golden.v $(2)/candidate.v $(2)/proof core_clk

.PHONY: maxnum-cones-ncc_lane maxnum-cones-ncc_lane_eco case-maxnum-cones
maxnum-cones-ncc_lane maxnum-cones-ncc_lane_eco: maxnum-cones-%: maxnum-%
	$(call maxnum_cones,$(BUILD)/$*_maxnum,$(BUILD)/$*_maxnum/cones) > $(BUILD)/$*_maxnum/cones.log 2>&1 \
	  || { tail -20 $(BUILD)/$*_maxnum/cones.log; false; }
	@grep -h "Verdict" $(BUILD)/$*_maxnum/cones.log

# One pin of the sum path moved to another net must fail the proof.
MAXNUM_CASE := $(LANE_MAXNUM)/cones-case
case-maxnum-cones: maxnum-ncc_lane
	@mkdir -p $(MAXNUM_CASE)
	$(PYTHON) scripts/cut_registers.py $(LANE_MAXNUM)/base.v $(MAXNUM_CASE)/golden.v --register $(MAXNUM_CUT)
	$(PYTHON) scripts/cut_registers.py $(LANE_MAXNUM)/eco.eq.v $(MAXNUM_CASE)/candidate.v --register $(MAXNUM_CUT) \
	  --rewire $(shell cat tests/cases/maxnum_cones_rewire.txt)
	scripts/expect_failure.sh maxnum-cones 'Verdict: NOT-EQUIVALENT' env MACRO_SS_LIBS="$(LANE_MACRO_LIBS)" \
	  THREADS=$(THREADS) $(EQUIVALENCE_NETLISTS) ncc_lane $(MAXNUM_CASE)/golden.v $(MAXNUM_CASE)/candidate.v \
	  $(MAXNUM_CASE)/proof core_clk

# OWN CHECKS OF RELEASE 1.1
# The ECO keeps the chains of its revision, whose stitching the base's clock-tree
# logs hold, and the reset check reads the patched RTL.
.PHONY: checks-maxnum checks-eco-maxnum
checks-maxnum:
	$(MAKE) checks LANE=$(LANE_MAXNUM) TOP=$(TOP_MAXNUM) CHECKS=$(BUILD)/checks-maxnum \
	  LANE_STITCHING=$(BUILD)/ncc_lane/cts.log TOP_STITCHING=$(BUILD)/saimaa_ncc/cts.log RESET_X_ROOT=$(MAXNUM_SRC)

checks-eco-maxnum:
	$(MAKE) checks LANE=$(LANE_ECO_MAXNUM) TOP=$(TOP_ECO_MAXNUM) TOP_SDC=$(TOP_ECO_SDC) CHECKS=$(BUILD)/checks-eco-maxnum \
	  LANE_STITCHING=$(BUILD)/ncc_lane/cts.log TOP_STITCHING=$(BUILD)/saimaa_ncc/cts.log RESET_X_ROOT=$(MAXNUM_SRC)

# RELEASE 1.2: SPARE CELLS
# Spare groups put into the routed layout of each revision, on the revision's logic.
# Each level's base database, DEF, SPEF and netlist are copied beside its layout, and
# base.commit names the commit that the base was built from.
SPARE_FLOW := flow/common/spare.tcl flow/common/spare_common.tcl flow/common/spare_finish.tcl flow/common/supply_pins.tcl \
  flow/common/clocks.tcl flow/common/corners.tcl flow/common/checks.tcl \
  flow/common/parasitics.tcl $(LAYOUT_HOOKS)
LANE_SPARE := $(BUILD)/ncc_lane_spare
LANE_ECO_SPARE := $(BUILD)/ncc_lane_eco_spare
LANE_SPARE_ENV := $(subst $(LANE_MAXNUM),$(LANE_SPARE),$(LANE_MAXNUM_ENV))
LANE_ECO_SPARE_ENV := $(subst $(LANE_ECO_MAXNUM),$(LANE_ECO_SPARE),$(LANE_ECO_MAXNUM_ENV))

# The held-net route of the metal-only change, also used for the spare levels' tie nets:
# scripts/metal_eco.py patches the DEF, the layout tool routes the changed nets with
# every other wire held, and the result is spliced and checked.
METAL_FLOW := scripts/metal_eco.py flow/common/metal_route.tcl flow/common/physical.tcl
# $(call metal_route,WORK FOLDER,BASE DEF,CHANGE,LAYERS,MACRO LEFS)
define metal_route
	$(PYTHON) scripts/metal_eco.py validate --def $(2) --change $(3) && \
	BUILD_DIR=$(1) MACRO_LEFS="$(5)" METAL_STEP=pins METAL_BASE_DEF=$(2) \
	  $(PNR) -log $(1)/pins.log flow/common/metal_route.tcl > /dev/null || { tail -30 $(1)/pins.log; false; } && \
	$(PYTHON) scripts/metal_eco.py patch --def $(2) --change $(3) --pins $(1)/pins.json --layers "$(4)" --out $(1) && \
	BUILD_DIR=$(1) MACRO_LEFS="$(5)" METAL_STEP=route METAL_LAYERS="$(4)" \
	  $(PNR) -log $(1)/route.log flow/common/metal_route.tcl > /dev/null || { tail -30 $(1)/route.log; false; } && \
	$(PYTHON) scripts/metal_eco.py splice --out $(1) && \
	BUILD_DIR=$(1) MACRO_LEFS="$(5)" METAL_STEP=check \
	  $(PNR) -log $(1)/check.log flow/common/metal_route.tcl > /dev/null || { tail -30 $(1)/check.log; false; } && \
	$(PYTHON) scripts/metal_eco.py check --def $(2) --change $(3) --pins $(1)/pins.json --layers "$(4)" \
	  --result $(1)/final.def --figures $(1)/check.figures --report $(1)/metal.rpt --record $(1)/patch.json
endef

# $(call spare_base,BASE FOLDER,LEVEL FOLDER)
define spare_base
	$(call maxnum_base,$(1),$(2))
	@cmp -s $(1)/synth.v $(2)/synth.v || cp $(1)/synth.v $(2)/synth.v
	@echo $(BASE_COMMIT) > $(2)/base.commit
endef

# $(call spare_lane,LEVEL FOLDER,BASE FOLDER,SDC,ENV)
define spare_lane
	$(call spare_base,$(2),$(1))
	@mkdir -p $(1)/ties
	$(call stage,$(1)/spare.hash,$(addprefix $(1)/base.,odb ss.spef ff.spef) $(SPARE_FLOW) $(METAL_FLOW) \
	  $(3) constraints/common.sdc flow/ncc_lane/setup.tcl flow/ncc_lane/spare.tcl flow/ncc_lane/spare_finish.tcl,$(3),\
	  $(4) $(PNR) -log $(1)/spare.log flow/ncc_lane/spare.tcl > /dev/null \
	  || { tail -30 $(1)/spare.log; false; } && \
	  { $(call metal_route,$(1)/ties,$(1)/spare_placed.def,$(1)/ties.json,M2 M3,$(LANE_MACRO_LEFS)); } \
	  > $(1)/ties.log 2>&1 || { tail -20 $(1)/ties.log; false; } && \
	  $(4) $(PNR) -log $(1)/spare_finish.log flow/ncc_lane/spare_finish.tcl > /dev/null \
	  || { tail -30 $(1)/spare_finish.log; false; })
	$(call stage,$(1)/final.hash,$(1)/spare.hash flow/common/final.tcl flow/ncc_lane/final.tcl scripts/gds_merge.py,,\
	  $(4) $(PNR) -log $(1)/final.log flow/ncc_lane/final.tcl > /dev/null \
	  || { tail -30 $(1)/final.log; false; }; \
	  $(GDS_MERGE) -rd def=$(1)/final.def -rd out=$(1)/final.gds \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd allow_empty='fakeregfile_.*' > $(1)/gds.log 2>&1 || { tail -30 $(1)/gds.log; false; })
	$(call stage,$(1)/views.hash,$(1)/final.hash flow/ncc_lane/views.tcl,,\
	  { $(call maxnum_view,$(1),$(4),ss,$(SS_LIBS)); } && { $(call maxnum_view,$(1),$(4),tt,$(TT_LIBS)); } && \
	  { $(call maxnum_view,$(1),$(4),ff,$(FF_LIBS)); })
endef

.PHONY: spare-ncc_lane spare-ncc_lane_eco
spare-ncc_lane: final-ncc_lane
	$(call spare_lane,$(LANE_SPARE),$(LANE),$(LANE_SDC),$(LANE_SPARE_ENV))

spare-ncc_lane_eco: final-ncc_lane_eco
	$(call spare_lane,$(LANE_ECO_SPARE),$(LANE_ECO),$(LANE_ECO_SDC),$(LANE_ECO_SPARE_ENV))

# The top's spare stage runs on its revision's routed top, timed with the spare
# partition's views, whose GDS its own takes in.
TOP_SPARE := $(BUILD)/saimaa_ncc_spare
TOP_ECO_SPARE := $(BUILD)/saimaa_ncc_eco_spare
TOP_SPARE_ENV := $(subst $(TOP_MAXNUM),$(TOP_SPARE),$(subst $(LANE_MAXNUM)/,$(LANE_SPARE)/,$(TOP_MAXNUM_ENV)))
TOP_ECO_SPARE_ENV := $(subst $(TOP_ECO_MAXNUM),$(TOP_ECO_SPARE),$(subst $(LANE_ECO_MAXNUM)/,$(LANE_ECO_SPARE)/,$(TOP_ECO_MAXNUM_ENV)))

# $(call spare_top,LEVEL FOLDER,BASE FOLDER,ENV,PARTITION FOLDER,SDC)
define spare_top
	$(call spare_base,$(2),$(1))
	@mkdir -p $(1)/ties
	$(call stage,$(1)/spare.hash,$(addprefix $(1)/base.,odb ss.spef ff.spef) $(4)/views.hash $(SPARE_FLOW) $(METAL_FLOW) \
	  $(5) constraints/common.sdc flow/saimaa_ncc/setup.tcl flow/saimaa_ncc/spare.tcl flow/saimaa_ncc/spare_finish.tcl,$(3),\
	  $(3) $(PNR) -log $(1)/spare.log flow/saimaa_ncc/spare.tcl > /dev/null || { tail -30 $(1)/spare.log; false; } && \
	  { $(call metal_route,$(1)/ties,$(1)/spare_placed.def,$(1)/ties.json,M2 M3,$(call top_maxnum_libs,$(4),$(TOP_MACRO_LEFS))); } \
	  > $(1)/ties.log 2>&1 || { tail -20 $(1)/ties.log; false; } && \
	  $(3) $(PNR) -log $(1)/spare_finish.log flow/saimaa_ncc/spare_finish.tcl > /dev/null \
	  || { tail -30 $(1)/spare_finish.log; false; })
	$(call stage,$(1)/final.hash,$(1)/spare.hash $(4)/final.hash flow/common/final.tcl flow/saimaa_ncc/final.tcl \
	  scripts/gds_merge.py,,\
	  $(3) $(PNR) -log $(1)/final.log flow/saimaa_ncc/final.tcl > /dev/null || { tail -30 $(1)/final.log; false; }; \
	  $(GDS_MERGE) -rd def=$(1)/final.def -rd out=$(1)/final.gds \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call top_maxnum_libs,$(4),$(TOP_MACRO_LEFS))" \
	  -rd gds="$(CELL_GDS) $(4)/final.gds" \
	  -rd allow_empty='fake(regfile|ram7)_.*' > $(1)/gds.log 2>&1 || { tail -30 $(1)/gds.log; false; })
	$(call stage,$(1)/views.hash,$(1)/final.hash flow/saimaa_ncc/views.tcl,,\
	  { $(call maxnum_top_view,$(1),$(3),ss,$(SS_LIBS),$(call top_maxnum_libs,$(4),$(TOP_MACRO_LIBS))); } && \
	  { $(call maxnum_top_view,$(1),$(3),tt,$(TT_LIBS),$(call top_maxnum_libs,$(4),$(TOP_MACRO_TT_LIBS))); } && \
	  { $(call maxnum_top_view,$(1),$(3),ff,$(FF_LIBS),$(call top_maxnum_libs,$(4),$(TOP_MACRO_FF_LIBS))); })
endef

.PHONY: spare-saimaa_ncc spare-saimaa_ncc_eco spare
spare-saimaa_ncc: spare-ncc_lane final-saimaa_ncc
	$(call spare_top,$(TOP_SPARE),$(TOP),$(TOP_SPARE_ENV),$(LANE_SPARE),$(TOP_SDC))

spare-saimaa_ncc_eco: spare-ncc_lane_eco final-saimaa_ncc_eco
	$(call spare_top,$(TOP_ECO_SPARE),$(TOP_ECO),$(TOP_ECO_SPARE_ENV),$(LANE_ECO_SPARE),$(TOP_ECO_SDC))

spare: spare-saimaa_ncc spare-saimaa_ncc_eco

# RELEASE 1.2: RELEASE 1.1'S CHANGE IN METAL LAYERS ONLY
# The patch that scripts/eco_nets.py plans for release 1.1, mapped onto free spares of the
# spare partition by scripts/spare_map.py and routed on the allowed layers alone, with
# every other wire held. METAL_LAYERS lists the routing layers that the change may use.
METAL_LAYERS ?= M2 M3
# Wire on a net with no slack in release 1.1 counts 101 times, falling to once at 200 ps,
# and a late role pays 3000 um for an RVT spare where an LVT one is a candidate. Counted
# plainly, the wire put the patch 118 ps short at 0.888 ns; so weighted, 68 ps. A NAND3 or
# AND3 may be split in two spares with its latest input into the second, so that the
# readers of one late net can share a group.
SPARE_MAP_ARGS ?= --slack-floor 200 --slack-scale 100 --late-rvt-um 3000 --split-late
# Before the map, scripts/patch_pushin.py moves a point into the cell that drives its old
# net where new nets on that cell's early pins give the point's function, so that the
# late net keeps its wire and no spare hop lies after it; makes one of two complementary
# gates on the same inputs an inverter of the other; and puts an early net that four or
# more patch gates read behind a spare buffer, for the slew limit.
PUSHIN_ARGS ?= --hop 50 --margin 25 --early 60 --fanout-min 4 --fanout-slack 300 --share-complements
# At 0.888 ns alone: the readers of a late net (under 70 ps of slack on the spare level)
# that feed only points with 130 ps or more there (the signs and lane 1's max pick) go
# behind a spare buffer, even one reader alone, so that their wire leaves the late net;
# the map may make buffers and OR terms from a group's other spares; and the mends
# written from that level's paths apply (eco/metal/ncc_lane_eco.mends).
PUSHIN_ECO_ARGS ?= --isolate-late 70 --isolate-slack 130 --isolate-min 1
SPARE_MAP_ECO_ARGS ?= --more-realisations
METAL_ECO_MENDS ?= eco/metal/ncc_lane_eco.mends
LANE_SPARE_MAXNUM := $(BUILD)/ncc_lane_spare_maxnum
LANE_ECO_SPARE_MAXNUM := $(BUILD)/ncc_lane_eco_spare_maxnum
LANE_SPARE_MAXNUM_ENV := $(subst $(LANE_MAXNUM),$(LANE_SPARE_MAXNUM),$(LANE_MAXNUM_ENV))
LANE_ECO_SPARE_MAXNUM_ENV := $(subst $(LANE_ECO_MAXNUM),$(LANE_ECO_SPARE_MAXNUM),$(LANE_ECO_MAXNUM_ENV))


# $(call metal_lane,LEVEL FOLDER,SPARE FOLDER,ENV,RELEASE 1.1 FOLDER,SDC,MORE PUSH-IN ARGUMENTS,
#   MORE MAP ARGUMENTS,MENDS FILE)
# The map weighs each net's wire by the slack that the same net had in release 1.1's
# functional ECO of the revision.
define metal_lane
	$(call maxnum_base,$(2),$(1))
	@cmp -s $(LANE_MAXNUM)/synth.v $(1)/synth.v || cp $(LANE_MAXNUM)/synth.v $(1)/synth.v
	$(call stage,$(1)/plan.hash,$(1)/base.v $(LANE)/stages/read.v scripts/eco_nets.py,$(MAXNUM_SIGNALS) $(MAXNUM_REDUCED) $(MAXNUM_ADDERS),\
	  $(call maxnum_plan,$(1)))
	$(call stage,$(1)/slacks.hash,$(1)/plan.hash $(4)/final.hash scripts/net_slack.tcl $(5),,\
	  sed -n 's/^maxnum_cell [^ ]* [^ ]* {\([^}]*\)} \([^ ]*\) .*/\1 \2/p; s/^maxnum_rewire {[^}]*} [^ ]* \([^ ]*\) \([^ ]*\)$$/\1 \2/p' \
	  $(1)/plan.tcl | tr ' ' '\n' | grep -E '^(_|net|remap|rebuffer)' | sort -u > $(1)/slack_nets.txt && \
	  LIBS="$(SS_LIBS) $(LANE_MACRO_LIBS)" NETLIST=$(4)/final.v SPEF=$(4)/final.ss.spef SDC="$(5)" \
	  NETS=$(1)/slack_nets.txt OUT=$(1)/slacks.txt sta -no_init -no_splash -exit scripts/net_slack.tcl > $(1)/slacks.log 2>&1 \
	  && grep -q "^NET SLACK END" $(1)/slacks.log || { tail -20 $(1)/slacks.log; false; })
	$(call stage,$(1)/arrivals.hash,$(1)/plan.hash $(2)/final.hash scripts/net_arrival.tcl $(5),,\
	  sed -n 's/^maxnum_cell [^ ]* [^ ]* {\([^}]*\)} .*/\1/p; s/^maxnum_rewire {[^}]*} [^ ]* \([^ ]*\) [^ ]*$$/\1/p' \
	  $(1)/plan.tcl | tr ' ' '\n' | grep -E '^(_|net|remap|rebuffer)' | sort -u > $(1)/arrival_nets.txt && \
	  sed -n 's/^maxnum_rewire {[^}]*} [^ ]* \([^ ]*\) [^ ]*$$/\1/p' $(1)/plan.tcl | sort -u > $(1)/arrival_drivers.txt && \
	  LIBS="$(SS_LIBS) $(LANE_MACRO_LIBS)" NETLIST=$(2)/final.v SPEF=$(2)/final.ss.spef SDC="$(5)" \
	  NETS=$(1)/arrival_nets.txt DRIVERS=$(1)/arrival_drivers.txt OUT=$(1)/arrivals.txt \
	  sta -no_init -no_splash -exit scripts/net_arrival.tcl > $(1)/arrivals.log 2>&1 \
	  && grep -q "^NET ARRIVAL END" $(1)/arrivals.log || { tail -20 $(1)/arrivals.log; false; })
	$(call stage,$(1)/pushin.hash,$(1)/plan.hash $(1)/arrivals.hash $(1)/base.v scripts/patch_pushin.py scripts/eco_nets.py,$(PUSHIN_ARGS) $(6),\
	  $(PYTHON) scripts/patch_pushin.py --plan $(1)/plan.tcl --netlist $(1)/base.v $(addprefix --lib ,$(MAXNUM_FUNCTION_LIBS)) \
	  --arrivals $(1)/arrivals.txt $(PUSHIN_ARGS) $(6) --out-plan $(1)/plan_pushed.tcl --out-slacks $(1)/pushed_slacks.txt \
	  --report $(1)/pushin.txt > $(1)/pushin.log 2>&1 || { tail -20 $(1)/pushin.log; false; })
	$(call stage,$(1)/map.hash,$(1)/pushin.hash $(1)/slacks.hash $(1)/base.def $(2)/spares.json scripts/spare_map.py $(8),$(SPARE_MAP_ARGS) $(7),\
	  cat $(1)/slacks.txt $(1)/pushed_slacks.txt > $(1)/map_slacks.txt && \
	  $(PYTHON) scripts/spare_map.py --plan $(1)/plan_pushed.tcl --spares $(2)/spares.json --def $(1)/base.def \
	  --slacks $(1)/map_slacks.txt $(SPARE_MAP_ARGS) $(7) $(if $(8),--mends $(8)) --out-change $(1)/change.json --out-record $(1)/record.json --report $(1)/map.txt \
	  > $(1)/map.log 2>&1 || { tail -20 $(1)/map.log; false; })
	@mkdir -p $(1)/metal
	$(call stage,$(1)/metal.hash,$(1)/map.hash $(METAL_FLOW),$(METAL_LAYERS),\
	  { $(call metal_route,$(1)/metal,$(1)/base.def,$(1)/change.json,$(METAL_LAYERS),$(LANE_MACRO_LEFS)); } > $(1)/metal.log 2>&1 \
	  || { tail -20 $(1)/metal.log; false; })
	$(call stage,$(1)/eco.hash,$(1)/metal.hash flow/ncc_lane/metal.tcl flow/common/supply_pins.tcl flow/common/corners.tcl \
	  flow/ncc_lane/setup.tcl,$(3),\
	  $(3) METAL_DEF=$(1)/metal/final.def $(PNR) -log $(1)/eco.log flow/ncc_lane/metal.tcl > /dev/null \
	  || { tail -30 $(1)/eco.log; false; })
	$(call stage,$(1)/final.hash,$(1)/eco.hash flow/common/final.tcl flow/ncc_lane/final.tcl scripts/gds_merge.py,,\
	  $(3) $(PNR) -log $(1)/final.log flow/ncc_lane/final.tcl > /dev/null \
	  || { tail -30 $(1)/final.log; false; }; \
	  $(GDS_MERGE) -rd def=$(1)/final.def -rd out=$(1)/final.gds \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd allow_empty='fakeregfile_.*' > $(1)/gds.log 2>&1 || { tail -30 $(1)/gds.log; false; })
	$(call stage,$(1)/views.hash,$(1)/final.hash flow/ncc_lane/views.tcl,,\
	  { $(call maxnum_view,$(1),$(3),ss,$(SS_LIBS)); } && { $(call maxnum_view,$(1),$(3),tt,$(TT_LIBS)); } && \
	  { $(call maxnum_view,$(1),$(3),ff,$(FF_LIBS)); })
	$(call stage,$(1)/paths.hash,$(1)/final.hash $(2)/final.hash scripts/changed_cells.py scripts/changed_paths.tcl \
	  scripts/changed_paths_compare.py $(5),,\
	  $(PYTHON) scripts/changed_cells.py $(1)/change.json $(1)/final.def > $(1)/changed_cells.txt && \
	  $(call changed_paths,$(2),$(1),$(5),before) && $(call changed_paths,$(1),$(1),$(5),after) && \
	  $(PYTHON) scripts/changed_paths_compare.py $(1)/changed_before.log $(1)/changed_after.log)
endef

# $(call changed_paths,LAYOUT FOLDER,LEVEL FOLDER,SDC,before or after)
changed_paths = LIBS_SS="$(SS_LIBS) $(LANE_MACRO_LIBS)" LIBS_FF="$(FF_LIBS) $(LANE_MACRO_LIBS)" NETLIST=$(1)/final.v \
  SPEF=$(1)/final.ss.spef SDC="$(3)" CELLS=$(2)/changed_cells.txt OUT=$(2)/changed_$(4).rpt \
  sta -no_init -no_splash -exit scripts/changed_paths.tcl > $(2)/changed_$(4).log 2>&1 \
  && grep -q "^CHANGED PATHS END" $(2)/changed_$(4).log || { tail -20 $(2)/changed_$(4).log; false; }

.PHONY: metal-ncc_lane metal-ncc_lane_eco
metal-ncc_lane: spare-ncc_lane maxnum-ncc_lane
	$(call metal_lane,$(LANE_SPARE_MAXNUM),$(LANE_SPARE),$(LANE_SPARE_MAXNUM_ENV),$(LANE_MAXNUM),$(LANE_SDC))

metal-ncc_lane_eco: spare-ncc_lane_eco maxnum-ncc_lane_eco
	$(call metal_lane,$(LANE_ECO_SPARE_MAXNUM),$(LANE_ECO_SPARE),$(LANE_ECO_SPARE_MAXNUM_ENV),$(LANE_ECO_MAXNUM),$(LANE_ECO_SDC),\
	  $(PUSHIN_ECO_ARGS),$(SPARE_MAP_ECO_ARGS),$(METAL_ECO_MENDS))

# The tops of the metal-only step keep their spare level's layout and logic, as the 1.1
# tops did, and read the metal-only partition's views.
TOP_SPARE_MAXNUM := $(BUILD)/saimaa_ncc_spare_maxnum
TOP_ECO_SPARE_MAXNUM := $(BUILD)/saimaa_ncc_eco_spare_maxnum
TOP_SPARE_MAXNUM_ENV := $(subst $(TOP_MAXNUM),$(TOP_SPARE_MAXNUM),$(subst $(LANE_MAXNUM)/,$(LANE_SPARE_MAXNUM)/,$(TOP_MAXNUM_ENV)))
TOP_ECO_SPARE_MAXNUM_ENV := $(subst $(TOP_ECO_MAXNUM),$(TOP_ECO_SPARE_MAXNUM),$(subst $(LANE_ECO_MAXNUM)/,$(LANE_ECO_SPARE_MAXNUM)/,$(TOP_ECO_MAXNUM_ENV)))

.PHONY: metal-saimaa_ncc metal-saimaa_ncc_eco metal
metal-saimaa_ncc: metal-ncc_lane spare-saimaa_ncc
	$(call maxnum_top,$(TOP_SPARE_MAXNUM),$(TOP_SPARE),$(TOP_SPARE_MAXNUM_ENV),$(LANE_SPARE_MAXNUM),$(LANE_SPARE))

metal-saimaa_ncc_eco: metal-ncc_lane_eco spare-saimaa_ncc_eco
	$(call maxnum_top,$(TOP_ECO_SPARE_MAXNUM),$(TOP_ECO_SPARE),$(TOP_ECO_SPARE_MAXNUM_ENV),$(LANE_ECO_SPARE_MAXNUM),$(LANE_ECO_SPARE))

metal: metal-saimaa_ncc metal-saimaa_ncc_eco equivalence-ncc_lane_spare_maxnum equivalence-ncc_lane_eco_spare_maxnum

# Each metal-only netlist proved equal to the patched RTL.
.PHONY: equivalence-ncc_lane_spare_maxnum equivalence-ncc_lane_eco_spare_maxnum
equivalence-ncc_lane_spare_maxnum equivalence-ncc_lane_eco_spare_maxnum: equivalence-%_spare_maxnum: metal-%
	$(call stage,$(BUILD)/$*_spare_maxnum/equivalence.hash,$(BUILD)/$*_spare_maxnum/eco.hash $(LANE_MAXNUM)/synth.hash tools/equivalence.sh,,\
	  MACRO_SS_LIBS="$(LANE_MACRO_LIBS)" THREADS=$(THREADS) \
	  $(EQUIVALENCE_RUN) ncc_lane $(BUILD)/$*_spare_maxnum/eco.eq.v $(LANE_MAXNUM)/stages $(BUILD)/$*_spare_maxnum/equivalence \
	  core_clk $(MAXNUM_RTL) > $(BUILD)/$*_spare_maxnum/equivalence.log 2>&1 \
	  || { tail -30 $(BUILD)/$*_spare_maxnum/equivalence.log; false; })

# Every register and output outside the changed cones proved equal to the spare level's
# netlist, which the metal-only level copies to base.v.
.PHONY: metal-cones-ncc_lane metal-cones-ncc_lane_eco
metal-cones-ncc_lane metal-cones-ncc_lane_eco: metal-cones-%: metal-%
	$(call maxnum_cones,$(BUILD)/$*_spare_maxnum,$(BUILD)/$*_spare_maxnum/cones) > $(BUILD)/$*_spare_maxnum/cones.log 2>&1 \
	  || { tail -20 $(BUILD)/$*_spare_maxnum/cones.log; false; }
	@grep -h "Verdict" $(BUILD)/$*_spare_maxnum/cones.log

# The metal-only levels keep the chains of their revisions.
.PHONY: handoff-metal
handoff-metal: metal
	$(call handoff_level,ncc_lane_spare_maxnum,ncc_lane,$(LANE_SPARE_MAXNUM_ENV),$(call BASE_MODES,ncc_lane),\
	  --netlist $(LANE_SPARE_MAXNUM)/final.v --top ncc_lane --stitching ncc_lane=$(LANE)/cts.log)
	$(call handoff_level,saimaa_ncc_spare_maxnum,saimaa_ncc,$(TOP_SPARE_MAXNUM_ENV),$(call BASE_MODES,saimaa_ncc),\
	  --netlist $(LANE_SPARE_MAXNUM)/final.v --netlist $(TOP_SPARE_MAXNUM)/final.v --top saimaa_ncc \
	  --stitching ncc_lane=$(LANE)/cts.log --stitching saimaa_ncc=$(TOP)/cts.log)
	$(call handoff_level,ncc_lane_eco_spare_maxnum,ncc_lane,$(LANE_ECO_SPARE_MAXNUM_ENV),$(call ECO_MODES,ncc_lane),\
	  --netlist $(LANE_ECO_SPARE_MAXNUM)/final.v --top ncc_lane --stitching ncc_lane=$(LANE)/cts.log)
	$(call handoff_level,saimaa_ncc_eco_spare_maxnum,saimaa_ncc,$(TOP_ECO_SPARE_MAXNUM_ENV),$(call ECO_MODES,saimaa_ncc),\
	  --netlist $(LANE_ECO_SPARE_MAXNUM)/final.v --netlist $(TOP_ECO_SPARE_MAXNUM)/final.v --top saimaa_ncc \
	  --stitching ncc_lane=$(LANE)/cts.log --stitching saimaa_ncc=$(TOP)/cts.log)
	@ls -l $(addprefix $(HANDOFF)/,ncc_lane_spare_maxnum saimaa_ncc_spare_maxnum ncc_lane_eco_spare_maxnum saimaa_ncc_eco_spare_maxnum)

# OWN CHECKS OF THE SPARE LEVELS
# The spare levels keep the chains of their revisions, whose stitching the base's
# clock-tree logs hold.
.PHONY: checks-spare checks-eco-spare
checks-spare:
	$(MAKE) checks LANE=$(LANE_SPARE) TOP=$(TOP_SPARE) CHECKS=$(BUILD)/checks-spare \
	  LANE_STITCHING=$(BUILD)/ncc_lane/cts.log TOP_STITCHING=$(BUILD)/saimaa_ncc/cts.log

checks-eco-spare:
	$(MAKE) checks LANE=$(LANE_ECO_SPARE) TOP=$(TOP_ECO_SPARE) TOP_SDC=$(TOP_ECO_SDC) CHECKS=$(BUILD)/checks-eco-spare \
	  LANE_STITCHING=$(BUILD)/ncc_lane/cts.log TOP_STITCHING=$(BUILD)/saimaa_ncc/cts.log

# OWN CHECKS OF THE METAL-ONLY LEVELS
# The reset check reads the patched RTL, as in release 1.1.
.PHONY: checks-metal checks-eco-metal
checks-metal:
	$(MAKE) checks LANE=$(LANE_SPARE_MAXNUM) TOP=$(TOP_SPARE_MAXNUM) CHECKS=$(BUILD)/checks-metal \
	  LANE_STITCHING=$(BUILD)/ncc_lane/cts.log TOP_STITCHING=$(BUILD)/saimaa_ncc/cts.log RESET_X_ROOT=$(MAXNUM_SRC)

checks-eco-metal:
	$(MAKE) checks LANE=$(LANE_ECO_SPARE_MAXNUM) TOP=$(TOP_ECO_SPARE_MAXNUM) TOP_SDC=$(TOP_ECO_SDC) \
	  CHECKS=$(BUILD)/checks-eco-metal LANE_STITCHING=$(BUILD)/ncc_lane/cts.log \
	  TOP_STITCHING=$(BUILD)/saimaa_ncc/cts.log RESET_X_ROOT=$(MAXNUM_SRC)

# RELEASE 1.0 LAYOUTS
# runs/release-1.0-layouts.sha256 holds the final DEF and GDS of the four 1.0 levels
# as the build of release 1.0 made them, written by make layouts-1.0-record there.
LAYOUTS_1_0 := $(foreach level,ncc_lane saimaa_ncc ncc_lane_eco saimaa_ncc_eco,$(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds)
.PHONY: layouts-1.0 layouts-1.0-record
# The tops carry the repairs of the mesh-reset handshake and the read pacing, and full scan,
# since 8a47e3f, so only the partitions' layouts still equal their release builds. The
# released tops are built from their release commits.
UNCHANGED_LAYOUTS := ncc_lane
layouts-1.0:
	grep -v '^#' runs/release-1.0-layouts.sha256 | grep -E ' build/($(subst $(eval) ,|,$(UNCHANGED_LAYOUTS)))[a-z_]*/' \
	  | sed 's# build/# $(BUILD)/#' | sha256sum --check --strict -

layouts-1.0-record:
	{ echo "# Written by make layouts-1.0-record from the build of release 1.0"; \
	  sha256sum $(LAYOUTS_1_0) | sed 's# $(BUILD)/# build/#'; } > runs/release-1.0-layouts.sha256

# RELEASE 1.1 LAYOUTS
# runs/release-1.1-layouts.sha256 holds the final DEF and GDS of the four 1.1 levels as the
# release run of release 1.1 made them, written by make layouts-1.1-record BUILD=<that build>.
LAYOUTS_1_1 = $(foreach level,$(LEVELS_1_1),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds)
.PHONY: layouts-1.1 layouts-1.1-record
layouts-1.1:
	grep -v '^#' runs/release-1.1-layouts.sha256 | grep -E ' build/($(subst $(eval) ,|,$(UNCHANGED_LAYOUTS)))[a-z_]*/' \
	  | sed 's# build/# $(BUILD)/#' | sha256sum --check --strict -

layouts-1.1-record:
	{ echo "# Written by make layouts-1.1-record from the build of the release run of release 1.1"; \
	  sha256sum $(LAYOUTS_1_1) | sed 's# $(BUILD)/# build/#'; } > runs/release-1.1-layouts.sha256

# SIGN-OFF
# Every level from its RTL to GDS, sign-off of the partition and then the top, then
# the project's own checks. Stages whose inputs are unchanged are not run again.
.PHONY: signoff
# Every level is judged and every own check runs even when an earlier one fails, so that one
# run shows all that is open; the target fails if any of them did.
# Both revisions of release 1.0, the base levels and the ECO levels made on them, then
# the four levels of release 1.1 and the eight of release 1.2, each partition before its
# top. SIGNOFF_ARGS=--record writes the figures into runs/signoff.csv.
SIGNOFF_ARGS ?=
LEVELS_1_0 := ncc_lane saimaa_ncc ncc_lane_eco saimaa_ncc_eco
LEVELS_1_1 := ncc_lane_maxnum saimaa_ncc_maxnum ncc_lane_eco_maxnum saimaa_ncc_eco_maxnum
LEVELS_1_2_BASE := ncc_lane_spare saimaa_ncc_spare ncc_lane_spare_maxnum saimaa_ncc_spare_maxnum
LEVELS_1_2_ECO := ncc_lane_eco_spare saimaa_ncc_eco_spare ncc_lane_eco_spare_maxnum saimaa_ncc_eco_spare_maxnum
CHECKS_1_2 := checks-spare checks-eco-spare checks-metal checks-eco-metal
BUILT_1_2 := handoff eco maxnum maxnum-cones-ncc_lane maxnum-cones-ncc_lane_eco metal metal-cones-ncc_lane \
  metal-cones-ncc_lane_eco
signoff: $(BUILT_1_2)
	@status=0; \
	for level in $(LEVELS_1_0) $(LEVELS_1_1) $(LEVELS_1_2_BASE) $(LEVELS_1_2_ECO); do \
	  signoff run signoff/$$level.toml -j 4 $(SIGNOFF_ARGS) || status=1; \
	done; \
	for checks in checks checks-eco checks-maxnum checks-eco-maxnum $(CHECKS_1_2); do \
	  $(MAKE) $$checks || status=1; \
	done; \
	exit $$status

# FURTHER DRC DRAWS
# Sign-off's DRC runs on a sample of windows. Each seed draws another sample of one level,
# and drc-windows counts the windows that the whole run and the draws covered together.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_LEVEL ?= ncc_lane
DRC_SEEDS ?= 2 3 4
DRC_RUNS = $(BUILD)/signoff/$(DRC_LEVEL) $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/$(DRC_LEVEL)-drc-$(seed))
.PHONY: drc-draws drc-windows
drc-draws:
	@status=0; for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(DRC_LEVEL).toml --only drc --seed $$seed -j 4 \
	    --out $(BUILD)/signoff/$(DRC_LEVEL)-drc-$$seed || status=1; \
	done; exit $$status
	$(MAKE) drc-windows

# At a 1.1 partition, every window that holds an ECO cell or its new fill must have been drawn;
# at a metal-only partition, every window that holds a changed wire; at a spare partition,
# every window that holds a spare. At a spare top the groups left undrawn are listed.
DRC_LEFS = $(addprefix --lef ,$(CELL_LEFS))
drc_mode = $(strip \
  $(if $(filter ncc_lane%_spare_maxnum,$(1)),--changed-wires $(BUILD)/$(1)/base.def $(BUILD)/$(1)/final.def,\
  $(if $(filter ncc_lane%_maxnum,$(1)),--changed $(BUILD)/$(1)/base.def $(BUILD)/$(1)/final.def,\
  $(if $(filter ncc_lane%_spare,$(1)),--spares $(BUILD)/$(1)/final.def $(DRC_LEFS),\
  $(if $(filter saimaa_ncc%_spare saimaa_ncc%_spare_maxnum,$(1)),--spares-report $(BUILD)/$(1)/final.def $(DRC_LEFS))))))
drc-windows:
	$(KLAYOUT_PYTHON) -B scripts/drc_windows.py $(DRC_RUNS) $(call drc_mode,$(DRC_LEVEL))

# RELEASE
# The release run of release 1.2 on a clean checkout: every level of the three releases
# built, the eight 1.2 levels judged with the release bars (no open item, and each level's
# main figures within 2% of runs/signoff.csv, so it cannot also record them), the 1.0 and
# 1.1 layouts compared with their release builds, and the own checks of 1.2. The two
# revisions are judged side by side, so at most two tops run at once (about 18 GB each),
# each partition before its top, since the top's levels check reads the partition's run.
.PHONY: release release-signoff-base release-signoff-eco
release: $(BUILT_1_2)
	@status=0; \
	$(MAKE) layouts-1.0 || status=1; \
	$(MAKE) layouts-1.1 || status=1; \
	$(MAKE) -j2 -k release-signoff-base release-signoff-eco || status=1; \
	for checks in $(CHECKS_1_2); do \
	  $(MAKE) $$checks || status=1; \
	done; \
	exit $$status

release-signoff-base:
	@status=0; for level in $(LEVELS_1_2_BASE); do \
	  signoff run signoff/$$level.toml -j 4 --release || status=1; \
	done; exit $$status

release-signoff-eco:
	@status=0; for level in $(LEVELS_1_2_ECO); do \
	  signoff run signoff/$$level.toml -j 4 --release || status=1; \
	done; exit $$status

# PICTURES
# A small picture of each routed level for the README.
IMAGE = QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=480 openroad -no_splash -exit -threads 1 scripts/layout_image.tcl

.PHONY: images
images: doc/images/ncc_lane.png doc/images/saimaa_ncc.png
doc/images/ncc_lane.png: $(LANE)/final.def
	@mkdir -p $(dir $@)
	IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$@ $(IMAGE) > $(LANE)/image.log 2>&1

doc/images/saimaa_ncc.png: $(TOP)/final.def
	@mkdir -p $(dir $@)
	IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" IMAGE_DEF=$< IMAGE_PNG=$@ $(IMAGE) > $(TOP)/image.log 2>&1

# A picture of each spare level with its groups marked, for the README and hand-off notes.
SPARE_LEVELS := ncc_lane_spare ncc_lane_eco_spare saimaa_ncc_spare saimaa_ncc_eco_spare
.PHONY: spare-images
spare-images:
	@for level in $(SPARE_LEVELS); do \
	  case $$level in ncc_lane*) lefs="$(LANE_MACRO_LEFS)"; width=900;; \
	    *) lefs="$(filter-out $(LANE)/%,$(TOP_MACRO_LEFS)) $(BUILD)/ncc_lane$${level#saimaa_ncc}/ncc_lane.lef"; width=700;; esac; \
	  $(PYTHON) scripts/spare_image.py --def $(BUILD)/$$level/final.def --spares $(BUILD)/$$level/spares.json \
	    $(addprefix --lef ,$(CELL_LEFS)) $$(for lef in $$lefs; do echo --lef $$lef; done) --name $$level \
	    --width $$width --png doc/images/$$level.png || exit 1; \
	done

# FLOORPLAN AND SCAN CHECK
.PHONY: check-floorplan-ncc_lane check-floorplan-saimaa_ncc
check-floorplan-ncc_lane: place-ncc_lane
	@BLOCK=ncc_lane DATABASE=$(LANE)/place.odb $(PNR) -log $(LANE)/check_floorplan.log \
	  scripts/check_floorplan.tcl > /dev/null || { grep -E "^FAIL|Error" $(LANE)/check_floorplan.log; false; }
	@grep -E "^(ok|FAIL)" $(LANE)/check_floorplan.log

check-floorplan-saimaa_ncc: place-saimaa_ncc
	@BLOCK=saimaa_ncc DATABASE=$(TOP)/place.odb BUILD_DIR=$(TOP) $(PNR) -log $(TOP)/check_floorplan.log \
	  scripts/check_floorplan.tcl > /dev/null || { grep -E "^FAIL|Error" $(TOP)/check_floorplan.log; false; }
	@grep -E "^(ok|FAIL)" $(TOP)/check_floorplan.log

# A scan flop of the placed partition made plain again, with its chain closed around
# it, must fail the check as a plain flop outside the documented list.
.PHONY: case-unscanned
UNSCANNED_CASE := $(CHECKS)/case-unscanned
case-unscanned: place-ncc_lane
	@rm -rf $(UNSCANNED_CASE) && mkdir -p $(UNSCANNED_CASE)
	@CASE_DATABASE=$(LANE)/place.odb CASE_OUT=$(UNSCANNED_CASE)/place.odb $(PNR) -log $(UNSCANNED_CASE)/plain.log \
	  tests/cases/unscanned_flop.tcl > /dev/null || { tail -30 $(UNSCANNED_CASE)/plain.log; false; }
	@grep '^case:' $(UNSCANNED_CASE)/plain.log
	BLOCK=ncc_lane DATABASE=$(UNSCANNED_CASE)/place.odb scripts/expect_failure.sh unscanned \
	  '^FAIL 1 plain flops are not in the documented unscanned list' \
	  $(PNR) -log $(UNSCANNED_CASE)/check_floorplan.log scripts/check_floorplan.tcl

# EARLY SIGN-OFF
# Constraints and taps of each level against its limits: the partition on the DEF
# that it placed, the top on its netlist, which CI does not place.
.PHONY: early-ncc_lane early-saimaa_ncc
early-ncc_lane: place-ncc_lane
	signoff run signoff/ncc_lane.toml --early $(LANE)/place.def

early-saimaa_ncc: synth-saimaa_ncc
	signoff run signoff/saimaa_ncc.toml --early $(TOP)/synth.v

# BENCH AT FOUR FP LANES
# Every bench run against a copy of the package with FP_LANES = 4, made in the build
# folder. The RTL, bench and model are the released files.
FP_LANES_WORK := $(BUILD)/fp-lanes-4
BENCH_FP_LANES = $(PYTHON) scripts/bench_fp_lanes.py $(addprefix --models ,$(MACRO_MODELS)) \
  --simulator "$(SIMULATE_BENCH)" --simulator-options "$(SIMULATE_THREADS)"

.PHONY: test-fp-lanes-4 case-fp-lanes
test-fp-lanes-4:
	$(BENCH_FP_LANES) --lanes 4 --work $(FP_LANES_WORK)

# A package whose FP_LANES line is declared unsigned must stop the test before any run.
case-fp-lanes:
	@rm -rf $(FP_LANES_WORK)-case && mkdir -p $(FP_LANES_WORK)-case
	cp rtl/ncc_pkg.sv $(FP_LANES_WORK)-case/ncc_pkg.sv
	patch -s $(FP_LANES_WORK)-case/ncc_pkg.sv < tests/cases/fp_lanes_unsigned.patch
	scripts/expect_failure.sh fp-lanes '^package: 0 lines .*FP_LANES.* FAIL$$' \
	  $(BENCH_FP_LANES) --lanes 4 --package $(FP_LANES_WORK)-case/ncc_pkg.sv --work $(FP_LANES_WORK)-case

# CI
# The partition through placement, which stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply pin; its
# netlist proved equal to the RTL; early sign-off of both levels; the floorplan and
# scan check of the partition and its bad input; every bench run at four FP lanes,
# and its bad input.
# The two bench runs and the flow are independent: .ci/run gives make -j3. Release 1.1 adds
# every bench run on the patched sources and the patched bench's failure on the released RTL.
.PHONY: ci ci-bench-ncc_lane ci-bench-saimaa_ncc ci-flow ci-equivalence ci-early ci-floorplan ci-fp-lanes ci-maxnum
ci: ci-bench-ncc_lane ci-bench-saimaa_ncc ci-flow ci-equivalence ci-floorplan ci-early ci-fp-lanes ci-maxnum
ci-bench-ncc_lane:
	signoff run signoff/ncc_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ncc_lane.bench
ci-bench-saimaa_ncc:
	signoff run signoff/saimaa_ncc.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/saimaa_ncc.bench
ci-flow: place-ncc_lane
ci-equivalence: equivalence-ncc_lane
ci-floorplan: check-floorplan-ncc_lane case-unscanned
ci-early: early-ncc_lane early-saimaa_ncc
ci-fp-lanes: test-fp-lanes-4 case-fp-lanes
ci-maxnum: maxnum-bench case-maxnum-released

# RELEASE 1.1 BENCH
# Every run of the bench in the simulator on one source folder, by default the copy that
# make maxnum-sources patches. The patched model and bench must fail on the released RTL:
# case-maxnum-released builds them on it in its own folder, and its directed run must stop
# on a REDUCE MAX that answers a NaN, which shows a NaN in a MAX of the fold or the top. The
# case reads that line from the run's log, since the bench prints only its first failures.
BENCH_SOURCES ?= $(MAXNUM_SRC)
BENCH_RUNS ?= $(shell $(PYTHON) -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SEQUENTIAL_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MAXNUM_RELEASED := $(BUILD)/maxnum-released

.PHONY: bench-runs maxnum-bench case-maxnum-released
bench-runs:
	@printf '%s\n' $(SEQUENTIAL_MODEL) $(abspath $(MACRO_MODELS)) \
	  $(addprefix $(abspath $(BENCH_SOURCES))/,$(RTL) $(BENCH_FILES)) > $(BENCH_SOURCES)/files.f
	@status=0; for run in $(BENCH_RUNS); do \
	  log=$(BENCH_SOURCES)/$$(echo $$run | tr -d + | tr ,= __).log; \
	  (cd $(BENCH_SOURCES) && $(SIMULATE_BENCH) files.f saimaa_ncc_tb $$(echo $$run | tr , ' ') $(SIMULATE_THREADS)) \
	    > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  echo "bench $$run on $(BENCH_SOURCES): $${verdict:-no verdict}, see $$log"; \
	  grep -m 3 '\] FAIL ' $$log; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

maxnum-bench: maxnum-sources
	@$(MAKE) --no-print-directory bench-runs BENCH_SOURCES=$(MAXNUM_SRC)

case-maxnum-released:
	@rm -rf $(MAXNUM_RELEASED) && mkdir -p $(MAXNUM_RELEASED) && cp -r rtl model tb $(MAXNUM_RELEASED)/
	@for patch in eco/maxnum/model.patch eco/maxnum/tb.patch; do \
	  patch -s -p1 -d $(MAXNUM_RELEASED) < $$patch || exit 1; \
	done
	scripts/expect_failure.sh maxnum-released 'so a NaN reached a fold or top MAX' \
	  sh -c '$(MAKE) --no-print-directory bench-runs BENCH_SOURCES=$(MAXNUM_RELEASED) BENCH_RUNS=+test=directed,+seed=4; \
	  status=$$?; grep -m 3 "so a NaN reached a fold or top MAX" $(MAXNUM_RELEASED)/test_directed_seed_4.log; exit $$status'
