# testbench runs in Verilator, outside the sign-off command

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := wolin_mxb_tb
BENCH_RTL := rtl/mxb_pkg.sv $(filter-out rtl/mxb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard models/*.sv)) tb/kit_cells.sv
BENCH_SOURCES := model/mxb_ref_model.sv tb/wolin_mxb_tb.sv
VERILATOR ?= verilator
BENCH_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) -j $(THREADS)

.PHONY: bench depth

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	tests/run_bench.sh $< $(BENCH_DIR)

depth:
	tests/depth.sh $(BUILD)/depth
