# tool commands
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
PNR ?= $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

TOP := wolin_mxb

# sources in the order that design.json lists them
SYNTH_RTL := $(shell python3 -c 'import glob, json; files = []; [files.append(f) for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p)) if f not in files]; print(" ".join(files))')

# synthesis
# DEPTH sets CHANNEL_QUEUE_DEPTH; empty leaves the RTL's default.
DEPTH ?= 2
# Synthesis runs at high effort, whose netlists place and route closer to their clock than those of medium
# effort (run record r21).
SYNTH_EFFORT ?= high
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/func.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/depth.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(DEPTH)' | cmp -s - $@ || echo '$(DEPTH)' > $@

$(SYNTH_NETLIST): $(SYNTH_RTL) design.json tools/synth.tcl $(SYNTH_SDC) $(SYNTH_DIR)/depth.txt
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_RTL='$(SYNTH_RTL)' SYNTH_DEPTH='$(DEPTH)' SYNTH_OUT=$(SYNTH_DIR) \
	  SYNTH_SDC=$(SYNTH_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|standard_cells|registers|vt) ' $(SYNTH_DIR)/counts.txt

# libraries at SS for the reference, equivalence and gate models
SS_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# four-state gate simulation
# The kit's flop and clock gate models cover RVT only, which is all that synthesis maps them to. Models
# of the logic cells of every Vt are written from Liberty.
GATE_NETLIST ?= $(SYNTH_NETLIST)
GATE_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(BUILD)/synth/logic_models.v
GATE_MACRO_MODELS := models/fakeregfile_64x64.sv models/fakeram7_64x256.sv

$(BUILD)/synth/logic_models.v: tools/tools.mk
	@mkdir -p $(@D)
	$(GATESYN) models $(addprefix --lib ,$(filter-out %_SEQ_RVT_SS_nldm_220123.lib %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib,$(SS_LIBS))) -o $@

# equivalence of the flow's last netlist with the RTL
# Scan is held off: scan_en is 0, and the scan outputs leave both designs. Both designs start from both
# resets held for 4 cycles, the specification's minimum reset length. The checker refuses inputs
# behind a symbolic link or in its own folder, so it runs in the real folder with the inputs one below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR := $(BUILD)/eqcheck
EQ_SCAN_OUTPUTS := scan_out scan_ring_out
EQ_WALL ?= 3600

.PHONY: eqcheck
eqcheck: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) $(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) \
	  $(if $(DEPTH),-G CHANNEL_QUEUE_DEPTH=$(DEPTH)) --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	tclsh tools/eqcheck/strip_outputs.tcl $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v $(EQ_SCAN_OUTPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(EQ_WALL)|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e "s|@LIBS@|$(EQ_LIBS)|" \
	  tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && md5sum in/ref.v in/netlist.v && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; if [ $$status -eq 0 ]; then tail -3 eqcheck.log; else tail -40 eqcheck.log; fi; exit $$status

empty :=
space := $(empty) $(empty)
comma := ,
EQ_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)')))

.PHONY: FORCE
FORCE:
