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

# bench with late synchronizers
LATE_SYNC_DIR := $(BUILD)/bench_late_sync
LATE_SYNC_RTL := $(filter-out rtl/mxb_sync2.sv,$(BENCH_RTL)) tb/mxb_sync2_late.sv tb/late_sync_probes.sv

.PHONY: bench-late-sync

$(LATE_SYNC_DIR)/obj/V$(BENCH_TOP): $(LATE_SYNC_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(LATE_SYNC_DIR)
	$(VERILATOR) $(BENCH_FLAGS) -DMXB_LATE_SYNC -Mdir $(LATE_SYNC_DIR)/obj $(LATE_SYNC_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) \
		> $(LATE_SYNC_DIR)/build.log 2>&1 || { tail -40 $(LATE_SYNC_DIR)/build.log; exit 1; }

bench-late-sync: $(LATE_SYNC_DIR)/obj/V$(BENCH_TOP)
	tests/late_sync_runs.sh > $(LATE_SYNC_DIR)/runs.txt
	tests/run_bench.sh $< $(LATE_SYNC_DIR) $(LATE_SYNC_DIR)/runs.txt
