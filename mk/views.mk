# ============================================================================
# views.mk  Hand-off views for the switch top
# ============================================================================

VIEWS_DIR := build/views
VIEW_ENV   = FINAL_ODB=$(RESULTS)/6_final.odb FINAL_SPEF=$(RESULTS)/6_final.spef VIEWS_DIR=$(VIEWS_DIR)

.PHONY: views

# GDS, abstract, Liberty per corner, netlist, SPEF, constraints, pin order
views: $(RESULTS)/6_final.done
	@mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) VIEW=layout $(OPENROAD) flow/scripts/write_views.tcl > $(VIEWS_DIR)/layout.log 2>&1
	for corner in SS TT FF; do \
	  $(VIEW_ENV) VIEW=timing VIEW_CORNER=$$corner $(OPENROAD) flow/scripts/write_views.tcl \
	    > $(VIEWS_DIR)/timing_$$corner.log 2>&1 || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/pcu.gds
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/pcu.spef
	cp flow/constraints/func.sdc $(VIEWS_DIR)/pcu_func.sdc
	cp flow/constraints/shift.sdc $(VIEWS_DIR)/pcu_shift.sdc
	test -s $(VIEWS_DIR)/pcu.lef && test -s $(VIEWS_DIR)/pcu.v && test -s $(VIEWS_DIR)/pcu_pins.csv
	for corner in SS TT FF; do test -s $(VIEWS_DIR)/pcu_$$corner.lib || exit 1; done
