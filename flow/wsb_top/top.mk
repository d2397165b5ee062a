# Top level wsb_top, included by the root Makefile

TOP_CONFIG := $(ROOT)/flow/wsb_top/config.mk
TOP_WORK ?= $(ROOT)/build/wsb_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/wsb_top/base
TOP_LIB := $(ROOT)/flow/lib/scan.tcl $(ROOT)/flow/lib/top_scan.tcl $(ROOT)/flow/lib/scan_enable.tcl \
  $(ROOT)/flow/lib/hop_place.tcl
TOP_PLACED = $(TOP_RESULTS)/3_place.odb

# Bank abstract, as bank-views writes it. The config reads the same variable,
# so another folder can be given from the environment.
export TOP_BANK_VIEWS ?= $(ROOT)/build/wsb_bank/views

.PHONY: top-bumps top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco-route top-eco-vt top-eco top-early top-check top-report top-clean

help::
	@echo "Top level:"
	@echo "  top-synth       netlist of the spine at SS, banks and sensor as black boxes"
	@echo "  top-floorplan   die, banks, sensor and keep-out, pins and power grid"
	@echo "  top-place       global and detailed placement"
	@echo "  top-cts         clock tree with the bank gates at the root, balanced to the banks, then repair"
	@echo "  top-grt         global route with repair"
	@echo "  top-route       detailed route and fill cells"
	@echo "  top-final       final database, netlist, parasitics and GDS"
	@echo "  top-eco         timing ECO on the routed top, threshold swaps once extracted, then its final database and GDS"
	@echo "  top-bumps       bump feed points of the grid into signoff/wsb_top.toml"
	@echo "  top-early       signoff --early on the synthesized netlist"
	@echo "  top-check       floorplan checks on the placed database"
	@echo "  top-report      timing, midline congestion and picture of the placed top"
	@echo "  top-hops        each port group's worst spine-to-bank hop and a picture of the hop registers"
	@echo "  top-clean       remove the top's build"

# Synthesis ends at the netlist, which needs no bank views. The floorplan
# reads it into a database with the bank's abstract.
top-synth:
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),synth,,synth,$(wildcard $(ROOT)/rtl/*.vh),\
	  do-yosys-canonicalize do-yosys,$(TOP_RESULTS)/1_2_yosys.v)

top-floorplan: top-synth
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),floorplan,synth,floorplan,$(TOP_LIB),\
	  do-1_synth do-floorplan,$(TOP_RESULTS)/2_floorplan.odb)

top-place: top-floorplan
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),place,floorplan,place,$(TOP_LIB),\
	  do-place,$(TOP_PLACED))

# Clock tree onwards
# The tree balances the spine against the bank's insertion from its views.
TOP_TREE_INPUTS := $(ROOT)/flow/wsb_top/func.sdc $(ROOT)/flow/lib/top_clock.tcl $(ROOT)/flow/lib/bank_report.tcl \
  $(TOP_BANK_VIEWS)/wsb_bank_slow.txt

top-cts: top-place
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),cts,place,cts,$(TOP_TREE_INPUTS),\
	  do-cts,$(TOP_RESULTS)/4_cts.odb,TOP_TREE=1)

top-grt: top-cts
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),grt,cts,grt,$(TOP_TREE_INPUTS),\
	  do-5_1_grt,$(TOP_RESULTS)/5_1_grt.odb,TOP_TREE=1 TOP_GRT=1)

top-route: top-grt
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),route,grt,route,,\
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_RESULTS)/5_route.odb,TOP_TREE=1)

top-final: top-route
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),final,route,final,$(TOP_TREE_INPUTS),\
	  do-final do-gds,$(TOP_RESULTS)/6_final.gds,TOP_TREE=1)

# Timing ECO on the routed top, in the flow variant eco: repair against the
# extracted wires, reroute what moved, then the variant's own final report,
# extraction and GDS.
TOP_ECO = $(TOP_WORK)/results/asap7/wsb_top/eco

top-eco-route: top-final
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),eco,final,final,$(TOP_TREE_INPUTS) $(ROOT)/flow/wsb_top/eco.tcl $(ROOT)/flow/wsb_top/eco_route.tcl,\
	  run RUN_SCRIPT=$(ROOT)/flow/wsb_top/eco.tcl RUN_LOG_NAME_STEM=eco,$(TOP_ECO)/6_1_fill.odb,TOP_TREE=1 ECO_DIR=$(TOP_ECO))

# Threshold swaps on paths that the routed ECO left short of setup, once
# extracted. It writes the ECO's 6_1_fill.odb back, so it runs once for each
# run of the ECO; on a database that it has swapped already it finds nothing
# to do.
top-eco-vt: top-eco-route
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),eco_vt,eco,final,$(TOP_TREE_INPUTS) $(ROOT)/flow/wsb_top/eco_vt.tcl,\
	  run RUN_SCRIPT=$(ROOT)/flow/wsb_top/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt,$(TOP_ECO)/6_1_fill.odb,TOP_TREE=1 FLOW_VARIANT=eco)

top-eco: top-eco-vt
	$(call orfs_stage,$(TOP_CONFIG),$(TOP_WORK),eco_final,eco_vt,final,$(TOP_TREE_INPUTS),\
	  do-6_report do-gds,$(TOP_ECO)/6_final.gds,TOP_TREE=1 FLOW_VARIANT=eco)

# Bump feed points of the floorplan's grid, written into the top's sign-off
# configuration, which is committed with them
top-bumps: top-floorplan
	BUMP_DB=$(TOP_RESULTS)/2_floorplan.odb $(OPENROAD) -exit -no_init $(ROOT)/flow/lib/top_bumps.tcl \
	  > $(TOP_WORK)/bumps.log
	python3 $(ROOT)/scripts/bump_sources.py $(TOP_WORK)/bumps.log signoff/wsb_top.toml

# Without the bank's views yet, the early run judges the bank's ports by its RTL
top-early: top-synth
	$(SIGNOFF) run signoff/wsb_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D bank_views=$(TOP_BANK_VIEWS)

# Database that top-check judges: place, final or eco
TOP_STAGE ?= place
top_db_place = $(TOP_PLACED)
top_db_final = $(TOP_RESULTS)/6_final.odb
top_db_eco = $(TOP_WORK)/results/asap7/wsb_top/eco/6_final.odb

top-check: top-$(TOP_STAGE)
	$(OPENROAD) -python -exit -no_splash scripts/check_top_floorplan.py \
	  $(top_db_$(TOP_STAGE)) flow/wsb_top/config.mk signoff/wsb_top.toml

# Spine-to-bank hops on a database that top-hops judges: place, cts or grt
# (wires estimated from placement), final or eco (extracted), into
# reports/hops_STAGE
HOP_STAGE ?= eco
hop_db_place = $(TOP_PLACED)
hop_db_cts = $(TOP_RESULTS)/4_cts.odb
hop_db_grt = $(TOP_RESULTS)/5_1_grt.odb
hop_db_final = $(top_db_final)
hop_db_eco = $(top_db_eco)
hop_spef_final = $(TOP_RESULTS)/6_final.spef
hop_spef_eco = $(TOP_ECO)/6_final.spef

.PHONY: top-hops
top-hops:
	HOP_DB=$(hop_db_$(HOP_STAGE)) HOP_SPEF=$(hop_spef_$(HOP_STAGE)) HOP_OUT=$(TOP_WORK)/reports/hops_$(HOP_STAGE) \
	  $(call orfs,$(TOP_CONFIG),$(TOP_WORK)) TOP_TREE=1 run RUN_SCRIPT=$(ROOT)/scripts/hop_diagnosis.tcl \
	  RUN_LOG_NAME_STEM=hops_$(HOP_STAGE) | grep '^hop:'
	python3 scripts/hop_picture.py $(TOP_WORK)/reports/hops_$(HOP_STAGE)/hop_registers.csv \
	  $(TOP_WORK)/reports/hops_$(HOP_STAGE)/hop_registers.png

top-report: top-place
	REPORT_DB=$(TOP_PLACED) REPORT_SDC=$(ROOT)/flow/wsb_top/func.sdc REPORT_DIR=$(TOP_WORK)/reports/placed \
	  $(call orfs,$(TOP_CONFIG),$(TOP_WORK)) run RUN_SCRIPT=$(ROOT)/flow/lib/top_report.tcl \
	  RUN_LOG_NAME_STEM=report_placed | grep -A12 '^database'

top-clean:
	rm -rf $(TOP_WORK)
