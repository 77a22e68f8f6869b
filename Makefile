# ===========================================================================
# Makefile : Holbeach-PHT synthesis, flow stages and checks
# ===========================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(CURDIR)
FLOW_HOME   ?= /opt/orfs/flow
THREADS     ?= 8
BUILD       := build

OPENROAD    := openroad -no_init -exit -threads $(THREADS)
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# save_image draws without a display
export QT_QPA_PLATFORM := offscreen

.PHONY: FORCE

# ---------------------------------------------------------------------------
# Input hashes
# ---------------------------------------------------------------------------

# A stage's stamp holds the content hashes of its inputs and its settings,
# and is rewritten only when they change, so a stage reruns after a change of
# content and not after a touch.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.hash=) changed"; fi
endef

# ---------------------------------------------------------------------------
# Layout stream
# ---------------------------------------------------------------------------

ASAP7_DIR   := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_GDS   := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE  ?= python3

# The memories have no layout of their own and stay empty cells. KLayout
# finds the LEF files relative to the DEF's folder, so the technology file
# is written beside it. Each level's via cells take its name in front, so
# that the top's stream does not merge a shard's via into its own of the
# same name (scripts/layout/prefix_vias.py).
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $(ASAP7_LEFS) $(3) --reference-dir $(PROJECT_DIR)/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) \
	  -rd in_def=$(PROJECT_DIR)/$(1)/final.def -rd in_files="$(ASAP7_GDS) $(4)" \
	  -rd seal_file="" -rd out_file=$(PROJECT_DIR)/$(@:.gds=.part.gds) \
	  -rd tech_file=$(PROJECT_DIR)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/final_stream.log
	@if grep -q "ERROR" $(1)/final_stream.log; then echo "GDS merge reported errors" >&2; exit 1; fi
	$(PYTHON_EXE) scripts/layout/prefix_vias.py --gds $(PROJECT_DIR)/$(@:.gds=.part.gds) --level $(2) \
	  2>&1 | tee -a $(1)/final_stream.log
	mv $(@:.gds=.part.gds) $@
endef

# ===========================================================================
# pht_shard
# ===========================================================================

include flow/pht_shard/sources.mk

SHARD_DIR      := $(BUILD)/pht_shard
SHARD_SDC      ?= flow/sdc/pht_shard.sdc
SHARD_SCAN_SDC ?= flow/sdc/pht_shard_scan.sdc
SHARD_ORFS     := $(SHARD_DIR)/results/asap7/pht_shard/base
SHARD_ENV      := BUILD_DIR=$(SHARD_DIR) SDC_FILE=$(SHARD_SDC) SCAN_SDC_FILE=$(SHARD_SCAN_SDC)
COMMON_TCL     := flow/common/platform.tcl flow/pht_shard/settings.tcl

$(SHARD_SDC) $(SHARD_SCAN_SDC):
	@echo "$@ is missing: the shard needs its constraints" >&2
	@exit 1

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The netlist depends on the shard's elaborated design, not on the text of
# its sources. The package also holds sizes that only the hub uses, and
# synthesis does not repeat its netlist from run to run, so a stamp of the
# source text would rebuild the whole shard for a change at the top. The
# dump leaves out source locations.
SHARD_ELABORATE := read_liberty -lib $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                     $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib; \
                   read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top pht_shard \
                     $(SHARD_SOURCES); \
                   hierarchy -top pht_shard; \
                   attrmap -remove src; \
                   attrmap -modattr -remove src

$(SHARD_DIR)/elaborated.il: $(SHARD_SOURCES) flow/pht_shard/sources.mk FORCE
	@mkdir -p $(@D)
	@yosys -q -p "$(SHARD_ELABORATE); write_rtlil $@.new" > $(@D)/elaborate.log 2>&1 \
	  || { cat $(@D)/elaborate.log >&2; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "elaborated design of pht_shard changed"; fi

# The netlist does not depend on the constraints, whose exceptions change
# more often than the RTL.
$(SHARD_DIR)/synth.hash: $(SHARD_DIR)/elaborated.il flow/pht_shard/config.mk flow/pht_shard/sources.mk FORCE
	$(call input_hash,$(DONT_USE) $(FLOW_HOME))

$(SHARD_DIR)/synth.v: $(SHARD_DIR)/synth.hash
	rm -rf $(SHARD_DIR)/results $(SHARD_DIR)/logs $(SHARD_DIR)/reports $(SHARD_DIR)/objects
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/pht_shard/config.mk \
	  WORK_HOME=$(PROJECT_DIR)/$(SHARD_DIR) \
	  SDC_FILE=$(PROJECT_DIR)/$(SHARD_SDC) \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  $(PROJECT_DIR)/$(SHARD_ORFS)/1_2_yosys.v
	cp $(SHARD_ORFS)/1_2_yosys.v $@
	cp $(SHARD_DIR)/reports/asap7/pht_shard/base/synth_stat.txt $(SHARD_DIR)/synth_cells.txt

# ---------------------------------------------------------------------------
# Own stages
# ---------------------------------------------------------------------------

$(SHARD_DIR)/floorplan.hash: $(SHARD_DIR)/synth.v flow/pht_shard/floorplan.tcl $(COMMON_TCL) FORCE
	$(call input_hash)

$(SHARD_DIR)/2_floorplan.odb: $(SHARD_DIR)/floorplan.hash
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/floorplan.tcl 2>&1 | tee $(SHARD_DIR)/2_floorplan.log

$(SHARD_DIR)/pdn.hash: $(SHARD_DIR)/2_floorplan.odb flow/pht_shard/pdn.tcl $(COMMON_TCL) FORCE
	$(call input_hash)

$(SHARD_DIR)/3_pdn.odb: $(SHARD_DIR)/pdn.hash
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/pdn.tcl 2>&1 | tee $(SHARD_DIR)/3_pdn.log

$(SHARD_DIR)/scan.hash: $(SHARD_DIR)/3_pdn.odb flow/pht_shard/scan.tcl flow/common/scan.tcl $(COMMON_TCL) FORCE
	$(call input_hash)

$(SHARD_DIR)/4_scan.odb: $(SHARD_DIR)/scan.hash
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/scan.tcl 2>&1 | tee $(SHARD_DIR)/4_scan.log

$(SHARD_DIR)/place.hash: $(SHARD_DIR)/4_scan.odb $(SHARD_SDC) $(SHARD_SCAN_SDC) flow/pht_shard/place.tcl \
                         flow/common/scan.tcl flow/common/reports.tcl $(COMMON_TCL) FORCE
	$(call input_hash)

# A constraint that names nothing is only a warning in the timer, so the
# log is searched for it.
$(SHARD_DIR)/5_place.odb: $(SHARD_DIR)/place.hash
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/place.tcl 2>&1 | tee $(SHARD_DIR)/5_place.log
	@if grep -E "WARNING STA-[0-9]+.*(not found|no match)" $(SHARD_DIR)/5_place.log; then \
	  rm $@; echo "the constraints name objects that are not in the design" >&2; exit 1; fi

$(SHARD_DIR)/cts.hash: $(SHARD_DIR)/5_place.odb $(SHARD_SDC) $(SHARD_SCAN_SDC) flow/pht_shard/cts.tcl flow/pht_shard/cts_repair.tcl \
                       flow/pht_shard/settings_route.tcl flow/common/clock.tcl flow/common/scan.tcl flow/common/reports.tcl $(COMMON_TCL) FORCE
	$(call input_hash)

$(SHARD_DIR)/6_cts.odb: $(SHARD_DIR)/cts.hash
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/cts.tcl 2>&1 | tee $(SHARD_DIR)/6_cts.log
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/cts_repair.tcl 2>&1 | tee -a $(SHARD_DIR)/6_cts.log

$(SHARD_DIR)/groute.hash: $(SHARD_DIR)/6_cts.odb $(SHARD_SDC) $(SHARD_SCAN_SDC) flow/pht_shard/groute.tcl \
                          flow/pht_shard/settings_route.tcl flow/common/clock.tcl flow/common/reports.tcl $(COMMON_TCL) FORCE
	$(call input_hash)

$(SHARD_DIR)/7_groute.odb: $(SHARD_DIR)/groute.hash
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/groute.tcl 2>&1 | tee $(SHARD_DIR)/7_groute.log

$(SHARD_DIR)/droute.hash: $(SHARD_DIR)/7_groute.odb flow/pht_shard/droute.tcl flow/pht_shard/settings_route.tcl $(COMMON_TCL) FORCE
	$(call input_hash)

$(SHARD_DIR)/8_droute.odb: $(SHARD_DIR)/droute.hash
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/droute.tcl 2>&1 | tee $(SHARD_DIR)/8_droute.log

# Threshold-voltage swaps on the routed and extracted database
$(SHARD_DIR)/eco.hash: $(SHARD_DIR)/8_droute.odb $(SHARD_SDC) $(SHARD_SCAN_SDC) flow/pht_shard/eco.tcl flow/common/eco.tcl \
                       flow/common/eco_apply.tcl flow/pht_shard/settings_route.tcl flow/pht_shard/settings_final.tcl flow/common/clock.tcl \
                       flow/common/reports.tcl $(COMMON_TCL) FORCE
	$(call input_hash)

$(SHARD_DIR)/8_eco.odb: $(SHARD_DIR)/eco.hash
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/eco.tcl 2>&1 | tee $(SHARD_DIR)/8_eco.log
	ECO_INPUT_DB=$(SHARD_DIR)/8_droute.odb ECO_SWAPS=$(SHARD_DIR)/8_eco_swaps.txt ECO_OUTPUT_DB=$@ \
	  $(OPENROAD) flow/common/eco_apply.tcl 2>&1 | tee -a $(SHARD_DIR)/8_eco.log

# Buffers beside clock sinks that a long leaf wire leaves over the slew limit
$(SHARD_DIR)/clock_eco.hash: $(SHARD_DIR)/8_eco.odb $(SHARD_SDC) flow/pht_shard/clock_eco.tcl flow/pht_shard/clock_eco_apply.tcl flow/common/routed_eco.tcl \
                             flow/common/eco.tcl flow/pht_shard/settings_route.tcl flow/pht_shard/settings_final.tcl $(COMMON_TCL) FORCE
	$(call input_hash)

$(SHARD_DIR)/8_clock.odb: $(SHARD_DIR)/clock_eco.hash
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/clock_eco.tcl 2>&1 | tee $(SHARD_DIR)/8_clock.log
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/clock_eco_apply.tcl 2>&1 | tee -a $(SHARD_DIR)/8_clock.log

# Memory vias whose M4 pads are clean without the memories' bars
$(SHARD_DIR)/vias.hash: $(SHARD_DIR)/8_clock.odb flow/pht_shard/memory_vias.tcl $(COMMON_TCL) FORCE
	$(call input_hash)

$(SHARD_DIR)/8_vias.odb: $(SHARD_DIR)/vias.hash
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/memory_vias.tcl 2>&1 | tee $(SHARD_DIR)/8_vias.log

# Buffers for data loads that routing left over the slew limit
$(SHARD_DIR)/slew.hash: $(SHARD_DIR)/8_vias.odb $(SHARD_SDC) $(SHARD_SCAN_SDC) flow/pht_shard/slew_eco.tcl \
                        flow/pht_shard/slew_eco_apply.tcl flow/common/eco.tcl flow/common/routed_eco.tcl flow/pht_shard/settings_route.tcl \
                        flow/pht_shard/settings_final.tcl $(COMMON_TCL) FORCE
	$(call input_hash)

$(SHARD_DIR)/8_slew.odb: $(SHARD_DIR)/slew.hash
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/slew_eco.tcl 2>&1 | tee $(SHARD_DIR)/8_slew.log
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/slew_eco_apply.tcl 2>&1 | tee -a $(SHARD_DIR)/8_slew.log

# Repeater chains of feedthroughs that miss setup, rebuilt and routed again
$(SHARD_DIR)/feed.hash: $(SHARD_DIR)/8_slew.odb $(SHARD_SDC) $(SHARD_SCAN_SDC) flow/pht_shard/feed_eco.tcl \
                        flow/pht_shard/feed_eco_apply.tcl flow/common/eco.tcl flow/common/routed_eco.tcl flow/pht_shard/settings_route.tcl \
                        flow/pht_shard/settings_final.tcl $(COMMON_TCL) FORCE
	$(call input_hash)

$(SHARD_DIR)/8_feed.odb: $(SHARD_DIR)/feed.hash
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/feed_eco.tcl 2>&1 | tee $(SHARD_DIR)/8_feed.log
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/feed_eco_apply.tcl 2>&1 | tee -a $(SHARD_DIR)/8_feed.log

$(SHARD_DIR)/final.hash: $(SHARD_DIR)/8_feed.odb $(SHARD_SDC) $(SHARD_SCAN_SDC) flow/pht_shard/final.tcl flow/common/eco.tcl \
                         flow/pht_shard/settings_route.tcl flow/pht_shard/settings_final.tcl flow/common/clock.tcl flow/common/reports.tcl \
                         $(COMMON_TCL) FORCE
	$(call input_hash)

$(SHARD_DIR)/final.odb: $(SHARD_DIR)/final.hash
	$(SHARD_ENV) $(OPENROAD) flow/pht_shard/final.tcl 2>&1 | tee $(SHARD_DIR)/final.log

$(SHARD_DIR)/final.v $(SHARD_DIR)/final.spef $(SHARD_DIR)/final.def: $(SHARD_DIR)/final.odb ;

$(SHARD_DIR)/gds.hash: $(SHARD_DIR)/final.odb scripts/layout/prefix_vias.py FORCE
	$(call input_hash)

$(SHARD_DIR)/final.gds: $(SHARD_DIR)/gds.hash
	$(call stream_gds,$(SHARD_DIR),pht_shard,$(ASAP7_DIR)/lef/fakeram_256x64.lef,)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

$(SHARD_DIR)/floorplan_check.txt: $(SHARD_DIR)/5_place.odb scripts/check_floorplan.tcl $(COMMON_TCL) FORCE
	$(SHARD_ENV) ODB_FILE=$(SHARD_DIR)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $@.log
	mv $@.log $@

# The check must fail on a deliberately wrong database
$(SHARD_DIR)/floorplan_check_fault.txt: $(SHARD_DIR)/5_place.odb scripts/check_floorplan.tcl tests/faults/bad_shard_placement.tcl FORCE
	GOOD_ODB=$(SHARD_DIR)/5_place.odb BAD_ODB=$(SHARD_DIR)/bad_place.odb $(OPENROAD) tests/faults/bad_shard_placement.tcl > $@.log 2>&1
	if $(SHARD_ENV) ODB_FILE=$(SHARD_DIR)/bad_place.odb $(OPENROAD) scripts/check_floorplan.tcl >> $@.log 2>&1; then \
	  echo "check_floorplan.tcl passed a wrong database" >&2; exit 1; fi
	grep -c "^FAIL" $@.log
	mv $@.log $@

.PHONY: synth-shard floorplan-shard pdn-shard scan-shard place-shard cts-shard groute-shard droute-shard eco-shard clock-eco-shard vias-shard slew-shard feed-shard final-shard check-shard early-shard
synth-shard: $(SHARD_DIR)/synth.v
floorplan-shard: $(SHARD_DIR)/2_floorplan.odb
pdn-shard: $(SHARD_DIR)/3_pdn.odb
scan-shard: $(SHARD_DIR)/4_scan.odb
place-shard: $(SHARD_DIR)/5_place.odb
cts-shard: $(SHARD_DIR)/6_cts.odb
groute-shard: $(SHARD_DIR)/7_groute.odb
droute-shard: $(SHARD_DIR)/8_droute.odb
eco-shard: $(SHARD_DIR)/8_eco.odb
clock-eco-shard: $(SHARD_DIR)/8_clock.odb
vias-shard: $(SHARD_DIR)/8_vias.odb
slew-shard: $(SHARD_DIR)/8_slew.odb
feed-shard: $(SHARD_DIR)/8_feed.odb
final-shard: $(SHARD_DIR)/final.gds
check-shard: $(SHARD_DIR)/floorplan_check.txt $(SHARD_DIR)/floorplan_check_fault.txt

early-shard: $(SHARD_DIR)/5_place.odb
	signoff run signoff/pht_shard.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/pht_shard_early

# ===========================================================================
# pht_top
# ===========================================================================

ifneq ($(wildcard flow/pht_top/rules.mk),)
include flow/pht_top/rules.mk
else
TOP_DIR := $(BUILD)/pht_top

.PHONY: synth-top floorplan-top pdn-top scan-top place-top
synth-top floorplan-top pdn-top scan-top place-top:
	@echo "$@: the flow of pht_top is not written yet" >&2
	@exit 1
endif

.PHONY: early-top
early-top: synth-top $(TOP_VIEWS)
	signoff run signoff/pht_top.toml -j $(THREADS) -D shard_views=$(TOP_ABSTRACT) --early $(TOP_DIR)/synth.v --out $(BUILD)/signoff/pht_top_early

# ===========================================================================
# Own checks
# ===========================================================================

include scripts/checks_sim.mk
include scripts/checks_static.mk
include scripts/reports.mk
include scripts/bench_own.mk

# ===========================================================================
# Project
# ===========================================================================

.PHONY: model bench ci signoff
model:
	$(MAKE) -C model

bench:
	signoff run signoff/pht_top.toml -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/top_bench
	signoff run signoff/pht_shard.toml -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/shard_bench

# The top's early check reads views of the placed shard, so that CI needs
# no routed shard.
ci: bench place-shard check-shard early-shard
	$(MAKE) early-top TOP_SHARD_DB=$(SHARD_DIR)/5_place.odb TOP_ABSTRACT_NAME=shard_abstract_placed
	$(MAKE) -C model fill

# Routed layout of the top, without the supply grid (runs/pht_top_route.png
# is this picture as a 64-colour PNG)
$(TOP_DIR)/final_route.png: $(TOP_DIR)/final.odb scripts/pictures/layout_image.tcl flow/common/reports.tcl
	ODB_FILE=$< PNG_FILE=$@ $(OPENROAD) scripts/pictures/layout_image.tcl

.PHONY: picture-top-route
picture-top-route: $(TOP_DIR)/final_route.png
	convert $< -colors 64 PNG8:runs/pht_top_route.png

# Routed layout of the shard (runs/pht_shard_route.png)
$(SHARD_DIR)/final_route.png: $(SHARD_DIR)/final.odb scripts/pictures/layout_image.tcl flow/common/reports.tcl
	ODB_FILE=$< PNG_FILE=$@ $(OPENROAD) scripts/pictures/layout_image.tcl

.PHONY: picture-shard-route
picture-shard-route: $(SHARD_DIR)/final_route.png
	convert $< -colors 64 PNG8:runs/pht_shard_route.png

# Hold buffers of each routed level by path class (run records). The
# routed databases are read as they stand and never remade from here.
.PHONY: report-hold
report-hold:
	for level in pht_shard pht_top; do \
	  test -r $(BUILD)/$$level/final.odb || { echo "$(BUILD)/$$level/final.odb is missing" >&2; exit 1; }; \
	  ODB_FILE=$(BUILD)/$$level/final.odb REPORT=$(BUILD)/$$level/hold_buffers.rpt \
	    $(OPENROAD) scripts/reports/hold_buffers.tcl > $(BUILD)/$$level/hold_buffers.log 2>&1; \
	  echo "$$level"; cat $(BUILD)/$$level/hold_buffers.rpt; \
	done

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_ENV     := FLOW_HOME=$(FLOW_HOME) SHARD_ABSTRACT=$(TOP_ABSTRACT)

# Abstract and timing models of the top, from its routed database
TOP_MODEL_DIR   := $(TOP_DIR)/top_abstract
TOP_MODEL_VIEWS := $(TOP_MODEL_DIR)/pht_top.lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(TOP_MODEL_DIR)/pht_top_$(corner).lib \
                     $(TOP_MODEL_DIR)/pht_top_$(corner)_clock.txt)

$(TOP_MODEL_DIR)/abstract.hash: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_SDC) $(TOP_STAGE_VIEWS) \
                                flow/handoff/top_lef.tcl flow/handoff/top_abstract.tcl $(TOP_TCL) FORCE
	$(call input_hash)

$(TOP_MODEL_VIEWS) &: $(TOP_MODEL_DIR)/abstract.hash
	TOP_DB=$(TOP_DIR)/final.odb VIEW_DIR=$(TOP_MODEL_DIR) \
	  $(OPENROAD) flow/handoff/top_lef.tcl 2>&1 | tee $(TOP_MODEL_DIR)/lef.log
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) TOP_DB=$(TOP_DIR)/final.odb TOP_SPEF=$(TOP_DIR)/final.spef TOP_SDC=$(TOP_SDC) \
	    VIEW_DIR=$(TOP_MODEL_DIR) CORNER=$$corner \
	    $(OPENROAD) flow/handoff/top_abstract.tcl 2>&1 | tee $(TOP_MODEL_DIR)/abstract_$$corner.log; \
	done

# Boundary timing of the top's model against the whole top, setup at the
# slow corner and hold at the fast one (integration notes)
COMPARE_DIR := $(TOP_DIR)/compare_model

.PHONY: compare-model
compare-model: $(TOP_MODEL_VIEWS)
	mkdir -p $(COMPARE_DIR)
	for view in full model; do \
	  for corner in slow fast; do \
	    $(HANDOFF_ENV) COMPARE_VIEW=$$view COMPARE_DIR=$(COMPARE_DIR) CORNER=$$corner \
	      VIEW_DIR=$(TOP_MODEL_DIR) TOP_DB=$(TOP_DIR)/final.odb TOP_SPEF=$(TOP_DIR)/final.spef TOP_SDC=$(TOP_SDC) \
	      $(OPENROAD) flow/handoff/compare_model.tcl > $(COMPARE_DIR)/$${view}_$$corner.log 2>&1; \
	  done; \
	done
	COMPARE_VIEW=table COMPARE_DIR=$(COMPARE_DIR) $(OPENROAD) flow/handoff/compare_model.tcl
	cat $(COMPARE_DIR)/compare_model.rpt

# Each mode's constraints with its branches taken and the reference
# registers named, which other tools read without the sign-off package
HANDOFF_MODES   := func shift mbist
SHARD_MODE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(SHARD_DIR)/final_$(mode).sdc)
TOP_MODE_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(TOP_DIR)/final_$(mode).sdc)

$(SHARD_DIR)/final_%.sdc: $(SHARD_DIR)/final.odb $(SHARD_DIR)/final.spef $(SHARD_SDC) $(SHARD_SCAN_SDC) \
                          flow/handoff/mode_sdc.tcl flow/common/platform.tcl
	$(HANDOFF_ENV) LEVEL=pht_shard MODE=$* LEVEL_DB=$(SHARD_DIR)/final.odb LEVEL_SPEF=$(SHARD_DIR)/final.spef \
	  LEVEL_SDC="$(SHARD_SDC) $(SHARD_SCAN_SDC)" MODE_SDC=$@ \
	  $(OPENROAD) flow/handoff/mode_sdc.tcl 2>&1 | tee $(@:.sdc=_sdc.log)

$(TOP_DIR)/final_%.sdc: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_SDC) $(TOP_SCAN_SDC) $(TOP_STAGE_VIEWS) \
                        flow/handoff/mode_sdc.tcl $(TOP_TCL)
	$(HANDOFF_ENV) LEVEL=pht_top MODE=$* LEVEL_DB=$(TOP_DIR)/final.odb LEVEL_SPEF=$(TOP_DIR)/final.spef \
	  LEVEL_SDC="$(TOP_SDC) $(TOP_SCAN_SDC)" MODE_SDC=$@ \
	  $(OPENROAD) flow/handoff/mode_sdc.tcl 2>&1 | tee $(@:.sdc=_sdc.log)

# Pin orders from each level's routed database, with the clocks of its
# constraints, and the port budgets that each level was signed off against
HANDOFF_TABLES := $(foreach level,pht_shard pht_top,$(HANDOFF)/$(level)_pins.csv $(HANDOFF)/$(level)_budgets.csv)

$(HANDOFF)/%_pins.csv: $(BUILD)/%/final.odb $(foreach mode,$(HANDOFF_MODES),$(BUILD)/%/final_$(mode).sdc) \
                       flow/handoff/pin_order.tcl
	mkdir -p $(@D)
	LEVEL_DB=$< MODE_SDCS="$(filter %.sdc,$^)" PINS_CSV=$@ $(OPENROAD) flow/handoff/pin_order.tcl

$(HANDOFF)/%_budgets.csv: $(foreach mode,$(HANDOFF_MODES),$(BUILD)/%/final_$(mode).sdc) signoff/%.toml \
                          signoff/%.limits.toml flow/handoff/budgets.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/budgets.py --config signoff/$*.toml \
	  --sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=$(BUILD)/$*/final_$(mode).sdc) --csv $@

.PHONY: handoff-pins
handoff-pins: $(SHARD_MODE_SDCS) $(TOP_MODE_SDCS) $(HANDOFF_TABLES)

.PHONY: views
views: final-shard final-top $(TOP_VIEWS) $(TOP_MODEL_VIEWS) $(SHARD_MODE_SDCS) $(TOP_MODE_SDCS) handoff-pins
	mkdir -p $(HANDOFF)
	cp $(SHARD_DIR)/final.gds $(HANDOFF)/pht_shard.gds
	cp $(SHARD_DIR)/final.v $(HANDOFF)/pht_shard.v
	cp $(SHARD_DIR)/final.spef $(HANDOFF)/pht_shard.spef
	cp $(TOP_ABSTRACT)/pht_shard.lef $(HANDOFF)/pht_shard.lef
	for corner in slow typical fast; do cp $(TOP_ABSTRACT)/pht_shard_$$corner.lib $(HANDOFF)/; done
	cp $(TOP_ABSTRACT)/pht_shard_clock.txt $(HANDOFF)/pht_shard_clock.txt
	cp $(TOP_DIR)/final.gds $(HANDOFF)/pht_top.gds
	cp $(TOP_DIR)/final.v $(HANDOFF)/pht_top.v
	cp $(TOP_DIR)/final.spef $(HANDOFF)/pht_top.spef
	for mode in $(HANDOFF_MODES); do \
	  cp $(SHARD_DIR)/final_$$mode.sdc $(HANDOFF)/pht_shard_$$mode.sdc; \
	  cp $(TOP_DIR)/final_$$mode.sdc $(HANDOFF)/pht_top_$$mode.sdc; \
	done
	cp $(TOP_MODEL_DIR)/pht_top.lef $(HANDOFF)/pht_top.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_MODEL_DIR)/pht_top_$$corner.lib $(TOP_MODEL_DIR)/pht_top_$${corner}_clock.txt $(HANDOFF)/; \
	done

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Both levels from the checkout to GDS, then the command on each level, the
# own checks on the routed netlists and each own check's fault run. Each
# part writes its exit status and goes on, and the target fails if any part
# failed. With make -j3, the shard's sign-off runs beside the top's flow, and
# the own checks beside the top's sign-off. The top's run reads the shard's
# report (check levels), so it waits for the shard's. SIGNOFF_ARGS can add
# --record, and SIGNOFF_JOBS sets the command's parallel jobs.
FINAL_NETLISTS := SIM_TOP_NETLIST=$(TOP_DIR)/final.v SIM_SHARD_NETLIST=$(SHARD_DIR)/final.v
SIGNOFF_ARGS   ?=
SIGNOFF_JOBS   ?= $(THREADS)
SIGNOFF_STATUS := $(BUILD)/signoff/status

.PHONY: signoff-shard signoff-top own-checks
signoff-shard: final-shard
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	signoff run signoff/pht_shard.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/pht_shard || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/pht_shard

signoff-top: final-top signoff-shard
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	signoff run signoff/pht_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/pht_top || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/pht_top

own-checks: final-shard final-top
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	$(MAKE) -k check-static || status=1; \
	$(MAKE) -k check-sim $(FINAL_NETLISTS) || status=1; \
	$(MAKE) -k check-static-faults || status=1; \
	$(MAKE) -k check-sim-faults $(FINAL_NETLISTS) || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/own_checks

signoff: signoff-shard signoff-top own-checks views
	status=0; \
	for part in pht_shard pht_top own_checks; do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
	  echo "$$part: exit status $$result"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status
