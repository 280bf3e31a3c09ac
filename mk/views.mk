# ============================================================================
# views.mk  Hand-off views for the switch top
# ============================================================================

VIEWS_DIR   ?= build/views
VIEWS_WORK   = $(VIEWS_DIR)/work
VIEW_MODELS := SS_fresh SS_aged TT FF
VIEW_FILES   = pcu.gds pcu.lef pcu.v pcu_logic.v pcu.spef pcu_top.sdc pcu_pins.csv pcu_scan.csv \
               $(foreach model,$(VIEW_MODELS),pcu_$(model).lib) README.txt

# Aging part of the SS late cell derate, 1.09 against 1.05 (1.14 against
# 1.10 on the memories), in the PCU Design Specification, section 10
VIEW_AGING := 1.04

# Model against the block's nominal timing: constraints within 2 ps, late
# delays up to 20 ps above, since the model loads each output driver with
# a lumped capacitance (run r05: 6 to 15 ps)
VIEW_MODEL_LIMIT     := 2
VIEW_MODEL_PESSIMISM := 20

# The top's constraints take the SS reference registers at every corner,
# where the block's own constraints take the register nearest the mean at
# that corner. The two must arrive this close at TT and FF (run r07:
# 2.7 ps at most). The ring_clk registers of r07 arrive in three groups,
# none within 5 ps of the mean, so the mean itself is no usable measure.
VIEW_REFERENCE_LIMIT := 5

VIEWS_OPENROAD = $(OPENROAD) -threads 4
VIEW_ENV       = FLOW_HOME=$(FLOW_HOME) FINAL_ODB=$(RESULTS)/6_final.odb FINAL_SPEF=$(RESULTS)/6_final.spef \
                 VIEWS_DIR=$(VIEWS_DIR) VIEW_AGING=$(VIEW_AGING)
KIT_LIBS       = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS        = $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $(KIT_LIBS)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* \
                   $(KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz) $(KIT_LIBS)/fakeram7_128x64.lib

# The flow's own results are brought up to date first. A results folder
# from elsewhere, such as the copy of a run, is taken as it stands.
VIEWS_SOURCE = $(if $(filter $(WORK_HOME)/%,$(RESULTS)),$(RESULTS)/6_final.done,$(RESULTS)/6_final.odb)

.PHONY: views check-pin-order check-pin-order-fault

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

views: $(VIEWS_SOURCE)
	rm -rf $(VIEWS_WORK) $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	mkdir -p $(VIEWS_WORK)

# Abstract, netlists, pin order and scan chains
	$(VIEW_ENV) VIEW=layout $(VIEWS_OPENROAD) flow/scripts/write_views.tcl > $(VIEWS_WORK)/layout.log 2>&1
	python3 flow/views/abstract.py --straps $(VIEWS_WORK)/supply_straps.csv --pins $(VIEWS_DIR)/pcu_pins.csv \
	  $(VIEWS_WORK)/pcu_abstract.lef $(VIEWS_DIR)/pcu.lef | tee $(VIEWS_WORK)/checks.log

# Timing models, one session each
	python3 flow/views/aged_liberty.py --factor $(VIEW_AGING) --output $(VIEWS_WORK)/aged $(SS_LIBS) \
	  > $(VIEWS_WORK)/aged.log
	for model in $(VIEW_MODELS); do \
	  $(VIEW_ENV) VIEW=timing VIEW_CORNER=$$model $(VIEWS_OPENROAD) flow/scripts/write_views.tcl \
	    > $(VIEWS_WORK)/timing_$$model.log 2>&1 || { echo "timing view $$model failed, see $(VIEWS_WORK)/timing_$$model.log"; exit 1; }; \
	done

# Layout and parasitics as the flow wrote them
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/pcu.gds
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/pcu.spef

# Constraints for the top, read back alone against the flow's
	python3 flow/views/top_sdc.py generate --effective $(VIEWS_WORK)/func_SS.sdc --pins $(VIEWS_DIR)/pcu_pins.csv \
	  --source flow/constraints/func.sdc --odb $(RESULTS)/6_final.odb --corner SS $(VIEWS_DIR)/pcu_top.sdc
	FLOW_HOME=$(FLOW_HOME) FINAL_ODB=$(RESULTS)/6_final.odb TOP_SDC=$(VIEWS_DIR)/pcu_top.sdc \
	  READBACK_SDC=$(VIEWS_WORK)/top_readback.sdc $(VIEWS_OPENROAD) flow/views/read_top_sdc.tcl > $(VIEWS_WORK)/readback.log 2>&1
	python3 flow/views/top_sdc.py check --readback $(VIEWS_WORK)/top_readback.sdc --top $(VIEWS_DIR)/pcu_top.sdc \
	  --work $(VIEWS_WORK) --corner SS --others TT FF --limit $(VIEW_REFERENCE_LIMIT) | tee -a $(VIEWS_WORK)/checks.log

# Checks of the views
	$(PIN_ORDER) $(VIEWS_DIR)/pcu_pins.csv | tee -a $(VIEWS_WORK)/checks.log
	python3 flow/views/compare_models.py --work $(VIEWS_WORK) --models $(VIEWS_DIR) \
	  --limit $(VIEW_MODEL_LIMIT) --pessimism $(VIEW_MODEL_PESSIMISM) \
	  --table $(VIEWS_WORK)/model_compare.rst --summary $(VIEWS_WORK)/model_margins.rst $(VIEW_MODELS) \
	  > $(VIEWS_WORK)/model_compare.log; status=$$?; tail -1 $(VIEWS_WORK)/model_compare.log | tee -a $(VIEWS_WORK)/checks.log; \
	  exit $$status
	python3 flow/views/check_gds.py --top pcu --stub fakeram7_128x64 --instances 8 $(VIEWS_DIR)/pcu.gds \
	  | tee -a $(VIEWS_WORK)/checks.log

# Notes, written last, since they list every view with its size
	python3 flow/views/notes.py --views $(VIEWS_DIR) --work $(VIEWS_WORK) --odb $(RESULTS)/6_final.odb \
	  --aging $(VIEW_AGING) --models $(VIEW_MODELS) --files $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

PIN_ORDER = python3 flow/views/check_pin_order.py --spec doc/specification.rst --interface doc/interface.rst

check-pin-order:
	$(PIN_ORDER) $(VIEWS_DIR)/pcu_pins.csv

# A routed block with out_key_b[12] and out_key_b[13] swapped must fail
# the pin order against the specification at exactly that pair.
check-pin-order-fault: $(VIEWS_SOURCE)
	@mkdir -p $(VIEWS_WORK)
	FINAL_ODB=$(RESULTS)/6_final.odb BAD_PINS=$(VIEWS_WORK)/pins_swapped.csv \
	  $(OPENROAD) tests/cases/pin_order_swap.tcl > $(VIEWS_WORK)/pins_swapped.log 2>&1
	! $(PIN_ORDER) $(VIEWS_WORK)/pins_swapped.csv > $(VIEWS_WORK)/pin_order_fault.log 2>&1
	cat $(VIEWS_WORK)/pin_order_fault.log
	grep -q '^FAIL pin_order: 2 of 1188 south pins out of the specification.s order' $(VIEWS_WORK)/pin_order_fault.log
	grep -q 'specification out_key_b\[12\], block out_key_b\[13\]' $(VIEWS_WORK)/pin_order_fault.log
	@echo "pin order check fails on the swapped pair as expected"
