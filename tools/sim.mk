# SIMULATION
POPPY          ?= poppy
VERILATOR      ?= verilator
SIM_THREADS    ?= 4
SIM_DIR        := build/bench
SIM_TOP        := windlass_sre_tb
SIM_PERIOD     := +period_ns=1.25

# Run names as sign-off prints them: plusargs without the plus, joined by commas.
BENCH_RUNS := test=workload test=latency test=merge test=journal test=drain test=storm \
              test=core_reset test=ring_reset test=abort test=credit_hold \
              test=random,seed=1 test=random,seed=2

sim_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/windlass_sre.json"))["files"]))')
SIM_FILES = $(call sim_rtl_files) macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv \
            tb/models/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard tb/sre_tb_*.sv)) tb/windlass_sre_tb.sv \
            tb/sre_internal_checks.sv

# A run passes when it exits cleanly, prints no BENCH FAIL or error and ends
# with BENCH PASS. $(1) is the log and $(2) the exit status.
define sim_judge
if [ $(2) -eq 0 ] && ! grep -q -E '^BENCH FAIL|%Error|Assertion failed|ERROR:|error:' $(1) \
   && [ "$$(grep -E '^BENCH ' $(1) | tail -n 1)" = "BENCH PASS" ] \
   && [ "$$(grep -v -E '^- |^$$' $(1) | tail -n 1)" = "BENCH PASS" ]; then \
  passed=$$((passed + 1)); echo "pass  $$run  $$seconds s"; \
else \
  failed=$$((failed + 1)); echo "FAIL  $$run  $$seconds s  (see $(1))"; grep -E '^BENCH FAIL|%Error|ERROR:|error:' $(1) | head -5; \
fi
endef

.PHONY: bench bench-verilator

$(SIM_DIR)/files.f: designs/windlass_sre.json tools/sim.mk
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_FILES) > $@

bench: $(SIM_DIR)/files.f
	mkdir -p $(SIM_DIR)/poppy
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/poppy/$$run.log; \
	  start=$$(date +%s%N); \
	  $(POPPY) sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed 1 --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    +$$(echo $$run | sed 's/,/ +/g') $(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); seconds=$$((tenths / 10)).$$((tenths % 10)); \
	  $(call sim_judge,$$log,$$status); \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_DIR)/files.f $(SIM_FILES)
	rm -rf $(SIM_DIR)/verilator
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(SIM_TOP) -f $(SIM_DIR)/files.f -Mdir $(SIM_DIR)/verilator -o $(SIM_TOP) \
	  > $(SIM_DIR)/verilator.log 2>&1 || { grep -A4 '%Error' $(SIM_DIR)/verilator.log | head -40; exit 1; }

bench-verilator: $(SIM_DIR)/verilator/$(SIM_TOP)
	mkdir -p $(SIM_DIR)/runs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/runs/$$run.log; \
	  start=$$(date +%s%N); \
	  $(SIM_DIR)/verilator/$(SIM_TOP) +$$(echo $$run | sed 's/,/ +/g') $(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); seconds=$$((tenths / 10)).$$((tenths % 10)); \
	  $(call sim_judge,$$log,$$status); \
	done; \
	echo "bench-verilator: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# QUEUE DEPTH RANGE
# The workload on copies of the RTL at the ends of the accepted range of
# BANK_QUEUE_DEPTH. The frozen depth is the one in rtl/sre_pkg.sv.
.PHONY: bench-depths bench-depth-8 bench-depth-32
bench-depths: bench-depth-8 bench-depth-32

bench-depth-8 bench-depth-32: bench-depth-%: $(SIM_DIR)/files.f
	rm -rf $(SIM_DIR)/depth-$*
	mkdir -p $(SIM_DIR)/depth-$*
	sed -E 's/(BANK_QUEUE_DEPTH *= *)[0-9]+;/\1$*;/' rtl/sre_pkg.sv > $(SIM_DIR)/depth-$*/sre_pkg.sv
	grep -q 'BANK_QUEUE_DEPTH = $*;' $(SIM_DIR)/depth-$*/sre_pkg.sv
	sed 's#^rtl/sre_pkg.sv$$#$(SIM_DIR)/depth-$*/sre_pkg.sv#' $(SIM_DIR)/files.f > $(SIM_DIR)/depth-$*/files.f
	@passed=0; failed=0; \
	for run in test=workload test=storm; do \
	  log=$(SIM_DIR)/depth-$*/$$run.log; \
	  start=$$(date +%s%N); \
	  $(POPPY) sim -f $(SIM_DIR)/depth-$*/files.f --top $(SIM_TOP) --seed 1 --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    +$$run $(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); seconds=$$((tenths / 10)).$$((tenths % 10)); \
	  $(call sim_judge,$$log,$$status); \
	done; \
	grep -h '^FIGURE' $(SIM_DIR)/depth-$*/*.log | sed 's/^/depth $*: /'; \
	grep -q '^FIGURE records_per_kcycle 1000$$' $(SIM_DIR)/depth-$*/test=workload.log || { echo "depth $*: throughput below one record a cycle"; failed=$$((failed + 1)); }; \
	echo "depth $*: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
