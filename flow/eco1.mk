# ECO 1 (release 1.1): the DERR_LANES register, as a patch to a copy of the
# frozen RTL and testbench, synthesized and edited into the routed 1.0 top

include tools/tools.mk
include flow/common.mk

ECO1 := $(BUILD)/xru_top_eco1
export ECO1_BUILD := $(ECO1)
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_SRC := $(ECO1)/src
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(call design_files,xru_top))

.PHONY: eco1-src eco1-synth
eco1-src: $(ECO1_SRC)/applied
eco1-synth: $(ECO1)/synth/netlist.v

# the frozen sources, copied and patched
$(ECO1_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/models/*.v)) $(ECO1_PATCHES))

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# synthesis of the patched RTL, with the 1.0 top's settings
ECO1_SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO1)/synth SYNTH_FILES="$(ECO1_RTL)" SYNTH_SDC=$(TOP_SDC) \
    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIB) $(PART_LIB_SLOW)" \
    SYNTH_LEFS="$(KIT_LEFS) $(SRAM_LEF) $(PART_LEF)" SYNTH_BLACKBOXES=xru_part \
    SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_THREADS=$(LAYOUT_THREADS)

$(ECO1)/synth/inputs.sha: $(ECO1_SRC)/applied $(PART_LIB_SLOW) $(PART_LEF) FORCE
	$(call stamp,$@,$(ECO1_RTL) $(TOP_SDC) $(PART_LIB_SLOW) $(PART_LEF) tools/synth.tcl,$(ECO1_SYNTH_ENV) $(SYNTH_VERSION))

$(ECO1)/synth/netlist.v: $(ECO1)/synth/inputs.sha
	@echo "synthesis $(TOP), ECO 1"
	@env $(ECO1_SYNTH_ENV) $(SYNTHESIZE) > $(ECO1)/synth/synth.log 2>&1 || { tail -20 $(ECO1)/synth/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area" $(ECO1)/synth/results.txt

# the testbench on the patched copy, every run as make bench runs them
ECO1_BENCH_RTL = $(ECO1_SRC)/rtl/xru_pkg.sv $(filter-out $(ECO1_SRC)/rtl/xru_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))
ECO1_BENCH_FILES = $(ECO1_SRC)/tb/models/icg_cells.v $(ECO1_SRC)/tb/models/fakeram_256x128.v $(ECO1_BENCH_RTL) \
    $(ECO1_SRC)/tb/xru_model_pkg.sv $(ECO1_SRC)/tb/xru_tb.sv

.PHONY: eco1-bench
eco1-bench: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO1)/tb BENCH_FILES="$(ECO1_BENCH_FILES)"

# the changed registers' fan-in cones, as Tcl lists for the edit
ECO1_CHANGED := 'u_axi\.axi_rdata\[([0-9]|1[0-5])\]\$$_DFF_P_'
ECO1_LEFS = $(KIT_LEFS) $(SRAM_LEF) $(PART_LEF)

$(ECO1)/cones/inputs.sha: $(ECO1)/synth/netlist.v $(T)/synth/netlist.v FORCE
	$(call stamp,$@,$(ECO1)/synth/netlist.v $(T)/synth/netlist.v $(ECO1_LEFS) flow/eco_cones.py flow/eco1.mk)

$(ECO1)/cones/cones.tcl: $(ECO1)/cones/inputs.sha
	@mkdir -p $(@D)
	python3 flow/eco_cones.py --netlist $(ECO1)/synth/netlist.v --frozen $(T)/synth/netlist.v --lef $(ECO1_LEFS) \
	  --changed $(ECO1_CHANGED) --prefix eco1_ --out $@

# the edit on the routed 1.0 top: cones in, dead gates out, placement,
# global routes and repair of the new cells
ECO1_SETTINGS := $(TOP_SETTINGS)
.PHONY: eco1-edit
eco1-edit: $(ECO1)/edit/edit.odb

$(ECO1)/edit/inputs.sha: $(T)/final/report/layout.txt $(ECO1)/cones/cones.tcl FORCE
	$(call stamp,$@,$(T)/final/$(TOP).odb $(ECO1)/cones/cones.tcl $(T)/synth/synth.sdc $(TOP_PART_LIBS) flow/top_eco1_edit.tcl $(ECO1_SETTINGS),$(LAYOUT_VERSION))

$(ECO1)/edit/edit.odb: $(ECO1)/edit/inputs.sha
	$(call layout,flow/top_eco1_edit.tcl,$(ECO1)/edit/edit.log)
	@grep "^eco:" $(ECO1)/edit/edit.log

# detailed route, fill and views
.PHONY: eco1-route eco1-final
eco1-route: $(ECO1)/route/route.odb
eco1-final: $(ECO1)/final/report/figures.txt $(ECO1)/final/$(TOP).gds $(ECO1)/final/report/layers.txt

$(ECO1)/route/inputs.sha: $(ECO1)/edit/edit.odb FORCE
	$(call stamp,$@,$(ECO1)/edit/edit.odb flow/top_eco1_route.tcl $(ECO1_SETTINGS),$(LAYOUT_VERSION))

$(ECO1)/route/route.odb: $(ECO1)/route/inputs.sha
	$(call layout,flow/top_eco1_route.tcl,$(ECO1)/route/route.log)
	@grep "Number of violations" $(ECO1)/route/route.log | tail -1

$(ECO1)/final/inputs.sha: $(ECO1)/route/route.odb FORCE
	$(call stamp,$@,$(ECO1)/route/route.odb flow/top_eco1_final.tcl flow/final.tcl $(ECO1_SETTINGS),$(LAYOUT_VERSION))

$(ECO1)/final/report/layout.txt: $(ECO1)/final/inputs.sha
	$(call layout,flow/top_eco1_final.tcl,$(ECO1)/final/final.log)

$(ECO1)/final/$(TOP).odb $(ECO1)/final/$(TOP).def $(ECO1)/final/$(TOP).v: $(ECO1)/final/report/layout.txt

$(ECO1)/final/spef.sha: $(ECO1)/final/report/layout.txt FORCE
	$(call stamp,$@,$(ECO1)/final/$(TOP).def $(TOP_EXTRACT_LEFS) flow/extract.tcl)

$(ECO1)/final/$(TOP).spef: $(ECO1)/final/spef.sha
	$(call extract,$(ECO1)/final/$(TOP).def,$(TOP_EXTRACT_LEFS),$@,$(ECO1)/final/extract.log)

# routed timing at SS and FF, each corner in a session of its own, with the
# 1.0 top's scripts pointed at the ECO's build
# kept, so that a corner is timed again only when its inputs change
.PRECIOUS: $(ECO1)/final/report/timing_%.sha
$(ECO1)/final/report/timing_%.sha: $(ECO1)/final/$(TOP).spef FORCE
	$(call stamp,$@,$(ECO1)/final/$(TOP).odb $(ECO1)/final/$(TOP).spef $(ECO1)/synth/synth.sdc $(TOP_PART_LIBS) flow/top_timing.tcl flow/corner_timing.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(ECO1)/final/report/timing_%.txt: $(ECO1)/final/report/timing_%.sha
	$(call layout,flow/top_timing.tcl,$(ECO1)/final/timing_$*.log,TOP_BUILD=$(ECO1) TIMING_CORNER=$*)

$(ECO1)/final/report/figures.txt: $(ECO1)/final/report/layout.txt $(foreach corner,SS FF,$(ECO1)/final/report/timing_$(corner).txt)
	cat $^ | tee $@

# GDS, as for 1.0
$(ECO1)/final/gds.sha: $(ECO1)/final/report/layout.txt $(TOP_PART_GDS) FORCE
	$(call stamp,$@,$(ECO1)/final/$(TOP).def $(SRAM_LEF) $(PART_LEF) $(TOP_PART_GDS) flow/gds.py)

$(ECO1)/final/$(TOP).gds: $(ECO1)/final/gds.sha
	GDS_DEF=$(ECO1)/final/$(TOP).def GDS_OUT=$@ GDS_TOP=$(TOP) GDS_MACRO_LEFS="$(SRAM_LEF) $(PART_LEF)" GDS_BLOCKS=$(TOP_PART_GDS) \
	    GDS_BLACK_BOXES=$(SRAM) klayout -zz -r flow/gds.py > $(ECO1)/final/gds.log 2>&1 || { tail -5 $(ECO1)/final/gds.log; exit 1; }
	@tail -1 $(ECO1)/final/gds.log

# the [frozen] exceptions of signoff/xru_top_eco1.toml, from the sweep's list
.PHONY: eco1-except
eco1-except: $(ECO1)/edit/edit.odb
	@awk '{ printf "\"%s\"\n", $$1 }' $(ECO1)/edit/removed.txt | sort -V | paste -d, - - - - - - - - | sed 's/,/, /g; s/^/    /; s/$$/,/'

# The whole sign-off run of the ECO'd top; only one may run on the machine
# at a time.
ECO1_SIGNOFF_FLAGS ?=
.PHONY: eco1-signoff eco1-own-checks
eco1-signoff: eco1-final
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/xru_top_eco1.toml --out $(BUILD)/signoff/xru_top_eco1 -j $(THREADS) $(ECO1_SIGNOFF_FLAGS) > $(BUILD)/signoff/xru_top_eco1.log 2>&1; \
	    status=$$?; tail -1 $(BUILD)/signoff/xru_top_eco1.log; exit $$status

# the project's own checks on the ECO'd layout and the patched RTL
eco1-own-checks: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory own-checks CHECKS=$(BUILD)/checks_eco1 CHECK_TOP_FINAL=$(ECO1)/final \
	  CHECK_TOP_RTL="$(ECO1_RTL)" CHECK_TOP_SIGNOFF=$(BUILD)/signoff/xru_top_eco1/report.json

# Abstract of the ECO'd top, each corner in a session of its own, with the
# 1.0 top's scripts pointed at the ECO's build
.PHONY: eco1-abstract
eco1-abstract: $(foreach corner,$(TOP_CORNERS),$(ECO1)/abstract/$(TOP)_$(corner).lib) $(ECO1)/abstract/$(TOP).lef

$(ECO1)/abstract/view.sdc: $(ECO1)/synth/netlist.v
	@mkdir -p $(@D)
	grep -v set_driving_cell $(ECO1)/synth/synth.sdc > $@

$(ECO1)/abstract/inputs.sha: $(ECO1)/final/report/layout.txt $(ECO1)/final/$(TOP).spef $(ECO1)/abstract/view.sdc $(TOP_PART_LIBS) FORCE
	$(call stamp,$@,$(ECO1)/final/$(TOP).odb $(ECO1)/final/$(TOP).spef $(ECO1)/abstract/view.sdc $(TOP_PART_LIBS) flow/top_abstract.tcl flow/abstract.tcl $(TOP_SETTINGS),$(LAYOUT_VERSION))

$(ECO1)/abstract/$(TOP)_%.lib: $(ECO1)/abstract/inputs.sha
	$(call layout,flow/top_abstract.tcl,$(ECO1)/abstract/$*.log,TOP_BUILD=$(ECO1) ABSTRACT_CORNER=$*)

$(ECO1)/abstract/$(TOP).lef: $(ECO1)/abstract/$(TOP)_SS.lib

# the routing layers that the ECO changed, against the routed 1.0 top
$(ECO1)/final/report/layers.sha: $(ECO1)/final/report/layout.txt $(T)/final/report/layout.txt FORCE
	$(call stamp,$@,$(T)/final/$(TOP).def $(ECO1)/final/$(TOP).def flow/eco_layers.py)

$(ECO1)/final/report/layers.txt: $(ECO1)/final/report/layers.sha
	python3 flow/eco_layers.py $(T)/final/$(TOP).def $(ECO1)/final/$(TOP).def > $@
	@cat $@

# picture of the ECO's side of the spine: 1.0 cells, new cells and flops,
# and the places of the swept gates
ECO1_PICTURE_AREA := 20 95 235 205
$(ECO1)/picture.sha: $(ECO1)/final/report/layout.txt $(T)/final/report/layout.txt FORCE
	$(call stamp,$@,$(T)/final/$(TOP).def $(ECO1)/final/$(TOP).def $(KIT_LEFS) checks/eco_picture.py checks/ir_map.py flow/eco1.mk)

$(ECO1)/$(TOP)_eco1.png: $(ECO1)/picture.sha
	python3 checks/eco_picture.py --before $(T)/final/$(TOP).def --after $(ECO1)/final/$(TOP).def \
	  --lef $(KIT_LEFS) --area $(ECO1_PICTURE_AREA) --flops 'u_regs.derr_lanes*' --out $@
