# project checks of the targets that sign-off does not measure
# Each check also runs on its bad input from tests/cases and must fail there.

CHECKS_DIR := $(BUILD)/checks
CHECKS_STAGE ?= 3_place
CLOCK_STAGE ?= 6_final
# extracted parasitics of the final stage; other stages are timed on estimates
CLOCK_SPEF ?= $(if $(filter 6_final,$(CLOCK_STAGE)),$(FLOW_DIR)/6_final.spef)
CLOCK_CORNERS ?= slow fast
SCAN_MODELS = $(ASAP7_CELL_MODELS) $(PLATFORM_DIR)/verilog/stdcell/empty.v $(FOURSTATE_DIR)/cells_lvt_slvt.v \
  $(sort $(wildcard models/*.sv))

.PHONY: checks check-scan check-targets clock-report

checks: check-scan check-targets clock-report

# scan shift through every chain
$(CHECKS_DIR)/scan_bad/$(CHECKS_STAGE).v: $(FLOW_DIR)/$(CHECKS_STAGE).v tests/cases/scan_swap.sed
	@mkdir -p $(@D)
	sed -f tests/cases/scan_swap.sed $< > $@
	@! cmp -s $< $@ || { echo "no scan connection was swapped in $@"; exit 1; }

check-scan: $(FLOW_DIR)/$(CHECKS_STAGE).v $(CHECKS_DIR)/scan_bad/$(CHECKS_STAGE).v $(FOURSTATE_DIR)/cells_lvt_slvt.v
	$(PYTHON) scripts/check_scan.py --netlist $< --settings flow/flow.mk --work $(CHECKS_DIR)/scan \
	  --simulator '$(SCAN_SIM)' --models $(SCAN_MODELS)
	$(PYTHON) scripts/check_scan.py --netlist $(CHECKS_DIR)/scan_bad/$(CHECKS_STAGE).v --settings flow/flow.mk \
	  --work $(CHECKS_DIR)/scan_bad --simulator '$(SCAN_SIM)' --models $(SCAN_MODELS) --expect-fail structure,shift

# clock gating, threshold mix and utilization
check-targets: $(FLOW_DIR)/$(CHECKS_STAGE).def $(FLOW_DIR)/$(CHECKS_STAGE).v
	$(PYTHON) scripts/check_targets.py --def $(FLOW_DIR)/$(CHECKS_STAGE).def --netlist $(FLOW_DIR)/$(CHECKS_STAGE).v \
	  --settings flow/flow.mk
	$(PYTHON) scripts/check_targets.py --def tests/cases/targets_bad.def --netlist tests/cases/targets_bad.v \
	  --settings flow/flow.mk --expect-fail gating,threshold,utilization

# per-region clock report, one corner a session
# The bad database is the clock tree with the gate of port 0 moved to the far corner of the core.
$(CHECKS_DIR)/clock/$(CLOCK_STAGE)_gate_moved.odb: $(FLOW_DIR)/$(CLOCK_STAGE).odb tests/cases/clock_gate_moved.tcl
	@mkdir -p $(@D)
	CLOCK_GOOD_DB=$< CLOCK_BAD_DB=$@ $(PNR) tests/cases/clock_gate_moved.tcl > $(@D)/gate_moved.log 2>&1 \
	  || { tail -20 $(@D)/gate_moved.log; exit 1; }

clock-report: $(FLOW_DIR)/$(CLOCK_STAGE).odb $(CHECKS_DIR)/clock/$(CLOCK_STAGE)_gate_moved.odb
	@mkdir -p $(CHECKS_DIR)/clock
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  report=$(CHECKS_DIR)/clock/$(CLOCK_STAGE)_$$corner; \
	  rm -f $$report.txt; \
	  CLOCK_CORNER=$$corner CLOCK_DB=$< CLOCK_SDC=$(FLOW_SDC) CLOCK_REPORT=$$report.txt CLOCK_PENDING=signoff/pending \
	    $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) $(PNR) scripts/clock_report.tcl > $$report.log 2>&1 || status=1; \
	  cat $$report.txt 2>/dev/null || tail -20 $$report.log; \
	  tail -1 $$report.log; \
	done; \
	report=$(CHECKS_DIR)/clock/$(CLOCK_STAGE)_gate_moved_slow; \
	CLOCK_CORNER=slow CLOCK_DB=$(CHECKS_DIR)/clock/$(CLOCK_STAGE)_gate_moved.odb CLOCK_SDC=$(FLOW_SDC) \
	  CLOCK_REPORT=$$report.txt EXPECT_FAIL=insertion $(PNR) scripts/clock_report.tcl > $$report.log 2>&1 || status=1; \
	tail -1 $$report.log; \
	exit $$status

# bump points of the sign-off configuration
# The committed file must be what the generator makes from this floorplan's grid, and the generator must
# refuse a floorplan without top straps and a pad narrower than a strap.
BUMP_ARGS := --layer M9 --pitch 50 --pad 16 --step 4
.PHONY: power-sources check-power-sources
power-sources: $(FLOW_DIR)/3_place.def
	$(PYTHON) scripts/power_sources.py --def $< $(BUMP_ARGS) -o signoff/power_sources.toml

check-power-sources: $(FLOW_DIR)/3_place.def
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/power_sources.py --def $< $(BUMP_ARGS) -o $(CHECKS_DIR)/power_sources.toml
	cmp $(CHECKS_DIR)/power_sources.toml signoff/power_sources.toml
	! $(PYTHON) scripts/power_sources.py --def tests/cases/floorplan_bad.def $(BUMP_ARGS) \
	  -o $(CHECKS_DIR)/power_sources_bad.toml
	! $(PYTHON) scripts/power_sources.py --def $< --layer M9 --pitch 50 --pad 1 --step 4 \
	  -o $(CHECKS_DIR)/power_sources_narrow.toml

# routed layout: overflow, router violations, antennas, wiring and slack at both corners, each clean or pending
.PHONY: check-layout
check-layout: $(FLOW_DIR)/6_final.odb
	$(PYTHON) scripts/check_layout.py --reports $(FLOW_DIR)/reports --pending signoff/pending
	$(PYTHON) scripts/check_layout.py --reports tests/cases/layout_bad --pending tests/cases/layout_bad/pending \
	  --expect-fail layout:overflow,layout:router_violations,layout:antennas,layout:wiring,layout:setup_slow,layout:hold_fast
