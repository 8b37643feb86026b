export DESIGN_NAME = aec
export DESIGN_NICKNAME = aec
export PLATFORM = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# inputs
export SYNTH_NETLIST_FILES = $(AEC_NETLIST)
export SDC_FILE = $(AEC_SDC)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LOAD_ADDITIONAL_FILES = 0

# corners
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# floorplan
include $(AEC_OUTLINE)
export MAKE_TRACKS = $(AEC_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(AEC_FLOW)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# macros, rows and pins
export MACRO_PLACEMENT_TCL = $(AEC_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(AEC_FLOW)/pins.tcl
export TAPCELL_TCL = $(AEC_FLOW)/rows.tcl

# scan: flops swapped before the grid, chains stitched by place after global placement
export POST_FLOORPLAN_TCL = $(AEC_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(AEC_FLOW)/scan_stitch.tcl

# power grid
export PDN_TCL = $(AEC_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Hold is repaired on placement estimates, and the clock ECO after routing moves leaves by up
# to about 0.04 ns at the fast corner: with 0.1, one SRAM address input missed by 0.011 ns.
export HOLD_SLACK_MARGIN = 0.16
# repair leaves room for the difference between estimated and extracted wires: without it,
# 14 nets were over Liberty's 300 fF and four pins over its slew limit after extraction
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export OR_SEED = 1

# clock tree: the SRAM clock pins come off the net while the register tree is built, and are
# hung back on it with a lead; ports are timed against the tree before setup and hold repair
export CTS_ARGS = -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_size 8
export PRE_CTS_TCL = $(AEC_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(AEC_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# routing and fill: filler cells only, since decap cells break the kit's Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# runs
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 0
