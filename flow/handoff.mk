# Hand-off views for chip integration, included by the root Makefile

HANDOFF_DIR ?= $(ROOT)/build/handoff

.PHONY: handoff handoff-files

help::
	@echo "Hand-off:"
	@echo "  handoff         views of the bank, the top and the sensor for chip integration, with a"
	@echo "                  manifest and a check of the top's timing model against flat timing"

# The layouts come through their stamped targets, so a clean checkout builds
# them and an unchanged one keeps them. They run one after another because
# bank-views picks its database when make starts, and the top reads the
# bank's views. handoff-files writes the folder from what is built.
handoff:
	$(MAKE) --no-print-directory bank-final
	$(MAKE) --no-print-directory bank-views BANK_VIEWS_FROM=final
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory handoff-files HANDOFF_COMMAND='make handoff'

HANDOFF_COMMAND ?= make handoff-files

# Liberty of the standard cells at SS, TT or FF, as the flow reads them
handoff_kit = $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_cells = $(foreach vt,RVT LVT,$(foreach name,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(handoff_kit)/asap7sc7p5t_$(name)))
handoff_srams = $(handoff_kit)/fakeram_256x64.lib $(handoff_kit)/fakeram7_256x32.lib
handoff_top_libs = $(call handoff_cells,$(1)) $(BANK_VIEWS)/wsb_bank_$(2).lib $(ROOT)/views/tsdm/tsdm_$(3).lib

handoff_session = $(OPENROAD) -threads 4 -exit -no_splash

# $(1) corner name, $(2) PVT, $(3) view, $(4) abstract or nothing
define handoff_top_model
	@echo "handoff: wsb_top model at $(2)"
	@VIEWS_LIBS='$(call handoff_top_libs,$(2),$(1),$(3))' VIEWS_CORNER=$(1) \
	VIEWS_LIB=$(HANDOFF_DIR)/wsb_top/wsb_top_$(3).lib VIEWS_LEF=$(4) \
	VIEWS_DB=$(TOP_ECO)/6_final.odb VIEWS_SPEF=$(TOP_ECO)/6_final.spef \
	  $(handoff_session) $(ROOT)/flow/lib/top_views.tcl > $(HANDOFF_DIR)/logs/wsb_top_$(3).lib.log
endef

# $(1) level, $(2) mode, $(3) libraries, $(4) database, $(5) SPEF
define handoff_sdc
	@echo "handoff: $(1) $(2) constraints"
	@SDC_LIBS='$(3)' SDC_DB=$(4) SDC_SPEF=$(5) SDC_SOURCE=$(ROOT)/flow/$(1)/$(2).sdc SDC_MODE=$(2) \
	SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
	  $(handoff_session) $(ROOT)/flow/lib/mode_sdc.tcl > $(HANDOFF_DIR)/logs/$(1)_$(2).sdc.log
endef

handoff-files:
	rm -rf $(addprefix $(HANDOFF_DIR)/,wsb_bank wsb_top tsdm logs check manifest.txt)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,wsb_bank wsb_top tsdm logs)

# Bank
	cp $(BANK_VIEWS)/wsb_bank.lef $(HANDOFF_DIR)/wsb_bank/
	cp $(BANK_VIEWS)/wsb_bank_slow.lib $(HANDOFF_DIR)/wsb_bank/wsb_bank_ss.lib
	cp $(BANK_VIEWS)/wsb_bank_typical.lib $(HANDOFF_DIR)/wsb_bank/wsb_bank_tt.lib
	cp $(BANK_VIEWS)/wsb_bank_fast.lib $(HANDOFF_DIR)/wsb_bank/wsb_bank_ff.lib
	cp $(BANK_RESULTS)/6_final.v $(HANDOFF_DIR)/wsb_bank/wsb_bank.v
	cp $(BANK_RESULTS)/6_final.gds $(HANDOFF_DIR)/wsb_bank/wsb_bank.gds
	for corner in ss tt ff; do cp $(BANK_RESULTS)/6_final.spef $(HANDOFF_DIR)/wsb_bank/wsb_bank_$$corner.spef || exit 1; done
	$(call handoff_sdc,wsb_bank,func,$(call handoff_cells,SS) $(handoff_srams),$(BANK_RESULTS)/6_final.odb,$(BANK_RESULTS)/6_final.spef)
	$(call handoff_sdc,wsb_bank,shift,$(call handoff_cells,SS) $(handoff_srams),$(BANK_RESULTS)/6_final.odb,$(BANK_RESULTS)/6_final.spef)

# Top, with the bank's parasitics for each instance
	cp $(TOP_ECO)/6_final.v $(HANDOFF_DIR)/wsb_top/wsb_top.v
	cp $(TOP_ECO)/6_final.gds $(HANDOFF_DIR)/wsb_top/wsb_top.gds
	for corner in ss tt ff; do cp $(TOP_ECO)/6_final.spef $(HANDOFF_DIR)/wsb_top/wsb_top_$$corner.spef || exit 1; done
	for corner in ss tt ff; do for bank in u_bank0 u_bank1 u_bank2 u_bank3; do \
	  ln $(HANDOFF_DIR)/wsb_bank/wsb_bank_$$corner.spef $(HANDOFF_DIR)/wsb_top/$${bank}_$$corner.spef || exit 1; \
	done; done
	$(call handoff_top_model,slow,SS,ss,$(HANDOFF_DIR)/wsb_top/wsb_top.lef)
	$(call handoff_top_model,typical,TT,tt,)
	$(call handoff_top_model,fast,FF,ff,)
	$(call handoff_sdc,wsb_top,func,$(call handoff_top_libs,SS,slow,ss),$(TOP_ECO)/6_final.odb,$(TOP_ECO)/6_final.spef)
	$(call handoff_sdc,wsb_top,shift,$(call handoff_top_libs,SS,slow,ss),$(TOP_ECO)/6_final.odb,$(TOP_ECO)/6_final.spef)

# Sensor, written afresh, which must give the views that the layouts read
	python3 $(ROOT)/scripts/tsdm_views.py --out $(HANDOFF_DIR)/tsdm > /dev/null
	for file in tsdm.lef tsdm_ss.lib tsdm_tt.lib tsdm_ff.lib; do cmp $(HANDOFF_DIR)/tsdm/$$file $(ROOT)/views/tsdm/$$file || exit 1; done
	cp $(ROOT)/views/tsdm/tsdm_model.v $(ROOT)/tb/tsdm_env.sv $(ROOT)/rtl/tsdm.v $(ROOT)/scripts/tsdm_views.py $(HANDOFF_DIR)/tsdm/

# Check and manifest
	python3 $(ROOT)/scripts/check_top_model.py $(HANDOFF_DIR) | tee $(HANDOFF_DIR)/logs/check_top_model.log
	python3 $(ROOT)/scripts/handoff_manifest.py $(HANDOFF_DIR) --command '$(HANDOFF_COMMAND)'
