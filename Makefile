# ============================================================================
# Makefile  Build targets of the PCU
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   := 8

.PHONY: FORCE

# ============================================================================
# Implementation flow
# ============================================================================

WORK_HOME := build/pcu
RESULTS   := $(WORK_HOME)/results/asap7/pcu/base
REPORTS   := $(WORK_HOME)/reports/asap7/pcu/base

# The platform overwrites DONT_USE_CELLS, so the block's list goes on make's
# command line. DFFHQx4 has no scan twin, and the RVT flavour is read only
# for the port drivers of the constraints.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# STAGE.inputs holds a hash of the stage's input files, the previous stage's
# stamp among them, and is rewritten only when that hash changes. STAGE.done
# is its copy once the stage has run. A checkout that renews file dates but
# not contents leaves every stage as it is.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS     := design.json $(RTL) flow/config.mk flow/constraints/func.sdc
OUTLINE_INPUTS   := $(RESULTS)/1_synth.done flow/scripts/outline.tcl
FLOORPLAN_INPUTS := $(RESULTS)/1_synth.done $(RESULTS)/outline.mk flow/scripts/scan_swap.tcl \
                    flow/scripts/pins.tcl flow/scripts/macros.tcl flow/scripts/pdn.tcl \
                    flow/scripts/pdn_post.tcl
GLOBAL_INPUTS    := $(RESULTS)/2_floorplan.done flow/scripts/global_place_pre.tcl flow/scripts/scan_trace.tcl \
                    flow/scripts/global_place_post.tcl flow/scripts/scan_stitch.tcl \
                    flow/scripts/scan_enable.tcl
PLACE_INPUTS     := $(RESULTS)/3_3_place_gp.done flow/scripts/detail_place_post.tcl
CTS_INPUTS       := $(RESULTS)/3_place.done flow/backend.mk flow/scripts/cts_pre.tcl flow/scripts/hold_repair.tcl \
                    flow/scripts/cts_post.tcl flow/scripts/scan_trace.tcl flow/checks/clock_tree.tcl
GRT_INPUTS       := $(RESULTS)/4_cts.done flow/scripts/global_route_pre.tcl flow/scripts/hold_repair.tcl
ROUTE_INPUTS     := $(RESULTS)/5_1_grt.done flow/scripts/clock_route.tcl flow/checks/clock_tree.tcl
FILL_INPUTS      := $(RESULTS)/5_2_route.done flow/scripts/fill_pre.tcl flow/scripts/route_vt_eco.tcl \
                    flow/scripts/route_size_eco.tcl flow/scripts/size_eco_judge.tcl flow/scripts/slew_scan.tcl \
                    flow/scripts/clock_route.tcl flow/scripts/access_catalog.tcl flow/scripts/size_eco_trial.tcl \
                    flow/checks/clock_tree.tcl flow/scripts/net_names.tcl
ECO_INPUTS       := $(RESULTS)/5_route.done flow/scripts/route_pin_eco.tcl flow/scripts/size_eco_judge.tcl \
                    flow/scripts/slew_scan.tcl flow/scripts/size_eco_trial.tcl flow/scripts/access_catalog.tcl \
                    flow/scripts/clock_route.tcl flow/scripts/net_names.tcl
FINISH_INPUTS    := $(RESULTS)/5_4_eco.done flow/scripts/final_report_pre.tcl flow/scripts/net_names.tcl

$(RESULTS)/1_synth.inputs: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(DONT_USE))

$(RESULTS)/outline.inputs: $(OUTLINE_INPUTS) FORCE
	$(call stamp,$(OUTLINE_INPUTS))

$(RESULTS)/2_floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(RESULTS)/3_3_place_gp.inputs: $(GLOBAL_INPUTS) FORCE
	$(call stamp,$(GLOBAL_INPUTS))

$(RESULTS)/3_place.inputs: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(RESULTS)/4_cts.inputs: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(RESULTS)/5_1_grt.inputs: $(GRT_INPUTS) FORCE
	$(call stamp,$(GRT_INPUTS))

$(RESULTS)/5_2_route.inputs: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(RESULTS)/5_route.inputs: $(FILL_INPUTS) FORCE
	$(call stamp,$(FILL_INPUTS))

$(RESULTS)/5_4_eco.inputs: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))

$(RESULTS)/6_final.inputs: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan global-place place cts global-route route eco finish

synth: $(RESULTS)/1_synth.done
floorplan: $(RESULTS)/2_floorplan.done
global-place: $(RESULTS)/3_3_place_gp.done
place: $(RESULTS)/3_place.done
cts: $(RESULTS)/4_cts.done
global-route: $(RESULTS)/5_1_grt.done
route: $(RESULTS)/5_route.done
eco: $(RESULTS)/5_4_eco.done
finish: $(RESULTS)/6_final.done

$(RESULTS)/1_synth.done: $(RESULTS)/1_synth.inputs
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@awk '/_ASAP7_75t_/ { cells += $$1 } \
	      $$3 ~ /^(DFF|SDF)/ { flops += $$1 } \
	      /Chip area/ { area = $$NF } \
	      END { printf "synth: %d cells, %d flip-flops, %.0f um2\n", cells, flops, area }' \
	  $(REPORTS)/synth_stat.txt
	cp $< $@

# Core and die areas for the floorplan, as a fragment that config.mk reads
$(RESULTS)/outline.mk: $(RESULTS)/outline.inputs
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/outline.tcl RUN_LOG_NAME_STEM=1_outline
	test -s $@

$(RESULTS)/2_floorplan.done: $(RESULTS)/2_floorplan.inputs
	$(ORFS) do-floorplan
	cp $< $@

$(RESULTS)/3_3_place_gp.done: $(RESULTS)/3_3_place_gp.inputs
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

$(RESULTS)/3_place.done: $(RESULTS)/3_place.inputs
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

$(RESULTS)/4_cts.done: $(RESULTS)/4_cts.inputs
	$(ORFS) do-4_1_cts do-4_cts
	cp $< $@

# The router's final overflow is kept beside the database
$(RESULTS)/5_1_grt.done: $(RESULTS)/5_1_grt.inputs
	$(ORFS) do-5_1_grt
	awk '/Final congestion report/ { final = 1 } final && $$1 == "Total" { total = $$NF; final = 0 } \
	  END { print total }' \
	  $(WORK_HOME)/logs/asap7/pcu/base/5_1_grt.log > $(RESULTS)/5_1_grt.overflow
	@echo "global route: $$(cat $(RESULTS)/5_1_grt.overflow) overflow"
	grep -qE '^[0-9]+$$' $(RESULTS)/5_1_grt.overflow
	cp $< $@

# Detailed routing, only from a global route without overflow. The upper
# clock nets are routed first, in sessions of their own (the router reads a
# block's terminals once a session; the stacks pass runs twice, the second
# time with each pad over the router's entry into its pin in the first), and the flow's detailed routing then
# starts from their database in results/.../clock_route, with the upper
# nets as special wire that its last hook turns back into their own
# (flow/scripts/clock_route.tcl). The round limit guards the run time: with
# the strap keep-outs the router fell to 3,115 markers after its fourth
# round (run r06), against 6,204 in r05.
CLOCK_ROUTE := $(RESULTS)/clock_route

$(RESULTS)/5_2_route.done: $(RESULTS)/5_2_route.inputs
	test "$$(cat $(RESULTS)/5_1_grt.overflow)" = 0
	rm -rf $(CLOCK_ROUTE)
	n=0; for pass in access stacks stacks upper merge; do \
	  n=$$((n + 1)); \
	  CLOCK_ROUTE_PASS=$$pass $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_route.tcl \
	    RUN_LOG_NAME_STEM=5_2_clock_$${n}_$$pass || exit 1; \
	done
	grep -h 'clock_route:' $(WORK_HOME)/logs/asap7/pcu/base/5_2_clock_[1-5]_*.log | grep -v '^clock_route:   '
	grep -q 'clock_route: merged' $(WORK_HOME)/logs/asap7/pcu/base/5_2_clock_5_merge.log
	test -s $(CLOCK_ROUTE)/5_1_grt.odb
	CLOCK_ROUTE_PASS=restore $(ORFS) RESULTS_DIR=$(CURDIR)/$(CLOCK_ROUTE) DETAILED_ROUTE_END_ITERATION=20 \
	  POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/scripts/clock_route.tcl do-5_2_route
	grep 'clock_route: restore' $(WORK_HOME)/logs/asap7/pcu/base/5_2_route.log
	mv $(CLOCK_ROUTE)/5_2_route.odb $(RESULTS)/5_2_route.odb
	cp $< $@

# Filler cells
$(RESULTS)/5_route.done: $(RESULTS)/5_route.inputs
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# Transition repair by upsizing in place with the wires kept, on the
# routed block with its filler cells (flow/scripts/route_pin_eco.tcl)
$(RESULTS)/5_4_eco.done: $(RESULTS)/5_4_eco.inputs
	rm -f $(RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_pin_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(RESULTS)/5_4_eco.odb
	cat $(REPORTS)/5_4_eco.rpt
	cp $< $@

# Final database, netlist, extraction and GDS, from the repair's block.
# The flow's fill step, with USE_FILL unset, copies 5_route.odb to
# 6_1_fill.odb; here the repair's database takes its place.
$(RESULTS)/6_final.done: $(RESULTS)/6_final.inputs
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report elapsed do-gds
	test -s $(RESULTS)/6_final.odb
	test -s $(RESULTS)/6_final.gds
	cp $< $@

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

.PHONY: place-report cts-report global-route-report route-report final-report ci-place

# Size, slack at SS with and without aging, hold at FF, and from the tree on
# clock transition and skew, for the database that a stage has written
define report_stage
	rm -f $(REPORTS)/$(1)_timing.rpt
	REPORT_STAGE=$(1) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
	  RUN_LOG_NAME_STEM=$(1)_report
	test -s $(REPORTS)/$(1)_timing.rpt
endef

place-report: $(RESULTS)/3_place.done
	$(call report_stage,3_place)
	rm -f $(REPORTS)/3_place.png
	ODB_FILE=$(RESULTS)/3_place.odb IMAGE_FILE=$(REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/scripts/place_image.tcl
	test -s $(REPORTS)/3_place.png

cts-report: $(RESULTS)/4_cts.done
	$(call report_stage,4_cts)

# Overflow is in the stage's own log and congestion report
global-route-report: $(RESULTS)/5_1_grt.done
	$(call report_stage,5_1_grt)
	grep -E 'GRT-0(096|101)|Total overflow|overflow' $(WORK_HOME)/logs/asap7/pcu/base/5_1_grt.log | tail -5

route-report: $(RESULTS)/5_route.done
	$(call report_stage,5_route)
	grep -E 'DRT-0199|violations' $(WORK_HOME)/logs/asap7/pcu/base/5_2_route.log | tail -3

final-report: $(RESULTS)/6_final.done
	$(call report_stage,6_final)
	$(MAKE) --no-print-directory check-clock-layers
	rm -f $(REPORTS)/6_final.png
	ODB_FILE=$(RESULTS)/6_final.odb IMAGE_FILE=$(REPORTS)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/scripts/route_image.tcl
	test -s $(REPORTS)/6_final.png

# Constraints, macros and supplies after global placement, then the early
# sign-off run on that database
ci-place: $(RESULTS)/3_3_place_gp.done
	rm -f $(RESULTS)/3_3_place_gp.checked
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_3_place_check
	test -f $(RESULTS)/3_3_place_gp.checked
	signoff run signoff/pcu.toml -j $(NUM_CORES) --early $(RESULTS)/3_3_place_gp.odb --out build/early

# ============================================================================
# Project checks
# ============================================================================

include mk/checks.mk
include mk/views.mk
include mk/pictures.mk
