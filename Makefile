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

.PHONY: correlation correlation-fails net-growth-fails synth floorplan global place cts grt route eco final gds signoff early check-floorplan check-floorplan-fails \
  clock-report power-sources picture handoff handoff-fails utilization utilization-fails clock-report-fails stalled-power stalled-power-fails scan-shift scan-shift-fails FORCE
.PHONY: signoff-command signoff-fourstate signoff-utilization signoff-clock-report signoff-scan-shift signoff-stalled-power signoff-stalled-power-tree
.PHONY: handoff-lef-fails picture-small picture-units stalled-power-tree clock-report-width-fails
.PHONY: decap-report decap-report-fails signoff-decap-report
.PHONY: spare-report spare-report-fails signoff-spare-report
.PHONY: ci ci-model ci-cases ci-flow ci-floorplan ci-floorplan-fails ci-bench ci-fourstate ci-early fourstate fourstate-fails
.PHONY: ci-macro-edge macro-edge macro-edge-fails
.PHONY: ci-antenna-strict antenna-strict antenna-strict-fails signoff-antenna-strict sram-diodes sram-diodes-fails signoff-sram-diodes
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global: $(BUILD)/3_global.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_3_eco.odb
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
	$(call inputs,$< flow/floorplan.tcl flow/sram_ties.tcl flow/libraries.tcl flow/parasitics.tcl flow/dfe/setup.tcl flow/dfe/floorplan.tcl constraints/func.sdc)

$(BUILD)/global.inputs: $(BUILD)/floorplan.inputs FORCE
	$(call inputs,$< flow/global_place.tcl flow/dfe/place.tcl flow/scan.tcl constraints/func.sdc)

$(BUILD)/place.inputs: $(BUILD)/global.inputs FORCE
	$(call inputs,$< flow/detail_place.tcl flow/buffer_chains.tcl flow/spare_cells.tcl flow/clock_regions.tcl flow/clock_placement.tcl)

$(BUILD)/cts.inputs: $(BUILD)/place.inputs FORCE
	$(call inputs,$< flow/cts.tcl flow/clock_regions.tcl flow/sram_outputs.tcl flow/clock_placement.tcl flow/dfe/clock.tcl flow/clock_fanout.tcl flow/dfe/repair.tcl flow/buffer_chains.tcl flow/spare_clock.tcl)

$(BUILD)/grt.inputs: $(BUILD)/cts.inputs FORCE
	$(call inputs,$< flow/global_route.tcl flow/sram_diodes.tcl flow/clock_balance.tcl flow/clock_regions.tcl flow/clock_fanout.tcl flow/dfe/repair.tcl flow/buffer_chains.tcl)

$(BUILD)/route.inputs: $(BUILD)/grt.inputs FORCE
	$(call inputs,$< flow/route.tcl flow/decap.tcl)

$(BUILD)/eco.inputs: $(BUILD)/route.inputs FORCE
	$(call inputs,$< flow/extract.tcl flow/clock_trim.tcl flow/clock_regions.tcl flow/eco_route.tcl flow/eco.tcl flow/sram_diodes.tcl flow/decap.tcl flow/dfe/repair.tcl scripts/net_growth.py scripts/net_growth_fault.py)

$(BUILD)/final.inputs: $(BUILD)/eco.inputs FORCE
	$(call inputs,$< flow/final.tcl flow/extract.tcl flow/final_report.tcl flow/stream.py)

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
	$(TIME) $(OPENROAD) flow/clock_balance.tcl > $(LOGS)/5_0_balance.log 2>&1 || (tail -20 $(LOGS)/5_0_balance.log; exit 1)
	$(TIME) $(OPENROAD) flow/global_route.tcl > $(LOGS)/5_1_grt.log 2>&1 || (tail -20 $(LOGS)/5_1_grt.log; exit 1)

$(BUILD)/5_route.odb: $(BUILD)/route.inputs $(BUILD)/5_1_grt.odb
	$(TIME) $(OPENROAD) flow/route.tcl > $(LOGS)/5_route.log 2>&1 || (tail -20 $(LOGS)/5_route.log; exit 1)

# clock trim rounds on the routed database, each routed and extracted, before the ECO stage
TAPS_ROUNDS = 1 2 3
$(BUILD)/5_3_eco.odb: $(BUILD)/eco.inputs $(BUILD)/5_route.odb
	EXTRACT_DB=$(BUILD)/5_route.odb EXTRACT_SPEF=$(BUILD)/5_route.spef $(TIME) $(OPENROAD) flow/extract.tcl > $(LOGS)/5_route_extract.log 2>&1 || (tail -20 $(LOGS)/5_route_extract.log; exit 1)
	rm -f $(BUILD)/5_2_taps*.odb $(BUILD)/5_2_taps*.spef $(BUILD)/reports/5_2_*
	source=5_route; \
	for round in $(TAPS_ROUNDS); do \
	  TAPS_IN=$(BUILD)/$$source TAPS_OUT=$(BUILD)/5_2_taps_$$round TAPS_ROUND=$$round $(TIME) $(OPENROAD) flow/clock_trim.tcl \
	    > $(LOGS)/5_2_taps_$$round.log 2>&1 || { tail -20 $(LOGS)/5_2_taps_$$round.log; exit 1; }; \
	  grep -q '^clock trim: round '$$round', 0 moves' $(BUILD)/reports/5_2_clock_trim_$$round.txt && break; \
	  EXTRACT_DB=$(BUILD)/5_2_taps_$$round.odb EXTRACT_SPEF=$(BUILD)/5_2_taps_$$round.spef $(OPENROAD) flow/extract.tcl \
	    > $(LOGS)/5_2_taps_extract_$$round.log 2>&1 || { tail -20 $(LOGS)/5_2_taps_extract_$$round.log; exit 1; }; \
	  python3 scripts/net_growth.py $(BUILD)/$$source.spef $(BUILD)/5_2_taps_$$round.spef $(BUILD)/reports/5_2_clock_trim_rerouted_$$round.txt \
	    --expected $(BUILD)/reports/5_2_clock_trim_expected_$$round.txt | tee $(BUILD)/reports/5_2_clock_trim_net_growth_$$round.txt || exit 1; \
	  source=5_2_taps_$$round; \
	done; \
	cp -p $(BUILD)/$$source.odb $(BUILD)/5_2_taps.odb; \
	for corner in "" _slow _fast; do cp -p $(BUILD)/$$source$$corner.spef $(BUILD)/5_2_taps$$corner.spef; done
	$(TIME) $(OPENROAD) flow/eco.tcl > $(LOGS)/5_3_eco.log 2>&1 || (tail -20 $(LOGS)/5_3_eco.log; exit 1)
	EXTRACT_DB=$(BUILD)/5_3_eco.odb EXTRACT_SPEF=$(BUILD)/5_3_eco.spef $(OPENROAD) flow/extract.tcl > $(LOGS)/5_3_eco_extract.log 2>&1 || (tail -20 $(LOGS)/5_3_eco_extract.log; exit 1)
	python3 scripts/net_growth.py $(BUILD)/5_2_taps.spef $(BUILD)/5_3_eco.spef $(BUILD)/reports/5_3_eco_rerouted.txt | tee $(BUILD)/reports/5_3_eco_net_growth.txt
	$(MAKE) --no-print-directory net-growth-fails

# The flow's own clock and timing figures at the tree, global-route and routed stages, and
# the check that the calibrated global-route clock latency lies within 0.10 ns of the
# extraction. The placed database is left out, since its clock is ideal.
$(BUILD)/correlation.inputs: $(BUILD)/eco.inputs FORCE
	$(call inputs,$< scripts/correlation.tcl flow/parasitics.tcl)

CORRELATION_STAGES = 4_cts:placement 5_1_grt:global_routing 5_route:$(BUILD)/5_route.spef
$(BUILD)/reports/correlation.txt: $(BUILD)/correlation.inputs $(BUILD)/5_3_eco.odb
	echo 'correlation: 3_place left out, since its clock is ideal before the tree and has no latency' > $@.rows
	for stage in $(CORRELATION_STAGES); do \
	  db=$${stage%%:*}; \
	  CORRELATION_DB=$(BUILD)/$$db.odb CORRELATION_PARASITICS=$${stage#*:} CORRELATION_LABEL=$$db \
	    $(OPENROAD) scripts/correlation.tcl > $(LOGS)/correlation_$$db.log 2>&1 || { tail -5 $(LOGS)/correlation_$$db.log; exit 1; }; \
	  grep '^correlation: ' $(LOGS)/correlation_$$db.log | grep -v ' label corner ' >> $@.rows; \
	done
	CORRELATION_TABLE=$@.rows tclsh scripts/correlation.tcl > $(LOGS)/correlation_judge.log 2>&1; \
	  status=$$?; cat $@.rows $(LOGS)/correlation_judge.log > $@; test $$status -eq 0

correlation: $(BUILD)/reports/correlation.txt
	@cat $<

# the check must fail on a copy of the routed extraction with the top-level and tap clock
# nets' resistance raised fourfold
correlation-fails: $(BUILD)/reports/correlation.txt
	for corner in slow fast; do \
	  python3 scripts/correlation_fault.py $(BUILD)/5_route_$$corner.spef $(BUILD)/correlation_fault_$$corner.spef || exit 1; \
	done
	CORRELATION_DB=$(BUILD)/5_route.odb CORRELATION_PARASITICS=$(BUILD)/correlation_fault.spef CORRELATION_LABEL=5_route \
	  $(OPENROAD) scripts/correlation.tcl > $(LOGS)/correlation_fault.log 2>&1 || { tail -5 $(LOGS)/correlation_fault.log; exit 1; }
	{ grep '^correlation: 5_1_grt_clock ' $<; grep '^correlation: 5_route ' $(LOGS)/correlation_fault.log; } > $(BUILD)/correlation_fault.rows
	CORRELATION_TABLE=$(BUILD)/correlation_fault.rows tclsh scripts/correlation.tcl > $(LOGS)/correlation_fails.log 2>&1; \
	  status=$$?; grep FAIL $(LOGS)/correlation_fails.log; test $$status -ne 0
	grep -q '^FAIL correlation: ' $(LOGS)/correlation_fails.log

# the net growth check must fail on a copy of the routed SPEF in which one net has grown
# sixty times, as _01615_ did in run 9's ECO, and on that copy against itself when an
# expected value of zero stands in for the net's value before
net-growth-fails:
	python3 scripts/net_growth_fault.py $(BUILD)/5_route.spef $(BUILD)/net_growth_fault.spef $(BUILD)/net_growth_fault.txt
	python3 scripts/net_growth.py $(BUILD)/5_route.spef $(BUILD)/net_growth_fault.spef $(BUILD)/net_growth_fault.txt > $(LOGS)/net_growth_fails.log; \
	  status=$$?; cat $(LOGS)/net_growth_fails.log; test $$status -ne 0
	grep -q '^FAIL net_growth' $(LOGS)/net_growth_fails.log
	printf '%s 0.0\n' "$$(cat $(BUILD)/net_growth_fault.txt)" > $(BUILD)/net_growth_fault_expected.txt
	python3 scripts/net_growth.py $(BUILD)/net_growth_fault.spef $(BUILD)/net_growth_fault.spef $(BUILD)/net_growth_fault.txt \
	  --expected $(BUILD)/net_growth_fault_expected.txt > $(LOGS)/net_growth_fails_expected.log; \
	  status=$$?; cat $(LOGS)/net_growth_fails_expected.log; test $$status -ne 0
	grep -q '^FAIL net_growth' $(LOGS)/net_growth_fails_expected.log

$(BUILD)/6_final.odb: $(BUILD)/final.inputs $(BUILD)/5_3_eco.odb
	$(TIME) $(OPENROAD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)
	EXTRACT_DB=$(BUILD)/6_final.odb EXTRACT_SPEF=$(BUILD)/6_final.spef $(OPENROAD) flow/extract.tcl > $(LOGS)/6_final_extract.log 2>&1 || (tail -20 $(LOGS)/6_final_extract.log; exit 1)
	$(OPENROAD) flow/final_report.tcl > $(LOGS)/6_final_report.log 2>&1 || (tail -20 $(LOGS)/6_final_report.log; exit 1)

# the final stage writes these views beside its database
$(BUILD)/6_final.v $(BUILD)/6_final.def $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(TIME) klayout -zz -r flow/stream.py -rd build=$(BUILD) > $(LOGS)/6_stream.log 2>&1 || (tail -20 $(LOGS)/6_stream.log; exit 1)

# the README's picture: the final database at 640 pixels
picture-small: $(BUILD)/6_final.odb
	PICTURE_DB=$(BUILD)/6_final.odb PICTURE=$(BUILD)/reports/layout_small.png PICTURE_WIDTH=640 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl > $(LOGS)/picture_small.log 2>&1

# the layout picture with the units in colour and the clock's top level over them
picture-units: PICTURE_DB = $(BUILD)/6_final.odb
picture-units:
	PICTURE_DB=$(PICTURE_DB) PICTURE=$(BUILD)/reports/layout_units.png PICTURE_WIDTH=720 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture_units.tcl 2>&1 | tee $(LOGS)/picture_units.log | grep 'picture:'

# continuous integration: every step runs, and the target fails if any of them failed
CI_STEPS = model cases flow floorplan floorplan-fails bench macro-edge antenna-strict fourstate early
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
	signoff run signoff/dfe.toml --only lock,design,bench,coverage,mutants

ci-macro-edge: macro-edge macro-edge-fails

ci-antenna-strict: antenna-strict-fails

ci-fourstate: fourstate fourstate-fails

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

# four-state simulation after reset, on the RTL and a netlist
NETLIST ?= $(BUILD)/1_synth.v
fourstate: $(NETLIST)
	FOURSTATE_WORK=$(BUILD)/fourstate scripts/fourstate.sh
	FOURSTATE_WORK=$(BUILD)/fourstate scripts/fourstate.sh $(NETLIST)

# the check must fail on a netlist copy whose slot counter has its reset tied off
fourstate-fails: $(NETLIST)
	FOURSTATE_WORK=$(BUILD)/fourstate scripts/fourstate.sh --fault $(NETLIST)

# the SRAM model wrapper's clock-edge check alone, on cases that must pass and cases that must stop it
MACRO_WRAPPER = tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v
macro-edge:
	MACRO_EDGE_WORK=$(BUILD)/macro_edge scripts/macro_edge.sh

# the cases must fail on a copy of the wrapper whose check never stops a run, and on one that does not ask
# whether the port is enabled
macro-edge-fails:
	mkdir -p $(BUILD)/macro_edge_faults $(LOGS)
	sed 's/\$$error(/$$display(/' $(MACRO_WRAPPER) > $(BUILD)/macro_edge_faults/silent.v
	sed "s/if ([AB]_MEN !== 1'b0)/if (1'b1)/" $(MACRO_WRAPPER) > $(BUILD)/macro_edge_faults/any_enable.v
	! cmp -s $(MACRO_WRAPPER) $(BUILD)/macro_edge_faults/silent.v
	! cmp -s $(MACRO_WRAPPER) $(BUILD)/macro_edge_faults/any_enable.v
	MACRO_EDGE_WORK=$(BUILD)/macro_edge_faults/silent scripts/macro_edge.sh $(BUILD)/macro_edge_faults/silent.v \
	  > $(LOGS)/macro_edge_silent.log 2>&1; status=$$?; cat $(LOGS)/macro_edge_silent.log; test $$status -ne 0
	grep -q '^FAIL falling_a: must stop' $(LOGS)/macro_edge_silent.log
	grep -q '^FAIL inverted_b: must stop' $(LOGS)/macro_edge_silent.log
	MACRO_EDGE_WORK=$(BUILD)/macro_edge_faults/any_enable scripts/macro_edge.sh $(BUILD)/macro_edge_faults/any_enable.v \
	  > $(LOGS)/macro_edge_any_enable.log 2>&1; status=$$?; cat $(LOGS)/macro_edge_any_enable.log; test $$status -ne 0
	grep -q '^FAIL reset_at_fall: must pass' $(LOGS)/macro_edge_any_enable.log

early: $(BUILD)/3_place.odb
	signoff run signoff/dfe.toml --early $(BUILD)/3_place.odb

# the whole sign-off from a clean checkout: the command and the project's own checks, each
# run whatever the others gave
SIGNOFF_STEPS = command antenna-strict sram-diodes scan-shift fourstate stalled-power stalled-power-tree utilization clock-report decap-report spare-report
signoff: $(BUILD)/6_final.gds
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory signoff-$$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the committed feed points must be the ones that this database's straps give
signoff-command: $(BUILD)/6_final.gds
	$(OPENROAD) scripts/power_sources.tcl > $(LOGS)/power_sources.log 2>&1 || (tail -20 $(LOGS)/power_sources.log; exit 1)
	cmp $(BUILD)/dfe.power.toml signoff/dfe.power.toml || (echo "signoff/dfe.power.toml differs from this database's straps: make power-sources"; exit 1)
	signoff run signoff/dfe.toml -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff --record

signoff-fourstate: $(BUILD)/6_final.odb
	$(MAKE) --no-print-directory fourstate NETLIST=$(BUILD)/6_final.v

signoff-utilization: $(BUILD)/6_final.odb
	$(MAKE) --no-print-directory utilization

signoff-scan-shift: $(BUILD)/6_final.odb
	$(MAKE) --no-print-directory scan-shift

signoff-stalled-power: $(BUILD)/6_final.odb
	$(MAKE) --no-print-directory stalled-power

signoff-stalled-power-tree: $(BUILD)/6_final.odb
	$(MAKE) --no-print-directory stalled-power-tree

signoff-clock-report: $(BUILD)/6_final.odb
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(BUILD)/6_final.odb

signoff-spare-report: $(BUILD)/6_final.odb
	$(MAKE) --no-print-directory spare-report

signoff-decap-report: $(BUILD)/6_final.odb
	$(MAKE) --no-print-directory decap-report

signoff-antenna-strict: $(BUILD)/6_final.gds
	$(MAKE) --no-print-directory antenna-strict

signoff-sram-diodes: $(BUILD)/6_final.odb
	$(MAKE) --no-print-directory sram-diodes

# the strict antenna check on the final GDS, with the SRAMs' own metal and gates (over half
# an hour)
antenna-strict: $(BUILD)/6_final.gds
	@mkdir -p $(LOGS)
	THREADS=$(THREADS) scripts/antenna_strict.sh $(BUILD)/6_final.gds dfe $(BUILD)/antenna_strict > $(LOGS)/antenna_strict.log 2>&1; \
	  status=$$?; cat $(LOGS)/antenna_strict.log; test $$status -eq 0

# the check must fail without a GDS, and on a layout of one SRAM with a 200 um wire on an
# address input; a 2 um wire and a 200 um wire with a diode on two other inputs must pass
ANTENNA_FAULT = $(BUILD)/antenna_strict_fault
antenna-strict-fails:
	@mkdir -p $(ANTENNA_FAULT)
	scripts/antenna_strict.sh $(ANTENNA_FAULT)/no_such.gds dfe $(ANTENNA_FAULT) > $(ANTENNA_FAULT)/missing.log 2>&1; test $$? -ne 0
	grep -q '^FAIL antenna_strict: no GDS' $(ANTENNA_FAULT)/missing.log
	klayout -b -r scripts/antenna_strict_fault.py -rd output=$(ANTENNA_FAULT)/fault.gds -rd pins=$(ANTENNA_FAULT)/fault.pins
	THREADS=$(THREADS) scripts/antenna_strict.sh $(ANTENNA_FAULT)/fault.gds antenna_fault $(ANTENNA_FAULT)/work > $(ANTENNA_FAULT)/fails.log 2>&1; \
	  status=$$?; cat $(ANTENNA_FAULT)/fails.log; test $$status -ne 0
	grep -q '^FAIL antenna_strict: ratio 3[0-9][0-9]\.[0-9] from Metal2 up' $(ANTENNA_FAULT)/fails.log
	grep -q '^antenna_strict: 1 nets over the metal ratio limit of 200 (1 above 220, 0 standing), 0 items of other rules$$' $(ANTENNA_FAULT)/fails.log

# a diode beside every SRAM input that a cell drives and every cell input that an SRAM drives
SRAM_DIODE_DB ?= $(BUILD)/6_final.odb
sram-diodes: $(SRAM_DIODE_DB)
	SRAM_DIODE_DB=$(SRAM_DIODE_DB) $(OPENROAD) scripts/sram_diodes.tcl > $(LOGS)/sram_diodes.log 2>&1; \
	  status=$$?; grep -E '^(sram diodes|PASS|FAIL)|Error' $(LOGS)/sram_diodes.log; test $$status -eq 0

# the check must fail without a database, and on a copy without the diode of one SRAM input
# and of one cell that an SRAM drives
sram-diodes-fails: $(SRAM_DIODE_DB)
	SRAM_DIODE_DB=$(BUILD)/no_such.odb $(OPENROAD) scripts/sram_diodes.tcl > $(LOGS)/sram_diodes_missing.log 2>&1; test $$? -ne 0
	grep -q '^FAIL sram_diodes: no database' $(LOGS)/sram_diodes_missing.log
	SRAM_DIODE_DB=$(SRAM_DIODE_DB) SRAM_DIODE_FAULT_DB=$(BUILD)/sram_diodes_fault.odb $(OPENROAD) scripts/sram_diodes_fault.tcl \
	  > $(LOGS)/sram_diodes_fault.log 2>&1 || (tail -20 $(LOGS)/sram_diodes_fault.log; exit 1)
	SRAM_DIODE_DB=$(BUILD)/sram_diodes_fault.odb SRAM_DIODE_REPORT=$(BUILD)/reports/sram_diodes_fault.txt $(OPENROAD) scripts/sram_diodes.tcl \
	  > $(LOGS)/sram_diodes_fails.log 2>&1; status=$$?; grep FAIL $(LOGS)/sram_diodes_fails.log; test $$status -ne 0
	while read -r pin; do \
	  grep -qF "FAIL sram_diodes: $$pin has no diode beside it" $(LOGS)/sram_diodes_fails.log || { echo "$$pin was not named"; exit 1; }; \
	done < $(BUILD)/sram_diodes_fault.odb.pins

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

# hand-off views to the modem top from the one final database, each corner's model in a
# session of its own
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF = $(HANDOFF_SOURCE)/handoff
HANDOFF_LOGS = $(HANDOFF_SOURCE)/logs
HANDOFF_TIME = /usr/bin/time -a -o $(HANDOFF_LOGS)/times.txt -f '$(@F) elapsed %e s, peak %M kB'
HANDOFF_CORNERS = slow typical fast
HANDOFF_SPEF = $(HANDOFF_CORNERS:%=$(HANDOFF)/dfe_%.spef)
HANDOFF_VIEWS = $(HANDOFF)/dfe.gds $(HANDOFF)/dfe.lef $(HANDOFF)/dfe.v $(HANDOFF)/dfe_pg.v $(HANDOFF_SPEF) \
  $(HANDOFF)/dfe_func.sdc $(HANDOFF)/dfe_shift.sdc $(HANDOFF_CORNERS:%=$(HANDOFF)/dfe_%.lib) $(HANDOFF)/dfe_spares.txt

# the abstract must keep release 1.4.1's outline, pins and obstructions. That release is not
# built here, so the check reads a committed digest of its abstract.
HANDOFF_REFERENCE = flow/reference/dfe_release_1.4.1_abstract.txt

# every read-back check runs, and the target fails if any of them failed or could not run
handoff: $(HANDOFF_VIEWS)
	@failed=0; \
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff_check.tcl > $(HANDOFF_LOGS)/handoff_check.log 2>&1 || failed=1; \
	for mode in func shift; do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode $(OPENROAD) flow/handoff_check_sdc.tcl > $(HANDOFF_LOGS)/handoff_check_$$mode.log 2>&1 || failed=1; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff_check_model.tcl > $(HANDOFF_LOGS)/handoff_check_$$corner.log 2>&1 || failed=1; \
	done; \
	HANDOFF_DIR=$(HANDOFF) HANDOFF_REFERENCE=$(HANDOFF_REFERENCE) $(OPENROAD) flow/handoff_check_lef.tcl > $(HANDOFF_LOGS)/handoff_check_lef.log 2>&1 || failed=1; \
	grep -h -E '^(PASS|FAIL)|Error' $(HANDOFF_LOGS)/handoff_check.log $(HANDOFF_LOGS)/handoff_check_func.log $(HANDOFF_LOGS)/handoff_check_shift.log \
	  $(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/handoff_check_%.log) $(HANDOFF_LOGS)/handoff_check_lef.log; \
	test $$failed -eq 0

$(HANDOFF)/dfe.gds: $(HANDOFF_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/dfe.lef $(HANDOFF)/dfe.v $(HANDOFF)/dfe_pg.v $(HANDOFF_SPEF) &: $(HANDOFF_SOURCE)/6_final.odb flow/handoff_abstract.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	HANDOFF_DB=$< HANDOFF_DIR=$(HANDOFF) $(HANDOFF_TIME) $(OPENROAD) flow/handoff_abstract.tcl > $(HANDOFF_LOGS)/handoff_abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/handoff_abstract.log; exit 1)

$(HANDOFF)/dfe_spares.txt: $(HANDOFF_SOURCE)/6_final.odb flow/spare_list.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	SPARE_DB=$< SPARE_LIST=$@ $(OPENROAD) flow/spare_list.tcl > $(HANDOFF_LOGS)/handoff_spares.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/handoff_spares.log; exit 1)

$(HANDOFF)/dfe_%.lib: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF)/dfe_%.spef flow/handoff.tcl constraints/func.sdc
	HANDOFF_DB=$< HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* $(HANDOFF_TIME) $(OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/handoff_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/handoff_$*.log; exit 1)

$(HANDOFF)/dfe_%.sdc: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SPEF) flow/handoff_sdc.tcl constraints/%.sdc
	HANDOFF_DB=$< HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$* $(HANDOFF_TIME) $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/handoff_$*_sdc.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/handoff_$*_sdc.log; exit 1)

# every check must fail on the fault copies that flow/handoff_fault.tcl writes: the layout
# set, the timing set beside a good netlist and SPEF, and a set with a view missing
HANDOFF_LAYOUT_FAULTS = gds netlist_link netlist netlist_pg spef_units spef_read spef liberty_slow_ports \
  liberty_typical_read liberty_typical_arcs lef_outline lef_obstructions lef_pins lef_supply spares
HANDOFF_TIMING_FAULTS = lef_read liberty_corners
HANDOFF_SDC_FAULTS = standalone read clocks derates case budgets constrained unclocked
HANDOFF_FAULT = $(HANDOFF_SOURCE)/handoff_fault
handoff-fails: $(HANDOFF_VIEWS) handoff-lef-fails
	BUILD=$(HANDOFF_SOURCE) HANDOFF_DB=$(HANDOFF_SOURCE)/6_final.odb HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff_fault.tcl > $(HANDOFF_LOGS)/handoff_fault.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/handoff_fault.log; exit 1)
	HANDOFF_DIR=$(HANDOFF_FAULT) $(OPENROAD) flow/handoff_check.tcl > $(HANDOFF_LOGS)/handoff_check_fails.log 2>&1; \
	  status=$$?; grep FAIL $(HANDOFF_LOGS)/handoff_check_fails.log; test $$status -ne 0
	for check in $(HANDOFF_LAYOUT_FAULTS); do \
	  grep -q "^FAIL $$check:" $(HANDOFF_LOGS)/handoff_check_fails.log || { echo "$$check did not fail"; exit 1; }; \
	done
	HANDOFF_DIR=$(HANDOFF_FAULT)_timing $(OPENROAD) flow/handoff_check.tcl > $(HANDOFF_LOGS)/handoff_check_timing_fails.log 2>&1; \
	  status=$$?; grep FAIL $(HANDOFF_LOGS)/handoff_check_timing_fails.log; test $$status -ne 0
	for check in $(HANDOFF_TIMING_FAULTS); do \
	  grep -q "^FAIL $$check:" $(HANDOFF_LOGS)/handoff_check_timing_fails.log || { echo "$$check did not fail"; exit 1; }; \
	done
	HANDOFF_DIR=$(HANDOFF_FAULT)_missing $(OPENROAD) flow/handoff_check.tcl > $(HANDOFF_LOGS)/handoff_check_missing_fails.log 2>&1; \
	  status=$$?; grep FAIL $(HANDOFF_LOGS)/handoff_check_missing_fails.log; test $$status -ne 0
	grep -q '^FAIL views:' $(HANDOFF_LOGS)/handoff_check_missing_fails.log
	HANDOFF_DIR=$(HANDOFF_FAULT)_timing HANDOFF_MODE=func $(OPENROAD) flow/handoff_check_sdc.tcl > $(HANDOFF_LOGS)/handoff_check_sdc_fails.log 2>&1; \
	  status=$$?; grep FAIL $(HANDOFF_LOGS)/handoff_check_sdc_fails.log; test $$status -ne 0
	for check in $(HANDOFF_SDC_FAULTS); do \
	  grep -q "^FAIL sdc_func_$$check:" $(HANDOFF_LOGS)/handoff_check_sdc_fails.log || { echo "sdc_func_$$check did not fail"; exit 1; }; \
	done
	for corner in fast typical; do \
	  HANDOFF_DIR=$(HANDOFF_FAULT)_timing HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff_check_model.tcl > $(HANDOFF_LOGS)/handoff_check_model_$${corner}_fails.log 2>&1; \
	  status=$$?; grep FAIL $(HANDOFF_LOGS)/handoff_check_model_$${corner}_fails.log; test $$status -ne 0 || exit 1; \
	done
	grep -q '^FAIL model_fast_arcs:' $(HANDOFF_LOGS)/handoff_check_model_fast_fails.log
	grep -q '^FAIL model_typical_insertion:' $(HANDOFF_LOGS)/handoff_check_model_typical_fails.log

# the comparison with the reference must fail on a copy with a pin shape moved and an
# obstruction changed, and without its reference
handoff-lef-fails: $(HANDOFF)/dfe.lef
	tclsh flow/handoff_fault_lef.tcl $(HANDOFF)/dfe.lef $(HANDOFF_FAULT)_lef/dfe.lef
	HANDOFF_DIR=$(HANDOFF_FAULT)_lef HANDOFF_REFERENCE=$(HANDOFF_REFERENCE) $(OPENROAD) flow/handoff_check_lef.tcl > $(HANDOFF_LOGS)/handoff_check_lef_fails.log 2>&1; \
	  status=$$?; grep FAIL $(HANDOFF_LOGS)/handoff_check_lef_fails.log; test $$status -ne 0
	grep -q '^FAIL lef_same_pins:' $(HANDOFF_LOGS)/handoff_check_lef_fails.log
	grep -q '^FAIL lef_same_obstructions:' $(HANDOFF_LOGS)/handoff_check_lef_fails.log
	HANDOFF_DIR=$(HANDOFF) HANDOFF_REFERENCE=$(HANDOFF_FAULT)_lef/no_such.txt $(OPENROAD) flow/handoff_check_lef.tcl > $(HANDOFF_LOGS)/handoff_check_lef_missing_fails.log 2>&1; \
	  status=$$?; grep FAIL $(HANDOFF_LOGS)/handoff_check_lef_missing_fails.log; test $$status -ne 0
	grep -q '^FAIL lef_same_read:' $(HANDOFF_LOGS)/handoff_check_lef_missing_fails.log

# utilization over the L-shaped core, 52% within a point
UTILIZATION_DB ?= $(BUILD)/6_final.odb
utilization: $(UTILIZATION_DB)
	UTILIZATION_DB=$(UTILIZATION_DB) $(OPENROAD) scripts/utilization.tcl > $(LOGS)/utilization.log 2>&1; \
	  status=$$?; grep -E '^(core|standard cells|macros|fill|utilization|PASS|FAIL)|Error' $(LOGS)/utilization.log; test $$status -eq 0

# the script must fail without a database, on a core that is not an L and on a figure far off
utilization-fails: $(BUILD)/2_floorplan.odb
	UTILIZATION_DB=$(BUILD)/no_such.odb $(OPENROAD) scripts/utilization.tcl > $(LOGS)/utilization_missing.log 2>&1; test $$? -ne 0
	grep -q 'no database' $(LOGS)/utilization_missing.log
	$(OPENROAD) scripts/utilization_fault.tcl > $(LOGS)/utilization_fault.log 2>&1 || (tail -20 $(LOGS)/utilization_fault.log; exit 1)
	UTILIZATION_DB=$(BUILD)/utilization_notch_fault.odb $(OPENROAD) scripts/utilization.tcl > $(LOGS)/utilization_notch_fault.log 2>&1; test $$? -ne 0
	grep -q '^FAIL core' $(LOGS)/utilization_notch_fault.log
	UTILIZATION_DB=$(BUILD)/utilization_area_fault.odb $(OPENROAD) scripts/utilization.tcl > $(LOGS)/utilization_area_fault.log 2>&1; test $$? -ne 0
	grep -q '^FAIL utilization' $(LOGS)/utilization_area_fault.log

# decap on the final database: locked, within its share of the free sites, and as many as
# routing inserted less what the trim rounds and the ECO stage removed
DECAP_DB ?= $(BUILD)/6_final.odb
decap-report: $(DECAP_DB)
	DECAP_DB=$(DECAP_DB) $(OPENROAD) scripts/decap_report.tcl > $(LOGS)/decap_report.log 2>&1; \
	  status=$$?; grep -E '^(decap|PASS|FAIL)|Error' $(LOGS)/decap_report.log; test $$status -eq 0

# the report must fail without a database, and on a copy with one decap cell unlocked and
# decap over its share
decap-report-fails: $(BUILD)/6_final.odb
	DECAP_DB=$(BUILD)/no_such.odb $(OPENROAD) scripts/decap_report.tcl > $(LOGS)/decap_report_missing.log 2>&1; test $$? -ne 0
	grep -q '^FAIL decap_read' $(LOGS)/decap_report_missing.log
	$(OPENROAD) scripts/decap_report_fault.tcl > $(LOGS)/decap_report_fault.log 2>&1 || (tail -20 $(LOGS)/decap_report_fault.log; exit 1)
	DECAP_DB=$(BUILD)/decap_fault.odb $(OPENROAD) scripts/decap_report.tcl > $(LOGS)/decap_report_fails.log 2>&1; \
	  status=$$?; grep FAIL $(LOGS)/decap_report_fails.log; test $$status -ne 0
	grep -q '^FAIL decap_locked' $(LOGS)/decap_report_fails.log
	grep -q '^FAIL decap_share' $(LOGS)/decap_report_fails.log

# the clock report must fail without a database and on the placed database, before the tree
clock-report-fails: $(BUILD)/3_place.odb
	CLOCK_DB=$(BUILD)/no_such.odb $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_missing.log 2>&1; test $$? -ne 0
	grep -q 'no database' $(LOGS)/clock_report_missing.log
	CLOCK_DB=$(BUILD)/3_place.odb CLOCK_REPORT=$(BUILD)/reports/clock_fault.txt $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_fails.log 2>&1; test $$? -ne 0
	grep -q '^FAIL clock_fanout' $(BUILD)/reports/clock_fault.txt
	grep -q '^FAIL sram_advance' $(BUILD)/reports/clock_fault.txt

# the top level's width check must fail on a copy of the final database with one top-level
# net's rule released
clock-report-width-fails: $(BUILD)/6_final.odb
	$(OPENROAD) scripts/clock_report_fault.tcl > $(LOGS)/clock_report_fault.log 2>&1 || (tail -20 $(LOGS)/clock_report_fault.log; exit 1)
	for corner in "" _slow _fast; do cp $(BUILD)/6_final$$corner.spef $(BUILD)/clock_report_fault$$corner.spef; done
	CLOCK_DB=$(BUILD)/clock_report_fault.odb CLOCK_REPORT=$(BUILD)/reports/clock_width_fault.txt $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_width_fails.log 2>&1; test $$? -ne 0
	grep -q '^FAIL top_level_rule clock_top_net_1:' $(BUILD)/reports/clock_width_fault.txt
	grep -q '^FAIL top_level_width:' $(BUILD)/reports/clock_width_fault.txt

# stalled standard-cell power against full load, from the busy and stalled windows of the workload run
stalled-power: $(BUILD)/6_final.odb
	scripts/stalled_power.sh 2>&1 | tee $(LOGS)/stalled_power.log

# the check must fail on a copy of the final netlist with a buffer chain on the ungated clock,
# on both the share of full load and the stalled milliwatts
stalled-power-fails: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	tclsh scripts/stalled_power_fault.tcl $(BUILD)/6_final.v $(BUILD)/power_fault.v
	POWER_NETLIST=$(BUILD)/power_fault.v POWER_WORK=$(BUILD)/power_fault scripts/stalled_power.sh > $(LOGS)/stalled_power_fails.log 2>&1; \
	  status=$$?; grep FAIL $(LOGS)/stalled_power_fails.log; test $$status -ne 0
	grep -q '^FAIL stalled_power: stalled standard-cell power is .*% of full load' $(LOGS)/stalled_power_fails.log
	grep -q '^FAIL stalled_power: stalled standard-cell power is .* mW, above' $(LOGS)/stalled_power_fails.log

# stalled power at the tree stage, on a netlist of the tree database with its placement
# estimates at the slow corner
stalled-power-tree: $(BUILD)/4_cts.odb
	@mkdir -p $(LOGS)
	TREE_DB=$(BUILD)/4_cts.odb TREE_NETLIST=$(BUILD)/4_cts.v TREE_SPEF=$(BUILD)/4_cts_estimate.spef $(OPENROAD) scripts/tree_netlist.tcl \
	  > $(LOGS)/tree_netlist.log 2>&1 || (tail -20 $(LOGS)/tree_netlist.log; exit 1)
	POWER_NETLIST=$(BUILD)/4_cts.v POWER_SPEF=$(BUILD)/4_cts_estimate_slow.spef POWER_WORK=$(BUILD)/power_tree scripts/stalled_power.sh 2>&1 \
	  | tee $(LOGS)/stalled_power_tree.log

# a shift through every scan chain of the final netlist, the listed spare flops with a tied
# clock pin left out
scan-shift: $(BUILD)/6_final.odb $(BUILD)/6_final_spares.txt
	python3 scripts/scan_shift.py --work $(BUILD)/scan --spares $(BUILD)/6_final_spares.txt $(BUILD)/6_final.v | tee $(LOGS)/scan_shift.log

# the check must fail on a copy with chain 3 cut and a flop of chain 5 out of shift, and for those
# faults, and with one spare flop left off the list
scan-shift-fails: $(BUILD)/6_final.odb $(BUILD)/6_final_spares.txt
	python3 scripts/scan_shift_fault.py $(BUILD)/6_final.v $(BUILD)/scan/shift_fault.v
	python3 scripts/scan_shift.py --work $(BUILD)/scan --spares $(BUILD)/6_final_spares.txt $(BUILD)/scan/shift_fault.v > $(LOGS)/scan_shift_fails.log; \
	  status=$$?; grep FAIL $(LOGS)/scan_shift_fails.log; test $$status -ne 0
	grep -q '^chain 3 .*FAIL  trace stops' $(LOGS)/scan_shift_fails.log
	grep -q '^chain 5 .*FAIL  expected a shift' $(LOGS)/scan_shift_fails.log
	grep -v '^spare_0_flop ' $(BUILD)/6_final_spares.txt > $(BUILD)/scan/spares_fault.txt
	python3 scripts/scan_shift.py --work $(BUILD)/scan --spares $(BUILD)/scan/spares_fault.txt $(BUILD)/6_final.v > $(LOGS)/scan_shift_spare_fails.log; \
	  status=$$?; grep FAIL $(LOGS)/scan_shift_spare_fails.log; test $$status -ne 0
	grep -q '^  not on a chain: spare_0_flop$$' $(LOGS)/scan_shift_spare_fails.log

# spare instances with their master, cluster and place
$(BUILD)/6_final_spares.txt: $(BUILD)/6_final.odb flow/spare_list.tcl
	SPARE_DB=$< SPARE_LIST=$@ $(OPENROAD) flow/spare_list.tcl > $(LOGS)/spare_list.log 2>&1 || (tail -20 $(LOGS)/spare_list.log; exit 1)

# spare clusters: mix, reach, ties, open outputs, flops and clock leaf room
SPARE_DB ?= $(BUILD)/6_final.odb
spare-report: $(SPARE_DB)
	SPARE_DB=$(SPARE_DB) $(OPENROAD) scripts/spare_report.tcl > $(LOGS)/spare_report.log 2>&1; \
	  status=$$?; grep -E '^(clusters|area|PASS|FAIL)|Error' $(LOGS)/spare_report.log; test $$status -eq 0

# the report must fail without a database, and on a copy with a spare input untied, an output
# loaded, a cluster removed, a flop clocked high, a scan path between two spare flops, a cell
# resized and a cluster's leaves full
SPARE_FAULTS = spare_mix spare_reach spare_ties spare_outputs spare_flop_clocks spare_flop_scan spare_clock_leaves
spare-report-fails: $(SPARE_DB)
	SPARE_DB=$(BUILD)/no_such.odb $(OPENROAD) scripts/spare_report.tcl > $(LOGS)/spare_report_missing.log 2>&1; test $$? -ne 0
	grep -q 'no database' $(LOGS)/spare_report_missing.log
	SPARE_DB=$(SPARE_DB) SPARE_FAULT_DB=$(BUILD)/spare_fault.odb $(OPENROAD) scripts/spare_report_fault.tcl > $(LOGS)/spare_report_fault.log 2>&1 \
	  || (tail -20 $(LOGS)/spare_report_fault.log; exit 1)
	SPARE_DB=$(BUILD)/spare_fault.odb SPARE_REPORT=$(BUILD)/reports/spare_fault.txt $(OPENROAD) scripts/spare_report.tcl > $(LOGS)/spare_report_fails.log 2>&1; \
	  status=$$?; grep FAIL $(LOGS)/spare_report_fails.log; test $$status -ne 0
	for check in $(SPARE_FAULTS); do \
	  grep -q "^FAIL $$check:" $(LOGS)/spare_report_fails.log || { echo "$$check did not fail"; exit 1; }; \
	done
