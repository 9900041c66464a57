# SETTINGS
POPPY           ?= poppy
CHECKS_DIR      ?= build/checks
CHECK_THREADS   ?= 4
CHECK_WALL_S    ?= 900
CHECK_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
SCAN_LEVELS     := sre_slice sre_front windlass_sre
SCAN_STAGE      ?= place/placed
CHECKS_BUILD    ?= build

# The top's netlist holds the partitions as black boxes, so their placed
# netlists are linked under it and bits 0 to 9 are shifted through them.
SCAN_BLOCKS_windlass_sre := sre_front sre_slice

# SCAN_STAGE=final/final takes the final netlists, CHECKS_BUILD another
# build folder (build/1ghz for the speed grade), SCAN_NETLIST another netlist
# of the level alone and SCAN_BLOCK_NAME another netlist of a block.
scan_netlist = $(or $(SCAN_NETLIST),$(CHECKS_BUILD)/$(1)/$(SCAN_STAGE).v)
scan_block   = $(or $(SCAN_BLOCK_$(1)),$(CHECKS_BUILD)/$(1)/$(SCAN_STAGE).v)

# CHECKS_DESIGN names the design whose RTL the reset check simulates.
CHECKS_DESIGN   ?= windlass_sre
checks_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(CHECKS_DESIGN).json"))["files"]))')

# $(1) is the log, $(2) the exit status and $(3) the word that starts the
# bench's lines. Only a clean exit whose last such line is a PASS passes.
define checks_judge
grep -E '^$(3)|ERROR|%Error|error:' $(1) | head -40; \
[ $(2) -eq 0 ] && ! grep -q -E '^ERROR|%Error|error:' $(1) && [ "$$(grep -E '^$(3)' $(1) | tail -n 1)" = "$(3) PASS" ]
endef

.PHONY: check-scan $(addprefix check-scan-,$(SCAN_LEVELS)) check-reset-x

# SCAN SHIFT
# The kit's cell models run without their specify blocks and start unknown.
# The bench's clock gate model is given as a source, so it stands in for the
# kit's model of the same name, which comes from a library file.
check-scan: $(addprefix check-scan-,$(SCAN_LEVELS))

$(addprefix check-scan-,$(SCAN_LEVELS)): check-scan-%:
	rm -rf $(CHECKS_DIR)/scan/$*
	python3 checks/scan_chains.py $(call scan_netlist,$*) $* --lef '$(CHECK_PLATFORM)/lef/*.lef' \
	  $(foreach block,$(SCAN_BLOCKS_$*),--block $(block)=$(call scan_block,$(block))) --out $(CHECKS_DIR)/scan/$*
	{ printf '%s\n' $(CHECKS_DIR)/scan/$*/scan_chain_pkg.sv $(CHECKS_DIR)/scan/$*/netlist.v \
	    $(foreach block,$(SCAN_BLOCKS_$*),$(CHECKS_DIR)/scan/$*/$(block).v) $(CHECKS_DIR)/scan/$*/scan_harness.sv \
	    tb/models/ICGx1_ASAP7_75t_R.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv tests/scan_shift_tb.sv; \
	  for model in $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v $(CHECK_PLATFORM)/verilog/stdcell/empty.v; do \
	    echo "-v $$model"; done; } > $(CHECKS_DIR)/scan/$*/files.f
	timeout $(CHECK_WALL_S) $(POPPY) sim -f $(CHECKS_DIR)/scan/$*/files.f --top scan_shift_tb -nospecify --seed 1 --timescale 1ns/1ps \
	  --threads $(CHECK_THREADS) > $(CHECKS_DIR)/scan/$*/sim.log 2>&1; status=$$?; \
	  $(call checks_judge,$(CHECKS_DIR)/scan/$*/sim.log,$$status,SCAN)

# RESET FROM UNKNOWN STATE
# RESET_X_PATCH applies a change to the copy of the RTL that is simulated,
# and RESET_X_PERIOD_NS sets another core period.
RESET_X_PERIOD_NS ?= 1.25
check-reset-x:
	rm -rf $(CHECKS_DIR)/reset_x
	mkdir -p $(CHECKS_DIR)/reset_x
	cp --parents $(checks_rtl_files) $(CHECKS_DIR)/reset_x
	$(if $(RESET_X_PATCH),patch -p1 -d $(CHECKS_DIR)/reset_x < $(RESET_X_PATCH))
	printf '%s\n' $(addprefix $(CHECKS_DIR)/reset_x/,$(checks_rtl_files)) macros/fakeregfile_128x64.sv \
	  macros/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tests/reset_x_tb.sv > $(CHECKS_DIR)/reset_x/files.f
	timeout $(CHECK_WALL_S) $(POPPY) sim -f $(CHECKS_DIR)/reset_x/files.f --top reset_x_tb --seed 1 --timescale 1ns/1ps \
	  --threads $(CHECK_THREADS) +period_ns=$(RESET_X_PERIOD_NS) > $(CHECKS_DIR)/reset_x/sim.log 2>&1; status=$$?; \
	  $(call checks_judge,$(CHECKS_DIR)/reset_x/sim.log,$$status,RESET X)
