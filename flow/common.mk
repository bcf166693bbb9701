# Build settings shared by every level

ifndef COMMON_MK
COMMON_MK := 1

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD := build
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT)/lib/NLDM

# slow corner Liberty, RVT ahead of LVT
FLAVOURS := RVT LVT
corner_libs = $(foreach flavour,$(FLAVOURS), \
    $(KIT_LIBS)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# Barred cells: the kit's smallest cells, which crowd the pins, and every flop
# without a mux-D scan twin (DFFHQx4, the falling-edge and set-reset flops,
# latches and the scan flops themselves, which the scan swap places).
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
export DONT_USE_CELLS

# $(call design_files,LEVEL): the RTL in the order of designs/LEVEL.json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# $(call stamp,FILE,INPUTS,SETTINGS): FILE holds the sums of the inputs and the
# settings, and is rewritten only when they change, so a stage that depends on
# it reruns on content and never on dates.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call extract,DEF,LEFS,SPEF,LOG): routed parasitics of a DEF by the open
# extractor, whose figures sign-off also reads
define extract
@echo "extract $(1)"
@EXTRACT_DEF=$(1) EXTRACT_LEFS="$(2)" EXTRACT_SPEF=$(3) openroad -threads $(LAYOUT_THREADS) -no_splash -exit flow/extract.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

endif
