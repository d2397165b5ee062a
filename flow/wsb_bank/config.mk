# Bank partition wsb_bank on ORFS

export DESIGN_NAME     = wsb_bank
export DESIGN_NICKNAME = wsb_bank
export PLATFORM        = asap7

export WSB_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
BANK_DIR = $(WSB_ROOT)/flow/wsb_bank
KIT_DIR  = $(FLOW_HOME)/platforms/asap7

# Sources and constraints
BANK_MODULES = wsb_bank wsb_bank_entries wsb_bank_decode wsb_bank_lowest wsb_bank_ingest \
               wsb_bank_drain wsb_bank_complete wsb_bank_tag_code wsb_secded72_encode \
               wsb_sram_256x64 wsb_sram_256x32
export VERILOG_FILES = $(foreach module,$(BANK_MODULES),$(WSB_ROOT)/rtl/$(module).v)
export VERILOG_INCLUDE_DIRS = $(WSB_ROOT)/rtl
export SDC_FILE = $(BANK_DIR)/func.sdc

# SRAMs
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib

# Corner, threshold voltages and threads
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT
export NUM_CORES    = 8

# Synthesis
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The core is five SRAM rows tall, 216.0 um or 800 cell rows, and its width
# is set so that the routed bank is at 54% utilization (cells, taps and SRAMs
# over the core). The cells are those of the clock tree stage of a run at the
# first outline, with the scan enable tree and the hold cells, and the 5 um2
# that global and detailed routing added in the first pass:
#   SRAMs  9 x 16.72 x 42 + 8.36 x 42 um                       6,671 um2
#   cells  2,203 um2 after the tree and its repair, +5 um2     2,208 um2
#   taps                                                         106 um2
#   core   (6,671 + 2,208 + 106) / 0.54 = 16,639 um2, or 77.03 um wide,
#          taken as 77.058 um (1,427 sites)
# The first outline (75.708 um, from the synthesized cells plus 6%) came to
# 55.4% once routed, since the tree and 2,148 hold buffers added 1.5 points.
# The 2.16 um margins south and north keep the SRAMs' M4 pins on track, and
# 1.08 um west and east keep the M6 straps clear of the pins.
export DIE_AREA  = 0 0 79.218 220.32
export CORE_AREA = 1.08 2.16 78.138 218.16
export FOOTPRINT_TCL = $(BANK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(BANK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BANK_DIR)/scan.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# Global routing of the placed bank used 14% of the tracks with no overflow,
# while routability-driven placement spent two thirds of its time on RUDY
# hot spots at the pin edge that the router did not confirm.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(BANK_DIR)/scan.tcl

# Clock tree
# The SRAM clock pins are taken off before the tree and hung on it after, in
# clock.tcl, which also repairs timing once the SDC has measured the port
# budgets against the tree.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(BANK_DIR)/clock.tcl
export POST_CTS_TCL = $(BANK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Corners and margins from the tree on
# The bank targets from bank-cts on give BANK_TREE=1, so that the earlier
# stages and their stamps never see these settings. Setup repair keeps 40 ps
# because the acknowledge decode lost 26 ps between global routing and
# extraction. Hold repair keeps a margin for the SRAM inputs' 50 ps of hold
# and for the top's flat timing.
ifeq ($(BANK_TREE),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1
endif

# Routing and reports
# route.tcl reports both corners after global routing, and after the final
# report again with the extracted parasitics read for each corner.
export POST_GLOBAL_ROUTE_TCL = $(BANK_DIR)/route.tcl
export POST_FINAL_REPORT_TCL = $(BANK_DIR)/route.tcl
