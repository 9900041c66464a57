LEVELS := sre_slice sre_front windlass_sre

# A kept build folder stays valid for a new checkout: files whose content is
# unchanged get back the dates of the last build.
$(shell mkdir -p build && python3 scripts/restore_mtimes.py)

.PHONY: all ci model bench synth place layout layout-1ghz layout-1ghz-lp signoff signoff-800 signoff-1ghz release release-1.0 \
  release-2.0 release-2.1 signoff-early signoff-quick check-floorplan handoff handoff-2.0 handoff-2.1 clean

all: place

# TOOL STEPS
include tools/synth.mk
include tools/equivalence.mk
include tools/pnr.mk
include tools/handoff.mk
include tools/sim.mk
include model/model.mk
include tools/checks.mk
include checks/checks.mk
include checks/periods.mk
include eco/eco.mk
include tools/grade.mk

synth: $(addprefix synth-,$(LEVELS))

place: $(addprefix place-,$(LEVELS))

# LAYOUT
# Every level to GDS, with the partitions' views and the pictures, then the
# ECO slice on the closed slice's final database and the top's GDS with it
# (release 1.0), then the metal-only slice on release 1.0's slice and the
# top's GDS with that (release 1.1). The metal-only stage first checks
# release 1.0's slice against its base-layer fingerprint.
layout:
	$(MAKE) gds-windlass_sre pictures
	$(MAKE) eco-sources
	$(MAKE) gds-windlass_sre-eco runs/sre_slice-eco_routed.png
	$(MAKE) metal-sources
	$(MAKE) gds-windlass_sre-metal synth-sre_slice-metal runs/sre_slice-metal_routed.png

# LAYOUT OF THE 1 GHZ GRADE
# Release 2.0: every level laid out again at 1.0 ns in build/1ghz, the
# partitions first, then the top with their views, and the pictures.
layout-1ghz:
	$(MAKE) gds-windlass_sre-1ghz
	$(MAKE) pictures-1ghz

# LAYOUT OF RELEASE 2.1
# The 1 GHz grade with the register files' port clock gates, every level laid
# out again in build/1ghz-lp, the partitions first, then the top with their
# views, and the pictures.
layout-1ghz-lp:
	$(MAKE) gds-windlass_sre-1ghz-lp
	$(MAKE) pictures-1ghz-lp

# SIGN-OFF
# The whole sign-off of each configuration, one after another, with its
# figures written to runs/signoff.csv, then the project's own checks on the
# final layouts and the sign-off's reports, and the bench at core periods
# from 0.90 to 1.40 ns (check-periods). The utilization targets size the
# outlines at placement, so check-targets reads the placed DEFs. Every run and
# check goes ahead; the target fails if any of them failed. Thirteen
# configurations no longer fit in one six-hour run, so make signoff runs the
# release lines one after the other, and each part runs on its own:
# - signoff-800: the 800 MHz designs (the closed design, release 1.0 and
#   release 1.1), their own checks, release 1.0's base layers against their
#   fingerprints, and their sweep;
# - signoff-1ghz: the 1 GHz designs, as signoff-2.0 (release 2.0) and then
#   signoff-2.1 (release 2.1), each with its own checks and sweep.
SIGNOFF_JOBS       ?= 8
CONFIGURATIONS_800 := $(LEVELS) sre_slice-eco windlass_sre-eco sre_slice-metal windlass_sre-metal
CONFIGURATIONS_2.0 := sre_slice-1ghz sre_front-1ghz windlass_sre-1ghz
CONFIGURATIONS_2.1 := sre_slice-1ghz-lp sre_front-1ghz-lp windlass_sre-1ghz-lp
CONFIGURATIONS     := $(CONFIGURATIONS_800) $(CONFIGURATIONS_2.0) $(CONFIGURATIONS_2.1)

signoff_runs = for configuration in $(1); do \
	  signoff run signoff/$$configuration.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/$$configuration || status=1; \
	done

.PHONY: signoff-2.0 signoff-2.1

signoff:
	@status=0; \
	$(MAKE) signoff-800 || status=1; \
	$(MAKE) signoff-1ghz || status=1; \
	exit $$status

signoff-800: layout
	@status=0; \
	$(call signoff_runs,$(CONFIGURATIONS_800)); \
	$(MAKE) -k checks SCAN_STAGE=final/final || status=1; \
	$(MAKE) checks-eco || status=1; \
	$(MAKE) checks-metal || status=1; \
	$(MAKE) check-fingerprint || status=1; \
	$(MAKE) check-periods SWEEP_NAMES="closed release-1.0 release-1.1" || status=1; \
	exit $$status

signoff-1ghz:
	@status=0; \
	$(MAKE) signoff-2.0 || status=1; \
	$(MAKE) signoff-2.1 || status=1; \
	exit $$status

signoff-2.0: layout-1ghz
	@status=0; \
	$(call signoff_runs,$(CONFIGURATIONS_2.0)); \
	$(MAKE) checks-1ghz || status=1; \
	$(MAKE) check-periods SWEEP_NAMES=release-2.0 || status=1; \
	exit $$status

signoff-2.1: layout-1ghz-lp
	@status=0; \
	$(call signoff_runs,$(CONFIGURATIONS_2.1)); \
	$(MAKE) checks-1ghz-lp || status=1; \
	$(MAKE) check-periods SWEEP_NAMES=release-2.1 || status=1; \
	exit $$status

# RELEASE
# Release 1.1 is the metal-only design and release 1.0 the serial-arithmetic
# ECO design. Sign-off's release bars at each level, with nothing open. A
# release run cannot record, so its record check compares the figures with
# those that make signoff's whole runs recorded.
RELEASE_CONFIGURATIONS     := sre_slice-metal sre_front windlass_sre-metal
RELEASE_1.0_CONFIGURATIONS := sre_slice-eco sre_front windlass_sre-eco

release: layout
	@status=0; \
	for configuration in $(RELEASE_CONFIGURATIONS); do \
	  signoff run signoff/$$configuration.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/$$configuration || status=1; \
	done; \
	exit $$status

RELEASE_2.0_CONFIGURATIONS := sre_slice-1ghz sre_front-1ghz windlass_sre-1ghz

release-2.0: layout-1ghz
	@status=0; \
	for configuration in $(RELEASE_2.0_CONFIGURATIONS); do \
	  signoff run signoff/$$configuration.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/$$configuration || status=1; \
	done; \
	exit $$status

RELEASE_2.1_CONFIGURATIONS := $(CONFIGURATIONS_2.1)

release-2.1: layout-1ghz-lp
	@status=0; \
	for configuration in $(RELEASE_2.1_CONFIGURATIONS); do \
	  signoff run signoff/$$configuration.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/$$configuration || status=1; \
	done; \
	exit $$status

release-1.0: layout
	@status=0; \
	for configuration in $(RELEASE_1.0_CONFIGURATIONS); do \
	  signoff run signoff/$$configuration.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/$$configuration || status=1; \
	done; \
	exit $$status

# SIGN-OFF, EARLY AND QUICK
signoff-early: $(addprefix signoff-early-,$(LEVELS))

signoff-early-sre_slice: place-sre_slice
	signoff run signoff/sre_slice.toml --early build/sre_slice/place/placed.def --out build/signoff-early/sre_slice

signoff-early-sre_front: place-sre_front
	signoff run signoff/sre_front.toml --early build/sre_front/place/placed.def --out build/signoff-early/sre_front

signoff-early-windlass_sre: place-windlass_sre
	signoff run signoff/windlass_sre.toml --early build/windlass_sre/place/placed.def --out build/signoff-early/windlass_sre

signoff-quick:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff-quick/$$level || exit 1; done

ci:
	bash .ci/steps

clean:
	rm -rf build/*
