# drfm build
#
# A stage runs again only when the content of one of its inputs changed: each stage keeps the
# hash of its inputs in build/flow/NAME.stamp, and the previous stage's database is one of them.

PYTHON ?= python3
FLOW_OUT := build/flow
DESIGN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
DESIGN_INC := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['inc']))")
export FLOW_OUT DESIGN_FILES DESIGN_INC

OPENROAD := openroad -exit -no_init -threads 8
COMMON := flow/setup.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
# Clock arrivals at slow and at fast, in sessions of their own, and the budgets they are judged by
CLOCK_LIB := flow/clock_lib.tcl flow/clock_arrivals.tcl

.PHONY: synth floorplan global-place scan-chains place cts global-route route final gds eco views signoff clock-report \
	ci-place route-probe check-floorplan early clean-flow

# $(call stage,NAME,INPUTS,OUTPUT,COMMAND[,FOLDER]): stamp and log in FOLDER, by default the flow's
define stage
	@mkdir -p $(or $(5),$(FLOW_OUT))/logs $(or $(5),$(FLOW_OUT))/reports
	@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$(cat $(or $(5),$(FLOW_OUT))/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(or $(5),$(FLOW_OUT))/$(1).stamp; \
		echo "$(1): running, log in $(or $(5),$(FLOW_OUT))/logs/$(1).log"; \
		if ! /usr/bin/time -v -o $(or $(5),$(FLOW_OUT))/logs/$(1).time $(4) > $(or $(5),$(FLOW_OUT))/logs/$(1).log 2>&1; then \
			tail -n 20 $(or $(5),$(FLOW_OUT))/logs/$(1).log; echo "$(1): FAILED"; exit 1; \
		fi; \
		echo "$$hash" > $(or $(5),$(FLOW_OUT))/$(1).stamp; \
		grep -E "Elapsed|Maximum resident" $(or $(5),$(FLOW_OUT))/logs/$(1).time | sed 's/^\s*/    /'; \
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

# Clock tree with setup and hold repair
cts: place
	$(call stage,09_clock_tree,$(FLOW_OUT)/08_detail_place.odb $(COMMON) flow/clock_tree.tcl $(CLOCK_LIB) flow/repair_lib.tcl,$(FLOW_OUT)/09_clock_tree.odb,$(OPENROAD) flow/clock_tree.tcl)

# Global route with repair and antennas, then detailed route
global-route: cts
	$(call stage,10_clock_balance,$(FLOW_OUT)/09_clock_tree.odb $(COMMON) flow/clock_balance.tcl $(CLOCK_LIB),$(FLOW_OUT)/10_clock_balance.odb,$(OPENROAD) flow/clock_balance.tcl)
	$(call stage,10_global_route,$(FLOW_OUT)/10_clock_balance.odb $(COMMON) flow/global_route.tcl,$(FLOW_OUT)/10_global_route.odb,$(OPENROAD) flow/global_route.tcl)

route: global-route
	$(call stage,11_detail_route,$(FLOW_OUT)/10_global_route.odb $(COMMON) flow/detail_route.tcl,$(FLOW_OUT)/11_detail_route.odb,$(OPENROAD) flow/detail_route.tcl)

# Fill, final database, DEF and netlist
final: route
	$(call stage,12_final,$(FLOW_OUT)/11_detail_route.odb $(COMMON) flow/finish.tcl,$(FLOW_OUT)/12_final.odb,$(OPENROAD) flow/finish.tcl)

STREAM := flow/stream_gds.sh
PICTURE := klayout -zz -r flow/layout_picture.py

gds: final
	$(call stage,12_gds,$(FLOW_OUT)/12_final.def $(STREAM),$(FLOW_OUT)/12_final.gds,sh $(STREAM) $(FLOW_OUT)/12_final.def $(FLOW_OUT)/12_final.gds)
	$(call stage,12_picture,$(FLOW_OUT)/12_final.gds flow/layout_picture.py,$(FLOW_OUT)/reports/layout.png,$(PICTURE) -rd gds=$(FLOW_OUT)/12_final.gds -rd png=$(FLOW_OUT)/reports/layout.png)

# Scripted ECO on the routed database, and its GDS
# Three rounds of one recipe, each on its input's extraction: drivers sized, slow-edged drivers
# given a buffer beside them, fanout split, SRAM clocks and the latest register leaves judged at
# slow and at fast (each corner read in a session of its own) and moved or delayed, hold repaired.
# No round adds a buffer that a net's routed wire can't judge: in run 16 the first round's
# electrical repair put buffers in with no wire and took setup from -1.038 to -1.862 ns.
eco: gds
	$(call stage,13_eco,$(FLOW_OUT)/12_final.odb $(COMMON) flow/eco.tcl flow/extract.tcl $(CLOCK_LIB),$(FLOW_OUT)/13_eco.odb,$(OPENROAD) flow/eco.tcl)
	$(call stage,14_eco,$(FLOW_OUT)/13_eco.odb $(COMMON) flow/eco.tcl flow/extract.tcl $(CLOCK_LIB),$(FLOW_OUT)/14_eco.odb,env ECO_INPUT=13_eco ECO_OUTPUT=14_eco $(OPENROAD) flow/eco.tcl)
	$(call stage,15_eco,$(FLOW_OUT)/14_eco.odb $(COMMON) flow/eco.tcl flow/extract.tcl $(CLOCK_LIB),$(FLOW_OUT)/15_eco.odb,env ECO_INPUT=14_eco ECO_OUTPUT=15_eco $(OPENROAD) flow/eco.tcl)
	$(call stage,15_gds,$(FLOW_OUT)/15_eco.def $(STREAM),$(FLOW_OUT)/15_eco.gds,sh $(STREAM) $(FLOW_OUT)/15_eco.def $(FLOW_OUT)/15_eco.gds)
	$(call stage,15_picture,$(FLOW_OUT)/15_eco.gds flow/layout_picture.py,$(FLOW_OUT)/reports/layout_eco.png,$(PICTURE) -rd gds=$(FLOW_OUT)/15_eco.gds -rd png=$(FLOW_OUT)/reports/layout_eco.png)

# Hand-off views of the ECO'd block; each Liberty corner and each SDC mode in a session of its own,
# then a fresh session that reads the views back alone
VIEWS := build/views
VIEW_STAGE := 15_eco
VIEW_ENV := FLOW_VIEW_STAGE=$(VIEW_STAGE) FLOW_VIEWS=$(VIEWS)
VIEW_FILES := $(VIEWS)/drfm.lef $(VIEWS)/drfm.v $(VIEWS)/drfm_slow.lib $(VIEWS)/drfm_typical.lib $(VIEWS)/drfm_fast.lib \
	$(VIEWS)/drfm_slow.spef $(VIEWS)/drfm_typical.spef $(VIEWS)/drfm_fast.spef
views: eco
	@mkdir -p $(VIEWS)
	$(call stage,views_layout,$(FLOW_OUT)/$(VIEW_STAGE).odb $(FLOW_OUT)/$(VIEW_STAGE).gds $(COMMON) flow/views.tcl,$(VIEWS)/drfm.lef,env $(VIEW_ENV) $(OPENROAD) flow/views.tcl)
	$(call stage,views_slow,$(FLOW_OUT)/$(VIEW_STAGE).odb $(COMMON) flow/timing_view.tcl,$(VIEWS)/drfm_slow.lib,env $(VIEW_ENV) FLOW_CORNER=slow $(OPENROAD) flow/timing_view.tcl)
	$(call stage,views_typical,$(FLOW_OUT)/$(VIEW_STAGE).odb $(COMMON) flow/timing_view.tcl,$(VIEWS)/drfm_typical.lib,env $(VIEW_ENV) FLOW_CORNER=typical $(OPENROAD) flow/timing_view.tcl)
	$(call stage,views_fast,$(FLOW_OUT)/$(VIEW_STAGE).odb $(COMMON) flow/timing_view.tcl,$(VIEWS)/drfm_fast.lib,env $(VIEW_ENV) FLOW_CORNER=fast $(OPENROAD) flow/timing_view.tcl)
	$(call stage,views_func_sdc,$(FLOW_OUT)/$(VIEW_STAGE).odb $(COMMON) flow/sdc_view.tcl,$(VIEWS)/drfm_func.sdc,env $(VIEW_ENV) FLOW_MODE=func $(OPENROAD) flow/sdc_view.tcl)
	$(call stage,views_shift_sdc,$(FLOW_OUT)/$(VIEW_STAGE).odb $(COMMON) flow/sdc_view.tcl,$(VIEWS)/drfm_shift.sdc,env $(VIEW_ENV) FLOW_MODE=shift $(OPENROAD) flow/sdc_view.tcl)
	$(call stage,views_check_func,$(VIEW_FILES) $(VIEWS)/drfm_func.sdc $(FLOW_OUT)/reports/views_func.txt $(COMMON) flow/sdc_view.tcl,$(FLOW_OUT)/logs/views_check_func.log,env $(VIEW_ENV) FLOW_MODE=func FLOW_VIEW_CHECK=1 $(OPENROAD) flow/sdc_view.tcl)
	$(call stage,views_check_shift,$(VIEW_FILES) $(VIEWS)/drfm_shift.sdc $(FLOW_OUT)/reports/views_shift.txt $(COMMON) flow/sdc_view.tcl,$(FLOW_OUT)/logs/views_check_shift.log,env $(VIEW_ENV) FLOW_MODE=shift FLOW_VIEW_CHECK=1 $(OPENROAD) flow/sdc_view.tcl)

clock-report: eco
	CLOCK_REPORT_DATABASE=$(FLOW_OUT)/15_eco.odb openroad -exit -no_init scripts/clock_report.tcl

# Release 1.2 as an ECO on release 1.1.1's 15_eco: the clip flag, then the configuration reset's
# ready and the lanes' RUN. The base stages above stay as they are; the ECO works in a folder of
# its own, and its database is the released design.
ECO_OUT := build/eco
ECO_SOURCE := $(ECO_OUT)/source
ECO_PATCH := eco/clip_flag.patch eco/config_path.patch
ECO_FILES := $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES))
ECO_STAGE := 16_release
ECO_ENV := ECO_OUT=$(ECO_OUT) ECO_BASE=$(FLOW_OUT)/15_eco.odb
SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
.PHONY: eco-source eco-synth eco-base eco-release eco-views

# Patched copy of the sources, and its synthesis by the base's script
eco-source:
	$(call stage,eco_source,design.json $(DESIGN_FILES) tb/drfm_model.sv tb/drfm_tb.sv $(ECO_PATCH) eco/source.sh,$(ECO_SOURCE)/design.json,sh eco/source.sh $(ECO_SOURCE) $(ECO_PATCH),$(ECO_OUT))

eco-synth: eco-source
	$(call stage,eco_synth,$(ECO_SOURCE)/design.json $(ECO_FILES) flow/synth.tcl flow/abc.script,$(ECO_OUT)/01_synth.v,env FLOW_OUT=$(ECO_OUT) DESIGN_FILES="$(ECO_FILES)" yosys -c flow/synth.tcl,$(ECO_OUT))

# The rebuilt base must be release 1.1.1's routed design
eco-base: eco
	@sha256sum -c eco/base_def.sha256 || { echo "eco: the rebuilt 15_eco.def differs from release 1.1.1's"; exit 1; }

# Cones, edit and placement, routing of the changed nets alone, then fill and the final database
eco-release: eco-base eco-synth
	$(call stage,16_cones,$(FLOW_OUT)/01_synth.v $(ECO_OUT)/01_synth.v eco/cones.py,$(ECO_OUT)/edits.tcl,python3 eco/cones.py $(FLOW_OUT)/01_synth.v $(ECO_OUT)/01_synth.v $(ECO_OUT)/edits.tcl --liberty $(SLOW_LIB),$(ECO_OUT))
	$(call stage,16_edit,$(FLOW_OUT)/15_eco.def $(ECO_OUT)/edits.tcl eco/edit.tcl eco/legalize.tcl,$(ECO_OUT)/edit.def,env $(ECO_ENV) $(OPENROAD) eco/edit.tcl,$(ECO_OUT))
	$(call stage,16_route,$(ECO_OUT)/edit.def $(ECO_OUT)/eco_nets.txt eco/route.sh eco/route.tcl eco/diodes.tcl eco/legalize.tcl flow/settings.tcl,$(ECO_OUT)/routed.def,env $(ECO_ENV) sh eco/route.sh,$(ECO_OUT))
	$(call stage,16_splice,$(ECO_OUT)/placed.def $(ECO_OUT)/routed.def $(ECO_OUT)/routed_nets.txt eco/splice.py,$(ECO_OUT)/spliced.def,python3 eco/splice.py $(ECO_OUT)/placed.def $(ECO_OUT)/routed.def $(ECO_OUT)/routed_nets.txt $(ECO_OUT)/spliced.def,$(ECO_OUT))
	$(call stage,$(ECO_STAGE),$(ECO_OUT)/spliced.def $(COMMON) eco/finish.tcl,$(ECO_OUT)/$(ECO_STAGE).odb,env $(ECO_ENV) FLOW_OUT=$(ECO_OUT) $(OPENROAD) eco/finish.tcl,$(ECO_OUT))
	$(call stage,16_gds,$(ECO_OUT)/$(ECO_STAGE).def $(STREAM),$(ECO_OUT)/$(ECO_STAGE).gds,sh $(STREAM) $(ECO_OUT)/$(ECO_STAGE).def $(ECO_OUT)/$(ECO_STAGE).gds,$(ECO_OUT))
	$(call stage,16_picture,$(ECO_OUT)/$(ECO_STAGE).gds flow/layout_picture.py,$(ECO_OUT)/reports/layout.png,$(PICTURE) -rd gds=$(ECO_OUT)/$(ECO_STAGE).gds -rd png=$(ECO_OUT)/reports/layout.png,$(ECO_OUT))

# Hand-off views of the ECO database, made as the base's are
ECO_VIEWS := $(ECO_OUT)/views
ECO_VIEW_ENV := FLOW_OUT=$(ECO_OUT) FLOW_VIEW_STAGE=$(ECO_STAGE) FLOW_VIEWS=$(ECO_VIEWS)
ECO_VIEW_FILES := $(ECO_VIEWS)/drfm.lef $(ECO_VIEWS)/drfm.v $(ECO_VIEWS)/drfm_slow.lib $(ECO_VIEWS)/drfm_typical.lib \
	$(ECO_VIEWS)/drfm_fast.lib $(ECO_VIEWS)/drfm_slow.spef $(ECO_VIEWS)/drfm_typical.spef $(ECO_VIEWS)/drfm_fast.spef
eco-views: eco-release
	@mkdir -p $(ECO_VIEWS)
	$(call stage,views_layout,$(ECO_OUT)/$(ECO_STAGE).odb $(ECO_OUT)/$(ECO_STAGE).gds $(COMMON) flow/views.tcl,$(ECO_VIEWS)/drfm.lef,env $(ECO_VIEW_ENV) $(OPENROAD) flow/views.tcl,$(ECO_OUT))
	$(call stage,views_slow,$(ECO_OUT)/$(ECO_STAGE).odb $(COMMON) flow/timing_view.tcl,$(ECO_VIEWS)/drfm_slow.lib,env $(ECO_VIEW_ENV) FLOW_CORNER=slow $(OPENROAD) flow/timing_view.tcl,$(ECO_OUT))
	$(call stage,views_typical,$(ECO_OUT)/$(ECO_STAGE).odb $(COMMON) flow/timing_view.tcl,$(ECO_VIEWS)/drfm_typical.lib,env $(ECO_VIEW_ENV) FLOW_CORNER=typical $(OPENROAD) flow/timing_view.tcl,$(ECO_OUT))
	$(call stage,views_fast,$(ECO_OUT)/$(ECO_STAGE).odb $(COMMON) flow/timing_view.tcl,$(ECO_VIEWS)/drfm_fast.lib,env $(ECO_VIEW_ENV) FLOW_CORNER=fast $(OPENROAD) flow/timing_view.tcl,$(ECO_OUT))
	$(call stage,views_func_sdc,$(ECO_OUT)/$(ECO_STAGE).odb $(COMMON) flow/sdc_view.tcl,$(ECO_VIEWS)/drfm_func.sdc,env $(ECO_VIEW_ENV) FLOW_MODE=func $(OPENROAD) flow/sdc_view.tcl,$(ECO_OUT))
	$(call stage,views_shift_sdc,$(ECO_OUT)/$(ECO_STAGE).odb $(COMMON) flow/sdc_view.tcl,$(ECO_VIEWS)/drfm_shift.sdc,env $(ECO_VIEW_ENV) FLOW_MODE=shift $(OPENROAD) flow/sdc_view.tcl,$(ECO_OUT))
	$(call stage,views_check_func,$(ECO_VIEW_FILES) $(ECO_VIEWS)/drfm_func.sdc $(ECO_OUT)/reports/views_func.txt $(COMMON) flow/sdc_view.tcl,$(ECO_OUT)/logs/views_check_func.log,env $(ECO_VIEW_ENV) FLOW_MODE=func FLOW_VIEW_CHECK=1 $(OPENROAD) flow/sdc_view.tcl,$(ECO_OUT))
	$(call stage,views_check_shift,$(ECO_VIEW_FILES) $(ECO_VIEWS)/drfm_shift.sdc $(ECO_OUT)/reports/views_shift.txt $(COMMON) flow/sdc_view.tcl,$(ECO_OUT)/logs/views_check_shift.log,env $(ECO_VIEW_ENV) FLOW_MODE=shift FLOW_VIEW_CHECK=1 $(OPENROAD) flow/sdc_view.tcl,$(ECO_OUT))

# Everything from the sources, then sign-off and the project's own checks. Release 1.2 is the ECO
# database: the base's sign-off run goes beside the ECO stages, then the ECO's sign-off run beside
# the project's checks on its database.
ECO_DB := $(ECO_OUT)/$(ECO_STAGE).odb
signoff: views eco-synth
	@mkdir -p build/signoff
	signoff run signoff/drfm.toml --out build/signoff/full -j 6 > build/signoff/full.log 2>&1 & base=$$!; \
	$(MAKE) eco-views; status=$$?; \
	wait $$base || status=1; tail -n 2 build/signoff/full.log; \
	[ $$status -eq 0 ] || exit 1; \
	signoff run signoff/drfm_eco.toml --out build/signoff/eco -j 8 > build/signoff/eco.log 2>&1 & eco=$$!; \
	$(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	CLOCK_REPORT_DATABASE=$(ECO_DB) openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	$(MAKE) own-requirements eco-own-checks || status=1; \
	wait $$eco || status=1; cat build/signoff/eco.log; \
	exit $$status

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
	rm -rf $(FLOW_OUT)/*.odb $(FLOW_OUT)/*.stamp $(FLOW_OUT)/*.v $(FLOW_OUT)/*.def $(FLOW_OUT)/*.gds \
		$(FLOW_OUT)/*.stream.log $(FLOW_OUT)/klayout.lyt $(FLOW_OUT)/logs $(FLOW_OUT)/reports $(VIEWS)

# Continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# The project's own checks on the newest database: scan flush and chain order, four-state reset,
# BIST with a planted memory fault, power of three workloads, static drop at 1.25 times the virus power,
# the earliest output changes, and antennas under the stricter reading
OWN_DB = $(firstword $(wildcard $(FLOW_OUT)/15_eco.odb $(FLOW_OUT)/14_eco.odb $(FLOW_OUT)/13_eco.odb $(FLOW_OUT)/12_final.odb) $(FLOW_OUT)/08_detail_place.odb)
.PHONY: own-requirements scan-shift reset-x bist-fault power-compare ir-report output-timing antenna-strict own-checks
own-requirements:
	python3 -m pip install -r scripts/requirements.txt
scan-shift:
	python3 scripts/scan_shift.py $(OWN_DB)
reset-x:
	python3 scripts/reset_x_check.py $(OWN_DB)
power-compare:
	python3 scripts/power_compare.py $(OWN_DB)
ir-report: power-compare
	python3 scripts/ir_report.py $(OWN_DB)
bist-fault:
	python3 scripts/bist_fault.py rtl
	python3 scripts/bist_fault.py $(OWN_DB)
# Earliest output change against the fast view's arc, for the integration notes (a measurement)
output-timing:
	OUTPUT_TIMING_DATABASE=$(OWN_DB) OUTPUT_TIMING_VIEWS=$(VIEWS) openroad -exit -no_init scripts/output_timing.tcl
# The final GDS under a stricter reading of the kit's antenna deck (about 25 minutes)
antenna-strict:
	sh scripts/antenna_strict.sh $(FLOW_OUT)/15_eco.gds build/own/antenna_strict
own-checks: scan-shift reset-x bist-fault ir-report output-timing antenna-strict

# The same checks on the ECO database, with the patched copy's bench, and the base nets that the ECO
# changed against those it routed; each runs whatever the others give
.PHONY: eco-own-checks
eco-own-checks: export DRFM_DESIGN = $(ECO_SOURCE)/design.json
eco-own-checks:
	status=0; \
	python3 eco/rerouted.py $(FLOW_OUT)/15_eco.def $(ECO_OUT)/$(ECO_STAGE).def $(ECO_OUT)/routed_nets.txt || status=1; \
	python3 scripts/scan_shift.py $(ECO_DB) || status=1; \
	python3 scripts/reset_x_check.py $(ECO_DB) || status=1; \
	python3 scripts/bist_fault.py rtl --out build/own/rtl_eco/bist_fault || status=1; \
	python3 scripts/bist_fault.py $(ECO_DB) || status=1; \
	python3 scripts/power_compare.py $(ECO_DB) && python3 scripts/ir_report.py $(ECO_DB) || status=1; \
	OUTPUT_TIMING_DATABASE=$(ECO_DB) OUTPUT_TIMING_VIEWS=$(ECO_VIEWS) openroad -exit -no_init scripts/output_timing.tcl || status=1; \
	RESET_READY_DATABASE=$(ECO_DB) RESET_READY_VIEWS=$(ECO_VIEWS) openroad -exit -no_init scripts/reset_ready.tcl || status=1; \
	sh scripts/antenna_strict.sh $(ECO_OUT)/$(ECO_STAGE).gds build/own/antenna_strict_eco || status=1; \
	exit $$status
