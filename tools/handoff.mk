# HAND-OFF VIEWS
# The released design goes to build/handoff/LEVEL/. Each level is taken from
# a source folder laid out as the flow leaves one (final/, abstract/). The
# slice is release 1.1's metal-only slice; HANDOFF_SLICE=build/sre_slice-eco
# hands off release 1.0 and HANDOFF_SLICE=build/sre_slice the closed slice.
# The top's own layout is the closed one in every case, and its GDS is
# streamed again with the chosen slice inside.
HANDOFF_SLICE   ?= $(BUILD)/sre_slice-metal
HANDOFF_FRONT   ?= $(BUILD)/sre_front
HANDOFF_TOP     ?= $(BUILD)/windlass_sre
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := ss tt ff

handoff_source = $(if $(filter sre_slice,$(1)),$(HANDOFF_SLICE),$(if $(filter sre_front,$(1)),$(HANDOFF_FRONT),$(HANDOFF_TOP)))

# INPUTS
# Inputs are checked, never made: a missing slice must stop the hand-off
# and not start a layout run.
handoff_partition_inputs = $(addprefix $(call handoff_source,$(1))/final/,final.odb final.v final.spef $(1).gds) \
  $(addprefix $(call handoff_source,$(1))/abstract/,$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),timing_$(corner).lib clock_arrival_$(corner).txt))
handoff_inputs = $(foreach level,$(PNR_PARTITIONS),$(call handoff_partition_inputs,$(level))) \
  $(addprefix $(HANDOFF_TOP)/final/,final.odb final.def final.v final.spef)

# A partition's views and GDS must be newer than the layout they are taken
# from, or they belong to an earlier run (VIEW:LAYOUT pairs).
handoff_partition_order = $(foreach view,$(filter %.lef %.lib %.txt,$(call handoff_partition_inputs,$(1))),\
    $(view):$(call handoff_source,$(1))/final/final.odb) \
  $(call handoff_source,$(1))/final/$(1).gds:$(call handoff_source,$(1))/final/final.def
handoff_order = $(foreach level,$(PNR_PARTITIONS),$(call handoff_partition_order,$(level)))

# One session of the router on a level's final database, with the step set
# by $(2) and the log named by $(3).
handoff_run = DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow NUM_CORES=$(PNR_THREADS) \
  RESULTS_DIR=$(call handoff_source,$(1)) SDC_FILE=$(call sdc_of,$(1)) BLOCK_VIEWS= \
  HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_LOGS) \
  HANDOFF_VIEWS="$(if $(filter windlass_sre,$(1)),sre_slice $(HANDOFF_SLICE) sre_front $(HANDOFF_FRONT))" $(2) \
  $(PNR) -exit -no_splash -threads $(PNR_THREADS) flow/lib/handoff.tcl \
  > $(HANDOFF_LOGS)/$(1)_$(3).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)_$(3).log; exit 1; }

# The register files have no layout and stay empty, as in the flow's GDS.
handoff_lefs = $(filter-out $(BUILD)/%,$(call stream_lefs,windlass_sre)) \
  $(abspath $(HANDOFF_SLICE)/abstract/sre_slice.lef $(HANDOFF_FRONT)/abstract/sre_front.lef)
handoff_gds = $(filter-out $(BUILD)/%,$(call stream_gds,windlass_sre)) \
  $(HANDOFF_SLICE)/final/sre_slice.gds $(HANDOFF_FRONT)/final/sre_front.gds

.PHONY: handoff handoff-inputs $(addprefix handoff-,$(PNR_LEVELS))

handoff: $(addprefix handoff-,$(PNR_LEVELS))
	{ echo "Written by make handoff (tools/handoff.mk) at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes')."; \
	  echo "sre_slice from $(HANDOFF_SLICE), sre_front from $(HANDOFF_FRONT), windlass_sre from $(HANDOFF_TOP)."; \
	  echo; cd $(HANDOFF_DIR) && sha256sum $(PNR_LEVELS:=/*); } > $(HANDOFF_DIR)/manifest.txt
	cd $(HANDOFF_DIR) && ls -l $(PNR_LEVELS)

handoff-inputs:
	@missing=0; \
	for file in $(handoff_inputs); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	for pair in $(handoff_order); do \
	  view=$${pair%%:*}; layout=$${pair#*:}; \
	  test ! -e $$view -o ! -e $$layout -o $$view -nt $$layout \
	    || { echo "handoff: $$view is older than $$layout"; missing=1; }; \
	done; \
	if [ $$missing = 1 ]; then \
	  echo "handoff: build those first, or hand off the closed slice with HANDOFF_SLICE=$(BUILD)/sre_slice"; \
	  exit 1; \
	fi
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS) $(addprefix $(HANDOFF_DIR)/,$(PNR_LEVELS))

# PARTITIONS
# The abstract and the timing views are those that the top was built with. The kit has one extraction model, so every corner gets
# the same parasitics, as in sign-off.
$(addprefix handoff-,$(PNR_PARTITIONS)): handoff-%: handoff-inputs
	cp $(call handoff_source,$*)/final/$*.gds $(call handoff_source,$*)/abstract/$*.lef $(HANDOFF_DIR)/$*/
	cp $(call handoff_source,$*)/final/final.v $(HANDOFF_DIR)/$*/$*.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(call handoff_source,$*)/abstract/timing_$$corner.lib $(HANDOFF_DIR)/$*/$*_$$corner.lib && \
	  cp $(call handoff_source,$*)/abstract/clock_arrival_$$corner.txt $(HANDOFF_DIR)/$*/ && \
	  cp $(call handoff_source,$*)/final/final.spef $(HANDOFF_DIR)/$*/$*_$$corner.spef || exit 1; \
	done
	$(call handoff_run,$*,HANDOFF_STEP=sdc SIGNOFF_MODE=func,sdc_func)
	$(call handoff_run,$*,HANDOFF_STEP=sdc SIGNOFF_MODE=shift,sdc_shift)

# TOP
# The abstract and the timing views are of the whole block, with the
# partitions' views linked, one session a corner.
handoff-windlass_sre: handoff-inputs
	$(call handoff_run,windlass_sre,HANDOFF_STEP=lef,lef)
	$(call handoff_run,windlass_sre,HANDOFF_STEP=timing CORNER=ss,timing_ss)
	$(call handoff_run,windlass_sre,HANDOFF_STEP=timing CORNER=tt,timing_tt)
	$(call handoff_run,windlass_sre,HANDOFF_STEP=timing CORNER=ff,timing_ff)
	$(call handoff_run,windlass_sre,HANDOFF_STEP=sdc SIGNOFF_MODE=func,sdc_func)
	$(call handoff_run,windlass_sre,HANDOFF_STEP=sdc SIGNOFF_MODE=shift,sdc_shift)
	cp $(HANDOFF_TOP)/final/final.v $(HANDOFF_DIR)/windlass_sre/windlass_sre.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TOP)/final/final.spef $(HANDOFF_DIR)/windlass_sre/windlass_sre_$$corner.spef || exit 1; \
	done
	$(KLAYOUT) -zz -r flow/lib/stream.py -rd design=windlass_sre -rd def_file=$(HANDOFF_TOP)/final/final.def \
	  -rd output=$(HANDOFF_DIR)/windlass_sre/windlass_sre.gds -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(handoff_lefs)" -rd gds="$(handoff_gds)" \
	  -rd allow_empty='fakeregfile_.*' > $(HANDOFF_LOGS)/windlass_sre_gds.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/windlass_sre_gds.log; exit 1; }
	tail -1 $(HANDOFF_LOGS)/windlass_sre_gds.log
