# CORE-PERIOD SWEEP
# The ring clock is asynchronous to the core clock, so the bench must pass at
# any ratio and phase between the two. Every bench run of the closed design,
# release 1.0 and release 1.1 runs at core periods from 0.90 to 1.40 ns in
# steps of 0.05 ns and at four periods that drift against the 20 ns ring, each
# design on its own sources and testbench, in the simulator that sign-off runs
# the bench in. 540 runs, about 2.5 minutes with 14 jobs after three bench
# builds of about a minute each, so it runs with the project's own checks
# (make signoff) and not in CI.
PERIOD_DIR     := build/periods
SWEEP_PERIODS  ?= 0.90 0.95 1.00 1.05 1.10 1.15 1.20 1.25 1.30 1.35 1.40 0.937 1.013 1.237 1.333
SWEEP_JOBS     ?= 12
SWEEP_DESIGNS  := closed=$(PERIOD_DIR)/closed/verilator/$(SIM_TOP)=designs/windlass_sre.json \
                  release-1.0=$(PERIOD_DIR)/release-1.0/verilator/$(SIM_TOP)=designs/windlass_sre-eco.json \
                  release-1.1=$(PERIOD_DIR)/release-1.1/verilator/$(SIM_TOP)=designs/windlass_sre-metal.json

.PHONY: period-benches check-periods

# One bench binary for each design, built one after another.
period-benches: eco-sources metal-sources
	$(MAKE) $(PERIOD_DIR)/closed/verilator/$(SIM_TOP) SIM_DIR=$(PERIOD_DIR)/closed
	$(MAKE) $(PERIOD_DIR)/release-1.0/verilator/$(SIM_TOP) SIM_DIR=$(PERIOD_DIR)/release-1.0 \
	  SIM_FILES="$(addprefix $(ECO_SRC)/,$(eco_sim_files))"
	$(MAKE) $(PERIOD_DIR)/release-1.1/verilator/$(SIM_TOP) SIM_DIR=$(PERIOD_DIR)/release-1.1 \
	  SIM_FILES="$(addprefix $(METAL_SRC)/,$(eco_sim_files))"

check-periods: period-benches
	rm -rf $(PERIOD_DIR)/runs
	python3 checks/period_sweep.py --out $(PERIOD_DIR)/runs --jobs $(SWEEP_JOBS) --periods "$(SWEEP_PERIODS)" \
	  $(addprefix --design ,$(SWEEP_DESIGNS))
