GATESYN          ?= gatesyn
EQCHECK          ?= eqcheck
EQCHECK_THREADS  ?= 4
EQCHECK_WALL_S   ?= 3600
EQCHECK_LEVELS   := sre_slice sre_front windlass_sre
EQCHECK_VT       := LVT RVT SLVT

eqcheck_libraries = $(foreach vt,$(EQCHECK_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,$(SYNTH_MACROS_$(1)),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# A level may take its top, sources and synthesis hints from another name.
eqcheck_top    = $(or $(EQCHECK_TOP_$(1)),$(1))
eqcheck_files  = $(or $(EQCHECK_FILES_$(1)),$(call design_files,$(1)))
eqcheck_stages = $(or $(EQCHECK_STAGES_$(1)),build/$(1)/synth/stages)

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma) ,$(strip $(foreach item,$(1),'$(item)')))]

# Arguments: level, netlist, folder. eqcheck refuses paths through a link and
# inputs in its own folder, so the job runs in the real folder behind build/
# with its inputs in in/. The scan outputs leave both designs, and scan_en is
# held low, because the chains exist only in the placed netlist.
define eqcheck_job
	rm -rf $(3)
	mkdir -p $(3)/in
	$(GATESYN) ref --top $(call eqcheck_top,$(1)) $(addprefix --lib ,$(call eqcheck_libraries,$(1))) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) --remove-port scan_out \
	  --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(call eqcheck_files,$(1)) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(2) $(3)/in/net.v $(call eqcheck_top,$(1)) scan_out
	$(if $(EQCHECK_MERGE_$(1)),python3 tools/merge_gate_copies.py $(3)/in/net.v $(3)/in/net.v '$(EQCHECK_MERGE_$(1))')
	cp -r $(call eqcheck_stages,$(1)) $(3)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(call eqcheck_top,$(1))'"; \
	  echo "verilog_design2_top: '$(call eqcheck_top,$(1))'"; \
	  echo "liberty_files: $(call yaml_list,$(call eqcheck_libraries,$(1)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(3)/in/ref.findings && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(3)/job.yaml
	cd $(3) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -2 run.log; echo "eqcheck $(notdir $(3)): exit $$status"; \
	  if [ $$status -eq 0 ]; then echo "PASS equivalence $(1)"; else echo "FAIL equivalence $(1)"; fi; exit $$status
endef

.PHONY: $(addprefix equiv-,$(EQCHECK_LEVELS)) $(addsuffix -placed,$(addprefix equiv-,$(EQCHECK_LEVELS)))

# equiv-LEVEL proves the synthesized netlist, equiv-LEVEL-placed the placed one, and
# NETLIST= proves another netlist than the synthesized one.
.SECONDEXPANSION:
$(addprefix equiv-,$(EQCHECK_LEVELS)): equiv-%: $$(or $$(NETLIST),build/%/synth/synth.v) build/%/synth/synth.v
	$(call eqcheck_job,$*,$(or $(NETLIST),build/$*/synth/synth.v),$(realpath build)/eqcheck/$*)

$(addsuffix -placed,$(addprefix equiv-,$(EQCHECK_LEVELS))): equiv-%-placed: build/%/place/placed.v build/%/synth/synth.v
	$(call eqcheck_job,$*,build/$*/place/placed.v,$(realpath build)/eqcheck/$*-placed)

# SERIAL-ARITHMETIC ECO
# The ECO slice's final netlist against the patched RTL, with the hints of
# the patched synthesis. NETLIST= proves another netlist, such as the
# patched synthesis itself. The clock tree stage splits the input
# register's clock gate into copies, which eqcheck pairs with no register
# of the reference ("no relation between the registers"), so the job's copy
# of the netlist takes them back into the original once their clock and
# enables are shown to come from the same nets.
EQCHECK_TOP_sre_slice-eco     := sre_slice
EQCHECK_MERGE_sre_slice-eco   := ICGx.*
EQCHECK_FILES_sre_slice-eco    = $(eco_design_files)
EQCHECK_STAGES_sre_slice-eco  := build/sre_slice-eco/synth/stages
SYNTH_MACROS_sre_slice-eco    := $(SYNTH_MACROS_sre_slice)
SYNTH_BLACKBOXES_sre_slice-eco :=

.PHONY: equiv-sre_slice-eco
equiv-sre_slice-eco: $$(or $$(NETLIST),build/sre_slice-eco/final/final.v) build/sre_slice-eco/synth/synth.v
	$(call eqcheck_job,sre_slice-eco,$(or $(NETLIST),build/sre_slice-eco/final/final.v),$(realpath build)/sre_slice-eco/equivalence)

# METAL-ONLY ECO
# The metal-only slice's final netlist against release 1.1's RTL. The
# registers are release 1.0's, so the hints of 1.0's synthesis serve.
EQCHECK_TOP_sre_slice-metal      := sre_slice
EQCHECK_MERGE_sre_slice-metal    := ICGx.*
EQCHECK_FILES_sre_slice-metal     = $(metal_design_files)
EQCHECK_STAGES_sre_slice-metal   := build/sre_slice-eco/synth/stages
SYNTH_MACROS_sre_slice-metal     := $(SYNTH_MACROS_sre_slice)
SYNTH_BLACKBOXES_sre_slice-metal :=

.PHONY: equiv-sre_slice-metal
equiv-sre_slice-metal: $$(or $$(NETLIST),build/sre_slice-metal/final/final.v) build/sre_slice-eco/synth/synth.v
	$(call eqcheck_job,sre_slice-metal,$(or $(NETLIST),build/sre_slice-metal/final/final.v),$(realpath build)/sre_slice-metal/equivalence)

# THE 1 GHZ SPEED GRADE
# Each level's final netlist of the grade against the grade's RTL, with the
# hints of the grade's synthesis. NETLIST= proves another netlist, such as
# the grade's synthesized or placed one. The grade's build folder is only
# read here, so nothing under it is a prerequisite, and a missing netlist or
# hint folder fails in the job itself. The clock gate copies of the clock
# tree stage are merged as in the ECO slice.
EQCHECK_GRADE_LEVELS := $(addsuffix -1ghz,$(EQCHECK_LEVELS))

$(foreach level,$(EQCHECK_LEVELS),$(eval EQCHECK_TOP_$(level)-1ghz := $(level)))
$(foreach level,$(EQCHECK_LEVELS),$(eval EQCHECK_MERGE_$(level)-1ghz := ICGx.*))
$(foreach level,$(EQCHECK_LEVELS),$(eval EQCHECK_FILES_$(level)-1ghz = $$(call grade_design_files,$(level))))
$(foreach level,$(EQCHECK_LEVELS),$(eval EQCHECK_STAGES_$(level)-1ghz := build/1ghz/$(level)/synth/stages))
$(foreach level,$(EQCHECK_LEVELS),$(eval SYNTH_MACROS_$(level)-1ghz := $(SYNTH_MACROS_$(level))))
$(foreach level,$(EQCHECK_LEVELS),$(eval SYNTH_BLACKBOXES_$(level)-1ghz := $(SYNTH_BLACKBOXES_$(level))))

.PHONY: equiv-1ghz $(addprefix equiv-,$(EQCHECK_GRADE_LEVELS))
equiv-1ghz:
	status=0; \
	for level in $(EQCHECK_GRADE_LEVELS); do $(MAKE) --no-print-directory equiv-$$level || status=1; done; \
	exit $$status

$(addprefix equiv-,$(EQCHECK_GRADE_LEVELS)): equiv-%-1ghz:
	test -s $(or $(NETLIST),build/1ghz/$*/final/final.v)
	$(call eqcheck_job,$*-1ghz,$(or $(NETLIST),build/1ghz/$*/final/final.v),$(realpath build)/checks-1ghz/equivalence/$*-1ghz)

# RELEASE 2.1
# Each level's final netlist of release 2.1 against its RTL, in the same way
# as the grade's, with the hints of release 2.1's synthesis. The register
# files' port clock gates keep their names when the clock stage swaps their
# master, so eqcheck pairs them with the RTL's gates as they are.
EQCHECK_LP_LEVELS := $(addsuffix -1ghz-lp,$(EQCHECK_LEVELS))

$(foreach level,$(EQCHECK_LEVELS),$(eval EQCHECK_TOP_$(level)-1ghz-lp := $(level)))
$(foreach level,$(EQCHECK_LEVELS),$(eval EQCHECK_MERGE_$(level)-1ghz-lp := ICGx.*))
$(foreach level,$(EQCHECK_LEVELS),$(eval EQCHECK_FILES_$(level)-1ghz-lp = $$(call lp_design_files,$(level))))
$(foreach level,$(EQCHECK_LEVELS),$(eval EQCHECK_STAGES_$(level)-1ghz-lp := build/1ghz-lp/$(level)/synth/stages))
$(foreach level,$(EQCHECK_LEVELS),$(eval SYNTH_MACROS_$(level)-1ghz-lp := $(SYNTH_MACROS_$(level))))
$(foreach level,$(EQCHECK_LEVELS),$(eval SYNTH_BLACKBOXES_$(level)-1ghz-lp := $(SYNTH_BLACKBOXES_$(level))))

.PHONY: equiv-1ghz-lp $(addprefix equiv-,$(EQCHECK_LP_LEVELS))
equiv-1ghz-lp:
	status=0; \
	for level in $(EQCHECK_LP_LEVELS); do $(MAKE) --no-print-directory equiv-$$level || status=1; done; \
	exit $$status

$(addprefix equiv-,$(EQCHECK_LP_LEVELS)): equiv-%-1ghz-lp:
	test -s $(or $(NETLIST),build/1ghz-lp/$*/final/final.v)
	$(call eqcheck_job,$*-1ghz-lp,$(or $(NETLIST),build/1ghz-lp/$*/final/final.v),$(realpath build)/checks-1ghz-lp/equivalence/$*-1ghz-lp)
