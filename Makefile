# Ocarina-XRU build
#
# make ci        what every landing must pass
# make model     replay protocol models (outside CI)
# make signoff   every level from a clean checkout, then sign-off
# make handoff   the views that chip integration takes

SHELL := /bin/bash
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

BUILD := build

include tools/tools.mk
include flow/part.mk
include flow/top.mk
include tb/bench.mk
include murphi/model.mk
include checks/checks.mk

SIGNOFF := signoff

# sign-off groups that need only the sources
.PHONY: signoff-early-checks
signoff-early-checks:
	$(SIGNOFF) run signoff/xru_part.toml --only lock,design,bench --out $(BUILD)/signoff/ci_part
	$(SIGNOFF) run signoff/xru_top.toml --only lock,design,bench,mutants,faults -j $(THREADS) --out $(BUILD)/signoff/ci_top

.PHONY: ci
ci: signoff-early-checks part-check-floorplan part-equiv part-early top-early top-check-floorplan

# Hand-off views of the unit and its partition, for chip integration
# They are taken from the layouts in build/ and from each level's last whole
# sign-off run. Only the unit's abstract is made here, from its final layout,
# since make signoff does not make it. If the layout is not current with the
# sources, make top-abstract rebuilds it first, and handoff-inputs then stops
# the target, because its GDS and DEF are not the files that the runs judged;
# it also stops on any missing input. So every view is of the signed-off layout.
HANDOFF := $(BUILD)/handoff
HANDOFF_RELEASE := 1.3
HANDOFF_TOP_BUILD := $(BUILD)/xru_top
HANDOFF_TOP_RUN ?= $(BUILD)/signoff/xru_top
HANDOFF_ABSTRACT := top-abstract
HANDOFF_PART_RUN ?= $(BUILD)/signoff/xru_part
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift bist
# The writer's timer and OpenSTA can each take a different register as the
# one nearest the mean arrival, and two such registers differ by a few ps in
# their early and late arrivals, so port paths move by that much.
HANDOFF_SLACK_PS := 10
HANDOFF_PART_FILES := $(BUILD)/xru_part/final/xru_part.v $(BUILD)/xru_part/abstract/xru_part.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/xru_part/abstract/xru_part_$(corner).lib)
HANDOFF_TOP_FILES := $(HANDOFF_TOP_BUILD)/final/xru_top.gds $(HANDOFF_TOP_BUILD)/final/xru_top.v $(HANDOFF_TOP_BUILD)/abstract/xru_top.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_BUILD)/abstract/xru_top_$(corner).lib)
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(1)/parasitics/$(corner).spef)
handoff_run_files = $(1)/report.json $(1)/activity/activity.tcl $(call handoff_spefs,$(1))
HANDOFF_INPUTS = $(HANDOFF_PART_FILES) $(HANDOFF_TOP_FILES) $(BUILD)/xru_part/final/xru_part.gds \
    $(BUILD)/xru_part/final/xru_part.def $(HANDOFF_TOP_BUILD)/final/xru_top.def \
    $(call handoff_run_files,$(HANDOFF_PART_RUN)) $(call handoff_run_files,$(HANDOFF_TOP_RUN)) \
    $(HANDOFF_TOP_RUN)/ir/VDD.voltage.csv $(HANDOFF_TOP_RUN)/ir/VSS.voltage.csv

# the constraints of each mode, in the order that signoff/xru_top.toml reads them
HANDOFF_SDC_func := $(TOP_SDC)
HANDOFF_SDC_shift := $(TOP_SHIFT_SDC)
HANDOFF_SDC_bist := $(TOP_SDC) $(TOP_BIST_SDC)

# These sessions only time, so they take THREADS rather than the layout's
# fixed thread count.
HANDOFF_LAYOUT = $(subst -threads $(LAYOUT_THREADS),-threads $(THREADS),$(LAYOUT))
HANDOFF_CHECK = sta -no_splash -threads $(THREADS) -exit flow/handoff_check.tcl

# $(call handoff_inputs,FILES): stops with every missing input named
define handoff_inputs
@missing=0; for file in $(1); do \
  test -r $$file || { echo "handoff: FAIL missing $$file"; missing=1; }; \
done; exit $$missing
endef

# $(call handoff_check,LOG): runs the check with the variables before it, and
# passes only on its PASS line
define handoff_check
$(HANDOFF_CHECK) > $(1) 2>&1; \
status=$$?; grep '^check: \|^FIGURE' $(1) || tail -5 $(1); \
[ $$status -eq 0 ] && grep -q '^check: PASS' $(1)
endef

.PHONY: handoff handoff-inputs handoff-views handoff-sdc handoff-power handoff-manifest
handoff:
	$(MAKE) --no-print-directory $(HANDOFF_ABSTRACT)
	$(MAKE) --no-print-directory handoff-inputs
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-views handoff-sdc handoff-power handoff-manifest
	@ls $(HANDOFF)

# Every input is there, and the GDS and DEF of each level are the files that
# its run judged.
handoff-inputs:
	$(call handoff_inputs,$(HANDOFF_INPUTS))
	python3 flow/handoff_manifest.py verify $(HANDOFF_PART_RUN) $(BUILD)/xru_part/final/xru_part.gds $(BUILD)/xru_part/final/xru_part.def
	python3 flow/handoff_manifest.py verify $(HANDOFF_TOP_RUN) $(HANDOFF_TOP_BUILD)/final/xru_top.gds $(HANDOFF_TOP_BUILD)/final/xru_top.def

# Layout, abstracts, netlists and SPEF. Where the run extracted one RC set
# for every corner, one SPEF goes out per level. The partition's views are
# then read back alone, with every Liberty file of both levels.
handoff-views:
	$(call handoff_inputs,$(HANDOFF_PART_FILES) $(HANDOFF_TOP_FILES) \
	  $(call handoff_spefs,$(HANDOFF_PART_RUN)) $(call handoff_spefs,$(HANDOFF_TOP_RUN)))
	@mkdir -p $(HANDOFF)/check
	cp $(HANDOFF_PART_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF)/
	@for level in xru_part:$(HANDOFF_PART_RUN) xru_top:$(HANDOFF_TOP_RUN); do \
	  name=$${level%%:*}; run=$${level#*:}; \
	  if cmp -s $$run/parasitics/SS.spef $$run/parasitics/TT.spef && cmp -s $$run/parasitics/SS.spef $$run/parasitics/FF.spef; then \
	    echo "cp $$run/parasitics/SS.spef $(HANDOFF)/$$name.spef (one RC set for SS, TT and FF)"; \
	    cp $$run/parasitics/SS.spef $(HANDOFF)/$$name.spef || exit 1; \
	  else \
	    for corner in $(HANDOFF_CORNERS); do \
	      echo "cp $$run/parasitics/$$corner.spef $(HANDOFF)/$${name}_$$corner.spef"; \
	      cp $$run/parasitics/$$corner.spef $(HANDOFF)/$${name}_$$corner.spef || exit 1; \
	    done; \
	  fi; \
	done
	@spef=$(HANDOFF)/xru_part.spef; test -r $$spef || spef=$(HANDOFF)/xru_part_SS.spef; \
	CHECK_DESIGN=xru_part CHECK_NETLIST=$(HANDOFF)/xru_part.v CHECK_SPEF=$$spef \
	  CHECK_LIBS="$(call corner_libs,SS) $(SRAM_LIB) $(foreach level,xru_part xru_top,$(HANDOFF_CORNERS:%=$(HANDOFF)/$(level)_%.lib))" \
	  $(call handoff_check,$(HANDOFF)/check/xru_part_views.log)

# SDC of each mode and corner without sign-off's SDC procedures. Each is
# read back into OpenSTA with the handed-off views alone, and its worst slack is held
# to that of the mode's own constraints in the same timer, since OpenSTA and
# sign-off's timer can differ.
handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-$(mode)-$(corner)))

handoff_mode = $(word 1,$(subst -, ,$*))
handoff_corner = $(word 2,$(subst -, ,$*))

handoff-sdc-%:
	@mkdir -p $(HANDOFF)/check
	@echo "handoff SDC $(handoff_mode) $(handoff_corner)"
	@name=xru_top_$(handoff_mode)_$(handoff_corner); log=$(HANDOFF)/check/$$name; \
	spef=$(HANDOFF)/xru_top.spef; test -r $$spef || spef=$(HANDOFF)/xru_top_$(handoff_corner).spef; \
	for file in $(HANDOFF)/xru_top.v $(HANDOFF)/xru_part_$(handoff_corner).lib $$spef; do \
	  test -r $$file || { echo "handoff: FAIL missing $$file (make handoff-views)"; exit 1; }; \
	done; \
	setup=$$(python3 flow/handoff_manifest.py figure $(HANDOFF_TOP_RUN) setup_slack_$(handoff_mode)_$(handoff_corner)_ns) \
	  || { echo "$$setup"; exit 1; }; \
	hold=$$(python3 flow/handoff_manifest.py figure $(HANDOFF_TOP_RUN) hold_slack_$(handoff_mode)_$(handoff_corner)_ns) \
	  || { echo "$$hold"; exit 1; }; \
	HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) HANDOFF_SDC="$(HANDOFF_SDC_$(handoff_mode))" \
	  HANDOFF_SPEF=$$spef HANDOFF_OUT=$(HANDOFF)/$$name.sdc.new TOP_BUILD=$(HANDOFF_TOP_BUILD) \
	  $(HANDOFF_LAYOUT) -log $$log.write.log flow/handoff_sdc.tcl > $$log.write.log.out 2>&1 \
	  || { grep -v '^read \|INFO ODB' $$log.write.log.out | tail -20; exit 1; }; \
	export CHECK_DESIGN=xru_top CHECK_NETLIST=$(HANDOFF)/xru_top.v CHECK_SPEF=$$spef \
	  CHECK_LIBS="$(call corner_libs,$(handoff_corner)) $(SRAM_LIB) $(HANDOFF)/xru_part_$(handoff_corner).lib"; \
	CHECK_REFERENCE_SDC="$(HANDOFF_SDC_$(handoff_mode))" $(HANDOFF_CHECK) > $$log.reference.log 2>&1; \
	reference=$$(grep '^REFERENCE setup' $$log.reference.log) || { tail -5 $$log.reference.log; exit 1; }; \
	CHECK_SDC=$(HANDOFF)/$$name.sdc.new CHECK_TOLERANCE_PS=$(HANDOFF_SLACK_PS) \
	  CHECK_SETUP_PS=$$(echo $$reference | cut -d' ' -f3) CHECK_HOLD_PS=$$(echo $$reference | cut -d' ' -f5) \
	  CHECK_SIGNOFF_SETUP_PS=$$(python3 -c "print(1000 * $$setup)") CHECK_SIGNOFF_HOLD_PS=$$(python3 -c "print(1000 * $$hold)") \
	  $(call handoff_check,$$log.check.log) \
	  && mv $(HANDOFF)/$$name.sdc.new $(HANDOFF)/$$name.sdc

# Virus activity of each level and the unit's IR maps, from the same runs.
# Sign-off's activity file sets its entries in a namespace that its own
# script makes, so the handed-off copy makes it first. Each copy is then read
# onto its netlist with the timing views. The maps are drawn by make ir-maps
# from the top's run.
#
# OpenSTA keeps a pin's set activity only where its propagation from the
# netlist's roots arrives, and that passes no clock-to-output arc. With the
# timing views of the partitions and SRAMs, the unit's activity therefore does
# not hold on the macros' outputs and the logic that only they drive: that
# check is a listed miss. The power views (flow/power_view.py: the same
# Liberty without timing groups) make each macro output a root, and with them
# the unit's activity, the func SDC at TT and the SPEF must give the unit's own
# cells sign-off's power, group by group, within HANDOFF_POWER_PCT.
HANDOFF_POWER_PCT := 0.5
HANDOFF_POWER_LIBS = $(call corner_libs,TT) $(HANDOFF)/$(SRAM)_power.lib $(HANDOFF)/xru_part_TT_power.lib

# Listed misses: each still runs, and its failure is printed and does not stop
# the hand-off; if one passes, the hand-off stops until it leaves this list.
HANDOFF_LISTED_MISSES := xru_top_activity

# $(call handoff_listed,NAME,LOG): handoff_check, where NAME may be a listed miss
define handoff_listed
if $(call handoff_check,$(2)); then \
  case " $(HANDOFF_LISTED_MISSES) " in *" $(1) "*) echo "handoff: FAIL $(1) passes: take it off HANDOFF_LISTED_MISSES"; exit 1;; esac; \
else \
  case " $(HANDOFF_LISTED_MISSES) " in *" $(1) "*) echo "handoff: listed miss $(1), see $(2)";; *) exit 1;; esac; \
fi
endef

handoff-power:
	$(call handoff_inputs,$(HANDOFF_PART_RUN)/activity/activity.tcl $(HANDOFF_TOP_RUN)/activity/activity.tcl \
	  $(HANDOFF_TOP_RUN)/ir/VDD.voltage.csv $(HANDOFF_TOP_RUN)/ir/VSS.voltage.csv $(HANDOFF)/xru_part.v $(HANDOFF)/xru_top.v \
	  $(HANDOFF)/xru_part_TT.lib $(HANDOFF)/xru_top_func_TT.sdc)
	@mkdir -p $(HANDOFF)/check
	@for level in xru_part:$(HANDOFF_PART_RUN) xru_top:$(HANDOFF_TOP_RUN); do \
	  name=$${level%%:*}; run=$${level#*:}; \
	  echo "$$run/activity/activity.tcl > $(HANDOFF)/$${name}_virus_activity.tcl"; \
	  { echo "# $$name power-virus activity: transitions per second and share of time high, per pin and port"; \
	    echo "namespace eval ::so {}"; cat $$run/activity/activity.tcl; } > $(HANDOFF)/$${name}_virus_activity.tcl || exit 1; \
	  export CHECK_DESIGN=$$name CHECK_NETLIST=$(HANDOFF)/$$name.v CHECK_ACTIVITY=$(HANDOFF)/$${name}_virus_activity.tcl \
	    CHECK_LIBS="$(call corner_libs,TT) $(SRAM_LIB) $(HANDOFF)/xru_part_TT.lib"; \
	  $(call handoff_listed,$${name}_activity,$(HANDOFF)/check/$${name}_activity.log); \
	done
	python3 flow/power_view.py $(HANDOFF)/xru_part_TT.lib $(HANDOFF)/xru_part_TT_power.lib
	python3 flow/power_view.py $(SRAM_LIB) $(HANDOFF)/$(SRAM)_power.lib
	@spef=$(HANDOFF)/xru_top.spef; test -r $$spef || spef=$(HANDOFF)/xru_top_TT.spef; \
	power=""; for group in sequential combinational clock; do \
	  power="$$power $$(python3 flow/handoff_manifest.py figure $(HANDOFF_TOP_RUN) $${group}_power_mw)" || exit 1; \
	done; \
	CHECK_DESIGN=xru_top CHECK_NETLIST=$(HANDOFF)/xru_top.v CHECK_ACTIVITY=$(HANDOFF)/xru_top_virus_activity.tcl \
	  CHECK_SDC=$(HANDOFF)/xru_top_func_TT.sdc CHECK_SPEF=$$spef CHECK_LIBS="$(HANDOFF_POWER_LIBS)" \
	  CHECK_POWER_MW="$$power" CHECK_POWER_TOLERANCE_PCT=$(HANDOFF_POWER_PCT) \
	  $(call handoff_check,$(HANDOFF)/check/xru_top_virus_power.log)
	$(MAKE) --no-print-directory ir-maps IR_RUN=$(HANDOFF_TOP_RUN)/ir
	for rail in VDD VSS; do \
	  cp runs/xru_top_ir_$$rail.png $(HANDOFF)/ && cp $(HANDOFF_TOP_RUN)/ir/$$rail.voltage.csv $(HANDOFF)/xru_top_ir_$$rail.voltage.csv || exit 1; \
	done

handoff-manifest:
	python3 flow/handoff_manifest.py write --handoff $(HANDOFF) --part-run $(HANDOFF_PART_RUN) --top-run $(HANDOFF_TOP_RUN) \
	  --part-stamps $(wildcard $(BUILD)/xru_part/*/inputs.sha) \
	  --top-stamps $(wildcard $(BUILD)/xru_top/*/inputs.sha) \
	  --tolerance $(HANDOFF_SLACK_PS) --listed-misses $(HANDOFF_LISTED_MISSES) --release $(HANDOFF_RELEASE)

# Every level from a clean checkout to GDS, then the sign-off command on the
# partition and on the top (one whole run at a time) and the project's own
# checks on the final layout.
.PHONY: signoff
signoff:
	$(MAKE) part-signoff
	$(MAKE) top-signoff
	$(MAKE) own-checks
