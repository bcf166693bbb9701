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
	$(SIGNOFF) run signoff/xru_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_top

.PHONY: ci
ci: signoff-early-checks part-check-floorplan part-equiv part-early top-early top-check-floorplan

# hand-off views of the unit and its partition in one folder
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: top-final top-abstract part-abstract
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/xru_top/final/xru_top.gds $(BUILD)/xru_top/final/xru_top.v $(BUILD)/xru_top/final/xru_top.spef $(HANDOFF)/
	cp $(BUILD)/xru_top/abstract/xru_top.lef $(BUILD)/xru_top/abstract/xru_top_*.lib $(HANDOFF)/
	cp $(BUILD)/xru_part/final/xru_part.gds $(BUILD)/xru_part/final/xru_part.v $(BUILD)/xru_part/final/xru_part.spef $(HANDOFF)/
	cp $(BUILD)/xru_part/abstract/xru_part.lef $(BUILD)/xru_part/abstract/xru_part_*.lib $(HANDOFF)/
	cp constraints/xru_top_func.sdc constraints/xru_top_shift.sdc constraints/xru_top_bist.sdc $(HANDOFF)/
	@ls $(HANDOFF)

# every level from a clean checkout to GDS, the sign-off command on each
# (one whole run at a time), then the project's own checks
.PHONY: signoff
signoff:
	$(MAKE) part-signoff
	$(MAKE) top-signoff
	$(MAKE) own-checks
