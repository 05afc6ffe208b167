# Portlandite-ACQ build, from RTL to GDS and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/acq
export ACQ_BUILD := $(BUILD)
LOGS := $(BUILD)/logs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS := flow/settings.tcl
THREADS ?= 8
export THREADS
OPENROAD := openroad -threads $(THREADS) -no_splash -exit

.PHONY: synth floorplan pdn global_place place scan cts groute route eco eco2 eco3 final gds views signoff picture check-floorplan clock-report area-report skew-table own-checks early xcheck xcheck-netlist rdc scan-shift ci-flow ci cases clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
scan: $(BUILD)/scan.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
eco2: $(BUILD)/eco2.odb
eco3: $(BUILD)/eco3.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
picture: $(BUILD)/place.png $(BUILD)/congestion.png $(BUILD)/route.png

# Stage inputs by content
# A checkout sets new dates on every file, while build/ may survive from an
# earlier one. Each stage therefore depends on a stamp that holds the hash of
# its inputs and is rewritten only when that hash changes.
define stamp
	@mkdir -p $(BUILD)
	@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ ! -f $(1) ] || [ "$$(cat $(1))" != "$$hash" ]; then echo $$hash > $(1); fi
endef

$(BUILD)/synth.inputs: FORCE
	$(call stamp,$@,design.json $(RTL) flow/synth.tcl flow/abc_delay.script $(SETTINGS))
$(BUILD)/floorplan.inputs: FORCE
	$(call stamp,$@,flow/floorplan.tcl flow/pins.tcl flow/pin_order.tcl constraints/acq_pins.tsv $(SETTINGS))
$(BUILD)/pdn.inputs: FORCE
	$(call stamp,$@,flow/pdn.tcl $(SETTINGS))
$(BUILD)/global_place.inputs: FORCE
	$(call stamp,$@,flow/global_place.tcl flow/wire_rc.tcl constraints/acq_func.sdc $(SETTINGS))
$(BUILD)/place.inputs: FORCE
	$(call stamp,$@,flow/place.tcl flow/wire_rc.tcl constraints/acq_func.sdc $(SETTINGS))
$(BUILD)/scan.inputs: FORCE
	$(call stamp,$@,flow/scan.tcl flow/wire_rc.tcl constraints/acq_func.sdc $(SETTINGS))
$(BUILD)/cts.inputs: FORCE
	$(call stamp,$@,flow/cts.tcl flow/wire_rc.tcl flow/layers.tcl constraints/acq_func.sdc constraints/acq_flow.sdc $(SETTINGS))
$(BUILD)/groute.inputs: FORCE
	$(call stamp,$@,flow/groute.tcl flow/groute_again.tcl flow/groute_reports.tcl flow/corners.tcl flow/layers.tcl constraints/acq_func.sdc constraints/acq_flow.sdc $(SETTINGS))
$(BUILD)/route.inputs: FORCE
	$(call stamp,$@,flow/droute.tcl flow/layers.tcl flow/antennas.tcl $(SETTINGS))
$(BUILD)/eco.inputs: FORCE
	$(call stamp,$@,flow/eco.tcl flow/eco_groups.tcl flow/eco_clock_slew.tcl flow/eco_route.tcl flow/corners.tcl flow/wire_rc.tcl flow/layers.tcl flow/antennas.tcl constraints/acq_func.sdc constraints/acq_flow.sdc $(SETTINGS))
$(BUILD)/eco2.inputs: FORCE
	$(call stamp,$@,flow/eco.tcl flow/eco_groups.tcl flow/eco_clock_slew.tcl flow/eco_route.tcl flow/corners.tcl flow/wire_rc.tcl flow/layers.tcl flow/antennas.tcl constraints/acq_func.sdc constraints/acq_flow.sdc $(SETTINGS))
$(BUILD)/eco3.inputs: FORCE
	$(call stamp,$@,flow/eco.tcl flow/eco_groups.tcl flow/eco_clock_slew.tcl flow/eco_route.tcl flow/corners.tcl flow/wire_rc.tcl flow/layers.tcl flow/antennas.tcl constraints/acq_func.sdc constraints/acq_flow.sdc $(SETTINGS))
$(BUILD)/final.inputs: FORCE
	$(call stamp,$@,flow/final.tcl $(SETTINGS))
$(BUILD)/gds.inputs: FORCE
	$(call stamp,$@,flow/gds.py)

# Stages, each from the previous checkpoint
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@mkdir -p $(LOGS)
	RTL_FILES="$(RTL)" yosys -c flow/synth.tcl > $(LOGS)/synth.log
	@cat $(BUILD)/reports/synth_cells.txt

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.inputs
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(BUILD)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

$(BUILD)/global_place.odb: $(BUILD)/pdn.odb $(BUILD)/global_place.inputs
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/global_place.log

$(BUILD)/place.odb: $(BUILD)/global_place.odb $(BUILD)/place.inputs
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	@cat $(BUILD)/reports/place_slack.txt

$(BUILD)/scan.odb: $(BUILD)/place.odb $(BUILD)/scan.inputs
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log
	@cat $(BUILD)/reports/scan_chains.txt

$(BUILD)/cts.odb: $(BUILD)/scan.odb $(BUILD)/cts.inputs
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log
	@cat $(BUILD)/reports/cts_slack.txt

# Status 3 from the global route asks for a second session (see
# flow/groute.tcl).
$(BUILD)/groute.odb: $(BUILD)/cts.odb $(BUILD)/groute.inputs
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/groute.log || { \
	    [ $${PIPESTATUS[0]} -eq 3 ] && $(OPENROAD) flow/groute_again.tcl 2>&1 | tee -a $(LOGS)/groute.log; }

$(BUILD)/route.odb: $(BUILD)/groute.odb $(BUILD)/route.inputs
	$(OPENROAD) flow/droute.tcl 2>&1 | tee $(LOGS)/route.log

# The ECO works from the sign-off command's own extraction of the routed
# database, so that it repairs what sign-off will time. The configuration
# names build/acq, so the extraction is always of the main build's route.odb.
# The route after the repair takes a session per attempt, and status 3 asks
# for another one (see flow/eco_route.tcl).
$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/eco.inputs
	signoff run signoff/acq.toml --only parasitics -D stage=route -j 8 --out $(abspath $(BUILD)/..)/signoff/acq.route > $(LOGS)/route_signoff.log 2>&1
	ECO_SPEF_DIR=$(abspath $(BUILD)/..)/signoff/acq.route/parasitics $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log
	for round in 1 2 3 4 5 6; do \
	    $(OPENROAD) flow/eco_route.tcl 2>&1 | tee -a $(LOGS)/eco.log && exit 0; \
	    [ $${PIPESTATUS[0]} -eq 3 ] || exit 1; \
	done; \
	echo "ECO: still no access point after six rounds"; exit 1

# A second round repairs what the first one's route left over the limits,
# from the sign-off command's extraction of eco.odb.
$(BUILD)/eco2.odb: $(BUILD)/eco.odb $(BUILD)/eco2.inputs
	signoff run signoff/acq.toml --only parasitics -D stage=eco -j 8 --out $(abspath $(BUILD)/..)/signoff/acq.eco > $(LOGS)/eco_signoff.log 2>&1
	ECO_STAGE=eco2 ECO_SPEF_DIR=$(abspath $(BUILD)/..)/signoff/acq.eco/parasitics $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco2.log
	for round in 1 2 3 4 5 6; do \
	    ECO_STAGE=eco2 $(OPENROAD) flow/eco_route.tcl 2>&1 | tee -a $(LOGS)/eco2.log && exit 0; \
	    [ $${PIPESTATUS[0]} -eq 3 ] || exit 1; \
	done; \
	echo "ECO: still no access point after six rounds"; exit 1

# A third round repairs what the second one's route left over the limits:
# in run release-j the second round's route left one new repeater's net
# across the macro row at 0.881 ns of slew (signoff-17).
$(BUILD)/eco3.odb: $(BUILD)/eco2.odb $(BUILD)/eco3.inputs
	signoff run signoff/acq.toml --only parasitics -D stage=eco2 -j 8 --out $(abspath $(BUILD)/..)/signoff/acq.eco2 > $(LOGS)/eco2_signoff.log 2>&1
	ECO_STAGE=eco3 ECO_SPEF_DIR=$(abspath $(BUILD)/..)/signoff/acq.eco2/parasitics $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco3.log
	for round in 1 2 3 4 5 6; do \
	    ECO_STAGE=eco3 $(OPENROAD) flow/eco_route.tcl 2>&1 | tee -a $(LOGS)/eco3.log && exit 0; \
	    [ $${PIPESTATUS[0]} -eq 3 ] || exit 1; \
	done; \
	echo "ECO: still no access point after six rounds"; exit 1

$(BUILD)/final.odb: $(BUILD)/eco3.odb $(BUILD)/final.inputs
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/gds.inputs
	$(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOGS)/gds.log

# Hand-off views
# Each timing session loads one corner and one mode. The GDS is the one
# streamed from $(BUILD)/final.odb, which sign-off reads, so a VIEWS_DB other
# than that database needs its own GDS first.
VIEWS_DB ?= $(BUILD)/final.odb
views: $(VIEWS_DB) $(BUILD)/final.gds
	@mkdir -p $(BUILD)/handoff $(LOGS)
	cp $(BUILD)/final.gds $(BUILD)/handoff/acq.gds
	VIEWS_DB=$(VIEWS_DB) $(OPENROAD) flow/abstract.tcl > $(LOGS)/views_abstract.log 2>&1
	for corner in ss tt ff; do \
		for mode in func shift; do \
			VIEWS_DB=$(VIEWS_DB) CORNER=$$corner MODE=$$mode $(OPENROAD) flow/views.tcl > $(LOGS)/views_$${corner}_$$mode.log 2>&1 || exit 1; \
		done; \
	done
	$(OPENROAD) flow/readback.tcl 2>&1 | tee $(LOGS)/views_readback.log
	for corner in ss ff; do \
		CORNER=$$corner sta -no_splash -exit flow/readback_sta.tcl 2>&1 | tee $(LOGS)/views_readback_$$corner.log || exit 1; \
	done

$(BUILD)/congestion.png: $(BUILD)/groute.odb scripts/congestion_map.tcl flow/congestion.py flow/png.py
	$(OPENROAD) scripts/congestion_map.tcl > $(LOGS)/congestion.log 2>&1
	python3 flow/congestion.py >> $(LOGS)/congestion.log

$(BUILD)/route.png: $(BUILD)/final.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py

$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.tcl flow/picture.py flow/png.py
	$(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py >> $(LOGS)/picture.log 2>&1

# Floorplan and scan targets on a placed database
PLACED ?= $(BUILD)/place.odb
check-floorplan:
	PLACED=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Clock targets the sign-off command does not measure: insertion, skew,
# scheduled groups against their plan, capture-register lag
CLOCKED ?= $(BUILD)/cts.odb
CLOCK_MODE ?= func
clock-report:
	CLOCKED=$(CLOCKED) CLOCK_MODE=$(CLOCK_MODE) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_$(CLOCK_MODE).log

area-report:
	CLOCKED=$(CLOCKED) $(OPENROAD) scripts/area_report.tcl 2>&1 | tee $(LOGS)/area_report.log

# The clock report may fail on its own limits; the table is published all
# the same, with the failures it lists.
skew-table:
	-CLOCKED=$(CLOCKED) $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report.log 2>&1
	RUN=$(RUN) tclsh scripts/skew_table.tcl $(BUILD)/reports/clock_summary.txt doc/skew_schedule.rst

# Sign-off runs of a build other than build/acq go beside it, so that they
# leave the main build's reports alone.
SIGNOFF_OUT ?= $(abspath $(BUILD)/..)/signoff
EARLY_JOBS ?= 4
early: $(PLACED)
	signoff run signoff/acq.toml --early $(PLACED) -j $(EARLY_JOBS) --out $(SIGNOFF_OUT)/acq.early

# Four-state reset simulation in Icarus, of the RTL or of a database's netlist
xcheck:
	XCHECK_ODB= scripts/reset_xcheck.sh

XCHECK_ODB ?= $(BUILD)/final.odb
xcheck-netlist:
	XCHECK_ODB=$(XCHECK_ODB) scripts/reset_xcheck.sh 2>&1 | tee $(LOGS)/xcheck_netlist.log

# Reset-domain crossings: no register of the block takes a register of another
# reset but through a synchronizer, and in Icarus every asynchronously reset
# register of acq_regs takes its reset at a time of its own
rdc:
	tests/rdc/run_rdc.sh

# Shift through every scan chain of a database's netlist
SHIFTED ?= $(BUILD)/final.odb
scan-shift:
	SHIFTED=$(SHIFTED) scripts/scan_shift.sh 2>&1 | tee $(LOGS)/scan_shift.log

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

# CI
# The sign-off command's function checks, the four-state reset simulation
# and the reset skew simulation run beside the flow, which stops at global placement. The
# floorplan check and the early sign-off then judge the globally placed
# database. The budget is four threads, two jobs for the checks and two for
# OpenROAD, and the checks' output is shown once both halves are done.
CI_JOBS ?= 2
CI_THREADS ?= 2
CI_OPENROAD := openroad -threads $(CI_THREADS) -no_splash -exit

# The early run takes the database as placed (-o), so that a source changed
# since the flow started cannot set off a second placement.
ci-flow:
	$(MAKE) global_place OPENROAD="$(CI_OPENROAD)"
	status=0; \
	PLACEMENT=global $(MAKE) check-floorplan PLACED=$(BUILD)/global_place.odb OPENROAD="$(CI_OPENROAD)" || status=1; \
	$(MAKE) -o $(BUILD)/global_place.odb early PLACED=$(BUILD)/global_place.odb EARLY_JOBS=$(CI_THREADS) || status=1; \
	exit $$status

ci:
	@mkdir -p $(LOGS)
	status=0; \
	( result=0; \
	  signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(SIGNOFF_OUT)/acq.function || result=1; \
	  XCHECK_DIR=$(abspath $(BUILD)/..)/xcheck $(MAKE) xcheck || result=1; \
	  RDC_DIR=$(abspath $(BUILD)/..)/rdc $(MAKE) rdc || result=1; \
	  exit $$result ) > $(LOGS)/ci_checks.log 2>&1 & checks=$$!; \
	$(MAKE) ci-flow || status=1; \
	wait $$checks || status=1; \
	cat $(LOGS)/ci_checks.log; \
	exit $$status

# Sign-off: the sign-off command on the final database and GDS, then the
# project's own checks on the same database. Each step runs even when an
# earlier one fails, and the target fails if any did.
own-checks:
	status=0; \
	$(MAKE) xcheck-netlist XCHECK_ODB=$(BUILD)/final.odb || status=1; \
	$(MAKE) rdc || status=1; \
	$(MAKE) scan-shift SHIFTED=$(BUILD)/final.odb || status=1; \
	$(MAKE) clock-report CLOCKED=$(BUILD)/final.odb CLOCK_MODE=func || status=1; \
	$(MAKE) clock-report CLOCKED=$(BUILD)/final.odb CLOCK_MODE=shift || status=1; \
	$(MAKE) area-report CLOCKED=$(BUILD)/final.odb || status=1; \
	exit $$status

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
signoff: $(BUILD)/final.gds
	status=0; \
	signoff run signoff/acq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/acq 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
