# wolin_mxb build: synthesis, layout stages, benches and models

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
export THREADS

.PHONY: all ci signoff clean

all: place

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include tests/tests.mk
-include model/murphi/murphi.mk

clean:
	rm -rf $(BUILD)/*
