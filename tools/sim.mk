# four-state runs in Poppy: the RTL, and the synthesized netlist when it exists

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

fourstate: $(FOURSTATE_DIR)/cells_lvt_slvt.v
	@mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(ASAP7_CELL_MODELS) $(FOURSTATE_MODELS) $(FOURSTATE_RTL) tests/fourstate_tb.sv > $(FOURSTATE_DIR)/rtl.f
	$(POPPY) sim -nospecify -f $(FOURSTATE_DIR)/rtl.f --top fourstate_tb --seed 1 > $(FOURSTATE_DIR)/rtl.log 2>&1; \
	  status=$$?; grep -E 'FOURSTATE|Error|error' $(FOURSTATE_DIR)/rtl.log | head -20; \
	  [ $$status -eq 0 ] && grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/rtl.log
	@if [ -f $(FOURSTATE_NETLIST) ]; then \
	  printf '%s\n' $(ASAP7_CELL_MODELS) $(FOURSTATE_DIR)/cells_lvt_slvt.v $(FOURSTATE_MODELS) $(FOURSTATE_NETLIST) \
	    tests/fourstate_tb.sv > $(FOURSTATE_DIR)/netlist.f; \
	  $(POPPY) sim -nospecify -f $(FOURSTATE_DIR)/netlist.f --top fourstate_tb --seed 1 > $(FOURSTATE_DIR)/netlist.log 2>&1; \
	  status=$$?; grep -E 'FOURSTATE|Error|error' $(FOURSTATE_DIR)/netlist.log | head -20; \
	  [ $$status -eq 0 ] && grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/netlist.log; \
	else \
	  echo "no synthesized netlist at $(FOURSTATE_NETLIST): netlist run not done"; \
	fi
