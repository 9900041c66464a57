# CORE-PERIOD SWEEP
# The ring clock is asynchronous to the core clock, so the bench must pass at
# any ratio and phase between the two. Every bench run of the closed design,
# release 1.0, release 1.1 and release 2.0 (the 1 GHz grade) runs at core
# periods from 0.90 to 1.40 ns in steps of 0.05 ns and at four periods that
# drift against the 20 ns ring, each design on its own sources and testbench,
# in the simulator that sign-off runs the bench in. The grade keeps release
# 1.1's testbench, and its RTL is release 1.1's until the grade's own patches
# change it, so it is swept as a design of its own. Release 2.1 (register-file
# clock gates) runs with its own internal checks. 900 runs, so it runs with
# the project's own checks (make signoff) and not in CI. SWEEP_NAMES picks
# some of the designs.
PERIOD_DIR     := build/periods
SWEEP_PERIODS  ?= 0.90 0.95 1.00 1.05 1.10 1.15 1.20 1.25 1.30 1.35 1.40 0.937 1.013 1.237 1.333
SWEEP_JOBS     ?= 12
SWEEP_NAMES    ?= closed release-1.0 release-1.1 release-2.0 release-2.1

sweep_json_closed      := designs/windlass_sre.json
sweep_json_release-1.0 := designs/windlass_sre-eco.json
sweep_json_release-1.1 := designs/windlass_sre-metal.json
sweep_json_release-2.0 := designs/windlass_sre-1ghz.json
sweep_json_release-2.1 := designs/windlass_sre-1ghz-lp.json
sweep_files_closed      = $(SIM_FILES)
sweep_files_release-1.0 = $(addprefix $(ECO_SRC)/,$(eco_sim_files))
sweep_files_release-1.1 = $(addprefix $(METAL_SRC)/,$(eco_sim_files))
sweep_files_release-2.0 = $(call grade_design_files,windlass_sre) \
                          $(addprefix $(METAL_SRC)/,$(filter-out rtl/%,$(eco_sim_files)))
sweep_files_release-2.1 = $(lp_sim_files)
sweep_bench             = $(PERIOD_DIR)/$(1)/verilator/$(SIM_TOP)

.PHONY: period-benches check-periods

# One bench binary for each design, built one after another.
period-benches: eco-sources metal-sources grade-sources sources-1ghz-lp
	$(foreach name,$(SWEEP_NAMES),$(MAKE) $(call sweep_bench,$(name)) SIM_DIR=$(PERIOD_DIR)/$(name) \
	  SIM_FILES="$(sweep_files_$(name))" && ) true

check-periods: period-benches
	rm -rf $(PERIOD_DIR)/runs
	python3 checks/period_sweep.py --out $(PERIOD_DIR)/runs --jobs $(SWEEP_JOBS) --periods "$(SWEEP_PERIODS)" \
	  $(foreach name,$(SWEEP_NAMES),--design $(name)=$(call sweep_bench,$(name))=$(sweep_json_$(name)))
