# SETTINGS
STA             ?= sta
CHECKS_DIR      ?= build/checks
CHECK_THREADS   ?= 4
CHECK_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR     ?= build/signoff
SIGNOFF_SUFFIX  ?=
CHECKS_BUILD    ?= build
TARGET_LEVELS   := sre_slice sre_front windlass_sre
FLAT_MODES      := func shift

# TARGETS_DEF_LEVEL names another DEF, such as a final one, and
# TARGETS_BLOCK_LEF other views of the partitions.
targets_def = $(or $(TARGETS_DEF_$(1)),$(CHECKS_BUILD)/$(1)/place/placed.def)
TARGETS_BLOCK_LEF ?= $(CHECKS_BUILD)/sre_*/abstract/sre_*.lef

.PHONY: checks check-targets check-flat-timing $(addprefix check-flat-timing-,$(FLAT_MODES)) check-port-clocks check-ir-sum \
  check-compare-slack $(addprefix check-compare-slack-,sre_slice sre_slice-eco sre_slice-metal)

checks: check-scan check-reset-x check-targets check-flat-timing check-port-clocks check-ir-sum check-compare-slack

# SLVT SHARE AND UTILIZATION
check-targets:
	python3 checks/targets.py $(foreach level,$(TARGET_LEVELS),--def $(level)=$(call targets_def,$(level))) \
	  --lef '$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef' '$(CHECK_PLATFORM)/lef/fakeregfile_*.lef' \
	  '$(TARGETS_BLOCK_LEF)'

# FLAT TIMING
# Every level's final netlist and parasitics, timed together against the top's
# constraints, one session for each mode. They come from the sign-off runs,
# or with FLAT_INPUTS=flow from the layout flow's final stage, whose one
# extraction serves both corners. SIGNOFF_SUFFIX names another configuration
# of every level (-1ghz), and FLAT_SDC other constraints, read in order.
FLAT_INPUTS          ?= signoff
FLAT_SDC             ?= constraints/windlass_sre.sdc
flat_netlist_signoff := $(SIGNOFF_DIR)/LEVEL$(SIGNOFF_SUFFIX)/layout/final.v
flat_spef_signoff    := $(SIGNOFF_DIR)/LEVEL$(SIGNOFF_SUFFIX)/parasitics/CORNER.spef
flat_netlist_flow    := $(CHECKS_BUILD)/LEVEL/final/final.v
flat_spef_flow       := $(CHECKS_BUILD)/LEVEL/final/final.spef

check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_MODES))

$(addprefix check-flat-timing-,$(FLAT_MODES)): check-flat-timing-%:
	test -n "$(flat_netlist_$(FLAT_INPUTS))"
	mkdir -p $(CHECKS_DIR)/flat_timing
	SIGNOFF_MODE=$* PLATFORM_DIR=$(CHECK_PLATFORM) FLAT_REPORT_DIR=$(CHECKS_DIR)/flat_timing \
	  FLAT_NETLIST=$(flat_netlist_$(FLAT_INPUTS)) FLAT_SPEF=$(flat_spef_$(FLAT_INPUTS)) FLAT_SDC="$(FLAT_SDC)" \
	  $(if $(FLAT_CORE_PERIOD_PS),FLAT_CORE_PERIOD_PS=$(FLAT_CORE_PERIOD_PS)) \
	  $(STA) -no_splash -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|flat timing)' $(CHECKS_DIR)/flat_timing/$*.log; \
	  [ $$status -eq 0 ] && grep -q -E '^flat timing $*: [0-9]+ passed, 0 failed$$' $(CHECKS_DIR)/flat_timing/$*.log

# PORT REGISTER CLOCKS
# Each level alone against its own constraints, one session for each corner,
# all six side by side. The inputs are those of the flat timing, and
# PORT_NETLIST_LEVEL names another netlist of a level, such as an edited one.
# In PORT_SDC, LEVEL stands for the level.
PORT_LEVELS  ?= sre_slice sre_front windlass_sre
PORT_SDC     ?= constraints/LEVEL.sdc
PORT_CORNERS := SS FF
PORT_WALL_S  ?= 900
port_netlist = $(or $(PORT_NETLIST_$(1)),$(subst LEVEL,$(1),$(flat_netlist_$(FLAT_INPUTS))))
port_spef    = $(subst CORNER,$(2),$(subst LEVEL,$(1),$(flat_spef_$(FLAT_INPUTS))))
port_logs    = $(foreach level,$(PORT_LEVELS),$(foreach corner,$(PORT_CORNERS),$(CHECKS_DIR)/port_clocks/$(level)_$(corner).log))
port_session = { SIGNOFF_MODE=func PORT_LEVEL=$(1) PORT_CORNER=$(2) PORT_NETLIST=$(call port_netlist,$(1)) \
  PORT_SPEF=$(call port_spef,$(1),$(2)) PORT_SDC="$(PORT_SDC)" PORT_REPORT_DIR=$(CHECKS_DIR)/port_clocks \
  PLATFORM_DIR=$(CHECK_PLATFORM) \
  timeout $(PORT_WALL_S) $(STA) -no_splash -exit checks/port_clocks.tcl; echo "exit status $$?"; } \
  > $(CHECKS_DIR)/port_clocks/$(1)_$(2).log 2>&1 &

check-port-clocks:
	test -n "$(flat_netlist_$(FLAT_INPUTS))"
	rm -rf $(CHECKS_DIR)/port_clocks
	mkdir -p $(CHECKS_DIR)/port_clocks
	$(foreach level,$(PORT_LEVELS),$(foreach corner,$(PORT_CORNERS),$(call port_session,$(level),$(corner)))) wait
	status=0; for log in $(port_logs); do \
	  grep -E '^(PASS|FAIL|port clocks|  )' $$log; \
	  if ! grep -q -E '^port clocks .*: [0-9]+ passed, 0 failed$$' $$log || ! grep -q '^exit status 0$$' $$log; then \
	    status=1; grep -q -E '^(FAIL|port clocks .*: [0-9]+ passed)' $$log || echo "FAIL port clocks: no result in $$log, $$(tail -n 1 $$log)"; \
	  fi; \
	done; exit $$status

# SUMMED STATIC DROP
check-ir-sum:
	python3 checks/ir_sum.py --reports $(SIGNOFF_DIR) --suffix=$(SIGNOFF_SUFFIX)

# COMPARE-PATH SLACK
# The slice's paths through its three version compares, from the final
# netlist and extraction of the layout flow at SS, for the closed slice and
# the ECO slice. The bound is the 10 ps of setup margin that the slice's
# repair keeps after global routing (route_setup_margin), so that no compare
# path leans on the repair's target. COMPARE_SDC names other constraints,
# read in order.
COMPARE_LEVELS    ?= sre_slice sre_slice-eco
COMPARE_SDC       ?= constraints/sre_slice.sdc
COMPARE_MARGIN_PS ?= 10

check-compare-slack: $(addprefix check-compare-slack-,$(COMPARE_LEVELS))

$(addprefix check-compare-slack-,sre_slice sre_slice-eco sre_slice-metal): check-compare-slack-%:
	mkdir -p $(CHECKS_DIR)/compare_slack
	COMPARE_NETLIST=$(CHECKS_BUILD)/$*/final/final.v COMPARE_SPEF=$(CHECKS_BUILD)/$*/final/final.spef \
	  COMPARE_SDC="$(COMPARE_SDC)" \
	  COMPARE_MARGIN_PS=$(COMPARE_MARGIN_PS) COMPARE_REPORT_DIR=$(CHECKS_DIR)/compare_slack PLATFORM_DIR=$(CHECK_PLATFORM) \
	  $(STA) -no_splash -threads $(CHECK_THREADS) -exit checks/compare_slack.tcl \
	  > $(CHECKS_DIR)/compare_slack/$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|compare slack)' $(CHECKS_DIR)/compare_slack/$*.log; \
	  [ $$status -eq 0 ] && grep -q -E '^compare slack .*: 3 passed, 0 failed$$' $(CHECKS_DIR)/compare_slack/$*.log

# RELEASED DESIGNS
# The own checks on release 1.0 (suffix eco) and release 1.1 (suffix metal).
# That release's slice, with its final netlist and sign-off run, stands in
# for the closed slice, and its RTL for the reset check; the front end and
# the top's own layout are the closed ones. The utilization and SLVT targets
# are read at placement, which neither release touches, so check-targets is
# the closed design's.
.PHONY: checks-eco checks-metal
checks-eco checks-metal: checks-%:
	rm -rf build/checks-$*/signoff
	mkdir -p build/checks-$*/signoff
	ln -s ../../signoff/sre_slice-$* build/checks-$*/signoff/sre_slice
	ln -s ../../signoff/sre_front build/checks-$*/signoff/sre_front
	ln -s ../../signoff/windlass_sre-$* build/checks-$*/signoff/windlass_sre
	status=0; \
	$(MAKE) check-scan-sre_slice CHECKS_DIR=build/checks-$* SCAN_STAGE=final/final \
	  SCAN_NETLIST=build/sre_slice-$*/final/final.v || status=1; \
	$(MAKE) check-scan-windlass_sre CHECKS_DIR=build/checks-$* SCAN_STAGE=final/final \
	  SCAN_BLOCK_sre_slice=build/sre_slice-$*/final/final.v || status=1; \
	$(MAKE) check-reset-x CHECKS_DIR=build/checks-$* CHECKS_DESIGN=windlass_sre-$* || status=1; \
	$(MAKE) -k check-flat-timing check-port-clocks check-ir-sum check-compare-slack-sre_slice-$* \
	  CHECKS_DIR=build/checks-$* SIGNOFF_DIR=build/checks-$*/signoff || status=1; \
	exit $$status

# THE 1 GHZ SPEED GRADE
# The own checks on release 2.0, each a check above run on the grade's
# netlists, layouts and RTL under build/1ghz, its constraints (the period
# file ahead of each level's own) and its sign-off runs (LEVEL-1ghz), for
# example make check-scan-sre_slice-1ghz. Results go to build/checks-1ghz.
# Only checks-1ghz makes the grade's sources first. Function mode must be
# timed at the grade's period, so a period file read out of order fails. The
# scan check takes the final netlists unless GRADE_SCAN_STAGE names another
# stage, and utilization is judged at placement as in the closed design.
GRADE_SCAN_STAGE ?= final/final
GRADE_PERIOD_PS  := 1000
grade_sdc         = constraints/grade-1ghz.sdc constraints/$(1).sdc
grade_vars        = CHECKS_DIR=build/checks-$(1) CHECKS_BUILD=build/$(1) CHECKS_DESIGN=windlass_sre-$(1) \
  SCAN_STAGE=$(GRADE_SCAN_STAGE) SIGNOFF_SUFFIX=-$(1) FLAT_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) RESET_X_PERIOD_NS=1.0 \
  FLAT_SDC="$(call grade_sdc,windlass_sre)" PORT_SDC="$(call grade_sdc,LEVEL)" \
  COMPARE_LEVELS=sre_slice COMPARE_SDC="$(call grade_sdc,sre_slice)"
grade_check_vars  = $(call grade_vars,1ghz)
GRADE_CHECKS     := scan $(addprefix scan-,$(SCAN_LEVELS)) reset-x targets flat-timing \
  $(addprefix flat-timing-,$(FLAT_MODES)) port-clocks ir-sum compare-slack

.PHONY: checks-1ghz $(foreach check,$(GRADE_CHECKS),check-$(check)-1ghz)
checks-1ghz: grade-sources
	$(MAKE) -k check-scan-1ghz check-reset-x-1ghz check-targets-1ghz check-flat-timing-1ghz check-port-clocks-1ghz \
	  check-ir-sum-1ghz check-compare-slack-1ghz equiv-1ghz

$(foreach check,$(GRADE_CHECKS),check-$(check)-1ghz): check-%-1ghz:
	$(MAKE) --no-print-directory check-$* $(grade_check_vars)

# RELEASE 2.1
# The same checks on release 2.1's netlists, layouts and RTL under
# build/1ghz-lp and its sign-off runs (LEVEL-1ghz-lp), for example make
# check-scan-sre_slice-1ghz-lp. Results go to build/checks-1ghz-lp. Only
# checks-1ghz-lp makes release 2.1's sources first.
lp_check_vars = $(call grade_vars,1ghz-lp)

.PHONY: checks-1ghz-lp $(foreach check,$(GRADE_CHECKS),check-$(check)-1ghz-lp)
checks-1ghz-lp: sources-1ghz-lp
	$(MAKE) -k check-scan-1ghz-lp check-reset-x-1ghz-lp check-targets-1ghz-lp check-flat-timing-1ghz-lp \
	  check-port-clocks-1ghz-lp check-ir-sum-1ghz-lp check-compare-slack-1ghz-lp equiv-1ghz-lp

$(foreach check,$(GRADE_CHECKS),check-$(check)-1ghz-lp): check-%-1ghz-lp:
	$(MAKE) --no-print-directory check-$* $(lp_check_vars)

# BASE-LAYER FINGERPRINTS
# Release 1.0's base layers are taped out. Each level's committed fingerprint
# was written from the final DEF of a build from a clean checkout, and a
# rebuilt level must match it before the metal-only ECO starts from it.
FINGERPRINT_DIR   := fingerprints/1.0
FINGERPRINT_LEVELS := sre_slice sre_front windlass_sre
fingerprint_def    = build/$(if $(filter sre_slice,$(1)),sre_slice-eco,$(1))/final/final.def

.PHONY: check-fingerprint $(addprefix check-fingerprint-,$(FINGERPRINT_LEVELS)) write-fingerprints
check-fingerprint:
	@status=0; \
	for level in $(FINGERPRINT_LEVELS); do \
	  $(MAKE) --no-print-directory check-fingerprint-$$level || status=1; \
	done; \
	exit $$status

$(addprefix check-fingerprint-,$(FINGERPRINT_LEVELS)): check-fingerprint-%:
	@python3 checks/fingerprint.py check --def $(call fingerprint_def,$*) --design $* \
	  --fingerprint $(FINGERPRINT_DIR)/$*.txt

# Written once, from the clean-checkout build of release 1.0.
write-fingerprints:
	mkdir -p $(FINGERPRINT_DIR)
	$(foreach level,$(FINGERPRINT_LEVELS),python3 checks/fingerprint.py write --def $(call fingerprint_def,$(level)) \
	  --design $(level) --fingerprint $(FINGERPRINT_DIR)/$(level).txt && ) true
