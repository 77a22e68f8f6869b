# ===========================================================================
# config.mk : ORFS synthesis settings of pht_top
# ===========================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = pht_top
export DESIGN_NICKNAME = pht_top

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

include $(dir $(DESIGN_CONFIG))sources.mk

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(TOP_SOURCES))
export SDC_FILE      ?= $(PROJECT_DIR)/flow/sdc/pht_top.sdc
export SYNTH_HDL_FRONTEND = slang

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The shards are black boxes here, known by their abstract LEF and the
# slow-corner model written from the placed shard.
SHARD_ABSTRACT ?= $(PROJECT_DIR)/build/pht_top/shard_abstract

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(SHARD_ABSTRACT)/pht_shard.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(SHARD_ABSTRACT)/pht_shard_slow.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Same speed settings as the shard. The stock full-adder map gives slow
# ripple carries at 1 GHz.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 0
