# Bikaner-WSB implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff
ROOT := $(CURDIR)

# Cells kept out of every stage. The platform sets this list itself, so it
# must come from make's command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ifdef SETTINGS_STAGE

# Stage settings
# Called with SETTINGS_CONFIG and SETTINGS_STAGE, this Makefile prints the
# variables that the config (or make's command line) sets and the ORFS stage
# reads, then a hash of every file that they name. Stamps hash this text.
# The stage names that the check targets take (BANK_STAGE, TOP_STAGE) are
# left out, or a check on another database would rebuild every stage.
settings_before := $(.VARIABLES)
include $(SETTINGS_CONFIG)
settings_skip := $(shell $(FLOW_HOME)/scripts/non_stage_variables.py $(SETTINGS_STAGE))
settings_given := $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))
settings_names := $(filter-out settings_% .SHELLSTATUS DESIGN_CONFIG WSB_ROOT $(settings_skip), \
                    $(sort $(filter-out $(settings_before),$(.VARIABLES)) \
                           $(filter-out SETTINGS_% BANK_% TOP_STAGE,$(settings_given))))
settings_files := $(sort $(foreach name,$(settings_names),$(wildcard $($(name)))))

.PHONY: settings
settings:
	@$(foreach name,$(settings_names),echo '$(name)=$(subst $(ROOT)/,,$($(name)))';)
	@for file in $(settings_files); do [ -f $$file ] && sha256sum < $$file; done; true

else

.PHONY: help
help::
	@echo "Bank partition:"
	@echo "  bank-synth      synthesis at SS"
	@echo "  bank-floorplan  die, SRAMs, pins, taps, power grid and scan flops"
	@echo "  bank-gpl        global placement and scan stitching"
	@echo "  bank-place      placement repair and detailed placement"
	@echo "  bank-cts        clock tree, then setup and hold repair at SS and FF"
	@echo "  bank-grt        global route with repair"
	@echo "  bank-route      detailed route and fill cells"
	@echo "  bank-final      final database, netlist, parasitics and GDS"
	@echo "  bank-early      signoff --early on the placed database"
	@echo "  bank-check      floorplan and scan checks on the placed database"
	@echo "  bank-ci         bank-gpl, then bank-early and bank-check on its database"
	@echo "  bank-report     timing, congestion and pictures after both placements"
	@echo "  bank-views      abstract LEF and slow, typical and fast timing models"
	@echo "  bank-clean      remove the bank's build"
	@echo "Both levels:"
	@echo "  signoff         both levels to GDS, sign-off of each, flat timing and the own checks"
	@echo "  release         the release runs of both levels, after signoff's record is committed"

# ORFS stages
# orfs runs ORFS steps for a config in a build folder. orfs_stage runs them
# for one stage unless the stage's stamp holds the hash of its inputs: the
# stamp of the stage before, the stage's settings and the files they name,
# and any further files. A fresh checkout therefore rebuilds nothing whose
# inputs are unchanged, whatever their dates.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) WSB_ROOT=$(ROOT) DONT_USE_CELLS='$(DONT_USE_CELLS)'

orfs_settings = $(MAKE) --no-print-directory -s -f $(ROOT)/Makefile \
  SETTINGS_CONFIG=$(1) SETTINGS_STAGE=$(2) DESIGN_CONFIG=$(1) WSB_ROOT=$(ROOT) \
  FLOW_HOME=$(FLOW_HOME) settings

# $(1) config, $(2) build folder, $(3) stage, $(4) stage before, $(5) ORFS
# stage of its settings, $(6) further inputs, $(7) ORFS steps, $(8) database,
# $(9) variables for both the settings and the steps
define orfs_stage
	@mkdir -p $(2)/stamps
	@hash=$$( { cat $(if $(4),$(2)/stamps/$(4)) /dev/null; \
	            $(call orfs_settings,$(1),$(5)) $(9); \
	            echo 'DONT_USE_CELLS=$(DONT_USE_CELLS)'; \
	            for file in $(6); do sha256sum < $$file; done; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(8) ] && [ "$$(cat $(2)/stamps/$(3) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(notdir $(2)) $(3): inputs unchanged, kept $(notdir $(8))"; \
	else \
	  rm -f $(2)/stamps/$(3); \
	  start=$$(date +%s); \
	  $(call orfs,$(1),$(2)) $(9) $(7) && \
	  echo $$hash > $(2)/stamps/$(3) && \
	  echo "$(notdir $(2)) $(3): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Bank partition

BANK_CONFIG := $(ROOT)/flow/wsb_bank/config.mk
BANK_WORK ?= $(ROOT)/build/wsb_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/wsb_bank/base
BANK_LIB := $(ROOT)/flow/lib/floorplan.tcl $(ROOT)/flow/lib/scan.tcl $(ROOT)/flow/lib/scan_enable.tcl

# Database that bank-early and bank-check judge: gpl, place or final
BANK_STAGE ?= place
bank_db_gpl = $(BANK_RESULTS)/3_3_place_gp.odb
bank_db_place = $(BANK_RESULTS)/3_place.odb
bank_db_final = $(BANK_RESULTS)/6_final.odb
BANK_DB = $(bank_db_$(BANK_STAGE))

.PHONY: bank-synth bank-floorplan bank-gpl bank-place bank-cts bank-grt bank-route bank-final bank-early bank-check bank-ci bank-report bank-clean

bank-synth:
	$(call orfs_stage,$(BANK_CONFIG),$(BANK_WORK),synth,,synth,$(wildcard $(ROOT)/rtl/*.vh),\
	  do-yosys-canonicalize do-yosys do-1_synth,$(BANK_RESULTS)/1_synth.odb)

bank-floorplan: bank-synth
	$(call orfs_stage,$(BANK_CONFIG),$(BANK_WORK),floorplan,synth,floorplan,$(BANK_LIB),\
	  do-floorplan,$(BANK_RESULTS)/2_floorplan.odb)

bank-gpl: bank-floorplan
	$(call orfs_stage,$(BANK_CONFIG),$(BANK_WORK),gpl,floorplan,place,$(BANK_LIB),\
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(bank_db_gpl))

bank-place: bank-gpl
	$(call orfs_stage,$(BANK_CONFIG),$(BANK_WORK),place,gpl,place,$(BANK_LIB),\
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(bank_db_place))

# Clock tree onwards, at both corners
# BANK_TREE=1 brings in the corners and margins of config.mk.
BANK_TREE_INPUTS := $(ROOT)/flow/wsb_bank/func.sdc $(ROOT)/flow/lib/bank_report.tcl

bank-cts: bank-place
	$(call orfs_stage,$(BANK_CONFIG),$(BANK_WORK),cts,place,cts,$(BANK_TREE_INPUTS),\
	  do-cts,$(BANK_RESULTS)/4_cts.odb,BANK_TREE=1)

bank-grt: bank-cts
	$(call orfs_stage,$(BANK_CONFIG),$(BANK_WORK),grt,cts,grt,$(BANK_TREE_INPUTS),\
	  do-5_1_grt,$(BANK_RESULTS)/5_1_grt.odb,BANK_TREE=1)

bank-route: bank-grt
	$(call orfs_stage,$(BANK_CONFIG),$(BANK_WORK),route,grt,route,,\
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(BANK_RESULTS)/5_route.odb,BANK_TREE=1)

bank-final: bank-route
	$(call orfs_stage,$(BANK_CONFIG),$(BANK_WORK),final,route,final,$(BANK_TREE_INPUTS),\
	  do-final do-gds,$(BANK_RESULTS)/6_final.gds,BANK_TREE=1)

bank-early: bank-$(BANK_STAGE)
	$(SIGNOFF) run signoff/wsb_bank.toml --early $(BANK_DB)

bank-check: bank-$(BANK_STAGE)
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
	  $(BANK_DB) $(BANK_STAGE) flow/wsb_bank/config.mk signoff/wsb_bank.toml

# CI stops at global placement, where the check judges keep-outs by the rows
bank-ci:
	$(MAKE) --no-print-directory BANK_STAGE=gpl bank-gpl bank-early bank-check

bank-report: bank-place
	@for db in $(bank_db_gpl) $(bank_db_place); do \
	  REPORT_DB=$$db REPORT_SDC=$(ROOT)/flow/wsb_bank/func.sdc REPORT_DIR=$(BANK_WORK)/reports/placed \
	  $(call orfs,$(BANK_CONFIG),$(BANK_WORK)) run RUN_SCRIPT=$(ROOT)/flow/lib/report_placed.tcl \
	    RUN_LOG_NAME_STEM=report_$$(basename $$db .odb) | grep -A6 '^database' || exit 1; \
	done

bank-clean:
	rm -rf $(BANK_WORK)

# Hand-off views
# BANK_VIEWS_FROM names the database (place, cts or final), by default the
# latest one built. Each corner is written in an openroad session of its own,
# because with several corners loaded every model gets the slow clock to
# output. A stamp holds the hash of the database and scripts.
BANK_VIEWS = $(BANK_WORK)/views
BANK_VIEWS_FROM ?= $(if $(wildcard $(BANK_RESULTS)/6_final.odb),final,$(if $(wildcard $(BANK_RESULTS)/4_cts.odb),cts,place))
bank_views_db_place = $(BANK_RESULTS)/3_place.odb
bank_views_db_cts = $(BANK_RESULTS)/4_cts.odb
bank_views_db_final = $(BANK_RESULTS)/6_final.odb
bank_views_spef_final = $(BANK_RESULTS)/6_final.spef
BANK_VIEWS_INPUTS = $(bank_views_db_$(BANK_VIEWS_FROM)) $(bank_views_spef_$(BANK_VIEWS_FROM)) \
  $(ROOT)/flow/wsb_bank/views.tcl $(ROOT)/flow/lib/views.tcl $(ROOT)/flow/wsb_bank/func.sdc

.PHONY: bank-views
bank-views: bank-$(BANK_VIEWS_FROM)
	@mkdir -p $(BANK_VIEWS) $(BANK_WORK)/stamps
	@hash=$$( { echo $(BANK_VIEWS_FROM); for file in $(BANK_VIEWS_INPUTS); do sha256sum < $$file; done; } \
	          | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(BANK_VIEWS)/wsb_bank_fast.lib ] && [ "$$(cat $(BANK_WORK)/stamps/views 2>/dev/null)" = "$$hash" ]; then \
	  echo "wsb_bank views: inputs unchanged, kept $(BANK_VIEWS)"; \
	else \
	  rm -f $(BANK_WORK)/stamps/views; \
	  start=$$(date +%s); \
	  for corner in slow:WC typical:TC fast:BC; do \
	    VIEWS_DB=$(bank_views_db_$(BANK_VIEWS_FROM)) VIEWS_SPEF=$(bank_views_spef_$(BANK_VIEWS_FROM)) \
	    VIEWS_TREE=$(if $(filter place,$(BANK_VIEWS_FROM)),0,1) VIEWS_CORNER=$${corner%:*} VIEWS_DIR=$(BANK_VIEWS) \
	    $(call orfs,$(BANK_CONFIG),$(BANK_WORK)) CORNER=$${corner#*:} run \
	      RUN_SCRIPT=$(ROOT)/flow/wsb_bank/views.tcl RUN_LOG_NAME_STEM=views_$${corner%:*} \
	      > /dev/null || exit 1; \
	    grep -h '' $(BANK_VIEWS)/wsb_bank_$${corner%:*}.txt; \
	  done; \
	  echo $$hash > $(BANK_WORK)/stamps/views; \
	  echo "wsb_bank views: done from $(BANK_VIEWS_FROM) in $$(( $$(date +%s) - start )) s"; \
	fi

# Top level
-include flow/wsb_top/top.mk
-include flow/handoff.mk
-include tests/tests.mk

# Both levels to GDS, sign-off of each and the project's own checks. It
# takes hours, so it stays out of the landing checks.
.PHONY: signoff release
signoff:
	python3 scripts/sign_off.py

# The release runs of both levels on the layouts that signoff built, once
# the figures that it recorded in runs/signoff.csv are committed.
release:
	python3 scripts/sign_off.py --release

endif
