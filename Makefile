# drfm build
#
# A stage runs again only when the content of one of its inputs changed: each stage keeps the
# hash of its inputs in build/flow/NAME.stamp, and the previous stage's database is one of them.

PYTHON ?= python3
FLOW_OUT := build/flow
DESIGN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
DESIGN_INC := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['inc']))")
export FLOW_OUT DESIGN_FILES DESIGN_INC

OPENROAD := openroad -exit -no_init -threads 6
COMMON := flow/setup.tcl flow/settings.tcl $(wildcard constraints/*.sdc)

.PHONY: synth floorplan global-place scan-chains place ci-place route-probe check-floorplan early clean-flow

# $(call stage,NAME,INPUTS,OUTPUT,COMMAND)
define stage
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$(cat $(FLOW_OUT)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(FLOW_OUT)/$(1).stamp; \
		echo "$(1): running, log in $(FLOW_OUT)/logs/$(1).log"; \
		if ! /usr/bin/time -v -o $(FLOW_OUT)/logs/$(1).time $(4) > $(FLOW_OUT)/logs/$(1).log 2>&1; then \
			tail -n 20 $(FLOW_OUT)/logs/$(1).log; echo "$(1): FAILED"; exit 1; \
		fi; \
		echo "$$hash" > $(FLOW_OUT)/$(1).stamp; \
		grep -E "Elapsed|Maximum resident" $(FLOW_OUT)/logs/$(1).time | sed 's/^\s*/    /'; \
	fi
endef

# Synthesis
synth:
	$(call stage,01_synth,design.json $(DESIGN_FILES) flow/synth.tcl flow/abc.script,$(FLOW_OUT)/01_synth.v,yosys -c flow/synth.tcl)

# Scan replacement, floorplan and power grid
floorplan: synth
	$(call stage,02_scan,$(FLOW_OUT)/01_synth.v $(COMMON) flow/scan_replace.tcl,$(FLOW_OUT)/02_scan.odb,$(OPENROAD) flow/scan_replace.tcl)
	$(call stage,03_floorplan,$(FLOW_OUT)/02_scan.odb $(COMMON) flow/floorplan.tcl,$(FLOW_OUT)/03_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)
	$(call stage,04_power_grid,$(FLOW_OUT)/03_floorplan.odb $(COMMON) flow/power_grid.tcl,$(FLOW_OUT)/04_power_grid.odb,$(OPENROAD) flow/power_grid.tcl)

global-place: floorplan
	$(call stage,05_global_place,$(FLOW_OUT)/04_power_grid.odb $(COMMON) flow/global_place.tcl,$(FLOW_OUT)/05_global_place.odb,$(OPENROAD) flow/global_place.tcl)

# Scan stitching by location, electrical and setup repair, detailed placement
scan-chains: global-place
	$(call stage,06_scan_chains,$(FLOW_OUT)/05_global_place.odb $(COMMON) flow/scan_stitch.tcl,$(FLOW_OUT)/06_scan_chains.odb,$(OPENROAD) flow/scan_stitch.tcl)

place: scan-chains
	$(call stage,07_repair_design,$(FLOW_OUT)/06_scan_chains.odb $(COMMON) flow/repair_design.tcl,$(FLOW_OUT)/07_repair_design.odb,$(OPENROAD) flow/repair_design.tcl)
	$(call stage,08_detail_place,$(FLOW_OUT)/07_repair_design.odb $(COMMON) flow/detail_place.tcl,$(FLOW_OUT)/08_detail_place.odb,$(OPENROAD) flow/detail_place.tcl)

# CI: synthesis through global placement and the stitching that follows it, then constraints,
# macros and supplies on that database
ci-place: scan-chains
	@$(OPENROAD) flow/ci_checks.tcl > $(FLOW_OUT)/logs/ci_checks.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |^ci checks' $(FLOW_OUT)/logs/ci_checks.log; \
	grep -q '^ci checks: all passed' $(FLOW_OUT)/logs/ci_checks.log && exit $$status; \
	tail -n 5 $(FLOW_OUT)/logs/ci_checks.log; exit 1

# Floorplan probes on the placed design
route-probe: place
	$(call stage,route_probe,$(FLOW_OUT)/08_detail_place.odb $(COMMON) flow/route_probe.tcl,$(FLOW_OUT)/reports/route_probe.txt,$(OPENROAD) flow/route_probe.tcl)

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

early: place
	signoff run signoff/drfm.toml --early $(FLOW_OUT)/08_detail_place.odb --out $(FLOW_OUT)/early

clean-flow:
	rm -rf $(FLOW_OUT)/*.odb $(FLOW_OUT)/*.stamp $(FLOW_OUT)/01_synth.v $(FLOW_OUT)/logs $(FLOW_OUT)/reports
