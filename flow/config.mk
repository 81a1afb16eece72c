export PLATFORM = ihp-sg13g2
export DESIGN_NAME = fbc
export DESIGN_NICKNAME = fbc
export NUM_CORES ?= 4

# SOURCES
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/fbc.sdc

# SRAM MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
# With ADDITIONAL_LIBS set, slang keeps every Liberty cell, the SRAMs among them, as a black box.
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Synthesis maps against the slow corner, where setup is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The period is given here because the platform cannot read it from an SDC that sets it by mode.
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
# Yosys' own generic ABC pass runs fraig and scorr, which stall for hours on the multipliers.
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline is frozen at the one that 53% starting utilization and 1.5:1 gave route-2, so that no
# change of synthesis or scan can move it.
export DIE_AREA = 0 0 2062.045 1381.430
export CORE_AREA = 10.08 11.34 2052.00 1368.36
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export PRE_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X = 5.0
export MACRO_ROWS_HALO_Y = 5.0
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/spares.tcl
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export PRE_DETAIL_PLACE_TCL = flow/detail_place.tcl

# CLOCK TREE, ROUTING AND FINISH
# Kept apart so that a change there leaves synthesis, floorplan and placement as they are.
include flow/backend.mk
