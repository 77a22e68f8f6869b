# ===========================================================================
# bench_own.mk : bench runs kept outside the sign-off list
# ===========================================================================

BUILD              ?= build
BENCH_OWN_PYTHON   ?= $(or $(PYTHON_EXE),python3)
BENCH_OWN_JOBS     ?= 4

# Another copy of rtl/ and plusargs for every run can be given, for example
# make bench-own BENCH_OWN_RTL=../rtl/rtl BENCH_OWN_DIR=build/bench_own_rtl BENCH_OWN_PLUSARGS=+placement=last
BENCH_OWN_RTL      ?= rtl
BENCH_OWN_DIR      ?= $(BUILD)/bench_own
BENCH_OWN_PLUSARGS ?=

.PHONY: bench-own bench-own-runs bench-own-build

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

BENCH_OWN_TOP_RUNS   := conflict churn_seed_1 churn_seed_2 churn_seed_3 \
                        fill_random_seed_317 fill_random_seed_759 fill_random_seed_178 \
                        churn_rate_seed_1 churn_rate_seed_2 churn_rate_seed_3 churn_rate_seed_4 \
                        frame_wait frame_flood_seed_1 frame_flood_seed_2 frame_flood_seed_3
BENCH_OWN_SHARD_RUNS := shard_overflow

bench_own_args.conflict             := +test=conflict
bench_own_args.churn_seed_1         := +test=churn +seed=1
bench_own_args.churn_seed_2         := +test=churn +seed=2
bench_own_args.churn_seed_3         := +test=churn +seed=3
bench_own_args.fill_random_seed_317 := +test=fill_random +seed=317
bench_own_args.fill_random_seed_759 := +test=fill_random +seed=759
bench_own_args.fill_random_seed_178 := +test=fill_random +seed=178
bench_own_args.churn_rate_seed_1    := +test=churn_rate +seed=1
bench_own_args.churn_rate_seed_2    := +test=churn_rate +seed=2
bench_own_args.churn_rate_seed_3    := +test=churn_rate +seed=3
bench_own_args.churn_rate_seed_4    := +test=churn_rate +seed=4
bench_own_args.frame_wait           := +test=frame_wait
bench_own_args.frame_flood_seed_1   := +test=frame_flood +seed=1
bench_own_args.frame_flood_seed_2   := +test=frame_flood +seed=2
bench_own_args.frame_flood_seed_3   := +test=frame_flood +seed=3
bench_own_args.shard_overflow       := +test=overflow

BENCH_OWN_RUNS     := $(BENCH_OWN_TOP_RUNS) $(BENCH_OWN_SHARD_RUNS)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# Design files and bench files as the design JSON lists them, patterns
# expanded in sorted order. The shard bench's own files are those of its
# extra bench in the shard's sign-off configuration.
bench_own_json  = $(shell $(BENCH_OWN_PYTHON) -c 'import glob, json, sys; \
                    design = json.load(open(sys.argv[1])); \
                    names = design["files"] + (design["bench"]["files"] if sys.argv[2] == "bench" else []); \
                    names = [sys.argv[3] + name[3:] if name.startswith("rtl/") else name for name in names]; \
                    print(" ".join(name for pattern in names for name in sorted(glob.glob(pattern))))' $(1) $(2) $(BENCH_OWN_RTL))
bench_own_extra = $(shell $(BENCH_OWN_PYTHON) -c 'import sys, tomllib; \
                    config = tomllib.load(open(sys.argv[1], "rb")); \
                    print(" ".join(next(b["files"] for b in config["extra_bench"] if b["top"] == sys.argv[2])))' $(1) $(2))

BENCH_OWN_ICG        := tb/macros/ICGx1_ASAP7_75t_R.sv
BENCH_OWN_TOP_FILES  := $(call bench_own_json,designs/pht_top.json,bench)
BENCH_OWN_SHARD_FILES = $(call bench_own_json,designs/pht_shard.json,design) \
                        $(call bench_own_extra,signoff/pht_shard.toml,pht_shard_tb)

# Verilator as sign-off calls it, with the clock gate model added
BENCH_OWN_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_OWN_JOBS) \
                       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                       -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                       --output-groups 4 --output-split-cfuncs 1000 --prefix Vbench -o bench \
                       -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
                       -Itb/macros -Itb -I$(BENCH_OWN_RTL)

# ---------------------------------------------------------------------------
# Builds
# ---------------------------------------------------------------------------

$(BENCH_OWN_DIR)/top/obj/bench: $(BENCH_OWN_TOP_FILES) $(BENCH_OWN_ICG) designs/pht_top.json
	rm -rf $(BENCH_OWN_DIR)/top
	mkdir -p $(BENCH_OWN_DIR)/top
	$(BENCH_OWN_VERILATOR) --Mdir $(BENCH_OWN_DIR)/top/obj --top-module pht_tb \
	  $(BENCH_OWN_ICG) $(BENCH_OWN_TOP_FILES) > $(BENCH_OWN_DIR)/top/build.log 2>&1 \
	  || { tail -20 $(BENCH_OWN_DIR)/top/build.log; exit 1; }

$(BENCH_OWN_DIR)/shard/obj/bench: $(BENCH_OWN_SHARD_FILES) $(BENCH_OWN_ICG) designs/pht_shard.json signoff/pht_shard.toml
	rm -rf $(BENCH_OWN_DIR)/shard
	mkdir -p $(BENCH_OWN_DIR)/shard
	$(BENCH_OWN_VERILATOR) --Mdir $(BENCH_OWN_DIR)/shard/obj --top-module pht_shard_tb \
	  $(BENCH_OWN_ICG) $(BENCH_OWN_SHARD_FILES) > $(BENCH_OWN_DIR)/shard/build.log 2>&1 \
	  || { tail -20 $(BENCH_OWN_DIR)/shard/build.log; exit 1; }

bench-own-build: $(BENCH_OWN_DIR)/top/obj/bench $(BENCH_OWN_DIR)/shard/obj/bench

# ---------------------------------------------------------------------------
# Run and verdict
# ---------------------------------------------------------------------------

# Each run writes its log and a line with its verdict and wall time. A run
# passes when it exits 0, prints no BENCH FAIL and its last BENCH line is
# BENCH PASS. Every run is made even when another fails.
# Arguments: bench, run name
define bench_own_run
$(BENCH_OWN_DIR)/runs/$(2).verdict: $(BENCH_OWN_DIR)/$(1)/obj/bench
	@mkdir -p $$(@D)
	@start=$$$$(date +%s.%N); \
	status=0; \
	$$< +verilator+seed+1 $$(bench_own_args.$(2)) $$(BENCH_OWN_PLUSARGS) +period_ns=1 > $$(@D)/$(2).log 2>&1 || status=$$$$?; \
	seconds=$$$$(awk "BEGIN { print $$$$(date +%s.%N) - $$$$start }"); \
	verdict=FAIL; \
	if [ $$$$status -eq 0 ] && ! grep -q '^BENCH FAIL' $$(@D)/$(2).log \
	   && [ "$$$$(grep '^BENCH ' $$(@D)/$(2).log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; fi; \
	printf '%-5s %-22s %7.1f s  %s\n' $$$$verdict $(2) $$$$seconds \
	  "$$$$(grep -h '^FIGURE' $$(@D)/$(2).log | grep -v 'FIGURE cycles' | tr '\n' ' ')" | tee $$@
endef

$(foreach run,$(BENCH_OWN_TOP_RUNS),$(eval $(call bench_own_run,top,$(run))))
$(foreach run,$(BENCH_OWN_SHARD_RUNS),$(eval $(call bench_own_run,shard,$(run))))

BENCH_OWN_VERDICTS := $(foreach run,$(BENCH_OWN_RUNS),$(BENCH_OWN_DIR)/runs/$(run).verdict)

# A run is made again on every call
.PHONY: $(BENCH_OWN_VERDICTS)

bench-own-runs: $(BENCH_OWN_VERDICTS)

# Builds first, then the runs four at a time
bench-own: bench-own-build
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_OWN_JOBS) bench-own-runs
	@failed=$$(grep -L '^PASS' $(BENCH_OWN_VERDICTS) || true); \
	if [ -n "$$failed" ]; then echo "bench-own: runs failed:" $$failed >&2; exit 1; fi; \
	echo "bench-own: $(words $(BENCH_OWN_RUNS)) runs passed"
