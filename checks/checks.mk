# The project's own checks of what sign-off does not measure

include tools/tools.mk
include flow/common.mk

CHECKS := $(BUILD)/checks

# routed views of both levels
CHECK_PART_FINAL ?= $(BUILD)/xru_part/final
CHECK_PART_NETLIST ?= $(CHECK_PART_FINAL)/xru_part.v
CHECK_PART_DEF ?= $(CHECK_PART_FINAL)/xru_part.def
CHECK_PART_SPEF ?= $(CHECK_PART_FINAL)/xru_part.spef
CHECK_PART_LEF ?= $(BUILD)/xru_part/abstract/xru_part.lef
CHECK_TOP_FINAL ?= $(BUILD)/xru_top/final
CHECK_TOP_NETLIST ?= $(CHECK_TOP_FINAL)/xru_top.v
CHECK_TOP_DEF ?= $(CHECK_TOP_FINAL)/xru_top.def
CHECK_TOP_SPEF ?= $(CHECK_TOP_FINAL)/xru_top.spef
CHECK_TOP_SDC ?= constraints/xru_top_func.sdc
CHECK_CORNERS := SS FF

CHECK_TIMESCALE := 1ns/1ps
CHECK_CELLS := $(CHECKS)/cells/asap7_cells.v
CHECK_SRAM_MODEL := tb/models/fakeram_256x128.v
CHECK_TOP_RTL = $(call design_files,xru_top)

OWN_CHECKS := check-scan-shift check-four-state check-flat-timing check-skew check-utilization check-slvt check-ir-hierarchy

.PHONY: own-checks $(OWN_CHECKS) check-scan-shift-part check-scan-shift-unit \
    check-four-state-rtl check-four-state-parts check-four-state-unit

# Every check runs, and the target fails at the end if any of them did.
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) -k --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# $(call check_inputs,FILES): stops the recipe when an input is missing
check_inputs = @for file in $(1); do test -r $$file || { echo "check: FAIL cannot run, missing $$file"; exit 1; }; done

# cell models for gate-level simulation
$(CHECK_CELLS): checks/cells.v checks/cell_library.py
	@mkdir -p $(@D)
	python3 checks/cell_library.py checks/cells.v $@

# scan shift
# The bench takes the scan flop count of the netlists and allows chains up to
# twice the balanced length.
check-scan-shift: check-scan-shift-part check-scan-shift-unit

# $(call scan_shift,NAME,FILES,SCAN_FLOPS)
define scan_shift
@mkdir -p $(CHECKS)/$(1)
@printf '%s\n' $(2) > $(CHECKS)/$(1)/files.f
@flops=$$(( $(3) )); \
$(call simulate,$(CHECK_TIMESCALE),$(CHECKS)/$(1)/files.f,scan_shift_tb,1) \
  +scan_flops=$$flops +max_chain=$$(( 2 * ((flops + 15) / 16) )) > $(CHECKS)/$(1)/scan.log 2>&1; \
status=$$?; grep -h '^scan: \(FAIL\|PASS\)\|^FIGURE' $(CHECKS)/$(1)/scan.log || tail -5 $(CHECKS)/$(1)/scan.log; \
[ $$status -eq 0 ] && grep -q '^scan: PASS' $(CHECKS)/$(1)/scan.log
endef

scan_flops = $$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' $(1))

check-scan-shift-part: $(CHECK_CELLS)
	$(call check_inputs,$(CHECK_PART_NETLIST))
	$(call scan_shift,scan_part,$(CHECK_CELLS) $(CHECK_PART_NETLIST) checks/scan_dut_part.sv checks/scan_shift_tb.sv,$(call scan_flops,$(CHECK_PART_NETLIST)))

check-scan-shift-unit: $(CHECK_CELLS)
	$(call check_inputs,$(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST))
	$(call scan_shift,scan_unit,$(CHECK_CELLS) $(CHECK_SRAM_MODEL) $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) \
	  checks/scan_dut_unit.sv checks/scan_shift_tb.sv,8 * $(call scan_flops,$(CHECK_PART_NETLIST)) + $(call scan_flops,$(CHECK_TOP_NETLIST)))

# four-state reset
# The RTL, the RTL top over the routed partitions, and both routed levels.
check-four-state: check-four-state-rtl check-four-state-parts check-four-state-unit

# $(call four_state,NAME,FILES)
define four_state
@mkdir -p $(CHECKS)/$(1)
@printf '%s\n' $(2) > $(CHECKS)/$(1)/files.f
@$(call simulate,$(CHECK_TIMESCALE),$(CHECKS)/$(1)/files.f,four_state_tb,1) > $(CHECKS)/$(1)/sim.log 2>&1; \
status=$$?; grep -h '^four-state: \(FAIL\|PASS\)\|^FIGURE' $(CHECKS)/$(1)/sim.log || tail -5 $(CHECKS)/$(1)/sim.log; \
[ $$status -eq 0 ] && grep -q '^four-state: PASS' $(CHECKS)/$(1)/sim.log
endef

check-four-state-rtl: $(CHECK_CELLS)
	$(call four_state,four_state_rtl,$(CHECK_CELLS) $(CHECK_SRAM_MODEL) $(CHECK_TOP_RTL) checks/four_state_tb.sv)

check-four-state-parts: $(CHECK_CELLS)
	$(call check_inputs,$(CHECK_PART_NETLIST))
	$(call four_state,four_state_parts,$(CHECK_CELLS) $(CHECK_SRAM_MODEL) $(filter-out rtl/xru_part.sv,$(CHECK_TOP_RTL)) \
	  $(CHECK_PART_NETLIST) checks/four_state_tb.sv)

check-four-state-unit: $(CHECK_CELLS)
	$(call check_inputs,$(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST))
	$(call four_state,four_state_unit,$(CHECK_CELLS) $(CHECK_SRAM_MODEL) $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) \
	  checks/four_state_tb.sv)

# flat timing and clock arrival, one corner a session
CHECK_FLAT_INPUTS = CHECK_PART_NETLIST=$(CHECK_PART_NETLIST) CHECK_PART_SPEF=$(CHECK_PART_SPEF) \
    CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_TOP_SDC=$(CHECK_TOP_SDC)

check-flat-timing:
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  mkdir -p $(CHECKS)/flat_timing; \
	  $(CHECK_FLAT_INPUTS) CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS)/flat_timing \
	    $(LAYOUT) -log $(CHECKS)/flat_timing/$$corner.log checks/flat_timing.tcl > $(CHECKS)/flat_timing/$$corner.log.out 2>&1 || failed=1; \
	  grep -h '^check: FAIL\|^FIGURE' $(CHECKS)/flat_timing/$$corner.log.out || tail -5 $(CHECKS)/flat_timing/$$corner.log.out; \
	done; \
	exit $$failed

check-skew:
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  mkdir -p $(CHECKS)/clock_skew; \
	  $(CHECK_FLAT_INPUTS) CHECK_CORNER=$$corner \
	    $(LAYOUT) -log $(CHECKS)/clock_skew/$$corner.log checks/clock_skew.tcl > $(CHECKS)/clock_skew/$$corner.log.out 2>&1 || failed=1; \
	  grep -h '^check: FAIL\|^FIGURE' $(CHECKS)/clock_skew/$$corner.log.out || tail -5 $(CHECKS)/clock_skew/$$corner.log.out; \
	done; \
	exit $$failed

# partition utilization and the channels between partitions
check-utilization:
	@mkdir -p $(CHECKS)/utilization
	@failed=0; \
	CHECK_PART_DEF=$(CHECK_PART_DEF) $(LAYOUT) -log $(CHECKS)/utilization/utilization.log checks/utilization.tcl \
	  > $(CHECKS)/utilization/utilization.log.out 2>&1 || failed=1; \
	grep -h '^check: FAIL\|^FIGURE' $(CHECKS)/utilization/utilization.log.out || tail -5 $(CHECKS)/utilization/utilization.log.out; \
	CHECK_TOP_DEF=$(CHECK_TOP_DEF) CHECK_PART_LEF=$(CHECK_PART_LEF) $(LAYOUT) -log $(CHECKS)/utilization/channels.log \
	  checks/channels.tcl > $(CHECKS)/utilization/channels.log.out 2>&1 || failed=1; \
	grep -h '^check: FAIL\|^FIGURE' $(CHECKS)/utilization/channels.log.out || tail -5 $(CHECKS)/utilization/channels.log.out; \
	exit $$failed

# SLVT share
check-slvt:
	@CHECK_PART_NETLIST=$(CHECK_PART_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) tclsh checks/slvt_share.tcl \
	  | grep '^check: FAIL\|^FIGURE'; exit $${PIPESTATUS[0]}

# IR-drop maps of the unit from the sign-off run's per-pin voltages
# The colour scale tops out at the top's 1.8% budget.
IR_RUN ?= $(BUILD)/signoff/xru_top/ir
.PHONY: ir-maps
ir-maps:
	$(call check_inputs,$(IR_RUN)/VDD.voltage.csv $(IR_RUN)/VSS.voltage.csv)
	python3 checks/ir_map.py $(IR_RUN)/VDD.voltage.csv runs/xru_top_ir_VDD.png --supply 0.7 --scale 1.8
	python3 checks/ir_map.py $(IR_RUN)/VSS.voltage.csv runs/xru_top_ir_VSS.png --supply 0.7 --ground --scale 1.8

# IR drop of the partition and the top added, at 1.25 times the virus load
CHECK_PART_SIGNOFF ?= $(BUILD)/signoff/xru_part/report.json
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/xru_top/report.json
CHECK_TOP_LIMITS ?= signoff/xru_top.limits.toml
CHECK_IR_SCALE := 1.25
CHECK_IR_LIMIT := 3.0
.PHONY: check-ir-hierarchy
check-ir-hierarchy:
	@python3 checks/ir_hierarchy.py --limits $(CHECK_TOP_LIMITS) --scale $(CHECK_IR_SCALE) --limit $(CHECK_IR_LIMIT) \
	  $(CHECK_PART_SIGNOFF) $(CHECK_TOP_SIGNOFF)

# cells added at the top after synthesis, by kind (a report, not a check)
CHECK_TOP_ODB ?= $(CHECK_TOP_FINAL)/xru_top.odb
CHECK_TOP_SYNTH_NETLIST ?= $(BUILD)/xru_top/synth/netlist.v
.PHONY: top-cell-kinds
top-cell-kinds:
	$(call check_inputs,$(CHECK_TOP_ODB) $(CHECK_TOP_SYNTH_NETLIST))
	@mkdir -p $(CHECKS)/cell_kinds
	@CHECK_TOP_ODB=$(CHECK_TOP_ODB) CHECK_TOP_SYNTH_NETLIST=$(CHECK_TOP_SYNTH_NETLIST) \
	  $(LAYOUT) -log $(CHECKS)/cell_kinds/cell_kinds.log checks/cell_kinds.tcl > $(CHECKS)/cell_kinds/cell_kinds.log.out 2>&1; \
	status=$$?; grep -v '^generated-by\|^read ' $(CHECKS)/cell_kinds/cell_kinds.log.out; exit $$status
