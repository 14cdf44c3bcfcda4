# icb_engine flow settings

ifndef ICB_ROOT
  ICB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
export ICB_ROOT
ICB_FLOW = $(ICB_ROOT)/flow
ICB_PLATFORM = $(ICB_ROOT)/build/flow/platform/ihp-sg13g2

export DESIGN_NAME = icb_engine
export DESIGN_NICKNAME = icb_engine
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(ICB_PLATFORM)

ifeq ($(strip $(ICB_VERILOG_FILES)),)
  $(error ICB_VERILOG_FILES is empty: run the flow through flow/flow.mk, which reads design.json)
endif
export VERILOG_FILES = $(ICB_VERILOG_FILES)
# The flow reads a copy that changes only with its content
export SDC_FILE = $(ICB_ROOT)/build/flow/src/flow/icb_engine.sdc

# Own copy of the SDC path for hooks that run after the flow clears SDC_FILE
export ICB_SDC = $(ICB_FLOW)/icb_engine.sdc

# Runs repeat exactly only with a fixed thread count
export NUM_CORES ?= 8

# Macros
BUFFER_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
MAP_MACRO = RM_IHPSG13_2P_512x16_c2_bm_bist
export ICB_MACROS = $(BUFFER_MACRO) $(MAP_MACRO)
export ADDITIONAL_LEFS = $(foreach m,$(ICB_MACROS),$(ICB_PLATFORM)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(ICB_MACROS),$(ICB_PLATFORM)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(ICB_MACROS),$(ICB_PLATFORM)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(ICB_MACROS),$(ICB_PLATFORM)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(ICB_MACROS),$(ICB_PLATFORM)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# Both corners are loaded so that repair sees setup at slow and hold at fast
export CORNERS = slow fast
export SLOW_LIB_FILES = $(ICB_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(ICB_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(ICB_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
# Map for the slow corner, where setup is judged
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# The RTL is SystemVerilog with casts and generate scopes that slang reads as written
export SYNTH_HDL_FRONTEND = slang
# Every unpacked array is meant as registers. Inferred memories of registers on
# separately gated clocks (the lag sums of the correlator lanes) cannot be mapped.
export SYNTH_SLANG_ARGS = --no-implicit-memories
# Flat, because the constraints name registers by their flattened paths
export SYNTH_HIERARCHICAL = 0
# The speed script gives slower logic on this kit at 1.3 times the cells
export ABC_AREA = 1
# Skip Yosys's generic ABC pass, which ran over half an hour on the flat
# netlist. The mapping pass with the Liberty does the work.
export SYNTH_ARGS = -noabc

# Floorplan
# The outline comes from the measured area, computed in the pre-floorplan hook
export ICB_UTILIZATION = 0.52
export ICB_ASPECT = 1.4
# Core outline fixed at RTL freeze, from the same area, utilization and ratio
export ICB_CORE_SIZE = 2875.68 2056.32
export PRE_FLOORPLAN_TCL = $(ICB_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(ICB_FLOW)/floorplan.tcl
# ABC leaves about one buffer per logic cell, and repair rebuilds what is needed
export REMOVE_ABC_BUFFERS = 1
# Tracks on the cells' own grid
export MAKE_TRACKS = $(ICB_FLOW)/make_tracks.tcl
# Signals use Metal1 to TopMetal1, with routing adjustments that keep Metal2 uncrowded
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(ICB_FLOW)/fastroute.tcl
# Halo kept clear around every macro, and the pin channel between the banks of a buffer
export MACRO_PLACE_HALO = 10 10
export ICB_CHANNEL = 90
export PDN_TCL = $(ICB_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ICB_FLOW)/pdn_check.tcl
# Pass-through stages by the west and east edges: a lane of 19.2 um at the
# core edge for the port buffers, and each register within 40 um of the edge
export ICB_PASS_LANE = 19.2
export ICB_PASS_BAND = 40

# Placement
# The pass-through stages and their pins are placed ahead of global
# placement, after the rows are cut at the macros. At the floorplan, the
# row cutter left every row that held a stage register whole (ODB-0386),
# and its supply rails ran through the map macros (release-2).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ICB_FLOW)/pass_stages.tcl
# Chains are stitched once cells have a location, before the pins and the timing-driven pass
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ICB_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(ICB_FLOW)/io_pins.tcl
# Tied pins share ties once placed. Repair adds buffers whose supply pins
# the flow leaves open until routing.
export POST_GLOBAL_PLACE_TCL = $(ICB_FLOW)/tie_share.tcl
export POST_RESIZE_TCL = $(ICB_FLOW)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(ICB_FLOW)/connect.tcl
# Cells fill about a third of the free area, so a low target keeps units compact but routable
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree, routing and finishing
include $(ICB_FLOW)/backend.mk
