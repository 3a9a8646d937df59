# ORFS synthesis settings for bowline_wgc

export DESIGN_NAME = bowline_wgc
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Sources as design.json lists them
DESIGN_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Memories
MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist \
         RM_IHPSG13_1P_512x64_c2_bm_bist \
         RM_IHPSG13_1P_512x16_c2_bm_bist \
         RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Corners
# ABC maps against the slow corner, where setup is signed off, rather than the platform's typical one.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The block is placed and signed off flat, so we flatten at once and let ABC work across module edges.
# ABC's area script maps for delay on this kit and closed paths that the speed script missed by over 1 ns.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# ABC leaves about one buffer for each logic cell, which the floorplan stage removes
# before it sizes the die from the cell area.
export REMOVE_ABC_BUFFERS = 1

# Cells kept out of mapping and repair
# Latches and tri-state drivers never come from synthesis, and clock gates are instantiated in the RTL behind
# bw_clock_gate. The scan flops stay usable, since scan_replace skips any cell marked dont_use.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                        sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
                        sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 \
                        sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8

# Floorplan
# The outline was sized at RTL freeze so that the synthesized cells took 53% of the core outside the SRAMs and
# their halos, and it stays fixed when the RTL changes (width and height in um). A run-buffer
# pair sends about 220 nets along its channel. At 80 um the channels' cell rows filled to about 100% with the
# SRAMs' registers and hold buffers, and 110 um gave 0.3 ns better setup slack at global route. At 130 um, as
# much as the core's height allows, global route overflowed by 205 tracks after repair against 422 at 110 um.
export DIE_SIZE = 2524.92 1683.28
export MACRO_PLACE_HALO = 20 20
export MACRO_CHANNEL = 130

# Placement and routing layers
# Signals may use every layer up to TopMetal2. TopMetal1 is the only layer that carries a net north to south across
# an SRAM. TopMetal2 adds west-east tracks at the column's channel mouths, which Metal3 and Metal5 alone left 2 to
# 4 tracks short after the repair at global route (run flow_h, trials K2C, K4, K5 and K6). The grid stage keeps
# TopMetal2 wires 5 um clear of the supply's wide shapes (TM2.bR), which the signal wires of run route_first broke.
# Clock nets stop at TopMetal1: capped at Metal5, a clock net that reaches registers on both sides of an SRAM
# could cross it only on Metal4, between the SRAM's Metal4 obstructions. Global route overflowed by 95 tracks of
# Metal4 over the column's SRAMs, the sampled gcells held clock nets, and with clocks up to TopMetal1 the same
# route had none (trial G2, runs/grt_capacity.rst).
export PLACE_DENSITY = 0.65
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export MAX_CLOCK_ROUTING_LAYER = TopMetal1

# Scan
export SCAN_CHAINS = 8

export NUM_CORES = 4
