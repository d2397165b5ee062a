# Top level wsb_top on ORFS: the spine, four banks and the thermal sensor

export DESIGN_NAME     = wsb_top
export DESIGN_NICKNAME = wsb_top
export PLATFORM        = asap7

export WSB_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
TOP_DIR = $(WSB_ROOT)/flow/wsb_top

# Bank abstract, as the bank flow writes it
export TOP_BANK_VIEWS ?= $(WSB_ROOT)/build/wsb_bank/views
BANK_LEF       = $(TOP_BANK_VIEWS)/wsb_bank.lef
BANK_SLOW_LIB  = $(TOP_BANK_VIEWS)/wsb_bank_slow.lib
BANK_FAST_LIB  = $(TOP_BANK_VIEWS)/wsb_bank_fast.lib
SENSOR_DIR     = $(WSB_ROOT)/views/tsdm

# Sources and constraints
# Every RTL file is read, and the banks and the sensor stay black boxes.
export VERILOG_FILES ?= $(sort $(wildcard $(WSB_ROOT)/rtl/*.v))
export VERILOG_INCLUDE_DIRS = $(WSB_ROOT)/rtl
export SDC_FILE = $(TOP_DIR)/func.sdc

# Banks and sensor
# Synthesis takes the bank's Liberty once it is written, and its RTL ports
# before that, so that the early checks can run ahead of the bank's layout.
export ADDITIONAL_LEFS = $(BANK_LEF) $(SENSOR_DIR)/tsdm.lef
# Without the bank's views (a fresh checkout) synthesis reads the bank's RTL
# to learn its ports, and that needs the SRAMs' Liberty to close the hierarchy.
export ADDITIONAL_LIBS = $(wildcard $(BANK_SLOW_LIB)) $(SENSOR_DIR)/tsdm_ss.lib \
  $(if $(wildcard $(BANK_SLOW_LIB)),,$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib)
export SYNTH_BLACKBOXES = wsb_bank

# Corner, threshold voltages and threads
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT
export NUM_CORES    = 8

# Repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB) $(SENSOR_DIR)/tsdm_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB) $(SENSOR_DIR)/tsdm_ff.lib
export HOLD_SLACK_MARGIN = 10

# Slew and load margins of every repair
# Extraction of the first routed top put 35 pins over the slew limit, up to
# 49% over, that the estimates had inside it: input buffers at the south
# pins, output buffers and long nets. The margins cover that difference.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10

# Synthesis
# The stock adder map gives ripple adders, which left the spine's counters
# 850 ps short. Yosys's own adders with the ABC script that maps for delay
# meet the period at synthesis with fewer cells.
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export ABC_AREA = 1

# Floorplan
# The die is derived from the bank outline in floorplan.tcl, which replaces
# this first outline. Rows stop 2 um from the banks, and 4 um from the sensor
# by its own halo.
export CORE_UTILIZATION = 5
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.45
# The routability loop ran for more than 25 minutes, inflating cells at the
# bank pin edges, and the global route shows no overflow without it.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place.tcl

# Clock tree
# The bank clock gates are taken off the clock net before the tree and hung
# on its root after it, in clock.tcl, which then balances the spine against
# the banks and repairs timing once the SDC has measured the port budgets
# against the tree.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_DIR)/clock.tcl
export POST_CTS_TCL = $(TOP_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Setup margin from the tree on
# The targets from top-cts on give TOP_TREE=1, because the floorplan's own
# repair reads the margin too and the earlier stages must not see it.
ifeq ($(TOP_TREE),1)
export SETUP_SLACK_MARGIN = 20
endif

# No hold repair at global route
# Global route's estimate put the spine's hop registers 25 to 65 ps after
# the banks, against 0 to 10 ps at the tree stage, and its hold repair of
# the registers that capture bank outputs took 38 of its 45 minutes (run
# top5-b). The tree stage has repaired hold already, and the timing ECO
# balances the tree again and repairs hold on the extracted wires, so global
# route repairs only misses beyond 100 ps.
ifeq ($(TOP_GRT),1)
export HOLD_SLACK_MARGIN = -100
endif

# GDS
# The bank's own GDS goes into the merge. The sensor is a black box whose
# layout comes with the analog team's macro, so its cell stays empty, as do
# the SRAMs inside the bank.
export ADDITIONAL_GDS = $(WSB_ROOT)/build/wsb_bank/results/asap7/wsb_bank/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*|tsdm

# Routing and reports
# grt_clock.tcl balances the tree again on global route parasitics ahead of
# the stock global route and its repair. route.tcl reports both corners after global routing, and after the final
# report again with the extracted parasitics read for each corner.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/grt_clock.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route.tcl
export PRE_FINAL_REPORT_TCL = $(WSB_ROOT)/flow/lib/top_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_DIR)/route.tcl
export SKIP_REPORT_METRICS = 1
