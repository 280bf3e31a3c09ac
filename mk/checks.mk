# ============================================================================
# checks.mk  Project checks and the continuous-integration target
# ============================================================================

CI_OUT      := build/ci
CI_STEPS    := ci-function check-xprop check-xprop-fault ci-place check-floorplan check-floorplan-fault
OPENROAD    := openroad -exit -no_splash -no_init

.PHONY: ci $(CI_STEPS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, and the last line counts the steps that passed and failed.
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "=== $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "=== $$step FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off's function group on the RTL
ci-function:
	signoff run signoff/pcu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_OUT)/function

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------

FLOORPLAN_RULES = SYNTH_ODB=$(RESULTS)/1_synth.odb FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb FLOW_CONFIG=flow/config.mk SCAN_CHAINS=12 \
  $(OPENROAD) flow/checks/floorplan_rules.tcl

check-floorplan: $(RESULTS)/3_3_place_gp.done
	@mkdir -p $(CI_OUT)
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb $(FLOORPLAN_RULES) | tee $(CI_OUT)/floorplan_rules.log

# A placed database with two pins swapped, a macro turned and a scan output
# cut from its chain must fail the rules on exactly those items.
check-floorplan-fault: $(RESULTS)/3_3_place_gp.done
	@mkdir -p $(CI_OUT)
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb BAD_ODB=$(CI_OUT)/floorplan_bad.odb \
	  $(OPENROAD) tests/cases/floorplan_bad.tcl > $(CI_OUT)/floorplan_bad.log 2>&1
	! PLACED_ODB=$(CI_OUT)/floorplan_bad.odb $(FLOORPLAN_RULES) > $(CI_OUT)/floorplan_fault.log 2>&1
	grep -q '^FAIL pins/south_order' $(CI_OUT)/floorplan_fault.log
	grep -q '^FAIL macros/orientation' $(CI_OUT)/floorplan_fault.log
	grep -q '^FAIL chains/ends' $(CI_OUT)/floorplan_fault.log
	@echo "floorplan rules fail on the bad input as expected"

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

# Icarus with unknown start values: no output may be unknown once the
# synchronizers have passed the reset. The clock gate is the kit's RVT model
# under the LVT cell's name.
XPROP      := build/xprop
XPROP_CELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_RUN   = mkdir -p $(1) && \
  printf 'module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);\n  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n' > $(1)/cells.v && \
  iverilog -g2012 -o $(1)/xprop.vvp -s pcu_xprop_tb $(2) model/fakeram7_128x64.sv $(1)/cells.v $(XPROP_CELL) tb/pcu_xprop_tb.sv \
    > $(1)/compile.log 2>&1 && \
  timeout 600 vvp -n $(1)/xprop.vvp > $(1)/run.log 2>&1; \
  tail -3 $(1)/run.log

.PHONY: check-xprop check-xprop-fault

check-xprop:
	$(call XPROP_RUN,$(XPROP)/rtl,$(RTL))
	grep -q '^XPROP PASS' $(XPROP)/rtl/run.log

# The ring command toggle without its joint-reset clear must fail.
check-xprop-fault:
	rm -rf $(XPROP)/fault && mkdir -p $(XPROP)/fault && cp -r rtl $(XPROP)/fault/
	patch -d $(XPROP)/fault -p1 < tests/cases/xprop_toggle_without_clear.patch
	$(call XPROP_RUN,$(XPROP)/fault,$(addprefix $(XPROP)/fault/,$(RTL)))
	grep -q '^XPROP FAIL' $(XPROP)/fault/run.log
	@echo "four-state check fails on the toggle without its clear as expected"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# Shift mode on a netlist written from SCAN_ODB: every chain must return
# its input after its length in flip-flops.
SCAN_ODB  ?= $(RESULTS)/6_final.odb
SCAN_DIR  := build/scan
KIT_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_RUN   = tclsh flow/checks/cell_models.tcl $(1)/netlist.v $(1)/cells.v && \
  iverilog -g2012 -o $(1)/scan.vvp -s pcu_scan_tb $(1)/netlist.v $(1)/cells.v $(KIT_CELLS) \
    model/fakeram7_128x64.sv tb/pcu_scan_tb.sv > $(1)/compile.log 2>&1 && \
  timeout 1800 vvp -n $(1)/scan.vvp > $(1)/run.log 2>&1; \
  tail -14 $(1)/run.log

.PHONY: check-scan check-scan-fault

check-scan:
	mkdir -p $(SCAN_DIR)/good
	echo 'read_db $(SCAN_ODB); write_verilog $(SCAN_DIR)/good/netlist.v' > $(SCAN_DIR)/good/write.tcl
	$(OPENROAD) $(SCAN_DIR)/good/write.tcl > $(SCAN_DIR)/good/write.log 2>&1
	$(call SCAN_RUN,$(SCAN_DIR)/good)
	grep -q '^SCAN PASS' $(SCAN_DIR)/good/run.log

# A netlist with chain 3 cut must fail.
check-scan-fault:
	mkdir -p $(SCAN_DIR)/fault
	SCAN_ODB=$(SCAN_ODB) BAD_NETLIST=$(SCAN_DIR)/fault/netlist.v $(OPENROAD) tests/cases/scan_break.tcl \
	  > $(SCAN_DIR)/fault/write.log 2>&1
	$(call SCAN_RUN,$(SCAN_DIR)/fault)
	grep -q '^SCAN FAIL' $(SCAN_DIR)/fault/run.log
	grep -q '^SCAN chain 3: scan_out does not follow scan_in' $(SCAN_DIR)/fault/run.log
	@echo "scan shift check fails on the cut chain as expected"

# ----------------------------------------------------------------------------
# Checks of the routed block
# ----------------------------------------------------------------------------

FINAL_ODB  := $(RESULTS)/6_final.odb
FINAL_SPEF := $(RESULTS)/6_final.spef
CHECKS_OUT := build/checks
CORNERS_ALL := SS TT FF
MODES_ALL   := func shift

.PHONY: own-checks check-clock-layers check-aging-slack check-clock-slew check-vt-share

check-clock-layers:
	@mkdir -p $(CHECKS_OUT)
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD) flow/checks/clock_layers.tcl | tee $(CHECKS_OUT)/clock_layers.log

check-aging-slack:
	@mkdir -p $(CHECKS_OUT)
	CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) CHECK_CORNER=SS CHECK_MODE=func \
	  CHECK_REPORT=$(CHECKS_OUT)/aging_paths.rpt \
	  $(OPENROAD) flow/checks/aging_slack.tcl | tee $(CHECKS_OUT)/aging_slack.log

check-clock-slew:
	@mkdir -p $(CHECKS_OUT)
	@status=0; for corner in $(CORNERS_ALL); do for mode in $(MODES_ALL); do \
	  CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    $(OPENROAD) flow/checks/clock_slew.tcl > $(CHECKS_OUT)/clock_slew_$${corner}_$${mode}.log 2>&1 || status=1; \
	  grep -h '^PASS\|^FAIL' $(CHECKS_OUT)/clock_slew_$${corner}_$${mode}.log || { echo "FAIL clock_slew/$$corner/$$mode: no verdict"; status=1; }; \
	done; done; exit $$status

check-vt-share:
	@mkdir -p $(CHECKS_OUT)
	CHECK_ODB=$(FINAL_ODB) $(OPENROAD) flow/checks/vt_share.tcl | tee $(CHECKS_OUT)/vt_share.log

# The project's own checks of the routed block, each run even when another
# fails
OWN_CHECKS := check-clock-layers check-clock-layers-fault check-clock-connect-fault check-upper-wire-fault check-aging-slack check-aging-slack-fault check-clock-slew \
  check-clock-slew-fault check-vt-share check-vt-share-fault check-floorplan-final check-scan check-scan-fault check-xprop check-xprop-fault \
  check-pin-order-fault

check-floorplan-final:
	@mkdir -p $(CHECKS_OUT)
	PLACED_ODB=$(FINAL_ODB) $(FLOORPLAN_RULES) | tee $(CHECKS_OUT)/floorplan_rules.log

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else echo "=== $$check FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bad inputs of the routed-block checks
.PHONY: check-vt-share-fault check-aging-slack-fault check-clock-layers-fault check-clock-slew-fault \
  check-clock-connect-fault check-upper-wire-fault

check-vt-share-fault:
	@mkdir -p $(CHECKS_OUT)
	CHECK_ODB=$(FINAL_ODB) BAD_ODB=$(CHECKS_OUT)/all_slvt.odb $(OPENROAD) tests/cases/vt_all_slvt.tcl > $(CHECKS_OUT)/all_slvt.log 2>&1
	! CHECK_ODB=$(CHECKS_OUT)/all_slvt.odb $(OPENROAD) flow/checks/vt_share.tcl > $(CHECKS_OUT)/vt_share_fault.log 2>&1
	grep -q '^FAIL vt_share' $(CHECKS_OUT)/vt_share_fault.log
	@echo "SLVT share check fails on the all-SLVT block as expected"

# A core clock of 600 ps must leave negative slack.
check-aging-slack-fault:
	@mkdir -p $(CHECKS_OUT)
	! CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_SPEF) CHECK_CORNER=SS CHECK_MODE=func \
	  CHECK_SDC=tests/cases/core_clock_600ps.sdc CHECK_REPORT=$(CHECKS_OUT)/aging_fault_paths.rpt \
	  $(OPENROAD) flow/checks/aging_slack.tcl > $(CHECKS_OUT)/aging_slack_fault.log 2>&1
	grep -q '^FAIL aging_slack' $(CHECKS_OUT)/aging_slack_fault.log
	@echo "aging slack check fails at a 600 ps clock as expected"

# One upper core clock net with a long M3 segment must fail the layer check
# and be listed with that segment.
check-clock-layers-fault:
	@mkdir -p $(CHECKS_OUT)
	CHECK_ODB=$(FINAL_ODB) BAD_ODB=$(CHECKS_OUT)/clock_wire_off_layer.odb \
	  $(OPENROAD) tests/cases/clock_wire_off_layer.tcl > $(CHECKS_OUT)/clock_wire_off_layer.log 2>&1
	! CHECK_ODB=$(CHECKS_OUT)/clock_wire_off_layer.odb $(OPENROAD) flow/checks/clock_layers.tcl \
	  > $(CHECKS_OUT)/clock_layers_fault.log 2>&1
	grep -q '^FAIL clock_layers: .* with wire off M6 and M7:$$' $(CHECKS_OUT)/clock_layers_fault.log
	net=$$(sed -n 's/^BAD NET //p' $(CHECKS_OUT)/clock_wire_off_layer.log); \
	  test -n "$$net" && grep -F "  $$net (" $(CHECKS_OUT)/clock_layers_fault.log | grep -q ' um on M3)$$'
	@echo "clock layer check fails on the M3 segment as expected"

# A load of an upper clock net moved 5 um off its stack must fail the
# clock passes' connectivity check, which passes on the routed block.
check-clock-connect-fault:
	@mkdir -p $(CHECKS_OUT)
	CHECK_ODB=$(FINAL_ODB) RESULTS_DIR=$(CURDIR)/$(RESULTS) \
	  $(OPENROAD) tests/cases/clock_wire_open.tcl > $(CHECKS_OUT)/clock_wire_open.log 2>&1
	grep -q '^CONTROL pass$$' $(CHECKS_OUT)/clock_wire_open.log
	net=$$(sed -n 's/^BAD NET \([^ ]*\) at .*/\1/p' $(CHECKS_OUT)/clock_wire_open.log); \
	  test -n "$$net" && grep -F "clock_route:   open    $$net:" $(CHECKS_OUT)/clock_wire_open.log
	grep -q '^FAULT fail: ' $(CHECKS_OUT)/clock_wire_open.log
	@echo "clock connectivity check fails on the moved load as expected"

# An upper clock net with its wire taken off must fail the check that the
# routed-block repair and stage 5_4_eco make before each routing step,
# which passes on the routed block, and the failure must name the net.
check-upper-wire-fault:
	@mkdir -p $(CHECKS_OUT)
	CHECK_ODB=$(FINAL_ODB) RESULTS_DIR=$(CURDIR)/$(RESULTS) \
	  $(OPENROAD) tests/cases/upper_wire_bare.tcl > $(CHECKS_OUT)/upper_wire_bare.log 2>&1
	grep -q '^CONTROL pass ' $(CHECKS_OUT)/upper_wire_bare.log
	net=$$(sed -n 's/^BAD NET //p' $(CHECKS_OUT)/upper_wire_bare.log); \
	  test -n "$$net" && grep '^\[ERROR FLW-0948\] fault: 1 of ' $(CHECKS_OUT)/upper_wire_bare.log | grep -qF -- ": $$net"
	grep -q '^FAULT fail: FLW-0948$$' $(CHECKS_OUT)/upper_wire_bare.log
	@echo "upper clock wire check fails on the net without wire as expected"

# BUFx2 in place of every BUFx12f of the clock trees must fail the slew
# limit at SS. The swap leaves the wires alone, so the good database's SPEF
# still applies.
check-clock-slew-fault:
	@mkdir -p $(CHECKS_OUT)
	CHECK_ODB=$(FINAL_ODB) BAD_ODB=$(CHECKS_OUT)/clock_buffer_weak.odb \
	  $(OPENROAD) tests/cases/clock_buffer_weak.tcl > $(CHECKS_OUT)/clock_buffer_weak.log 2>&1
	! CHECK_ODB=$(CHECKS_OUT)/clock_buffer_weak.odb CHECK_SPEF=$(FINAL_SPEF) CHECK_CORNER=SS CHECK_MODE=func \
	  $(OPENROAD) flow/checks/clock_slew.tcl > $(CHECKS_OUT)/clock_slew_fault.log 2>&1
	grep -q '^FAIL clock_slew/SS/func: .* over 50 ps$$' $(CHECKS_OUT)/clock_slew_fault.log
	@echo "clock slew check fails with weak tree buffers as expected"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from the committed files to GDS, the sign-off command in both
# modes, the project's own checks and the hand-off views. Each step runs even
# when the one before it fails, and the verdicts are printed together.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
.PHONY: signoff

signoff:
	@status=0; \
	$(MAKE) --no-print-directory finish || status=1; \
	signoff run signoff/pcu.toml -j $(NUM_CORES) --out build/signoff/pcu $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status
