SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

THREADS ?= 4
BUILD ?= build/dfe
RTL ?= $(sort $(wildcard rtl/*.sv))

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export BUILD THREADS
export RTL_FILES = $(RTL)
# abc hangs where TMPDIR is long
export TMPDIR = /tmp

TIME = /usr/bin/time -a -o $(LOGS)/times.txt -f '$(@F) elapsed %e s, peak %M kB'
OPENROAD = openroad -no_init -exit -threads $(THREADS)
LOGS = $(BUILD)/logs

.PHONY: synth floorplan global place cts grt route final gds signoff early check-floorplan check-floorplan-fails \
  clock-report power-sources picture FORCE
.PHONY: ci ci-model ci-cases ci-flow ci-floorplan ci-floorplan-fails ci-bench ci-early
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_global.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# a stage runs again when the content of its inputs changes, not their dates, because
# the build folder outlives the checkout: each stage keeps a hash of its inputs and of the
# stage before it, and the hash file is rewritten only when it differs
define inputs
	@mkdir -p $(@D) $(LOGS) $(BUILD)/reports
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.inputs: FORCE
	$(call inputs,$(RTL) flow/synth.tcl flow/abc.script flow/dfe/setup.tcl)

$(BUILD)/floorplan.inputs: $(BUILD)/synth.inputs FORCE
	$(call inputs,$< flow/floorplan.tcl flow/libraries.tcl flow/dfe/setup.tcl flow/dfe/floorplan.tcl constraints/func.sdc)

$(BUILD)/global.inputs: $(BUILD)/floorplan.inputs FORCE
	$(call inputs,$< flow/global_place.tcl flow/dfe/place.tcl flow/scan.tcl constraints/func.sdc)

$(BUILD)/place.inputs: $(BUILD)/global.inputs FORCE
	$(call inputs,$< flow/detail_place.tcl)

$(BUILD)/cts.inputs: $(BUILD)/place.inputs FORCE
	$(call inputs,$< flow/cts.tcl flow/dfe/clock.tcl)

$(BUILD)/grt.inputs: $(BUILD)/cts.inputs FORCE
	$(call inputs,$< flow/global_route.tcl)

$(BUILD)/route.inputs: $(BUILD)/grt.inputs FORCE
	$(call inputs,$< flow/route.tcl)

$(BUILD)/final.inputs: $(BUILD)/route.inputs FORCE
	$(call inputs,$< flow/final.tcl flow/dfe/eco.tcl flow/stream.py)

$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	$(TIME) yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs $(BUILD)/1_synth.v
	$(TIME) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)

$(BUILD)/3_global.odb: $(BUILD)/global.inputs $(BUILD)/2_floorplan.odb
	$(TIME) $(OPENROAD) flow/global_place.tcl > $(LOGS)/3_global.log 2>&1 || (tail -20 $(LOGS)/3_global.log; exit 1)

$(BUILD)/3_place.odb: $(BUILD)/place.inputs $(BUILD)/3_global.odb
	$(TIME) $(OPENROAD) flow/detail_place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)

$(BUILD)/4_cts.odb: $(BUILD)/cts.inputs $(BUILD)/3_place.odb
	$(TIME) $(OPENROAD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; exit 1)

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.inputs $(BUILD)/4_cts.odb
	$(TIME) $(OPENROAD) flow/global_route.tcl > $(LOGS)/5_1_grt.log 2>&1 || (tail -20 $(LOGS)/5_1_grt.log; exit 1)

$(BUILD)/5_route.odb: $(BUILD)/route.inputs $(BUILD)/5_1_grt.odb
	$(TIME) $(OPENROAD) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || (tail -20 $(LOGS)/5_route.log; exit 1)

$(BUILD)/6_final.odb: $(BUILD)/final.inputs $(BUILD)/5_route.odb
	$(TIME) $(OPENROAD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(TIME) klayout -zz -r flow/stream.py -rd build=$(BUILD) > $(LOGS)/6_stream.log 2>&1 || (tail -20 $(LOGS)/6_stream.log; exit 1)

# continuous integration: every step runs, and the target fails if any of them failed
CI_STEPS = model cases flow floorplan floorplan-fails bench early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q model

ci-cases:
	python3 model/gen_cases.py --check

ci-flow: $(BUILD)/3_global.odb

ci-floorplan: check-floorplan

ci-floorplan-fails: check-floorplan-fails

ci-bench:
	signoff run signoff/dfe.toml --only lock,design,bench,mutants

ci-early: $(BUILD)/3_global.odb
	signoff run signoff/dfe.toml --early $(BUILD)/3_global.odb

check-floorplan: $(BUILD)/3_global.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a copy with a turned SRAM and a sample pin on the south edge, and for those faults
check-floorplan-fails: $(BUILD)/3_global.odb
	$(OPENROAD) scripts/check_floorplan_fault.tcl > $(LOGS)/check_floorplan_fault.log 2>&1
	CHECK_DB=$(BUILD)/floorplan_fault.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_fails.log 2>&1; \
	  status=$$?; grep FAIL $(LOGS)/check_floorplan_fails.log; test $$status -ne 0
	grep -q '^FAIL pins_sample' $(LOGS)/check_floorplan_fails.log
	grep -q '^FAIL sram_u_' $(LOGS)/check_floorplan_fails.log

early: $(BUILD)/3_place.odb
	signoff run signoff/dfe.toml --early $(BUILD)/3_place.odb

signoff: $(BUILD)/6_final.gds
	$(OPENROAD) scripts/power_sources.tcl > $(LOGS)/power_sources.log 2>&1 || (tail -20 $(LOGS)/power_sources.log; exit 1)
	signoff run signoff/dfe.toml

# skew and insertion delay at the registers, and the SRAM clock advance
CLOCK_DB ?= $(lastword $(wildcard $(BUILD)/4_cts.odb $(BUILD)/6_final.odb))
clock-report:
	CLOCK_DB=$(CLOCK_DB) $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report.log 2>&1 || (tail -20 $(LOGS)/clock_report.log; exit 1)
	cat $(BUILD)/reports/clock.txt

# chip feed points for the IR-drop check, from the final database's straps
power-sources: $(BUILD)/6_final.odb
	$(OPENROAD) scripts/power_sources.tcl > $(LOGS)/power_sources.log 2>&1 || (tail -20 $(LOGS)/power_sources.log; exit 1)
	cp $(BUILD)/dfe.power.toml signoff/dfe.power.toml

# layout picture of the latest stage database
PICTURE_DB ?= $(lastword $(wildcard $(BUILD)/3_global.odb $(BUILD)/3_place.odb $(BUILD)/4_cts.odb $(BUILD)/5_route.odb $(BUILD)/6_final.odb))
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE=$(BUILD)/reports/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
