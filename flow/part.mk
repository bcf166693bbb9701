# xru_part: synthesis, floorplan, scan, taps, grid, placement, clock tree, routing, views and checks

include tools/tools.mk
include flow/common.mk

PART := xru_part
P := $(BUILD)/$(PART)
export PART_BUILD := $(P)

# RTL from the design description, else packages first and then every module
PART_RTL = $(if $(wildcard designs/$(PART).json),$(call design_files,$(PART)), \
    rtl/xru_pkg.sv $(filter-out rtl/xru_pkg.sv,$(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
PART_SDC := constraints/xru_part_func.sdc
PART_SHIFT_SDC := constraints/xru_part_shift.sdc
PART_CORNERS := SS TT FF
PART_SETTINGS := flow/part_settings.tcl flow/common.tcl

.PHONY: part-synth part-floorplan part-scan part-place part-cts part-global-route part-route part-final part-gds \
    part-abstract part-picture part-signoff part-equiv part-early part-check-floorplan part-clean
part-synth: $(P)/synth/netlist.v
part-floorplan: $(P)/floorplan/floorplan.odb
part-scan: $(P)/scan/scan.odb
part-place: $(P)/place/report/figures.txt
part-cts: $(P)/cts/cts.odb
part-global-route: $(P)/global_route/global_route.odb
part-route: $(P)/route/route.odb
part-final: $(P)/final/report/figures.txt part-gds part-abstract
part-gds: $(P)/final/$(PART).gds
part-abstract: $(foreach corner,$(PART_CORNERS),$(P)/abstract/$(PART)_$(corner).lib) $(P)/abstract/$(PART).lef
part-picture: $(P)/picture/$(PART).png
part-equiv: $(P)/equiv/passed
part-early: $(P)/early/passed
part-check-floorplan: $(P)/check/passed

# synthesis
PART_SYNTH_ENV = SYNTH_TOP=$(PART) SYNTH_OUT=$(P)/synth SYNTH_FILES="$(PART_RTL)" SYNTH_SDC=$(PART_SDC) \
    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_THREADS=$(LAYOUT_THREADS)

$(P)/synth/inputs.sha: FORCE
	$(call stamp,$@,$(PART_RTL) $(PART_SDC) tools/synth.tcl,$(PART_SYNTH_ENV) $(SYNTH_VERSION))

$(P)/synth/netlist.v: $(P)/synth/inputs.sha
	@echo "synthesis $(PART)"
	@env $(PART_SYNTH_ENV) $(SYNTHESIZE) > $(P)/synth/synth.log 2>&1 || { tail -20 $(P)/synth/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area" $(P)/synth/results.txt

$(P)/synth/synth.sdc: $(P)/synth/netlist.v

# floorplan
$(P)/floorplan/inputs.sha: $(P)/synth/netlist.v FORCE
	$(call stamp,$@,$(P)/synth/netlist.v flow/part_floorplan.tcl $(PART_SETTINGS),$(LAYOUT_VERSION))

$(P)/floorplan/floorplan.odb: $(P)/floorplan/inputs.sha
	$(call layout,flow/part_floorplan.tcl,$(P)/floorplan/floorplan.log)
	@grep "^floorplan:" $(P)/floorplan/floorplan.log

# scan flop swap
$(P)/scan/inputs.sha: $(P)/floorplan/floorplan.odb FORCE
	$(call stamp,$@,$(P)/floorplan/floorplan.odb flow/part_scan.tcl flow/scan_swap.tcl $(PART_SETTINGS),$(LAYOUT_VERSION))

$(P)/scan/scan.odb: $(P)/scan/inputs.sha
	$(call layout,flow/part_scan.tcl,$(P)/scan/scan.log)

# tap cells
$(P)/tap/inputs.sha: $(P)/scan/scan.odb FORCE
	$(call stamp,$@,$(P)/scan/scan.odb flow/part_tap.tcl $(PART_SETTINGS),$(LAYOUT_VERSION))

$(P)/tap/tap.odb: $(P)/tap/inputs.sha
	$(call layout,flow/part_tap.tcl,$(P)/tap/tap.log)

# power grid
$(P)/pdn/inputs.sha: $(P)/tap/tap.odb FORCE
	$(call stamp,$@,$(P)/tap/tap.odb flow/part_pdn.tcl $(PART_SETTINGS),$(LAYOUT_VERSION))

$(P)/pdn/pdn.odb: $(P)/pdn/inputs.sha
	$(call layout,flow/part_pdn.tcl,$(P)/pdn/pdn.log)

# global placement and scan stitching
$(P)/place/inputs.sha: $(P)/pdn/pdn.odb FORCE
	$(call stamp,$@,$(P)/pdn/pdn.odb $(P)/synth/synth.sdc flow/part_place.tcl $(PART_SETTINGS),$(LAYOUT_VERSION) $(DONT_USE_CELLS))

$(P)/place/place.odb: $(P)/place/inputs.sha
	$(call layout,flow/part_place.tcl,$(P)/place/place.log)

$(P)/place/place.def $(P)/place/place.v: $(P)/place/place.odb

# Placed timing at SS. This step also stops the flow on an unconstrained
# endpoint, a constraint that matches nothing or an open supply pin, so every
# later check waits for it.
$(P)/place/report/inputs.sha: $(P)/place/place.odb FORCE
	$(call stamp,$@,$(P)/place/place.odb $(P)/synth/synth.sdc flow/part_report.tcl flow/placed_checks.tcl $(PART_SETTINGS),$(LAYOUT_VERSION))

$(P)/place/report/figures.txt: $(P)/place/report/inputs.sha
	$(call layout,flow/part_report.tcl,$(P)/place/report.log)
	@cat $@

# clock tree, then setup and hold repair at SS and FF
$(P)/cts/inputs.sha: $(P)/place/report/figures.txt FORCE
	$(call stamp,$@,$(P)/place/place.odb $(P)/synth/synth.sdc flow/part_cts.tcl $(PART_SETTINGS),$(LAYOUT_VERSION) $(DONT_USE_CELLS))

$(P)/cts/cts.odb: $(P)/cts/inputs.sha
	$(call layout,flow/part_cts.tcl,$(P)/cts/cts.log)
	@grep "^worst slack\|^tns" $(P)/cts/cts.log | tail -3

# global route and repair on its estimates
$(P)/global_route/inputs.sha: $(P)/cts/cts.odb FORCE
	$(call stamp,$@,$(P)/cts/cts.odb $(P)/synth/synth.sdc flow/part_global_route.tcl $(PART_SETTINGS),$(LAYOUT_VERSION) $(DONT_USE_CELLS))

$(P)/global_route/global_route.odb: $(P)/global_route/inputs.sha
	$(call layout,flow/part_global_route.tcl,$(P)/global_route/global_route.log)
	@grep "Overflow\|^Total \|^worst slack\|^tns" $(P)/global_route/global_route.log | tail -6

# detailed route
$(P)/route/inputs.sha: $(P)/global_route/global_route.odb FORCE
	$(call stamp,$@,$(P)/global_route/global_route.odb flow/part_route.tcl $(PART_SETTINGS),$(LAYOUT_VERSION))

$(P)/route/route.odb: $(P)/route/inputs.sha
	$(call layout,flow/part_route.tcl,$(P)/route/route.log)
	@grep "Number of violations" $(P)/route/route.log | tail -1

# fill, DEF, netlist, parasitics and route checks
$(P)/final/inputs.sha: $(P)/route/route.odb FORCE
	$(call stamp,$@,$(P)/route/route.odb flow/part_final.tcl flow/final.tcl $(PART_SETTINGS),$(LAYOUT_VERSION))

$(P)/final/report/layout.txt: $(P)/final/inputs.sha
	$(call layout,flow/part_final.tcl,$(P)/final/final.log)
	cp $(PART_SDC) $(P)/final/$(PART).sdc

$(P)/final/$(PART).odb $(P)/final/$(PART).def: $(P)/final/report/layout.txt

# parasitics of the routes
$(P)/final/spef.sha: $(P)/final/report/layout.txt FORCE
	$(call stamp,$@,$(P)/final/$(PART).def $(KIT_LEFS) flow/extract.tcl)

$(P)/final/$(PART).spef: $(P)/final/spef.sha
	$(call extract,$(P)/final/$(PART).def,$(KIT_LEFS),$@,$(P)/final/extract.log)

# routed timing, each corner in a session of its own
# kept, so that a corner is timed again only when its inputs change
.PRECIOUS: $(P)/final/report/timing_%.sha
$(P)/final/report/timing_%.sha: $(P)/final/$(PART).spef FORCE
	$(call stamp,$@,$(P)/final/$(PART).odb $(P)/final/$(PART).spef $(P)/synth/synth.sdc flow/part_timing.tcl flow/corner_timing.tcl $(PART_SETTINGS),$(LAYOUT_VERSION))

$(P)/final/report/timing_%.txt: $(P)/final/report/timing_%.sha
	$(call layout,flow/part_timing.tcl,$(P)/final/timing_$*.log,TIMING_CORNER=$*)

$(P)/final/report/figures.txt: $(P)/final/report/layout.txt $(foreach corner,$(PART_CORNERS),$(P)/final/report/timing_$(corner).txt)
	cat $^ | tee $@

# GDS: the routed DEF with the kit's cell layouts
$(P)/final/gds.sha: $(P)/final/report/layout.txt FORCE
	$(call stamp,$@,$(P)/final/$(PART).def flow/gds.py)

$(P)/final/$(PART).gds: $(P)/final/gds.sha
	GDS_DEF=$(P)/final/$(PART).def GDS_OUT=$@ GDS_TOP=$(PART) klayout -zz -r flow/gds.py > $(P)/final/gds.log 2>&1 || { tail -5 $(P)/final/gds.log; exit 1; }
	@tail -1 $(P)/final/gds.log

# layout picture
$(P)/picture/inputs.sha: $(P)/final/report/layout.txt FORCE
	$(call stamp,$@,$(P)/final/$(PART).odb flow/part_picture.tcl)

$(P)/picture/$(PART).png: $(P)/picture/inputs.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/part_picture.tcl > $(P)/picture/picture.log 2>&1 || { tail -20 $(P)/picture/picture.log; exit 1; }

# Abstract: each corner in a session of its own, from an SDC without the
# set_driving_cell lines, on the routed and extracted partition.
$(P)/abstract/view.sdc: $(P)/synth/synth.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(P)/abstract/inputs.sha: $(P)/final/report/layout.txt $(P)/final/$(PART).spef $(P)/abstract/view.sdc FORCE
	$(call stamp,$@,$(P)/final/$(PART).odb $(P)/final/$(PART).spef $(P)/abstract/view.sdc flow/part_abstract.tcl flow/abstract.tcl $(PART_SETTINGS),$(LAYOUT_VERSION))

$(P)/abstract/$(PART)_%.lib: $(P)/abstract/inputs.sha
	$(call layout,flow/part_abstract.tcl,$(P)/abstract/$*.log,ABSTRACT_CORNER=$*)

$(P)/abstract/$(PART).lef: $(P)/abstract/$(PART)_SS.lib

# equivalence of the placed netlist with the RTL, scan held off
PART_EQUIV_ENV = EQUIV_WORK=$(P)/equiv/work EQUIV_TOP=$(PART) EQUIV_RTL="$(PART_RTL)" EQUIV_LIBS="$(SLOW_LIBS)" \
    EQUIV_NETLIST=$(P)/place/place.v EQUIV_HINTS=$(P)/synth/stages EQUIV_CLOCKS=core_clk \
    EQUIV_HOLD="scan_en=0" EQUIV_REMOVE_PORTS=scan_out EQUIV_THREADS=$(THREADS)

$(P)/equiv/inputs.sha: $(P)/place/report/figures.txt FORCE
	$(call stamp,$@,$(PART_RTL) $(P)/place/place.v tools/equiv.sh,$(PART_EQUIV_ENV) $(EQUIV_VERSION))

$(P)/equiv/passed: $(P)/equiv/inputs.sha
	@echo "equivalence $(PART)"
	@env $(PART_EQUIV_ENV) $(EQUIVALENCE) > $(P)/equiv/equiv.log 2>&1 || { tail -5 $(P)/equiv/equiv.log; exit 1; }
	@tail -1 $(P)/equiv/equiv.log | tee $@

# sign-off's early checks on the placed DEF
$(P)/early/inputs.sha: $(P)/place/report/figures.txt FORCE
	$(call stamp,$@,$(P)/place/place.def $(PART_SDC) $(PART_SHIFT_SDC) signoff/$(PART).toml $(wildcard signoff/$(PART).limits.toml designs/$(PART).json))

$(P)/early/passed: $(P)/early/inputs.sha
	@mkdir -p $(@D)
	signoff run signoff/$(PART).toml --early $(P)/place/place.def --out $(P)/early/signoff -j $(THREADS) > $(P)/early/early.log 2>&1 || { tail -30 $(P)/early/early.log; exit 1; }
	@tail -1 $(P)/early/early.log | tee $@

# floorplan and scan targets
$(P)/check/inputs.sha: $(P)/place/report/figures.txt FORCE
	$(call stamp,$@,$(P)/place/place.def flow/check_floorplan.tcl flow/chain_trace.tcl $(PART_SETTINGS) flow/part_place.tcl)

$(P)/check/passed: $(P)/check/inputs.sha
	@mkdir -p $(@D)
	$(call layout,flow/check_floorplan.tcl,$(P)/check/check.log)
	@grep "^check:" $(P)/check/check.log | tee $@

# The whole sign-off run; only one may run on the machine at a time. After a
# change that moves the main figures, run it with PART_SIGNOFF_FLAGS=--record
# and commit runs/signoff.csv.
PART_SIGNOFF_FLAGS ?=
part-signoff: part-final
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(PART).toml --out $(BUILD)/signoff/$(PART) -j $(THREADS) $(PART_SIGNOFF_FLAGS) > $(BUILD)/signoff/$(PART).log 2>&1; \
	    status=$$?; tail -1 $(BUILD)/signoff/$(PART).log; exit $$status

part-clean:
	rm -rf $(P)
