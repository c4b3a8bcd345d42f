# four-state runs in Poppy: the RTL and the synthesized netlist

POPPY ?= poppy
FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_NETLIST ?= $(BUILD)/synth/wolin_mxb.v
ASAP7_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
FOURSTATE_RTL := rtl/mxb_pkg.sv $(filter-out rtl/mxb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FOURSTATE_MODELS := $(sort $(wildcard models/*.sv))

.PHONY: fourstate

# scan shift runs of the placed netlist, to which scripts/check_scan.py appends the file list of its bench, the
# netlist and the models
SCAN_SIM = $(POPPY) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed 1 --top scan_tb -f

# The kit ships Verilog models for its RVT cells only. The LVT and SLVT cells
# behave alike, so copies with their names (primitives left out) are made in
# the build folder for the netlist run.
$(FOURSTATE_DIR)/cells_lvt_slvt.v: $(ASAP7_CELL_MODELS)
	@mkdir -p $(@D)
	cat $^ | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' > $@.body
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.body > $@
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $@.body >> $@
	rm $@.body

# ring_clk phases in ps
FOURSTATE_PHASES ?= 0 250 500 750 1000 1250 1500 1750 2000 2250 2500 2750 3000 3250 3500 3750
FOURSTATE_SIM = $(POPPY) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top fourstate_tb --seed 1

# a missing netlist fails the target, since its runs are part of the check
fourstate: $(FOURSTATE_DIR)/cells_lvt_slvt.v
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(ASAP7_CELL_MODELS) $(FOURSTATE_MODELS) $(FOURSTATE_RTL) tests/fourstate_tb.sv > $(FOURSTATE_DIR)/rtl.f
	@printf '%s\n' $(ASAP7_CELL_MODELS) $(FOURSTATE_DIR)/cells_lvt_slvt.v $(FOURSTATE_MODELS) $(FOURSTATE_NETLIST) \
	  tests/fourstate_tb.sv > $(FOURSTATE_DIR)/netlist.f
	@failed=0; start=$$(date +%s); \
	for view in rtl netlist; do \
	  if [ $$view = netlist ] && [ ! -f $(FOURSTATE_NETLIST) ]; then \
	    echo "netlist  FAIL: no synthesized netlist at $(FOURSTATE_NETLIST)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  for phase in $(FOURSTATE_PHASES); do \
	    log=$(FOURSTATE_DIR)/$$view.$$phase.log; \
	    $(FOURSTATE_SIM) -f $(FOURSTATE_DIR)/$$view.f +ring_phase_ps=$$phase > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^FOURSTATE PASS' $$log; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-8s %4s ps  %s\n' $$view $$phase $$result; \
	    [ $$result = pass ] || grep -E 'FOURSTATE|rror' $$log | head -10; \
	  done; \
	done; \
	echo "four-state runs: $$failed failed in $$(( $$(date +%s) - start )) s, logs in $(FOURSTATE_DIR)"; \
	[ $$failed -eq 0 ]
