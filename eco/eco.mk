# SERIAL-ARITHMETIC ECO SOURCES
# The closed design's sources stay as they are. The ECO's RTL and testbench
# are a copy under build/eco/src with the patches below applied.
ECO_SRC     := build/eco/src
ECO_STAGE   := build/eco/stage
ECO_PATCHES := eco/serial_compare.patch eco/wrap_test.patch

.PHONY: eco-sources eco-refresh

# Every patch must apply with no fuzz. The copy is assembled aside and then
# synced by content, so files that did not change keep their dates and the
# ECO's synthesis is not redone for nothing.
eco-sources:
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE) $(ECO_SRC)
	cp -r rtl tb macros $(ECO_STAGE)/
	find rtl tb macros -type f | LC_ALL=C sort | xargs sha256sum > build/eco/sources.sha256
	for patch_file in $(ECO_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $(ECO_STAGE) < $$patch_file || exit 1; \
	done
	rsync -rc --delete $(ECO_STAGE)/ $(ECO_SRC)/
	rm -rf $(ECO_STAGE)

# Rewrites one patch from an edited copy under build/eco/src, for example
# make eco-refresh PATCH=eco/wrap_test.patch FILES=tb/sre_tb_wrap_pkg.sv
# (FILES adds files that the patch does not touch yet).
eco-refresh:
	bash eco/refresh_patch.sh $(PATCH) $(ECO_SRC) $(FILES)

# ECO TESTBENCH
# The simulator's bench target run on other sources: the ECO's RTL and
# testbench, or the ECO's testbench on the closed RTL, where test=wrap must
# fail. The file list is the closed one with the wrap run's package added.
eco_bench_runs = $(shell python3 -c 'import json; print(" ".join(a.replace("+", "").replace(" ", ",") for a in json.load(open("designs/windlass_sre-eco.json"))["bench"]["plusargs"]))')
eco_sim_files = $(patsubst tb/windlass_sre_tb.sv,tb/sre_tb_wrap_pkg.sv tb/windlass_sre_tb.sv,$(SIM_FILES))

.PHONY: bench-eco bench-eco-closed

bench-eco: eco-sources
	$(MAKE) bench SIM_DIR=build/bench-eco BENCH_RUNS="$(call eco_bench_runs)" \
	  SIM_FILES="$(addprefix $(ECO_SRC)/,$(eco_sim_files))"

bench-eco-closed: eco-sources
	$(MAKE) bench SIM_DIR=build/bench-eco-closed BENCH_RUNS=test=wrap \
	  SIM_FILES="$(foreach file,$(eco_sim_files),$(if $(filter rtl/%,$(file)),$(file),$(ECO_SRC)/$(file)))"

# RELEASE 1.1 SOURCES
# Release 1.1 clears credit_error when the status is captured. Its RTL and
# testbench are a copy under build/metal/src with release 1.0's patches and
# one more, assembled and synced in the same way as the ECO's copy.
METAL_SRC     := build/metal/src
METAL_STAGE   := build/metal/stage
METAL_BASE    := build/metal/base
METAL_PATCH   := eco/credit_error_capture.patch
METAL_PATCHES := $(ECO_PATCHES) $(METAL_PATCH)

.PHONY: metal-sources metal-refresh

metal-sources:
	rm -rf $(METAL_STAGE)
	mkdir -p $(METAL_STAGE) $(METAL_SRC)
	cp -r rtl tb macros $(METAL_STAGE)/
	for patch_file in $(METAL_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $(METAL_STAGE) < $$patch_file || exit 1; \
	done
	rsync -rc --delete $(METAL_STAGE)/ $(METAL_SRC)/
	rm -rf $(METAL_STAGE)

# Rewrites release 1.1's patch from an edited copy under build/metal/src, for
# example make metal-refresh FILES=tb/sre_tb_if.sv. The patch applies on top
# of release 1.0's, so the script runs in build/metal/base, which holds release
# 1.0's sources and their checksums where the script looks for them.
metal-refresh:
	rm -rf $(METAL_BASE)
	mkdir -p $(METAL_BASE)/build/eco
	cp -r rtl tb macros $(METAL_BASE)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --silent -r - -d $(METAL_BASE) < $$patch_file || exit 1; \
	done
	cd $(METAL_BASE) && find rtl tb macros -type f | LC_ALL=C sort | xargs sha256sum > build/eco/sources.sha256
	test -e $(METAL_PATCH) || : > $(METAL_PATCH)
	cd $(METAL_BASE) && bash $(CURDIR)/eco/refresh_patch.sh $(CURDIR)/$(METAL_PATCH) $(CURDIR)/$(METAL_SRC) $(FILES)

# RELEASE 1.1 TESTBENCH
# The twelve runs of release 1.1 on its own RTL, and its credit run on release
# 1.0's RTL, where it must fail.
metal_bench_runs = $(shell python3 -c 'import json; print(" ".join(a.replace("+", "").replace(" ", ",") for a in json.load(open("designs/sre_slice-metal.json"))["bench"]["plusargs"]))')

.PHONY: bench-metal bench-metal-base

bench-metal: metal-sources
	$(MAKE) bench SIM_DIR=build/bench-metal BENCH_RUNS="$(call metal_bench_runs)" \
	  SIM_FILES="$(addprefix $(METAL_SRC)/,$(eco_sim_files))"

bench-metal-base: eco-sources metal-sources
	$(MAKE) bench SIM_DIR=build/bench-metal-base BENCH_RUNS=test=credit_hold \
	  SIM_FILES="$(foreach file,$(eco_sim_files),$(if $(filter rtl/%,$(file)),$(ECO_SRC)/$(file),$(METAL_SRC)/$(file)))"

# THE 1 GHZ SPEED GRADE'S SOURCES
# Release 2.0 is release 1.1's function laid out again at 1.0 ns. Its RTL is
# a copy under build/1ghz/src with release 1.1's three patches and then the
# grade's own series, eco/1ghz/*.patch in the order of their names. The
# grade's patches touch rtl/ alone: the testbench stays release 1.1's, which
# the grade's configurations read from build/metal/src.
GRADE_SRC     := build/1ghz/src
GRADE_STAGE   := build/1ghz/stage
GRADE_PATCHES := $(sort $(wildcard eco/1ghz/*.patch))

.PHONY: grade-sources

grade-sources: metal-sources
	rm -rf $(GRADE_STAGE)
	mkdir -p $(GRADE_STAGE) $(GRADE_SRC)
	cp -r rtl tb macros $(GRADE_STAGE)/
	for patch_file in $(METAL_PATCHES) $(GRADE_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $(GRADE_STAGE) < $$patch_file || exit 1; \
	done
	for patch_file in $(GRADE_PATCHES); do \
	  if grep -E '^(\+\+\+|---) ' $$patch_file | grep -v -E '^(\+\+\+|---) (a|b)/rtl/|/dev/null' ; then \
	    echo "$$patch_file touches more than rtl/"; exit 1; \
	  fi; \
	done
	diff -r $(GRADE_STAGE)/tb $(METAL_SRC)/tb
	rsync -rc --delete $(GRADE_STAGE)/ $(GRADE_SRC)/
	rm -rf $(GRADE_STAGE)

# RELEASE 2.1 SOURCES
# Release 2.1 gates each register file's clocks by its port enables. Its RTL
# is a copy under build/1ghz-lp/src with release 1.1's three patches, the
# grade's series and then release 2.1's own, eco/1ghz-lp/*.patch in the order
# of their names. Release 2.1's patches touch rtl/ and the internal checks
# (tb/sre_internal_checks.sv) alone; every other testbench file stays release
# 1.1's, which release 2.1's configurations read from build/metal/src.
LP_SRC     := build/1ghz-lp/src
LP_STAGE   := build/1ghz-lp/stage
LP_PATCHES := $(sort $(wildcard eco/1ghz-lp/*.patch))

.PHONY: sources-1ghz-lp

sources-1ghz-lp: metal-sources
	rm -rf $(LP_STAGE)
	mkdir -p $(LP_STAGE) $(LP_SRC)
	cp -r rtl tb macros $(LP_STAGE)/
	for patch_file in $(METAL_PATCHES) $(GRADE_PATCHES) $(LP_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d $(LP_STAGE) < $$patch_file || exit 1; \
	done
	for patch_file in $(LP_PATCHES); do \
	  if grep -E '^(\+\+\+|---) ' $$patch_file \
	     | grep -v -E '^(\+\+\+|---) ((a|b)/rtl/|(a|b)/tb/sre_internal_checks\.sv)|/dev/null' ; then \
	    echo "$$patch_file touches more than rtl/ and the internal checks"; exit 1; \
	  fi; \
	done
	diff -r -x sre_internal_checks.sv $(LP_STAGE)/tb $(METAL_SRC)/tb
	rsync -rc --delete $(LP_STAGE)/ $(LP_SRC)/
	rm -rf $(LP_STAGE)

# RELEASE 2.1 TESTBENCH
# Release 1.1's twelve runs on release 2.1's RTL at the grade's 1.0 ns, with
# release 2.1's internal checks, which hold a row for each register-file port
# clock gate. The target reads the copy as it stands and does not make it
# (make sources-1ghz-lp first), so that a fault planted in the copy is what
# it runs. BENCH_RUNS picks some of the runs.
lp_bench_runs = $(shell python3 -c 'import json; print(" ".join(a.replace("+", "").replace(" ", ",") for a in json.load(open("designs/windlass_sre-1ghz-lp.json"))["bench"]["plusargs"]))')
lp_sim_files  = $(call lp_design_files,windlass_sre) $(addprefix $(LP_SRC)/,$(filter-out rtl/%,$(eco_sim_files)))

.PHONY: bench-1ghz-lp

bench-1ghz-lp:
	test -d $(LP_SRC)/rtl || { echo "bench-1ghz-lp: no copy of release 2.1's sources; run make sources-1ghz-lp"; exit 1; }
	$(MAKE) bench SIM_DIR=build/bench-1ghz-lp BENCH_RUNS="$(or $(BENCH_RUNS),$(call lp_bench_runs))" \
	  SIM_PERIOD=+period_ns=1.0 SIM_FILES="$(lp_sim_files)"
