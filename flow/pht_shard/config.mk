# ===========================================================================
# config.mk : ORFS synthesis settings of pht_shard
# ===========================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = pht_shard
export DESIGN_NICKNAME = pht_shard

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

include $(PROJECT_DIR)/flow/pht_shard/sources.mk
export VERILOG_FILES      ?= $(addprefix $(PROJECT_DIR)/,$(SHARD_SOURCES))
export SDC_FILE           ?= $(PROJECT_DIR)/flow/sdc/pht_shard.sdc
export SYNTH_HDL_FRONTEND  = slang

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The stock full-adder map gives slow ripple carries at 1 GHz.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 0
