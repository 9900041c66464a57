# SETTINGS
# laypnr runs the flow's OpenROAD scripts; openroad, which cannot read
# laypnr's databases, draws the pictures and runs the floorplan check from
# the DEF that each stage writes beside its database.
PNR             ?= laypnr
PNR_THREADS     ?= 4
OPENROAD        ?= openroad
KLAYOUT         ?= klayout
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
BUILD           ?= build
PNR_PARTITIONS  := sre_slice sre_front
PNR_LEVELS      := $(PNR_PARTITIONS) windlass_sre
# The views, the pictures and the hand-off are steps of their own, which no
# stage reads.
PNR_LIBRARY     := $(filter-out flow/lib/abstract.tcl flow/lib/picture.tcl flow/lib/handoff.tcl,$(wildcard flow/lib/*.tcl))

netlist_of = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth/synth.v)
sdc_of     = $(or $(SDC_$(1)),constraints/$(1).sdc)

pnr_env = DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow NUM_CORES=$(PNR_THREADS) \
  RESULTS_DIR=$(BUILD)/$(1) NETLIST=$(call netlist_of,$(1)) SDC_FILE=$(call sdc_of,$(1)) \
  BLOCK_VIEWS="$(if $(filter windlass_sre,$(1)),$(addprefix $(BUILD)/,$(PNR_PARTITIONS)))" \
  $(if $(FLOW_GRADE),FLOW_GRADE=$(FLOW_GRADE))

pnr_run = $(call pnr_env,$(1)) $(PNR) -exit -no_splash -threads $(PNR_THREADS) $(2) \
  > $(BUILD)/$(1)/$(3).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(3).log; exit 1; }

# A constraint whose object list matches nothing is only a warning to the
# timer (STA-0366 port, STA-0349 instance, STA-0363 pin, STA-0361 net,
# STA-0351 clock, STA-0471 empty exception); the stage fails on it.
sdc_matched = ! grep -E 'STA-03(49|51|61|63|66)|STA-0471' $(BUILD)/$(1)/$(2).log \
  || { echo "$(1) $(2): a constraint matches nothing"; exit 1; }

.PHONY: $(addprefix floorplan-,$(PNR_LEVELS)) $(addprefix place-,$(PNR_LEVELS)) \
  $(addprefix clock-,$(PNR_LEVELS)) $(addprefix eco-,$(PNR_LEVELS)) \
  $(addprefix global-route-,$(PNR_LEVELS)) $(addprefix route-,$(PNR_LEVELS)) \
  $(addprefix final-,$(PNR_LEVELS)) \
  $(addprefix abstract-,$(PNR_PARTITIONS)) pictures place

# FLOORPLAN
$(addprefix floorplan-,$(PNR_LEVELS)): floorplan-%: $(BUILD)/%/floorplan/floorplan.odb

.SECONDEXPANSION:
$(BUILD)/%/floorplan/floorplan.odb: $$(call netlist_of,$$*) $$(call sdc_of,$$*) \
    flow/%/setup.tcl flow/%/floorplan.tcl $(PNR_LIBRARY)
	mkdir -p $(BUILD)/$*
	$(call pnr_run,$*,flow/$*/floorplan.tcl,floorplan)

$(BUILD)/windlass_sre/floorplan/floorplan.odb: \
  $(foreach block,$(PNR_PARTITIONS),$(BUILD)/$(block)/abstract/timing_ff.lib)

# PLACEMENT
$(addprefix place-,$(PNR_LEVELS)): place-%: $(BUILD)/%/place/placed.odb
place: $(addprefix place-,$(PNR_LEVELS))

$(BUILD)/%/place/placed.odb: $(BUILD)/%/floorplan/floorplan.odb flow/place.tcl flow/%/setup.tcl \
    $(PNR_LIBRARY)
	$(call pnr_run,$*,flow/place.tcl,place)
	$(call sdc_matched,$*,place)

# CLOCK TREE
$(addprefix clock-,$(PNR_LEVELS)): clock-%: $(BUILD)/%/clock/clocked.odb

$(BUILD)/%/clock/clocked.odb: $(BUILD)/%/place/placed.odb flow/%/clock.tcl flow/%/setup.tcl \
    $(PNR_LIBRARY)
	$(call pnr_run,$*,flow/$*/clock.tcl,clock)

# GLOBAL ROUTE
$(addprefix global-route-,$(PNR_LEVELS)): global-route-%: $(BUILD)/%/grt/grt.odb

$(BUILD)/%/grt/grt.odb: $(BUILD)/%/clock/clocked.odb flow/global_route.tcl flow/%/setup.tcl \
    $(PNR_LIBRARY)
	$(call pnr_run,$*,flow/global_route.tcl,grt)

# DETAILED ROUTE
$(addprefix route-,$(PNR_LEVELS)): route-%: $(BUILD)/%/route/routed.odb

$(BUILD)/%/route/routed.odb: $(BUILD)/%/grt/grt.odb flow/detail_route.tcl flow/%/setup.tcl \
    $(PNR_LIBRARY)
	$(call pnr_run,$*,flow/detail_route.tcl,route)

# FILL, FINAL VIEWS AND EXTRACTION
$(addprefix final-,$(PNR_LEVELS)): final-%: $(BUILD)/%/final/final.odb

$(BUILD)/%/final/final.odb: $(BUILD)/%/route/routed.odb flow/finish.tcl flow/%/setup.tcl \
    $(PNR_LIBRARY)
	$(call pnr_run,$*,flow/finish.tcl,final)

# GDS
# KLayout streams the final DEF with the platform's layer map and fills each
# cell from the kit's GDS, and at the top from the partitions' own. The
# register files have no layout and stay empty.
gds_of = $(BUILD)/$(1)/final/$(1).gds
stream_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(if $(filter windlass_sre,$(1)),$(foreach block,$(PNR_PARTITIONS),$(BUILD)/$(block)/abstract/$(block).lef))
stream_gds = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(if $(filter windlass_sre,$(1)),$(foreach block,$(PNR_PARTITIONS),$(call gds_of,$(block))))

# Each GDS is a file target, streamed again only when its database, the
# script or, at the top, a partition's GDS is newer. The stream carries its
# date, so a GDS streamed again differs from the one that a sign-off run
# judged.
gds_files := $(foreach level,$(PNR_LEVELS),$(call gds_of,$(level)))

.PHONY: $(addprefix gds-,$(PNR_LEVELS))
$(addprefix gds-,$(PNR_LEVELS)): gds-%: $$(call gds_of,$$*)

$(gds_files): $(BUILD)/%.gds: $(BUILD)/$$(notdir $$*)/final/final.odb flow/lib/stream.py
	$(KLAYOUT) -zz -r flow/lib/stream.py -rd design=$(notdir $*) -rd def_file=$(BUILD)/$(notdir $*)/final/final.def \
	  -rd output=$@ -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(call stream_lefs,$(notdir $*))" -rd gds="$(call stream_gds,$(notdir $*))" \
	  -rd allow_empty='fakeregfile_.*' > $(BUILD)/$(notdir $*)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(notdir $*)/gds.log; exit 1; }
	tail -1 $(BUILD)/$(notdir $*)/gds.log

$(call gds_of,windlass_sre): $(foreach block,$(PNR_PARTITIONS),$(call gds_of,$(block)))

# ECO
# A change by script on a saved stage: ECO_FROM names its database and
# ECO_PATCH the script, for example make eco-sre_slice
# ECO_FROM=build/sre_slice/clock/clocked.odb ECO_PATCH=eco/compare.tcl.
$(addprefix eco-,$(PNR_LEVELS)): eco-%: $(ECO_FROM) $(ECO_PATCH) flow/%/eco.tcl $(PNR_LIBRARY)
	test -n "$(ECO_FROM)" -a -n "$(ECO_PATCH)"
	ECO_FROM=$(ECO_FROM) ECO_PATCH=$(ECO_PATCH) $(call pnr_run,$*,flow/$*/eco.tcl,eco)

# PARTITION VIEWS
# The abstract and the timing views of the slow, typical and fast corners
# are written from the routed partition in sessions of their own, so that
# no view takes another corner's delays.
$(addprefix abstract-,$(PNR_PARTITIONS)): abstract-%: $(BUILD)/%/abstract/timing_ff.lib

$(BUILD)/%/abstract/timing_ff.lib: $(BUILD)/%/final/final.odb flow/lib/abstract.tcl flow/lib/open_pins.py
	mkdir -p $(BUILD)/$*/abstract
	$(call pnr_run,$*,flow/lib/abstract.tcl,abstract_lef)
	CORNER=ss $(call pnr_run,$*,flow/lib/abstract.tcl,abstract_ss)
	CORNER=tt $(call pnr_run,$*,flow/lib/abstract.tcl,abstract_tt)
	CORNER=ff $(call pnr_run,$*,flow/lib/abstract.tcl,abstract_ff)

# PICTURES
pictures: $(foreach level,$(PNR_LEVELS),runs/$(level)_placed.png runs/$(level)_routed.png)

runs/%_routed.png: $(BUILD)/%/final/final.odb flow/lib/picture.tcl
	$(call pnr_env,$*) QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/$*/final/final.def IMAGE=$@ \
	  $(OPENROAD) -exit -no_splash flow/lib/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

runs/%_placed.png: $(BUILD)/%/place/placed.odb flow/lib/picture.tcl
	$(call pnr_env,$*) QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/$*/place/placed.def IMAGE=$@ \
	  $(OPENROAD) -exit -no_splash flow/lib/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

# Stage databases are inputs of later stages, never intermediates to remove.
PNR_STAGES := floorplan/floorplan place/placed clock/clocked grt/grt route/routed final/final
.PRECIOUS: $(BUILD)/%/abstract/timing_ff.lib
.SECONDARY: $(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),$(BUILD)/$(level)/$(stage).odb))

# FLOORPLAN CHECK
.PHONY: $(addprefix check-floorplan-,$(PNR_LEVELS)) check-floorplan
check-floorplan: $(addprefix check-floorplan-,$(PNR_LEVELS))

$(addprefix check-floorplan-,$(PNR_PARTITIONS)): check-floorplan-%: $(BUILD)/%/abstract/timing_ff.lib

$(addprefix check-floorplan-,$(PNR_LEVELS)): check-floorplan-%: $(BUILD)/%/place/placed.odb
	$(call pnr_env,$*) DEF_FILE=$(or $(CHECK_DEF),$(BUILD)/$*/place/placed.def) \
	  $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl \
	  > $(BUILD)/$*/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|chain|Error)|ERROR|passed, .* failed' $(BUILD)/$*/check_floorplan.log; \
	  exit $$status

# SERIAL-ARITHMETIC ECO
# The change of the slice's version compares, taken on the closed slice's
# final database by flow/sre_slice/eco_serial.tcl into a level of its own.
# The stage writes the same files as the slice's final stage, then the GDS,
# the views and the picture follow as for the slice. The closed cells that
# the change removed go to the sign-off configuration's frozen exceptions,
# which follow whatever closed layout the stage started from.
ECO_SLICE   := sre_slice-eco
ECO_RESULTS := $(BUILD)/$(ECO_SLICE)
ECO_NETLIST ?= build/sre_slice-eco/synth/synth.v

eco_env = DESIGN_NAME=sre_slice PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow NUM_CORES=$(PNR_THREADS) \
  RESULTS_DIR=$(ECO_RESULTS) SDC_FILE=constraints/sre_slice.sdc BLOCK_VIEWS=

eco_run = $(eco_env) $(PNR) -exit -no_splash -threads $(PNR_THREADS) $(1) \
  > $(ECO_RESULTS)/$(2).log 2>&1 || { tail -20 $(ECO_RESULTS)/$(2).log; exit 1; }

.PHONY: final-$(ECO_SLICE) gds-$(ECO_SLICE) abstract-$(ECO_SLICE)
final-$(ECO_SLICE): $(ECO_RESULTS)/final/final.odb
gds-$(ECO_SLICE): $(ECO_RESULTS)/final/sre_slice.gds
abstract-$(ECO_SLICE): $(ECO_RESULTS)/abstract/timing_ff.lib

$(ECO_RESULTS)/final/final.odb: $(BUILD)/sre_slice/final/final.odb $(ECO_NETLIST) constraints/sre_slice.sdc flow/sre_slice/eco_serial.tcl \
    flow/lib/eco_trace.py flow/sre_slice/setup.tcl $(PNR_LIBRARY)
	mkdir -p $(ECO_RESULTS)
	ECO_FROM=$(BUILD)/sre_slice/final/final.odb ECO_NETLIST=$(ECO_NETLIST) \
	  $(call eco_run,flow/sre_slice/eco_serial.tcl,eco)
	grep -E '^eco( trace)?:' $(ECO_RESULTS)/eco.log
	cmp -s $(ECO_RESULTS)/trace/frozen.toml signoff/sre_slice-eco.frozen.toml \
	  || cp $(ECO_RESULTS)/trace/frozen.toml signoff/sre_slice-eco.frozen.toml

$(addprefix $(ECO_RESULTS)/final/final.,def v spef): $(ECO_RESULTS)/final/final.odb ;

$(ECO_RESULTS)/final/sre_slice.gds: $(ECO_RESULTS)/final/final.odb flow/lib/stream.py
	$(KLAYOUT) -zz -r flow/lib/stream.py -rd design=sre_slice -rd def_file=$(ECO_RESULTS)/final/final.def \
	  -rd output=$@ -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(call stream_lefs,sre_slice)" -rd gds="$(call stream_gds,sre_slice)" \
	  -rd allow_empty='fakeregfile_.*' > $(ECO_RESULTS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_RESULTS)/gds.log; exit 1; }
	tail -1 $(ECO_RESULTS)/gds.log

$(ECO_RESULTS)/abstract/timing_ff.lib: $(ECO_RESULTS)/final/final.odb flow/lib/abstract.tcl flow/lib/open_pins.py
	mkdir -p $(ECO_RESULTS)/abstract
	$(call eco_run,flow/lib/abstract.tcl,abstract_lef)
	CORNER=ss $(call eco_run,flow/lib/abstract.tcl,abstract_ss)
	CORNER=tt $(call eco_run,flow/lib/abstract.tcl,abstract_tt)
	CORNER=ff $(call eco_run,flow/lib/abstract.tcl,abstract_ff)

.PRECIOUS: $(ECO_RESULTS)/abstract/timing_ff.lib $(ECO_RESULTS)/final/sre_slice.gds
.SECONDARY: $(ECO_RESULTS)/final/final.odb

# TOP WITH THE ECO SLICE
# The ECO does not edit the top, so the top's own database is the closed one,
# read as it is; this holds only while the ECO slice's abstract equals the
# closed slice's. The GDS is streamed from the closed top's final DEF with the
# ECO slice's GDS in every slice instance and the front end's as laid out.
ECO_TOP := $(BUILD)/windlass_sre-eco

.PHONY: gds-windlass_sre-eco
gds-windlass_sre-eco: $(ECO_TOP)/final/windlass_sre.gds

$(ECO_TOP)/final/windlass_sre.gds: $(BUILD)/windlass_sre/final/final.def $(ECO_RESULTS)/abstract/timing_ff.lib \
    $(ECO_RESULTS)/final/sre_slice.gds $(call gds_of,sre_front) flow/lib/stream.py
	cmp $(BUILD)/sre_slice/abstract/sre_slice.lef $(ECO_RESULTS)/abstract/sre_slice.lef \
	  || { echo "the ECO slice's abstract differs from the closed slice's, so the top must be laid out again"; exit 1; }
	mkdir -p $(ECO_TOP)/final
	$(KLAYOUT) -zz -r flow/lib/stream.py -rd design=windlass_sre -rd def_file=$(BUILD)/windlass_sre/final/final.def \
	  -rd output=$@ -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(subst $(BUILD)/sre_slice/abstract/,$(ECO_RESULTS)/abstract/,$(call stream_lefs,windlass_sre))" \
	  -rd gds="$(subst $(call gds_of,sre_slice),$(ECO_RESULTS)/final/sre_slice.gds,$(call stream_gds,windlass_sre))" \
	  -rd allow_empty='fakeregfile_.*' > $(ECO_TOP)/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/gds.log; exit 1; }
	tail -1 $(ECO_TOP)/gds.log

# METAL-ONLY ECO
# Release 1.1's change of the credit error bit, taken on release 1.0's final
# slice database by flow/sre_slice/eco_metal.tcl into a level of its own. It
# starts only from a rebuilt release 1.0 whose base layers match the
# committed fingerprint. The GDS, the views and the picture follow as for the
# ECO slice, and the top's GDS is the closed top's with this slice's GDS.
METAL_SLICE   := sre_slice-metal
METAL_RESULTS := $(BUILD)/$(METAL_SLICE)
METAL_TOP     := $(BUILD)/windlass_sre-metal

metal_run = DESIGN_NAME=sre_slice PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow NUM_CORES=$(PNR_THREADS) \
  RESULTS_DIR=$(METAL_RESULTS) SDC_FILE=constraints/sre_slice.sdc BLOCK_VIEWS= \
  $(PNR) -exit -no_splash -threads $(PNR_THREADS) $(1) \
  > $(METAL_RESULTS)/$(2).log 2>&1 || { tail -20 $(METAL_RESULTS)/$(2).log; exit 1; }

.PHONY: final-$(METAL_SLICE) gds-$(METAL_SLICE) abstract-$(METAL_SLICE) gds-windlass_sre-metal
final-$(METAL_SLICE): $(METAL_RESULTS)/final/final.odb
gds-$(METAL_SLICE): $(METAL_RESULTS)/final/sre_slice.gds
abstract-$(METAL_SLICE): $(METAL_RESULTS)/abstract/timing_ff.lib
gds-windlass_sre-metal: $(METAL_TOP)/final/windlass_sre.gds

$(METAL_RESULTS)/final/final.odb: $(ECO_RESULTS)/final/final.odb constraints/sre_slice.sdc flow/sre_slice/eco_metal.tcl \
    flow/lib/metal_trace.py flow/lib/eco_trace.py flow/sre_slice/setup.tcl $(PNR_LIBRARY) \
    checks/fingerprint.py fingerprints/1.0/sre_slice.txt
	$(MAKE) --no-print-directory check-fingerprint-sre_slice
	mkdir -p $(METAL_RESULTS)
	ECO_FROM=$(ECO_RESULTS)/final/final.odb $(call metal_run,flow/sre_slice/eco_metal.tcl,metal)
	grep -E '^metal( trace)?:' $(METAL_RESULTS)/metal.log

$(addprefix $(METAL_RESULTS)/final/final.,def v spef): $(METAL_RESULTS)/final/final.odb ;

$(METAL_RESULTS)/final/sre_slice.gds: $(METAL_RESULTS)/final/final.odb flow/lib/stream.py
	$(KLAYOUT) -zz -r flow/lib/stream.py -rd design=sre_slice -rd def_file=$(METAL_RESULTS)/final/final.def \
	  -rd output=$@ -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(call stream_lefs,sre_slice)" -rd gds="$(call stream_gds,sre_slice)" \
	  -rd allow_empty='fakeregfile_.*' > $(METAL_RESULTS)/gds.log 2>&1 \
	  || { tail -20 $(METAL_RESULTS)/gds.log; exit 1; }
	tail -1 $(METAL_RESULTS)/gds.log

$(METAL_RESULTS)/abstract/timing_ff.lib: $(METAL_RESULTS)/final/final.odb flow/lib/abstract.tcl flow/lib/open_pins.py
	mkdir -p $(METAL_RESULTS)/abstract
	$(call metal_run,flow/lib/abstract.tcl,abstract_lef)
	CORNER=ss $(call metal_run,flow/lib/abstract.tcl,abstract_ss)
	CORNER=tt $(call metal_run,flow/lib/abstract.tcl,abstract_tt)
	CORNER=ff $(call metal_run,flow/lib/abstract.tcl,abstract_ff)

.PRECIOUS: $(METAL_RESULTS)/abstract/timing_ff.lib $(METAL_RESULTS)/final/sre_slice.gds
.SECONDARY: $(METAL_RESULTS)/final/final.odb

$(METAL_TOP)/final/windlass_sre.gds: $(BUILD)/windlass_sre/final/final.def $(METAL_RESULTS)/abstract/timing_ff.lib \
    $(METAL_RESULTS)/final/sre_slice.gds $(call gds_of,sre_front) flow/lib/stream.py
	cmp $(BUILD)/sre_slice/abstract/sre_slice.lef $(METAL_RESULTS)/abstract/sre_slice.lef \
	  || { echo "the metal slice's abstract differs from the closed slice's, so the top must be laid out again"; exit 1; }
	mkdir -p $(METAL_TOP)/final
	$(KLAYOUT) -zz -r flow/lib/stream.py -rd design=windlass_sre -rd def_file=$(BUILD)/windlass_sre/final/final.def \
	  -rd output=$@ -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(subst $(BUILD)/sre_slice/abstract/,$(METAL_RESULTS)/abstract/,$(call stream_lefs,windlass_sre))" \
	  -rd gds="$(subst $(call gds_of,sre_slice),$(METAL_RESULTS)/final/sre_slice.gds,$(call stream_gds,windlass_sre))" \
	  -rd allow_empty='fakeregfile_.*' > $(METAL_TOP)/gds.log 2>&1 \
	  || { tail -20 $(METAL_TOP)/gds.log; exit 1; }
	tail -1 $(METAL_TOP)/gds.log
