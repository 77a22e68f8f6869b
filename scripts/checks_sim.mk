# ===========================================================================
# checks_sim.mk : gate-level scan, BIST and unknown-value checks
# ===========================================================================

BUILD              ?= build
SIM_DIR            := $(BUILD)/sim
SIM_CHECKS         := $(BUILD)/checks/sim
SIM_PYTHON         ?= $(or $(PYTHON_EXE),python3)
SIM_THREADS        ?= 4

# The placed netlists stand in until the routed ones exist, for example
# make check-sim SIM_TOP_NETLIST=build/pht_top/final.v SIM_SHARD_NETLIST=build/pht_shard/final.v
SIM_TOP_NETLIST    ?= $(SIM_DIR)/top_place.v
SIM_SHARD_NETLIST  ?= $(SIM_DIR)/shard_place.v
SIM_TOP_CHAINS     ?= $(BUILD)/pht_top/scan_chains.txt
SIM_SHARD_CHAINS   ?= $(BUILD)/pht_shard/scan_chains.txt

SIM_SCAN_LIMIT     ?= 500
SIM_BIST_LIMIT     ?= 30000
SIM_BIST_FAULT     ?= u_shard2.u_table_b1w2

SIM_NETLISTS       := $(SIM_TOP_NETLIST) $(SIM_SHARD_NETLIST)

.PHONY: check-sim check-scan-shift check-gate-mbist check-xprop check-maps
.PHONY: check-sim-faults check-scan-shift-fault check-gate-mbist-fault check-xprop-fault check-maps-fault

# ---------------------------------------------------------------------------
# Netlists of the placed blocks
# ---------------------------------------------------------------------------

$(SIM_DIR)/top_place.v: $(BUILD)/pht_top/5_place.odb scripts/sim/write_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$< NETLIST_FILE=$@ openroad -no_init -exit -threads $(SIM_THREADS) scripts/sim/write_netlist.tcl

$(SIM_DIR)/shard_place.v: $(BUILD)/pht_shard/5_place.odb scripts/sim/write_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$< NETLIST_FILE=$@ openroad -no_init -exit -threads $(SIM_THREADS) scripts/sim/write_netlist.tcl

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Arguments: top netlist, shard netlist, name of the outputs
sim_scan_shift = $(SIM_PYTHON) scripts/sim/check_scan_shift.py --top-netlist $(1) --shard-netlist $(2) \
                 --top-chains $(SIM_TOP_CHAINS) --shard-chains $(SIM_SHARD_CHAINS) --limit $(SIM_SCAN_LIMIT) \
                 --threads $(SIM_THREADS) --work $(SIM_DIR)/$(3) --report $(SIM_CHECKS)/$(3).txt

sim_gate_mbist = $(SIM_PYTHON) scripts/sim/check_gate_mbist.py --top-netlist $(1) --shard-netlist $(2) \
                 --fault $(SIM_BIST_FAULT) --limit $(SIM_BIST_LIMIT) \
                 --threads $(SIM_THREADS) --work $(SIM_DIR)/$(3) --report $(SIM_CHECKS)/$(3).txt

sim_xprop      = $(SIM_PYTHON) scripts/sim/check_xprop.py --top-netlist $(1) --shard-netlist $(2) \
                 --work $(SIM_DIR)/$(3) --report $(SIM_CHECKS)/$(3).txt

check-scan-shift: $(SIM_NETLISTS)
	$(call sim_scan_shift,$(SIM_TOP_NETLIST),$(SIM_SHARD_NETLIST),scan_shift)

check-gate-mbist: $(SIM_NETLISTS)
	$(call sim_gate_mbist,$(SIM_TOP_NETLIST),$(SIM_SHARD_NETLIST),gate_mbist)

check-xprop: $(SIM_NETLISTS)
	$(call sim_xprop,$(SIM_TOP_NETLIST),$(SIM_SHARD_NETLIST),xprop)

# One check after the other, so that no more than SIM_THREADS are busy, and
# every check runs even when one before it fails
check-sim: $(SIM_NETLISTS)
	status=0; \
	$(call sim_scan_shift,$(SIM_TOP_NETLIST),$(SIM_SHARD_NETLIST),scan_shift) || status=1; \
	$(call sim_gate_mbist,$(SIM_TOP_NETLIST),$(SIM_SHARD_NETLIST),gate_mbist) || status=1; \
	$(call sim_xprop,$(SIM_TOP_NETLIST),$(SIM_SHARD_NETLIST),xprop) || status=1; \
	$(call sim_maps,$(MAPS_INTERFACE),maps) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Fault runs
# ---------------------------------------------------------------------------

# Each check is given a broken netlist. It must fail, and at least the given
# number of its FAIL lines must name the fault.
# Arguments: check command, name of the outputs, FAIL lines needed, pattern
SIM_COMMA := ,

sim_expect_failure = mkdir -p $(SIM_DIR); \
	if $(1) > $(SIM_DIR)/$(2).log 2>&1; then \
	  echo "$(2): the check passed a broken netlist" >&2; exit 1; fi; \
	found=$$(grep -cE '$(4)' $(SIM_CHECKS)/$(2).txt || true); \
	if [ "$$found" -lt $(3) ]; then \
	  echo "$(2): $$found of $(3) FAIL lines name the fault" >&2; exit 1; fi; \
	echo "PASS  the check failed on the broken netlist, $$found FAIL lines name the fault" | tee -a $(SIM_CHECKS)/$(2).txt

sim_scan_shift_fault = $(SIM_PYTHON) tests/faults/scan_shift_skipped_flop.py --chains $(SIM_SHARD_CHAINS) \
	  $(SIM_SHARD_NETLIST) $(SIM_DIR)/faults/shard_skipped_flop.v || exit 1; \
	$(call sim_expect_failure,$(call sim_scan_shift,$(SIM_TOP_NETLIST),$(SIM_DIR)/faults/shard_skipped_flop.v,scan_shift_fault),scan_shift_fault,4,^FAIL  scan_out\[(3|15|27|39)\]$(SIM_COMMA))

sim_gate_mbist_fault = $(SIM_PYTHON) tests/faults/gate_mbist_dead_enable.py \
	  $(SIM_TOP_NETLIST) $(SIM_DIR)/faults/top_dead_enable.v || exit 1; \
	$(call sim_expect_failure,$(call sim_gate_mbist,$(SIM_DIR)/faults/top_dead_enable.v,$(SIM_SHARD_NETLIST),gate_mbist_fault),gate_mbist_fault,2,^FAIL  clean run: (u_waiters\.u_list_a\.u_memory\.u_macro ran March|node 0 BIST_STATUS .* fail bits 02$(SIM_COMMA)))

sim_xprop_fault = $(SIM_PYTHON) tests/faults/xprop_unreset_ready.py \
	  $(SIM_TOP_NETLIST) $(SIM_DIR)/faults/top_unreset_ready.v || exit 1; \
	$(call sim_expect_failure,$(call sim_xprop,$(SIM_DIR)/faults/top_unreset_ready.v,$(SIM_SHARD_NETLIST),xprop_fault),xprop_fault,1,^FAIL  host_req_ready known)

check-scan-shift-fault: $(SIM_NETLISTS)
	$(sim_scan_shift_fault)

check-gate-mbist-fault: $(SIM_NETLISTS)
	$(sim_gate_mbist_fault)

check-xprop-fault: $(SIM_NETLISTS)
	$(sim_xprop_fault)

check-sim-faults: $(SIM_NETLISTS)
	status=0; \
	( $(sim_scan_shift_fault) ) || status=1; \
	( $(sim_gate_mbist_fault) ) || status=1; \
	( $(sim_xprop_fault) ) || status=1; \
	( $(sim_maps_fault) ) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Map tables of the interface specification
# ---------------------------------------------------------------------------

# The map check reads the routed netlists where they stand. They are no
# prerequisite, so that make never sets out to build them, and the check
# fails on a missing one. Its fault run shares the check's Verilator build.
MAPS_INTERFACE     ?= doc/interface.rst
MAPS_TOP_NETLIST   ?= $(BUILD)/pht_top/final.v
MAPS_SHARD_NETLIST ?= $(BUILD)/pht_shard/final.v

# Arguments: interface specification, name of the outputs
sim_maps = FLOW_HOME=$(FLOW_HOME) $(SIM_PYTHON) scripts/sim/check_maps.py --interface $(1) \
           --top-netlist $(MAPS_TOP_NETLIST) --shard-netlist $(MAPS_SHARD_NETLIST) \
           --top-chains $(SIM_TOP_CHAINS) --shard-chains $(SIM_SHARD_CHAINS) --limit $(SIM_BIST_LIMIT) \
           --threads $(SIM_THREADS) --work $(SIM_DIR)/maps --logs $(SIM_DIR)/$(2) --report $(SIM_CHECKS)/$(2).txt

# The check must fail on the wrong tables, with a FAIL line for each table.
# Each pattern is single-quoted and holds no comma.
MAPS_FAULT_LINES := '^FAIL  ring: hop 2 is shard 2 ' '^FAIL  registers: hub EPOCH ' \
                    '^FAIL  BIST map: a fault in u_shard3/u_table_b0w1[.]' \
                    '^FAIL  scan map: chain 5 ' \
                    '^FAIL  scan map: chain [0-9]+ .* on clk in hub. the netlist has [0-9]+ flops to scan_out.[0-9]+. on ring_clk '

sim_maps_fault = mkdir -p $(SIM_DIR)/faults; \
	$(SIM_PYTHON) tests/faults/maps_wrong_tables.py $(MAPS_INTERFACE) $(SIM_DIR)/faults/interface_wrong_maps.rst || exit 1; \
	if $(call sim_maps,$(SIM_DIR)/faults/interface_wrong_maps.rst,maps_fault) > $(SIM_DIR)/maps_fault.log 2>&1; then \
	  echo "maps_fault: the check passed the wrong tables" >&2; exit 1; fi; \
	for pattern in $(MAPS_FAULT_LINES); do \
	  grep -qE "$$pattern" $(SIM_CHECKS)/maps_fault.txt || { echo "maps_fault: no line matches $$pattern" >&2; exit 1; }; \
	done; \
	echo "PASS  the check failed on the wrong tables, with a FAIL line for each" | tee -a $(SIM_CHECKS)/maps_fault.txt

check-maps:
	$(call sim_maps,$(MAPS_INTERFACE),maps)

check-maps-fault:
	$(sim_maps_fault)
