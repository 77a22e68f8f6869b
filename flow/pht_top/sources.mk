# ===========================================================================
# sources.mk : RTL files of pht_top, from the project root
# ===========================================================================

# pht_shard is read as a Liberty cell, so its RTL stays out of the list.
TOP_SOURCES = rtl/pht_pkg.sv \
              rtl/pht_sync.sv \
              rtl/pht_reset_sync.sv \
              rtl/pht_clock_gate.sv \
              rtl/pht_sram_2048x39.sv \
              rtl/pht_sram_256x32.sv \
              rtl/pht_mbist.sv \
              rtl/pht_ring_node.sv \
              $(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/pht_hub_*.sv))) \
              rtl/pht_top.sv
