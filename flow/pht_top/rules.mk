# ===========================================================================
# rules.mk : pht_top synthesis and flow stages, included by the Makefile
# ===========================================================================

include flow/pht_top/sources.mk

TOP_DIR       := $(BUILD)/pht_top
TOP_SDC       ?= flow/sdc/pht_top.sdc
TOP_SCAN_SDC  ?= flow/sdc/pht_top_scan.sdc
TOP_ABSTRACT_NAME ?= shard_abstract
TOP_ABSTRACT  := $(TOP_DIR)/$(TOP_ABSTRACT_NAME)
TOP_ORFS      := $(TOP_DIR)/results/asap7/pht_top/base
TOP_SHARD_DB  ?= $(BUILD)/pht_shard/final.odb
TOP_SHARD_SPEF ?= $(patsubst %.odb,%.spef,$(filter %final.odb,$(TOP_SHARD_DB)))
TOP_SHARD_SDC ?= $(SHARD_SDC)
TOP_ENV       := BUILD_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) SCAN_SDC_FILE=$(TOP_SCAN_SDC) \
                 SHARD_ABSTRACT=$(TOP_ABSTRACT) FLOW_HOME=$(FLOW_HOME)
TOP_PYTHON    ?= $(or $(PYTHON_EXE),python3)
TOP_TCL       := flow/common/platform.tcl flow/pht_top/settings.tcl flow/pht_top/views.tcl rtl/pht_pkg.sv
TOP_VIEWS     := $(TOP_ABSTRACT)/pht_shard.lef $(TOP_ABSTRACT)/pht_shard_slow.lib \
                 $(TOP_ABSTRACT)/pht_shard_typical.lib $(TOP_ABSTRACT)/pht_shard_fast.lib \
                 $(TOP_ABSTRACT)/pht_shard_power.txt $(TOP_ABSTRACT)/pht_shard_clock.txt
# The views that the stages read (the shard's power is read only by the
# placement report), and so part of each stage's inputs
TOP_STAGE_VIEWS := $(filter-out %_power.txt,$(TOP_VIEWS))

$(TOP_SDC) $(TOP_SCAN_SDC):
	@echo "$@ is missing: the top needs its constraints" >&2
	@exit 1

# ---------------------------------------------------------------------------
# Shard views
# ---------------------------------------------------------------------------

# One session a corner, from the routed shard and its constraints, or from
# the placed shard where TOP_SHARD_DB names it (as continuous integration
# does). The slow session also writes the abstract LEF, the shard's power
# and its clock latency.
$(TOP_ABSTRACT)/abstract.hash: $(TOP_SHARD_DB) $(TOP_SHARD_SDC) flow/pht_top/abstract.tcl \
                               flow/common/platform.tcl flow/common/timing_model.tcl flow/pht_top/settings.tcl FORCE
	$(call input_hash)

$(TOP_VIEWS) &: $(TOP_ABSTRACT)/abstract.hash
	for corner in slow typical fast; do \
	  $(TOP_ENV) SHARD_DB=$(TOP_SHARD_DB) SHARD_SPEF=$(TOP_SHARD_SPEF) SHARD_SDC_FILE=$(TOP_SHARD_SDC) CORNER=$$corner \
	    $(OPENROAD) flow/pht_top/abstract.tcl 2>&1 | tee $(TOP_ABSTRACT)/abstract_$$corner.log; \
	done

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(TOP_DIR)/synth.hash: $(TOP_SOURCES) $(TOP_STAGE_VIEWS) flow/pht_top/config.mk \
                       flow/pht_top/sources.mk FORCE
	$(call input_hash,$(DONT_USE) $(FLOW_HOME))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash
	rm -rf $(TOP_DIR)/results $(TOP_DIR)/logs $(TOP_DIR)/reports $(TOP_DIR)/objects
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/pht_top/config.mk \
	  WORK_HOME=$(PROJECT_DIR)/$(TOP_DIR) \
	  SDC_FILE=$(PROJECT_DIR)/$(TOP_SDC) \
	  SHARD_ABSTRACT=$(PROJECT_DIR)/$(TOP_ABSTRACT) \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  $(PROJECT_DIR)/$(TOP_ORFS)/1_2_yosys.v
	cp $(TOP_ORFS)/1_2_yosys.v $@
	cp $(TOP_DIR)/reports/asap7/pht_top/base/synth_stat.txt $(TOP_DIR)/synth_cells.txt

# ---------------------------------------------------------------------------
# Own stages
# ---------------------------------------------------------------------------

$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/synth.v $(TOP_STAGE_VIEWS) flow/pht_top/floorplan.tcl $(TOP_TCL) FORCE
	$(call input_hash)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.hash
	$(TOP_ENV) $(OPENROAD) flow/pht_top/floorplan.tcl 2>&1 | tee $(TOP_DIR)/2_floorplan.log

$(TOP_DIR)/pdn.hash: $(TOP_DIR)/2_floorplan.odb $(TOP_STAGE_VIEWS) flow/pht_top/pdn.tcl $(TOP_TCL) FORCE
	$(call input_hash)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/pdn.hash
	$(TOP_ENV) $(OPENROAD) flow/pht_top/pdn.tcl 2>&1 | tee $(TOP_DIR)/3_pdn.log

$(TOP_DIR)/scan.hash: $(TOP_DIR)/3_pdn.odb $(TOP_STAGE_VIEWS) flow/pht_top/scan.tcl flow/common/scan.tcl $(TOP_TCL) FORCE
	$(call input_hash)

$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/scan.hash
	$(TOP_ENV) $(OPENROAD) flow/pht_top/scan.tcl 2>&1 | tee $(TOP_DIR)/4_scan.log

$(TOP_DIR)/place.hash: $(TOP_DIR)/4_scan.odb $(TOP_STAGE_VIEWS) $(TOP_SDC) $(TOP_SCAN_SDC) flow/pht_top/place.tcl \
                       flow/common/scan.tcl flow/common/reports.tcl \
                       $(TOP_TCL) FORCE
	$(call input_hash)

# A constraint that names nothing is only a warning in the timer, so the
# log is searched for it.
$(TOP_DIR)/5_place.odb: $(TOP_DIR)/place.hash
	$(TOP_ENV) $(OPENROAD) flow/pht_top/place.tcl 2>&1 | tee $(TOP_DIR)/5_place.log
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no match)" $(TOP_DIR)/5_place.log; then \
	  rm $@; echo "$(TOP_SDC) names objects that are not in the design" >&2; exit 1; fi

# Functional-mode timing, cell count and drop estimate of the placed top
$(TOP_DIR)/5_place_summary.rpt: $(TOP_DIR)/5_place.odb $(TOP_VIEWS) $(TOP_SDC) $(TOP_SCAN_SDC) \
                                flow/pht_top/timing.tcl $(TOP_TCL)
	$(TOP_ENV) $(OPENROAD) flow/pht_top/timing.tcl 2>&1 | tee $(TOP_DIR)/5_place_func.log
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no match)" $(TOP_DIR)/5_place_func.log; then \
	  rm $@; echo "$(TOP_SDC) names objects that are not in the design" >&2; exit 1; fi

$(TOP_DIR)/cts.hash: $(TOP_DIR)/5_place.odb $(TOP_STAGE_VIEWS) $(TOP_SDC) $(TOP_SCAN_SDC) flow/pht_top/cts.tcl flow/pht_top/cts_repair.tcl \
                     flow/pht_top/settings_route.tcl flow/common/clock.tcl flow/common/scan.tcl flow/common/reports.tcl \
                     $(TOP_TCL) FORCE
	$(call input_hash)

$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/cts.hash
	$(TOP_ENV) $(OPENROAD) flow/pht_top/cts.tcl 2>&1 | tee $(TOP_DIR)/6_cts.log
	$(TOP_ENV) $(OPENROAD) flow/pht_top/cts_repair.tcl 2>&1 | tee -a $(TOP_DIR)/6_cts.log

$(TOP_DIR)/groute.hash: $(TOP_DIR)/6_cts.odb $(TOP_STAGE_VIEWS) $(TOP_SDC) $(TOP_SCAN_SDC) flow/pht_top/groute.tcl \
                        flow/pht_top/settings_route.tcl flow/common/clock.tcl flow/common/reports.tcl \
                        $(TOP_TCL) FORCE
	$(call input_hash)

$(TOP_DIR)/7_groute.odb: $(TOP_DIR)/groute.hash
	$(TOP_ENV) $(OPENROAD) flow/pht_top/groute.tcl 2>&1 | tee $(TOP_DIR)/7_groute.log

$(TOP_DIR)/droute.hash: $(TOP_DIR)/7_groute.odb flow/pht_top/droute.tcl flow/pht_top/settings_route.tcl \
                        $(TOP_TCL) FORCE
	$(call input_hash)

$(TOP_DIR)/8_droute.odb: $(TOP_DIR)/droute.hash
	$(TOP_ENV) $(OPENROAD) flow/pht_top/droute.tcl 2>&1 | tee $(TOP_DIR)/8_droute.log

# Buffers beside clock sinks that a long leaf wire leaves over the slew limit
$(TOP_DIR)/clock_eco.hash: $(TOP_DIR)/8_droute.odb $(TOP_STAGE_VIEWS) $(TOP_SDC) flow/pht_top/clock_eco.tcl \
                           flow/pht_top/clock_eco_apply.tcl flow/common/eco.tcl flow/common/routed_eco.tcl flow/pht_top/settings_route.tcl \
                           flow/pht_top/settings_final.tcl $(TOP_TCL) FORCE
	$(call input_hash)

$(TOP_DIR)/8_clock.odb: $(TOP_DIR)/clock_eco.hash
	$(TOP_ENV) $(OPENROAD) flow/pht_top/clock_eco.tcl 2>&1 | tee $(TOP_DIR)/8_clock.log
	$(TOP_ENV) $(OPENROAD) flow/pht_top/clock_eco_apply.tcl 2>&1 | tee -a $(TOP_DIR)/8_clock.log

# Buffers for data loads that routing left over the slew limit
$(TOP_DIR)/slew.hash: $(TOP_DIR)/8_clock.odb $(TOP_STAGE_VIEWS) $(TOP_SDC) $(TOP_SCAN_SDC) flow/pht_top/slew_eco.tcl \
                      flow/pht_top/slew_eco_apply.tcl flow/common/eco.tcl flow/common/routed_eco.tcl flow/pht_top/settings_route.tcl \
                      flow/pht_top/settings_final.tcl $(TOP_TCL) FORCE
	$(call input_hash)

$(TOP_DIR)/8_slew.odb: $(TOP_DIR)/slew.hash
	$(TOP_ENV) $(OPENROAD) flow/pht_top/slew_eco.tcl 2>&1 | tee $(TOP_DIR)/8_slew.log
	$(TOP_ENV) $(OPENROAD) flow/pht_top/slew_eco_apply.tcl 2>&1 | tee -a $(TOP_DIR)/8_slew.log

# Threshold-voltage swaps on the routed and extracted database
$(TOP_DIR)/eco.hash: $(TOP_DIR)/8_slew.odb $(TOP_STAGE_VIEWS) $(TOP_SDC) $(TOP_SCAN_SDC) flow/pht_top/eco.tcl \
                     flow/common/eco.tcl flow/common/eco_apply.tcl flow/pht_top/settings_route.tcl flow/pht_top/settings_final.tcl \
                     flow/common/clock.tcl flow/common/reports.tcl $(TOP_TCL) FORCE
	$(call input_hash)

$(TOP_DIR)/8_eco.odb: $(TOP_DIR)/eco.hash
	$(TOP_ENV) $(OPENROAD) flow/pht_top/eco.tcl 2>&1 | tee $(TOP_DIR)/8_eco.log
	ECO_INPUT_DB=$(TOP_DIR)/8_slew.odb ECO_SWAPS=$(TOP_DIR)/8_eco_swaps.txt ECO_OUTPUT_DB=$@ \
	  $(OPENROAD) flow/common/eco_apply.tcl 2>&1 | tee -a $(TOP_DIR)/8_eco.log

# Buffers at the shard pins that miss hold, routed again
$(TOP_DIR)/hold.hash: $(TOP_DIR)/8_eco.odb $(TOP_STAGE_VIEWS) $(TOP_SDC) $(TOP_SCAN_SDC) flow/pht_top/hold_eco.tcl \
                      flow/pht_top/hold_eco_apply.tcl flow/common/eco.tcl flow/common/routed_eco.tcl flow/pht_top/settings_route.tcl \
                      flow/pht_top/settings_final.tcl $(TOP_TCL) FORCE
	$(call input_hash)

$(TOP_DIR)/8_hold.odb: $(TOP_DIR)/hold.hash
	$(TOP_ENV) $(OPENROAD) flow/pht_top/hold_eco.tcl 2>&1 | tee $(TOP_DIR)/8_hold.log
	$(TOP_ENV) $(OPENROAD) flow/pht_top/hold_eco_apply.tcl 2>&1 | tee -a $(TOP_DIR)/8_hold.log

$(TOP_DIR)/final.hash: $(TOP_DIR)/8_hold.odb $(TOP_STAGE_VIEWS) $(TOP_SDC) $(TOP_SCAN_SDC) flow/pht_top/final.tcl \
                       flow/pht_top/settings_route.tcl flow/pht_top/settings_final.tcl flow/common/clock.tcl flow/common/reports.tcl \
                       $(TOP_TCL) FORCE
	$(call input_hash)

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.hash
	$(TOP_ENV) $(OPENROAD) flow/pht_top/final.tcl 2>&1 | tee $(TOP_DIR)/final.log

$(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/final.def: $(TOP_DIR)/final.odb ;

# The shards' cells in the DEF take their layout from the shard's GDS.
$(TOP_DIR)/gds.hash: $(TOP_DIR)/final.odb $(SHARD_DIR)/final.gds scripts/layout/prefix_vias.py FORCE
	$(call input_hash)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.hash
	$(call stream_gds,$(TOP_DIR),pht_top,$(ASAP7_DIR)/lef/fakeram7_2048x39.lef \
	  $(ASAP7_DIR)/lef/fakeram7_256x32.lef $(PROJECT_DIR)/$(TOP_ABSTRACT)/pht_shard.lef,$(PROJECT_DIR)/$(SHARD_DIR)/final.gds)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

TOP_PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef \
                    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef \
                    $(PROJECT_DIR)/$(TOP_ABSTRACT)/pht_shard.lef

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/pht_top/picture.py
	$(TOP_PYTHON) flow/pht_top/picture.py --def $(PROJECT_DIR)/$(TOP_DIR)/final.def \
	  $(addprefix --lef ,$(TOP_PICTURE_LEFS)) --width 1000 --png $(PROJECT_DIR)/$@

$(TOP_DIR)/5_place.png: $(TOP_DIR)/5_place.odb flow/pht_top/picture.py
	$(TOP_PYTHON) flow/pht_top/picture.py --def $(PROJECT_DIR)/$(TOP_DIR)/5_place.def \
	  $(addprefix --lef ,$(TOP_PICTURE_LEFS)) --width 1000 --png $(PROJECT_DIR)/$@

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: abstract-top synth-top floorplan-top pdn-top scan-top place-top cts-top groute-top droute-top clock-eco-top slew-top eco-top hold-top final-top picture-top
abstract-top: $(TOP_VIEWS)
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top: $(TOP_DIR)/3_pdn.odb
scan-top: $(TOP_DIR)/4_scan.odb
place-top: $(TOP_DIR)/5_place.odb $(TOP_DIR)/5_place_summary.rpt
cts-top: $(TOP_DIR)/6_cts.odb
groute-top: $(TOP_DIR)/7_groute.odb
droute-top: $(TOP_DIR)/8_droute.odb
clock-eco-top: $(TOP_DIR)/8_clock.odb
slew-top: $(TOP_DIR)/8_slew.odb
eco-top: $(TOP_DIR)/8_eco.odb
hold-top: $(TOP_DIR)/8_hold.odb
final-top: $(TOP_DIR)/final.gds
picture-top: $(TOP_DIR)/5_place.png $(TOP_DIR)/final.png
