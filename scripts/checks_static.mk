# ===========================================================================
# checks_static.mk : static sign-off checks of both levels
# ===========================================================================

STATIC_OUT       := $(BUILD)/checks
STATIC_THREADS   ?= 4
STATIC_TIMEOUT   ?= 900
STATIC_PYTHON    ?= $(or $(PYTHON_EXE),python3)
STATIC_STA       := timeout $(STATIC_TIMEOUT) sta -no_splash -threads $(STATIC_THREADS) -exit
STATIC_OPENROAD  := timeout $(STATIC_TIMEOUT) openroad -no_init -no_splash -exit -threads $(STATIC_THREADS)
STATIC_MODES     ?= func shift mbist
STATIC_CORNERS   ?= slow fast

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# DEV_PLACED_VIEWS = 1 is for development before routing. The checks then
# read the placed databases, with netlists and placement parasitics written
# from them, and time with ideal clocks, because the placed databases have
# no clock tree. Its figures are no sign-off result.
DEV_PLACED_VIEWS ?= 0

ifeq ($(DEV_PLACED_VIEWS),1)
STATIC_VIEWS        := $(STATIC_OUT)/placed_views
STATIC_SHARD_DB     ?= $(BUILD)/pht_shard/5_place.odb
STATIC_TOP_DB       ?= $(BUILD)/pht_top/5_place.odb
STATIC_SHARD_V      ?= $(STATIC_VIEWS)/pht_shard.v
STATIC_TOP_V        ?= $(STATIC_VIEWS)/pht_top.v
STATIC_SHARD_SPEF   ?= $(STATIC_VIEWS)/pht_shard.spef
STATIC_TOP_SPEF     ?= $(STATIC_VIEWS)/pht_top.spef
STATIC_IDEAL_CLOCKS := 1
STATIC_NEEDS        := $(STATIC_SHARD_V) $(STATIC_TOP_V) $(STATIC_SHARD_SPEF) $(STATIC_TOP_SPEF)
else
STATIC_SHARD_DB     ?= $(BUILD)/pht_shard/final.odb
STATIC_TOP_DB       ?= $(BUILD)/pht_top/final.odb
STATIC_SHARD_V      ?= $(BUILD)/pht_shard/final.v
STATIC_TOP_V        ?= $(BUILD)/pht_top/final.v
STATIC_SHARD_SPEF   ?= $(BUILD)/pht_shard/final.spef
STATIC_TOP_SPEF     ?= $(BUILD)/pht_top/final.spef
STATIC_IDEAL_CLOCKS := 0
STATIC_NEEDS        :=
endif

STATIC_SHARD_CHAINS ?= $(BUILD)/pht_shard/scan_chains.txt
STATIC_TOP_CHAINS   ?= $(BUILD)/pht_top/scan_chains.txt
STATIC_TOP_SDC      ?= flow/sdc/pht_top.sdc
STATIC_TOP_SCAN_SDC ?= flow/sdc/pht_top_scan.sdc
STATIC_SHARD_SDC    ?= flow/sdc/pht_shard.sdc
STATIC_LIMITS       ?= signoff/pht_top.limits.toml signoff/pht_shard.limits.toml
STATIC_BOUNDARY     := $(STATIC_OUT)/flat/boundary.spef

STATIC_FLAT_SCRIPTS := scripts/static/flat_design.tcl scripts/static/verdict.tcl flow/common/platform.tcl
STATIC_FLAT_ENV      = FLOW_HOME=$(FLOW_HOME) IDEAL_CLOCKS=$(STATIC_IDEAL_CLOCKS) \
                       SHARD_NETLIST=$(STATIC_SHARD_V) TOP_NETLIST=$(STATIC_TOP_V) \
                       SHARD_SPEF=$(STATIC_SHARD_SPEF) TOP_SPEF=$(STATIC_TOP_SPEF) BOUNDARY_SPEF=$(STATIC_BOUNDARY) \
                       TOP_SDC=$(STATIC_TOP_SDC) TOP_SCAN_SDC=$(STATIC_TOP_SCAN_SDC) SHARD_SDC=$(STATIC_SHARD_SDC) \
                       LIMITS_FILES="$(STATIC_LIMITS)"

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

# $(call static_require,FILES): a FAIL line for each missing file
define static_require
	@missing=0; for file in $(1); do \
	  if [ ! -r "$$file" ]; then echo "FAIL  input  $$file is missing"; missing=1; fi; \
	done; [ $$missing -eq 0 ]
endef

# $(call static_run,NAME,ENVIRONMENT,COMMAND): runs one check. Only a report
# that ends in no failure passes, so a crash or a time-out fails.
define static_run
	@mkdir -p $(STATIC_OUT)
	@rm -f $(STATIC_OUT)/$(1).rpt
	@$(2) REPORT=$(STATIC_OUT)/$(1).rpt $(3) > $(STATIC_OUT)/$(1).log 2>&1 || true
	@grep -E '^(PASS|FAIL|NOTE)  ' $(STATIC_OUT)/$(1).log || true
	@grep -qx '0 checks failed' $(STATIC_OUT)/$(1).rpt 2>/dev/null || \
	  { echo "FAIL  $(1), see $(STATIC_OUT)/$(1).log"; exit 1; }
endef

# $(call static_fault,NAME,ENVIRONMENT,COMMAND,PATTERNS): passes only if the
# check runs to its end, fails, and reports every expected FAIL line. Each
# pattern is single-quoted and holds no comma, which make would take for an
# argument separator.
define static_fault
	@mkdir -p $(STATIC_OUT)/faults
	@rm -f $(STATIC_OUT)/faults/$(1).rpt
	@if $(2) REPORT=$(STATIC_OUT)/faults/$(1).rpt $(3) > $(STATIC_OUT)/faults/$(1).log 2>&1; then \
	  echo "FAIL  $(1): the check passed a deliberately bad input"; exit 1; fi
	@for pattern in $(4); do \
	  grep -E "$$pattern" $(STATIC_OUT)/faults/$(1).rpt || \
	    { echo "FAIL  $(1): no line matches $$pattern, see $(STATIC_OUT)/faults/$(1).log"; exit 1; }; \
	done
	@echo "PASS  $(1): the check failed on its bad input"
endef

# ---------------------------------------------------------------------------
# Development views and joined parasitics
# ---------------------------------------------------------------------------

# The placed databases are read as they stand and never remade from here,
# so they are no prerequisite. The views are written again once a database
# is newer.
$(STATIC_OUT)/placed_views/%.v $(STATIC_OUT)/placed_views/%.spef: scripts/static/placed_views.tcl FORCE
	$(call static_require,$(BUILD)/$*/5_place.odb)
	@mkdir -p $(@D)
	@if [ $(@D)/$*.spef -nt $(BUILD)/$*/5_place.odb ] && [ $(@D)/$*.spef -nt $< ]; then exit 0; fi; \
	echo "writing the views of $(BUILD)/$*/5_place.odb"; \
	ODB_FILE=$(BUILD)/$*/5_place.odb NETLIST=$(@D)/$*.v SPEF=$(@D)/$*.spef \
	  $(STATIC_OPENROAD) scripts/static/placed_views.tcl > $(@D)/$*.log 2>&1

# The nets that cross a shard's boundary, joined into flat nets
$(STATIC_BOUNDARY): $(wildcard $(STATIC_SHARD_SPEF) $(STATIC_TOP_SPEF) $(STATIC_TOP_V)) $(STATIC_NEEDS) \
                    scripts/static/flat_spef.py
	$(call static_require,$(STATIC_SHARD_SPEF) $(STATIC_TOP_SPEF) $(STATIC_TOP_V))
	@mkdir -p $(@D)
	$(STATIC_PYTHON) scripts/static/flat_spef.py --top $(STATIC_TOP_SPEF) --netlist $(STATIC_TOP_V) \
	  --block-module pht_shard --block-spef $(STATIC_SHARD_SPEF) --out $@

# ===========================================================================
# Flat timing
# ===========================================================================

# One session for each mode and corner. A session that ends with failed
# checks still leaves its report, and check-flat-timing judges them all.
STATIC_SESSIONS := $(foreach mode,$(STATIC_MODES),$(foreach corner,$(STATIC_CORNERS),$(STATIC_OUT)/flat_timing/$(mode)_$(corner).rpt))

$(STATIC_OUT)/flat_timing/%.rpt: $(STATIC_BOUNDARY) $(STATIC_NEEDS) scripts/static/flat_timing.tcl $(STATIC_FLAT_SCRIPTS) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@$(STATIC_FLAT_ENV) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) REPORT=$@ \
	  $(STATIC_STA) scripts/static/flat_timing.tcl > $(@:.rpt=.log) 2>&1 || true
	@grep -E '^(PASS|FAIL)  (setup|hold|clocks)/|^FAIL' $(@:.rpt=.log) || true
	@test -s $@ || { echo "FAIL  flat timing $*: the session ended early, see $(@:.rpt=.log)"; exit 1; }

.PHONY: check-flat-timing
check-flat-timing: $(STATIC_SESSIONS)
	@grep -h -E '^(PASS|FAIL)  (setup|hold)/' $^ > $(STATIC_OUT)/flat_timing.rpt
	@! grep -H '^FAIL' $^

# ===========================================================================
# Other checks
# ===========================================================================

.PHONY: check-macro-paths check-utilization check-channels check-slvt check-scan-chains check-static
check-macro-paths: $(STATIC_BOUNDARY) $(STATIC_NEEDS) scripts/static/macro_paths.tcl $(STATIC_FLAT_SCRIPTS)
	$(call static_run,macro_paths,$(STATIC_FLAT_ENV),$(STATIC_STA) scripts/static/macro_paths.tcl)

check-utilization: scripts/static/utilization.tcl scripts/static/verdict.tcl
	$(call static_run,utilization,SHARD_DB=$(STATIC_SHARD_DB),$(STATIC_OPENROAD) scripts/static/utilization.tcl)

check-channels: scripts/static/channels.tcl scripts/static/verdict.tcl
	$(call static_run,channels,TOP_DB=$(STATIC_TOP_DB),$(STATIC_OPENROAD) scripts/static/channels.tcl)

check-slvt: scripts/static/slvt.tcl scripts/static/verdict.tcl
	$(call static_run,slvt,SHARD_DB=$(STATIC_SHARD_DB) TOP_DB=$(STATIC_TOP_DB),$(STATIC_OPENROAD) scripts/static/slvt.tcl)

check-scan-chains: $(STATIC_NEEDS) scripts/static/scan_chains.tcl $(STATIC_FLAT_SCRIPTS)
	$(call static_run,scan_chains,$(STATIC_FLAT_ENV) SHARD_CHAINS=$(STATIC_SHARD_CHAINS) TOP_CHAINS=$(STATIC_TOP_CHAINS),$(STATIC_STA) scripts/static/scan_chains.tcl)

check-static: check-flat-timing check-macro-paths check-utilization check-channels check-slvt check-scan-chains

# ===========================================================================
# Faults
# ===========================================================================

# Each target passes only if its check fails on a deliberately bad input,
# built from the current inputs by a script in tests/faults.
STATIC_FAULTS := $(STATIC_OUT)/faults

.PHONY: check-flat-timing-fault check-macro-paths-fault check-utilization-fault check-channels-fault \
        check-slvt-fault check-scan-chains-fault check-static-faults

check-flat-timing-fault: $(STATIC_NEEDS) tests/faults/flat_timing_heavy_wires.py scripts/static/flat_spef.py \
                         scripts/static/flat_timing.tcl $(STATIC_FLAT_SCRIPTS)
	$(call static_require,$(STATIC_SHARD_SPEF) $(STATIC_TOP_SPEF) $(STATIC_TOP_V))
	@mkdir -p $(STATIC_FAULTS)
	$(STATIC_PYTHON) tests/faults/flat_timing_heavy_wires.py $(STATIC_SHARD_SPEF) $(STATIC_FAULTS)/heavy_shard.spef
	$(STATIC_PYTHON) scripts/static/flat_spef.py --top $(STATIC_TOP_SPEF) --netlist $(STATIC_TOP_V) \
	  --block-module pht_shard --block-spef $(STATIC_FAULTS)/heavy_shard.spef --out $(STATIC_FAULTS)/heavy_boundary.spef
	$(call static_fault,flat_timing_heavy_wires,$(STATIC_FLAT_ENV) MODE=func CORNER=slow \
	  SHARD_SPEF=$(STATIC_FAULTS)/heavy_shard.spef BOUNDARY_SPEF=$(STATIC_FAULTS)/heavy_boundary.spef, \
	  $(STATIC_STA) scripts/static/flat_timing.tcl,'^FAIL  setup/func/slow ')
	$(call static_fault,flat_timing_no_parasitics,$(STATIC_FLAT_ENV) MODE=func CORNER=slow \
	  SHARD_SPEF=$(STATIC_FAULTS)/absent.spef,$(STATIC_STA) scripts/static/flat_timing.tcl,'^FAIL  input/SHARD_SPEF ')

check-macro-paths-fault: $(STATIC_NEEDS) tests/faults/macro_paths_test_gate.tcl scripts/static/flat_spef.py \
                         scripts/static/macro_paths.tcl $(STATIC_FLAT_SCRIPTS)
	$(call static_require,$(STATIC_SHARD_DB) $(STATIC_TOP_SPEF) $(STATIC_TOP_V))
	@mkdir -p $(STATIC_FAULTS)
	GOOD_ODB=$(STATIC_SHARD_DB) NETLIST=$(STATIC_FAULTS)/gated_shard.v SPEF=$(STATIC_FAULTS)/gated_shard.spef \
	  $(STATIC_OPENROAD) tests/faults/macro_paths_test_gate.tcl > $(STATIC_FAULTS)/gated_shard.log 2>&1
	$(STATIC_PYTHON) scripts/static/flat_spef.py --top $(STATIC_TOP_SPEF) --netlist $(STATIC_TOP_V) \
	  --block-module pht_shard --block-spef $(STATIC_FAULTS)/gated_shard.spef --out $(STATIC_FAULTS)/gated_boundary.spef
	$(call static_fault,macro_paths_test_gate,$(STATIC_FLAT_ENV) SHARD_NETLIST=$(STATIC_FAULTS)/gated_shard.v \
	  SHARD_SPEF=$(STATIC_FAULTS)/gated_shard.spef BOUNDARY_SPEF=$(STATIC_FAULTS)/gated_boundary.spef, \
	  $(STATIC_STA) scripts/static/macro_paths.tcl,'^FAIL  macro/u_shard0/u_table_b0w0.* 1 test cells' \
	  '^FAIL  macro/u_shard0/u_table_b1w0.u_macro +slack +-')

check-utilization-fault: tests/faults/utilization_extra_cells.tcl scripts/static/utilization.tcl
	$(call static_require,$(STATIC_SHARD_DB))
	@mkdir -p $(STATIC_FAULTS)
	GOOD_ODB=$(STATIC_SHARD_DB) BAD_ODB=$(STATIC_FAULTS)/packed_shard.odb \
	  $(STATIC_OPENROAD) tests/faults/utilization_extra_cells.tcl > $(STATIC_FAULTS)/packed_shard.log 2>&1
	$(call static_fault,utilization_extra_cells,SHARD_DB=$(STATIC_FAULTS)/packed_shard.odb, \
	  $(STATIC_OPENROAD) scripts/static/utilization.tcl,'^FAIL  utilization ')

check-channels-fault: tests/faults/channels_wide_channel.tcl scripts/static/channels.tcl
	$(call static_require,$(STATIC_TOP_DB))
	@mkdir -p $(STATIC_FAULTS)
	GOOD_ODB=$(STATIC_TOP_DB) BAD_ODB=$(STATIC_FAULTS)/wide_channel_top.odb \
	  $(STATIC_OPENROAD) tests/faults/channels_wide_channel.tcl > $(STATIC_FAULTS)/wide_channel_top.log 2>&1
	$(call static_fault,channels_wide_channel,TOP_DB=$(STATIC_FAULTS)/wide_channel_top.odb, \
	  $(STATIC_OPENROAD) scripts/static/channels.tcl,'^FAIL  channel/')

check-slvt-fault: tests/faults/slvt_swapped_cells.tcl scripts/static/slvt.tcl
	$(call static_require,$(STATIC_SHARD_DB) $(STATIC_TOP_DB))
	@mkdir -p $(STATIC_FAULTS)
	GOOD_ODB=$(STATIC_SHARD_DB) BAD_ODB=$(STATIC_FAULTS)/slvt_shard.odb \
	  $(STATIC_OPENROAD) tests/faults/slvt_swapped_cells.tcl > $(STATIC_FAULTS)/slvt_shard.log 2>&1
	$(call static_fault,slvt_swapped_cells,SHARD_DB=$(STATIC_FAULTS)/slvt_shard.odb TOP_DB=$(STATIC_TOP_DB), \
	  $(STATIC_OPENROAD) scripts/static/slvt.tcl,'^FAIL  slvt/shard ' '^FAIL  slvt/engine ')

check-scan-chains-fault: $(STATIC_NEEDS) tests/faults/scan_chains_crossed.tcl scripts/static/scan_chains.tcl
	$(call static_require,$(STATIC_SHARD_DB) $(STATIC_SHARD_CHAINS))
	@mkdir -p $(STATIC_FAULTS)
	GOOD_ODB=$(STATIC_SHARD_DB) CHAINS=$(STATIC_SHARD_CHAINS) NETLIST=$(STATIC_FAULTS)/crossed_shard.v \
	  $(STATIC_OPENROAD) tests/faults/scan_chains_crossed.tcl > $(STATIC_FAULTS)/crossed_shard.log 2>&1
	$(call static_fault,scan_chains_crossed,$(STATIC_FLAT_ENV) SHARD_NETLIST=$(STATIC_FAULTS)/crossed_shard.v \
	  SHARD_CHAINS=$(STATIC_SHARD_CHAINS) TOP_CHAINS=$(STATIC_TOP_CHAINS), \
	  $(STATIC_STA) scripts/static/scan_chains.tcl,'^FAIL  chain/[0-9]+ +3[0-9]{2} flops. u_shard0 clk.ring_clk' '^FAIL  chain/[0-9]+ +[0-9]{2} flops. u_shard0 clk.ring_clk')

check-static-faults: check-flat-timing-fault check-macro-paths-fault check-utilization-fault check-channels-fault \
                     check-slvt-fault check-scan-chains-fault
