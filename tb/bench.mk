# ============================================================
# bench.mk : build the testbench and run every entry of runs.txt
# ============================================================

BENCH_DIR   ?= build/tb/verilator
PERIOD_NS   ?= 1.176
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
BENCH_FILES := $(shell cat tb/files.f)

.PHONY: bench bench-run

bench: $(BENCH_DIR)/obj/xbar_tb

$(BENCH_DIR)/obj/xbar_tb: tb/files.f $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --build-jobs 4 --top-module xbar_tb \
	  -Mdir $(BENCH_DIR)/obj -o xbar_tb -f tb/files.f $(addprefix -v ,$(CELL_MODELS)) \
	  > $(BENCH_DIR)/build.log 2>&1

# A run passes when it exits cleanly, prints BENCH PASS and reports no error.
bench-run: bench
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',='); \
	  log="$(BENCH_DIR)/$$name.log"; \
	  $(BENCH_DIR)/obj/xbar_tb $$plusargs +period_ns=$(PERIOD_NS) > "$$log" 2>&1; status=$$?; \
	  printf '%-28s %s\n' "$$name" "$$(grep -h '^BENCH' "$$log" | tail -n 1)"; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' "$$log" || grep -qE '^(BENCH FAIL|ERROR)|%Error' "$$log"; then \
	    failed=$$((failed + 1)); \
	  fi; \
	done < tb/runs.txt; \
	echo "$$failed runs failed"; \
	[ $$failed -eq 0 ]
