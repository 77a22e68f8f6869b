# ===========================================================================
# reports.mk : cell counts of both levels by RTL unit
# ===========================================================================

CELLS_BUILD     ?= $(BUILD)
CELLS_OUT       ?= $(BUILD)/cells
CELLS_SHARD_RUN ?=
CELLS_TOP_RUN   ?=
CELLS_PYTHON    := openroad -python -no_init -no_splash -exit -threads $(THREADS)

CELLS_SHARD_NETLIST := $(CELLS_OUT)/pht_shard/results/asap7/pht_shard/base/1_2_yosys.v
CELLS_TOP_NETLIST   := $(CELLS_OUT)/pht_top/results/asap7/pht_top/base/1_2_yosys.v

# ---------------------------------------------------------------------------
# Hierarchical synthesis
# ---------------------------------------------------------------------------

# The flow's own synthesis with every unit kept as a module. SYNTH_OPT_HIER
# carries constants and unread outputs across the unit boundaries, as the
# flattened run does, because without it a unit with tied inputs keeps logic
# that the flow removes (the shard's ring node kept 214 flops instead of 95).
# The databases are only read, and nothing here depends on a rule of the
# flow, which would rebuild them.
CELLS_SYNTH := $(MAKE) -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
               SYNTH_OPT_HIER=1 SYNTH_CANONICALIZE_TCL=$(abspath scripts/reports/unit_hierarchy.tcl)

$(CELLS_SHARD_NETLIST): $(SHARD_SOURCES) flow/pht_shard/config.mk flow/pht_shard/sources.mk \
                        scripts/reports/unit_hierarchy.tcl
	rm -rf $(CELLS_OUT)/pht_shard
	$(CELLS_SYNTH) DESIGN_CONFIG=$(PROJECT_DIR)/flow/pht_shard/config.mk \
	  WORK_HOME=$(abspath $(CELLS_OUT)/pht_shard) SDC_FILE=$(abspath $(SHARD_SDC)) $(abspath $@)

# The top reads the shard's slow-corner view from the build folder as it is.
$(CELLS_TOP_NETLIST): $(TOP_SOURCES) flow/pht_top/config.mk flow/pht_top/sources.mk \
                      scripts/reports/unit_hierarchy.tcl
	rm -rf $(CELLS_OUT)/pht_top
	$(CELLS_SYNTH) DESIGN_CONFIG=$(PROJECT_DIR)/flow/pht_top/config.mk \
	  WORK_HOME=$(abspath $(CELLS_OUT)/pht_top) SDC_FILE=$(abspath $(TOP_SDC)) \
	  SHARD_ABSTRACT=$(abspath $(CELLS_BUILD))/pht_top/shard_abstract $(abspath $@)

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

.PHONY: report-cells
report-cells: $(CELLS_SHARD_NETLIST) $(CELLS_TOP_NETLIST) scripts/reports/unit_cells.py
	$(CELLS_PYTHON) scripts/reports/unit_cells.py --build $(CELLS_BUILD) --hierarchical $(CELLS_OUT) \
	  --report $(CELLS_OUT)/unit_cells.rpt --shard-run "$(CELLS_SHARD_RUN)" --top-run "$(CELLS_TOP_RUN)" \
	  > $(CELLS_OUT)/unit_cells.log 2>&1 || { tail -20 $(CELLS_OUT)/unit_cells.log; exit 1; }
	cat $(CELLS_OUT)/unit_cells.rpt
