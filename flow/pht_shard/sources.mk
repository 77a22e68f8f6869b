# ===========================================================================
# sources.mk : RTL files of pht_shard, from the project root
# ===========================================================================

SHARD_SOURCES = rtl/pht_pkg.sv \
                rtl/pht_sync.sv \
                rtl/pht_reset_sync.sv \
                rtl/pht_clock_gate.sv \
                rtl/pht_sram_256x64.sv \
                rtl/pht_mbist.sv \
                rtl/pht_ring_node.sv \
                $(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/pht_shard_*.sv))) \
                rtl/pht_shard.sv
