# xru_top: synthesis on the partition's abstract, floorplan, pins, grid, taps, placement, clock tree, routing, GDS and checks

include tools/tools.mk
include flow/common.mk

TOP := xru_top
T := $(BUILD)/$(TOP)
export TOP_BUILD := $(T)

# partition and SRAM views
TOP_PART_VIEWS := $(BUILD)/xru_part/abstract
export PART_LEF ?= $(TOP_PART_VIEWS)/xru_part.lef
export PART_LIB_SLOW ?= $(TOP_PART_VIEWS)/xru_part_SS.lib
TOP_PART_LIBS = $(foreach corner,SS TT FF,$(TOP_PART_VIEWS)/xru_part_$(corner).lib)
TOP_PART_GDS := $(BUILD)/xru_part/final/xru_part.gds
SRAM := fakeram_256x128
SRAM_LIB := $(KIT_LIBS)/$(SRAM).lib
SRAM_LEF := $(KIT)/lef/$(SRAM).lef

TOP_RTL = $(if $(wildcard designs/$(TOP).json),$(call design_files,$(TOP)),rtl/xru_pkg.sv $(filter-out rtl/xru_pkg.sv,$(wildcard rtl/*.sv)))
TOP_SDC := constraints/xru_top_func.sdc
TOP_SHIFT_SDC := constraints/xru_top_shift.sdc
TOP_BIST_SDC := constraints/xru_top_bist.sdc
TOP_SETTINGS := flow/top_settings.tcl flow/common.tcl

.PHONY: top-synth top-floorplan top-pins top-pdn top-tap top-scan top-place top-picture top-congestion top-early top-check-floorplan \
    top-cts top-global-route top-route top-eco top-hold top-final top-gds top-route-picture top-signoff top-clean
top-synth: $(T)/synth/netlist.v
top-floorplan: $(T)/floorplan/floorplan.odb
top-pins: $(T)/pins/pins.odb
top-pdn: $(T)/pdn/pdn.odb
top-tap: $(T)/tap/tap.odb
top-scan: $(T)/scan/scan.odb
top-place: $(T)/place/report/figures.txt
top-picture: $(T)/place/place.png
top-congestion: $(T)/congestion/spine.txt
top-early: $(T)/early/passed
top-check-floorplan: $(T)/check/passed
top-cts: $(T)/cts/cts.odb
top-global-route: $(T)/global_route/global_route.odb
top-route: $(T)/route/route.odb
top-eco: $(T)/eco/eco.odb
top-hold: $(T)/hold/hold.odb
top-final: $(T)/final/report/figures.txt top-gds
top-gds: $(T)/final/$(TOP).gds
top-route-picture: $(T)/$(TOP)_routed.png

# synthesis, the partition a hard macro
TOP_SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_OUT=$(T)/synth SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIB) $(PART_LIB_SLOW)" \
    SYNTH_LEFS="$(KIT_LEFS) $(SRAM_LEF) $(PART_LEF)" SYNTH_BLACKBOXES=xru_part \
    SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_THREADS=$(LAYOUT_THREADS)

$(T)/synth/inputs.sha: $(PART_LIB_SLOW) $(PART_LEF) FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(PART_LIB_SLOW) $(PART_LEF) tools/synth.tcl,$(TOP_SYNTH_ENV) $(SYNTH_VERSION))

$(T)/synth/netlist.v: $(T)/synth/inputs.sha
	@echo "synthesis $(TOP)"
	@env $(TOP_SYNTH_ENV) $(SYNTHESIZE) > $(T)/synth/synth.log 2>&1 || { tail -20 $(T)/synth/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area" $(T)/synth/results.txt

# floorplan: partitions, SRAM pairs, rows and keep-outs
$(T)/floorplan/inputs.sha: $(T)/synth/netlist.v FORCE
	$(call stamp,$@,$(T)/synth/netlist.v $(T)/synth/synth.sdc $(PART_LEF) flow/top_floorplan.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(T)/floorplan/floorplan.odb: $(T)/floorplan/inputs.sha
	$(call layout,flow/top_floorplan.tcl,$(T)/floorplan/floorplan.log)
	@grep "^floorplan:" $(T)/floorplan/floorplan.log

# pins
$(T)/pins/inputs.sha: $(T)/floorplan/floorplan.odb FORCE
	$(call stamp,$@,$(T)/floorplan/floorplan.odb flow/top_pins.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(T)/pins/pins.odb: $(T)/pins/inputs.sha
	$(call layout,flow/top_pins.tcl,$(T)/pins/pins.log)

# power grid
$(T)/pdn/inputs.sha: $(T)/pins/pins.odb FORCE
	$(call stamp,$@,$(T)/pins/pins.odb flow/top_pdn.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(T)/pdn/pdn.odb: $(T)/pdn/inputs.sha
	$(call layout,flow/top_pdn.tcl,$(T)/pdn/pdn.log)

# tap cells
$(T)/tap/inputs.sha: $(T)/pdn/pdn.odb FORCE
	$(call stamp,$@,$(T)/pdn/pdn.odb flow/top_tap.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(T)/tap/tap.odb: $(T)/tap/inputs.sha
	$(call layout,flow/top_tap.tcl,$(T)/tap/tap.log)

# scan flop swap
$(T)/scan/inputs.sha: $(T)/tap/tap.odb FORCE
	$(call stamp,$@,$(T)/tap/tap.odb flow/top_scan.tcl flow/scan_swap.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(T)/scan/scan.odb: $(T)/scan/inputs.sha
	$(call layout,flow/top_scan.tcl,$(T)/scan/scan.log)
	@grep "^scan:" $(T)/scan/scan.log

# global placement and scan stitching
$(T)/place/inputs.sha: $(T)/scan/scan.odb FORCE
	$(call stamp,$@,$(T)/scan/scan.odb $(T)/synth/synth.sdc flow/top_place.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION) $(DONT_USE_CELLS))

$(T)/place/place.odb: $(T)/place/inputs.sha
	$(call layout,flow/top_place.tcl,$(T)/place/place.log)

$(T)/place/place.def $(T)/place/place.v: $(T)/place/place.odb

# placed timing at SS
$(T)/place/report/inputs.sha: $(T)/place/place.odb FORCE
	$(call stamp,$@,$(T)/place/place.odb $(T)/synth/synth.sdc flow/top_report.tcl flow/placed_checks.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(T)/place/report/figures.txt: $(T)/place/report/inputs.sha
	$(call layout,flow/top_report.tcl,$(T)/place/report.log)
	@cat $@

# layout picture
$(T)/place/picture.sha: $(T)/place/place.def FORCE
	$(call stamp,$@,$(T)/place/place.def flow/top_picture.tcl)

$(T)/place/place.png: $(T)/place/picture.sha
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top_picture.tcl > $(T)/place/picture.log 2>&1 || { tail -20 $(T)/place/picture.log; exit 1; }

# global route of the placed top, for the spine's height
$(T)/congestion/inputs.sha: $(T)/place/place.odb FORCE
	$(call stamp,$@,$(T)/place/place.odb flow/top_congestion.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(T)/congestion/spine.txt: $(T)/congestion/inputs.sha
	$(call layout,flow/top_congestion.tcl,$(T)/congestion/congestion.log)
	@grep -A12 "Final congestion report" $(T)/congestion/congestion.log
	@cat $@

# sign-off's early checks on the placed DEF
$(T)/early/inputs.sha: $(T)/place/place.odb $(TOP_PART_LIBS) FORCE
	$(call stamp,$@,$(T)/place/place.def $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_BIST_SDC) signoff/$(TOP).toml $(wildcard signoff/$(TOP).limits.toml designs/$(TOP).json))

$(T)/early/passed: $(T)/early/inputs.sha
	@mkdir -p $(@D)
	signoff run signoff/$(TOP).toml --early $(T)/place/place.def --out $(T)/early/signoff -j $(THREADS) > $(T)/early/early.log 2>&1 || { tail -30 $(T)/early/early.log; exit 1; }
	@tail -1 $(T)/early/early.log | tee $@

# floorplan targets, after the placed report's own checks
$(T)/check/inputs.sha: $(T)/place/report/figures.txt FORCE
	$(call stamp,$@,$(T)/place/place.def flow/check_floorplan_top.tcl flow/chain_trace.tcl $(TOP_SETTINGS) flow/top_pdn.tcl)

$(T)/check/passed: $(T)/check/inputs.sha
	@mkdir -p $(@D)
	$(call layout,flow/check_floorplan_top.tcl,$(T)/check/check.log)
	@grep "^check:" $(T)/check/check.log | tee $@

# clock trees, then setup repair at SS and hold repair at FF
$(T)/cts/inputs.sha: $(T)/place/report/figures.txt FORCE
	$(call stamp,$@,$(T)/place/place.odb $(T)/synth/synth.sdc $(TOP_PART_LIBS) flow/top_cts.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION) $(DONT_USE_CELLS))

$(T)/cts/cts.odb: $(T)/cts/inputs.sha
	$(call layout,flow/top_cts.tcl,$(T)/cts/cts.log)
	@grep "^worst slack\|^tns\|^clock_spread" $(T)/cts/cts.log | tail -7

# global route and repair on its estimates
$(T)/global_route/inputs.sha: $(T)/cts/cts.odb FORCE
	$(call stamp,$@,$(T)/cts/cts.odb $(T)/synth/synth.sdc $(TOP_PART_LIBS) flow/top_global_route.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION) $(DONT_USE_CELLS))

$(T)/global_route/global_route.odb: $(T)/global_route/inputs.sha
	$(call layout,flow/top_global_route.tcl,$(T)/global_route/global_route.log)
	@grep "Overflow\|^Total \|^worst slack\|^tns" $(T)/global_route/global_route.log | tail -6

# detailed route, M1 to M7
$(T)/route/inputs.sha: $(T)/global_route/global_route.odb FORCE
	$(call stamp,$@,$(T)/global_route/global_route.odb flow/top_route.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(T)/route/route.odb: $(T)/route/inputs.sha
	$(call layout,flow/top_route.tcl,$(T)/route/route.log)
	@grep "Number of violations" $(T)/route/route.log | tail -1

$(T)/route/route.def: $(T)/route/route.odb

# setup repair on the extracted routes by Vt swaps
$(T)/route/spef.sha: $(T)/route/route.def FORCE
	$(call stamp,$@,$(T)/route/route.def $(TOP_EXTRACT_LEFS) flow/extract.tcl)

$(T)/route/route.spef: $(T)/route/spef.sha
	$(call extract,$(T)/route/route.def,$(TOP_EXTRACT_LEFS),$@,$(T)/route/extract.log)

$(T)/eco/inputs.sha: $(T)/route/route.odb $(T)/route/route.spef FORCE
	$(call stamp,$@,$(T)/route/route.odb $(T)/route/route.spef $(T)/synth/synth.sdc $(PART_LIB_SLOW) flow/top_eco.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(T)/eco/eco.odb: $(T)/eco/inputs.sha
	$(call layout,flow/top_eco.tcl,$(T)/eco/eco.log)
	@grep "^eco:" $(T)/eco/eco.log

# hold repair on the extracted routes at FF
$(T)/hold/inputs.sha: $(T)/eco/eco.odb FORCE
	$(call stamp,$@,$(T)/eco/eco.odb $(T)/route/route.spef $(T)/synth/synth.sdc $(TOP_PART_LIBS) flow/top_hold.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(T)/hold/hold.odb: $(T)/hold/inputs.sha
	$(call layout,flow/top_hold.tcl,$(T)/hold/hold.log)
	@grep "^hold: [^u]" $(T)/hold/hold.log

# fill, DEF, netlist, parasitics and route checks
$(T)/final/inputs.sha: $(T)/hold/hold.odb FORCE
	$(call stamp,$@,$(T)/hold/hold.odb flow/top_final.tcl flow/final.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(T)/final/report/layout.txt: $(T)/final/inputs.sha
	$(call layout,flow/top_final.tcl,$(T)/final/final.log)

$(T)/final/$(TOP).odb $(T)/final/$(TOP).def: $(T)/final/report/layout.txt

# parasitics of the routes
TOP_EXTRACT_LEFS = $(KIT_LEFS) $(SRAM_LEF) $(PART_LEF)
$(T)/final/spef.sha: $(T)/final/report/layout.txt FORCE
	$(call stamp,$@,$(T)/final/$(TOP).def $(TOP_EXTRACT_LEFS) flow/extract.tcl)

$(T)/final/$(TOP).spef: $(T)/final/spef.sha
	$(call extract,$(T)/final/$(TOP).def,$(TOP_EXTRACT_LEFS),$@,$(T)/final/extract.log)

# routed timing and clock arrivals, each corner in a session of its own
# kept, so that a corner is timed again only when its inputs change
.PRECIOUS: $(T)/final/report/timing_%.sha
$(T)/final/report/timing_%.sha: $(T)/final/$(TOP).spef FORCE
	$(call stamp,$@,$(T)/final/$(TOP).odb $(T)/final/$(TOP).spef $(T)/synth/synth.sdc $(TOP_PART_LIBS) flow/top_timing.tcl flow/corner_timing.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(T)/final/report/timing_%.txt: $(T)/final/report/timing_%.sha
	$(call layout,flow/top_timing.tcl,$(T)/final/timing_$*.log,TIMING_CORNER=$*)

$(T)/final/report/figures.txt: $(T)/final/report/layout.txt $(foreach corner,SS FF,$(T)/final/report/timing_$(corner).txt)
	cat $^ | tee $@

# GDS: the routed DEF with the kit's cells and the partition's layout as
# instances; the SRAM has no layout in the kit and stays a black box
$(T)/final/gds.sha: $(T)/final/report/layout.txt $(TOP_PART_GDS) FORCE
	$(call stamp,$@,$(T)/final/$(TOP).def $(SRAM_LEF) $(PART_LEF) $(TOP_PART_GDS) flow/gds.py)

$(T)/final/$(TOP).gds: $(T)/final/gds.sha
	GDS_DEF=$(T)/final/$(TOP).def GDS_OUT=$@ GDS_TOP=$(TOP) GDS_MACRO_LEFS="$(SRAM_LEF) $(PART_LEF)" GDS_BLOCKS=$(TOP_PART_GDS) \
	    GDS_BLACK_BOXES=$(SRAM) klayout -zz -r flow/gds.py > $(T)/final/gds.log 2>&1 || { tail -5 $(T)/final/gds.log; exit 1; }
	@tail -1 $(T)/final/gds.log

# routed layout picture
$(T)/final/picture.sha: $(T)/final/report/layout.txt FORCE
	$(call stamp,$@,$(T)/final/$(TOP).odb flow/top_route_picture.tcl)

$(T)/$(TOP)_routed.png: $(T)/final/picture.sha
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top_route_picture.tcl > $(T)/final/picture.log 2>&1 || { tail -20 $(T)/final/picture.log; exit 1; }

# Abstract: each corner in a session of its own, from an SDC without the
# set_driving_cell lines, on the routed and extracted top.
TOP_CORNERS := SS TT FF
.PHONY: top-abstract
top-abstract: $(foreach corner,$(TOP_CORNERS),$(T)/abstract/$(TOP)_$(corner).lib) $(T)/abstract/$(TOP).lef

$(T)/abstract/view.sdc: $(T)/synth/synth.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(T)/abstract/inputs.sha: $(T)/final/report/layout.txt $(T)/final/$(TOP).spef $(T)/abstract/view.sdc $(TOP_PART_LIBS) FORCE
	$(call stamp,$@,$(T)/final/$(TOP).odb $(T)/final/$(TOP).spef $(T)/abstract/view.sdc $(TOP_PART_LIBS) flow/top_abstract.tcl flow/abstract.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(T)/abstract/$(TOP)_%.lib: $(T)/abstract/inputs.sha
	$(call layout,flow/top_abstract.tcl,$(T)/abstract/$*.log,ABSTRACT_CORNER=$*)

$(T)/abstract/$(TOP).lef: $(T)/abstract/$(TOP)_SS.lib

# The whole sign-off run; only one may run on the machine at a time.
TOP_SIGNOFF_FLAGS ?=
top-signoff: top-final
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP) -j $(THREADS) $(TOP_SIGNOFF_FLAGS) > $(BUILD)/signoff/$(TOP).log 2>&1; \
	    status=$$?; tail -1 $(BUILD)/signoff/$(TOP).log; exit $$status

top-clean:
	rm -rf $(T)
