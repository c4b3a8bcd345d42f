# wolin_mxb build: synthesis, layout stages, benches and models

SHELL := /bin/bash
BUILD ?= build
# The layout repeats exactly only at one thread count.
THREADS ?= 4
export THREADS

SIGNOFF_CONFIG := signoff/wolin_mxb.toml
SIGNOFF_OUT := $(BUILD)/signoff

# equivalence is proved on the flow's last netlist
FLOW_DIR ?= $(BUILD)/flow
EQ_NETLIST = $(FLOW_DIR)/6_final.v

.PHONY: all ci ci-function ci-early signoff views clean

all: place

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include tests/tests.mk
include scripts/checks.mk
include model/murphi/murphi.mk

# continuous integration: function checks, the flow to GDS, early sign-off and own checks
ci: ci-function bench-late-sync place ci-early check-floorplan check-targets check-scan check-power-sources final check-layout \
  clock-report eqcheck fourstate

# memory views for the sign-off, without the platform's placeholder power
VIEWS_DIR := $(BUILD)/views
MEMORY_VIEWS := $(VIEWS_DIR)/fakeregfile_64x64.lib $(VIEWS_DIR)/fakeram7_64x256.lib
views: $(MEMORY_VIEWS)

$(VIEWS_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/memory_views.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/memory_views.py $< $@

ci-function: $(MEMORY_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/function

ci-early: $(FLOW_DIR)/3_place.def $(MEMORY_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def -j $(THREADS) --out $(SIGNOFF_OUT)/early

# the whole sign-off, outside continuous integration
# With five cores the two modes' port audits run side by side beside the timing sessions.
SIGNOFF_CORES ?= 5
signoff: $(FLOW_DIR)/6_final.gds $(MEMORY_VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf $(BUILD)/*
