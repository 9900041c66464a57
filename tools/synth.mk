GATESYN         ?= gatesyn
SYNTH_THREADS   ?= 4
SYNTH_VT        ?= LVT RVT
SYNTH_LEVELS    := sre_slice sre_front windlass_sre

SYNTH_MACROS_sre_slice        := fakeregfile_128x64
SYNTH_MACROS_sre_front        := fakeregfile_64x64
SYNTH_MACROS_windlass_sre     :=

# The top takes the partitions as black boxes, since they are hardened apart.
SYNTH_BLACKBOXES_sre_slice    :=
SYNTH_BLACKBOXES_sre_front    :=
SYNTH_BLACKBOXES_windlass_sre := sre_front sre_slice

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: $(addprefix synth-,$(SYNTH_LEVELS)) synth-report

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: build/%/synth/synth.v

.SECONDEXPANSION:
build/%/synth/synth.v: designs/%.json $$(call design_files,$$*) constraints/%.sdc tools/synth.tcl
	rm -rf build/$*/synth
	mkdir -p build/$*/synth
	SYNTH_TOP=$* SYNTH_OUT=build/$*/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_MACROS="$(SYNTH_MACROS_$*)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	SYNTH_SDC=constraints/$*.sdc SYNTH_FILES="$(call design_files,$*)" \
	  $(GATESYN) tools/synth.tcl > build/$*/synth/synth.log 2>&1 \
	  || { tail -20 build/$*/synth/synth.log; exit 1; }
	sed -n -e 's/.*FLOW-040.* met with \([0-9.]*\) ps to spare.*/setup_slack_ps \1/p' \
	  -e 's/.*FLOW-040.* missed by \([0-9.]*\) ps.*/setup_slack_ps -\1/p' build/$*/synth/synth.log >> build/$*/synth/summary.txt
	cat build/$*/synth/summary.txt

synth-report:
	@for level in $(SYNTH_LEVELS); do echo "== $$level"; cat build/$$level/synth/summary.txt; done

# SERIAL-ARITHMETIC ECO
# The patched slice, from its own design file, with the slice's script,
# constraints and options. Its top is still sre_slice.
ECO_DESIGN ?= designs/sre_slice-eco.json
eco_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

.PHONY: synth-sre_slice-eco
synth-sre_slice-eco: build/sre_slice-eco/synth/synth.v

build/sre_slice-eco/synth/synth.v: $(ECO_DESIGN) $$(eco_design_files) constraints/sre_slice.sdc tools/synth.tcl
	rm -rf build/sre_slice-eco/synth
	mkdir -p build/sre_slice-eco/synth
	SYNTH_TOP=sre_slice SYNTH_OUT=build/sre_slice-eco/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_MACROS="$(SYNTH_MACROS_sre_slice)" SYNTH_BLACKBOXES= \
	SYNTH_SDC=constraints/sre_slice.sdc SYNTH_FILES="$(eco_design_files)" \
	  $(GATESYN) tools/synth.tcl > build/sre_slice-eco/synth/synth.log 2>&1 \
	  || { tail -20 build/sre_slice-eco/synth/synth.log; exit 1; }
	sed -n -e 's/.*FLOW-040.* met with \([0-9.]*\) ps to spare.*/setup_slack_ps \1/p' \
	  -e 's/.*FLOW-040.* missed by \([0-9.]*\) ps.*/setup_slack_ps -\1/p' build/sre_slice-eco/synth/synth.log \
	  >> build/sre_slice-eco/synth/summary.txt
	cat build/sre_slice-eco/synth/summary.txt

# METAL-ONLY ECO
# Release 1.1's slice synthesized afresh from its own design file. The
# layout does not use it: sign-off's equivalence compares the metal-only
# netlist with it.
METAL_DESIGN ?= designs/sre_slice-metal.json
metal_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DESIGN))

.PHONY: synth-sre_slice-metal
synth-sre_slice-metal: build/sre_slice-metal/synth/synth.v

build/sre_slice-metal/synth/synth.v: $(METAL_DESIGN) $$(metal_design_files) constraints/sre_slice.sdc tools/synth.tcl
	rm -rf build/sre_slice-metal/synth
	mkdir -p build/sre_slice-metal/synth
	SYNTH_TOP=sre_slice SYNTH_OUT=build/sre_slice-metal/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_MACROS="$(SYNTH_MACROS_sre_slice)" SYNTH_BLACKBOXES= \
	SYNTH_SDC=constraints/sre_slice.sdc SYNTH_FILES="$(metal_design_files)" \
	  $(GATESYN) tools/synth.tcl > build/sre_slice-metal/synth/synth.log 2>&1 \
	  || { tail -20 build/sre_slice-metal/synth/synth.log; exit 1; }
	cat build/sre_slice-metal/synth/summary.txt
