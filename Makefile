# ----------------------------------------------------------------------------
# Makefile
# Build, check and hand-off targets of every level
# ----------------------------------------------------------------------------

LEVELS     := nbms_slice nbms_xbar nbms_top
LEVEL      ?= $(LEVELS)
MAIN_LEVEL := nbms_slice
TOP_LEVEL  := nbms_top

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# Every revision of the block, a row each: a layout, or a timing ECO on the
# base's routed database; the revision and stage that it starts from; the
# folder of its own constraints under constraints/, where a level's file
# stands in place of the base's; the core clock period in ns, "design" for
# the one in designs/; and "shift" where the stages wait for a shift-mode
# hold timing after the tree and after global routing. A revision's layout
# settings stand in flow/LEVEL/REVISION.tcl.
#                  revision   kind    start             constraints  period   stages
REVISION_TABLE :=  base       layout  -                 -            design   -      \
                   eco        eco     base.6_final      -            0.9434   -      \
                   eco110     eco     base.6_final      -            0.90909  -      \
                   recovered  layout  base.3_place      recovered    design   -      \
                   grade110   layout  base.2_floorplan  grade110     0.90909  shift

define revision_row
REVISIONS                += $(1)
REVISION_KIND_$(1)       := $(2)
REVISION_START_$(1)      := $(3)
REVISION_SDC_DIR_$(1)    := $(4)
REVISION_PERIOD_$(1)     := $(5)
REVISION_SHIFT_$(1)      := $(filter shift,$(6))
endef
read_revisions = $(if $(1),$(eval $(call revision_row,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(word 4,$(1)),\
                   $(word 5,$(1)),$(word 6,$(1))))$(call read_revisions,$(wordlist 7,$(words $(1)),$(1))))
REVISIONS :=
$(call read_revisions,$(REVISION_TABLE))
LAYOUT_REVISIONS := $(foreach revision,$(REVISIONS),$(if $(filter layout,$(REVISION_KIND_$(revision))),$(revision)))
ECO_REVISIONS    := $(foreach revision,$(REVISIONS),$(if $(filter eco,$(REVISION_KIND_$(revision))),$(revision)))

include tools/flow.mk
-include tools/layout.mk
-include tools/eco.mk
-include formal/model.mk

# ----------------------------------------------------------------------------
# Files that later stages leave, unless the layout include names others
# ----------------------------------------------------------------------------

$(foreach level,$(LEVELS),$(eval FINAL_DEF_$(level)     ?= build/$(level)/6_final.def))
$(foreach level,$(LEVELS),$(eval FINAL_GDS_$(level)     ?= build/$(level)/6_final.gds))
$(foreach level,$(LEVELS),$(eval VIEW_LEF_$(level)      ?= build/$(level)/views/$(level).lef))
$(foreach level,$(LEVELS),$(eval VIEW_LIBS_$(level)     ?= $(foreach corner,slow typical fast,build/$(level)/views/$(level)_$(corner).lib)))

# The early run reads the synthesized netlist until the layout include
# names a placed DEF for the level
$(foreach level,$(LEVELS),$(eval EARLY_INPUT_$(level) ?= build/$(level)/1_synth.v))

# A top is signed off on its partitions' views
SIGNOFF_INPUTS_nbms_slice ?= build/nbms_slice/1_synth.v $(FINAL_DEF_nbms_slice) $(FINAL_GDS_nbms_slice)
SIGNOFF_INPUTS_nbms_xbar  ?= build/nbms_xbar/1_synth.v $(FINAL_DEF_nbms_xbar) $(FINAL_GDS_nbms_xbar)
SIGNOFF_INPUTS_nbms_top   ?= build/nbms_top/1_synth.v $(FINAL_DEF_nbms_top) $(FINAL_GDS_nbms_top) \
                             $(foreach block,nbms_slice nbms_xbar,$(VIEW_LEF_$(block)) $(VIEW_LIBS_$(block)))

# ECO configurations and the project's own sign-off scripts join here
SIGNOFF_EXTRA   ?=
SIGNOFF_SCRIPTS ?=

.DEFAULT_GOAL := synth
.PHONY: synth synth-summary equiv sim model early ci signoff release views clean \
        $(LEVELS:=.synth) $(LEVELS:=.equiv) $(LEVELS:=.early) $(LEVELS:=.signoff) \
        ci-checks ci-lanes1 ci-place ci-equiv ci-early ci-floorplan bumps bumps-check

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(foreach level,$(LEVEL),build/$(level)/1_synth.v)
	@$(MAKE) --no-print-directory synth-summary

$(LEVELS:=.synth): %.synth: build/%/1_synth.v

synth-summary: build/flow_synth/summary.txt

# ----------------------------------------------------------------------------
# Equivalence, simulation and protocol models
# ----------------------------------------------------------------------------

equiv: $(foreach level,$(LEVEL),build/$(level)/eq/verdict)

$(LEVELS:=.equiv): %.equiv: build/%/eq/verdict

sim: sim-rtl sim-lanes1

ifeq ($(wildcard formal/model.mk),)
model:
	@echo "model: formal/model.mk does not exist yet" >&2; exit 1
endif

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------

early: $(LEVELS:=.early)

$(foreach level,$(LEVELS),$(eval $(level).early: $(EARLY_INPUT_$(level))))
$(LEVELS:=.early):
	signoff run signoff/$(basename $@).toml --early $(EARLY_INPUT_$(basename $@))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The layout include sets CI_PLACE to the placed design of the main
# partition, EQUIV_NETLIST_$(MAIN_LEVEL) to its netlist, and CI_FLOORPLAN
# to the check of the floorplan and scan targets
CI_CHECKS    ?= lock,design,bench
CI_PLACE     ?=
CI_FLOORPLAN ?=

ci: ci-checks ci-lanes1 ci-place ci-equiv ci-early ci-floorplan

# CI places the main partition only; the other levels are held to their
# constraints on their synthesized netlists
ci-early: ci-place
	signoff run signoff/$(MAIN_LEVEL).toml --early $(EARLY_INPUT_$(MAIN_LEVEL))
	@for level in $(filter-out $(MAIN_LEVEL),$(LEVELS)); do \
	   $(MAKE) --no-print-directory build/$$level/1_synth.v || exit 1; \
	   signoff run signoff/$$level.toml --early build/$$level/1_synth.v || exit 1; \
	 done

# The design bench at one merge lane a slice, the fallback size
ci-lanes1: sim-lanes1

# Mutants and coverage (from RTL freeze on) are judged over every module
# at the top; the partitions' own draws run in their full sign-off
ci-checks:
	@for level in $(filter-out $(TOP_LEVEL),$(LEVELS)); do \
	   signoff run signoff/$$level.toml --only $(CI_CHECKS) || exit 1; \
	 done
	signoff run signoff/$(TOP_LEVEL).toml --only $(CI_CHECKS),mutants,coverage

ifeq ($(CI_PLACE),)
ci-place:
	@echo "ci: the layout include names no placement of $(MAIN_LEVEL) (CI_PLACE)" >&2; exit 1
else
ci-place: $(CI_PLACE)
endif

ci-equiv: ci-place
	@$(MAKE) --no-print-directory $(MAIN_LEVEL).equiv

ifeq ($(CI_FLOORPLAN),)
ci-floorplan:
	@echo "ci: the layout include names no floorplan and scan check (CI_FLOORPLAN)" >&2; exit 1
else
ci-floorplan: ci-place
	$(CI_FLOORPLAN)
endif

# ----------------------------------------------------------------------------
# Full sign-off, partitions before the top
# ----------------------------------------------------------------------------

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

signoff: $(LEVELS:=.signoff)
	@for config in $(SIGNOFF_EXTRA); do signoff run $$config $(SIGNOFF_FLAGS) || exit 1; done
	@for script in $(SIGNOFF_SCRIPTS); do $$script || exit 1; done
	@$(MAKE) --no-print-directory checks

nbms_top.signoff: nbms_slice.signoff nbms_xbar.signoff bumps-check

# The top's bump array lands on its routed mesh, so the configurations'
# table is written from the routed DEF and must match it
bumps: build/$(TOP_LEVEL)/6_final.def
	@python3 scripts/bump_sources.py $< > signoff/$(TOP_LEVEL).bumps.toml

bumps-check: build/$(TOP_LEVEL)/6_final.def
	@python3 scripts/bump_sources.py $< | cmp -s - signoff/$(TOP_LEVEL).bumps.toml \
	  || { echo "bumps: signoff/$(TOP_LEVEL).bumps.toml does not match the routed grid, run make bumps" >&2; exit 1; }

$(foreach level,$(LEVELS),$(eval $(level).signoff: $(SIGNOFF_INPUTS_$(level))))
$(LEVELS:=.signoff):
	signoff run signoff/$(basename $@).toml $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Release runs
# ----------------------------------------------------------------------------

# Every configuration at the release bars, each in its own folder under
# RELEASE_OUT, after make signoff. A top's levels check takes each partition's
# run on the same GDS and RTL from the runs beside its own, and the base and
# 1.06 GHz partitions share their GDS, so each revision's partitions run right
# before its top: revision by revision, slice, crossbar, top. The target lists
# every verdict and fails unless every configuration passes.
RELEASE_OUT     ?= build/release
RELEASE_CONFIGS := $(foreach level,$(LEVELS),signoff/$(level).toml) $(SIGNOFF_EXTRA)

release:
	@rm -rf $(RELEASE_OUT); mkdir -p $(RELEASE_OUT); failed=0; \
	for config in $(RELEASE_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --release --out $(RELEASE_OUT)/$$name > $(RELEASE_OUT)/$$name.log 2>&1 || failed=1; \
	  verdict=$$(grep -E '^SIGNOFF ' $(RELEASE_OUT)/$$name.log | tail -n 1); \
	  [ -n "$$verdict" ] || { verdict="no verdict line in $(RELEASE_OUT)/$$name.log"; failed=1; }; \
	  echo "release: $$verdict"; \
	done; \
	[ $$failed -eq 0 ] || { echo "release: not every configuration is signed off at the release bars" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Own sign-off checks
# ----------------------------------------------------------------------------

# Targets of the specification that sign-off does not measure
UTILIZATION_TARGET_nbms_slice := 54
UTILIZATION_TARGET_nbms_xbar  := 52
CHANNEL_LIMIT_UM              := 12
SLVT_LIMIT_PCT                := 35
SRAM_FLOOR_MW                 := 3.0

# Sign-off's bar for the port registers of one level, 5% of the period or
# 30 ps from the mean arrival, is held here across the hierarchy
PORT_SKEW_PCT      := 5
PORT_SKEW_FLOOR_PS := 30

# The checks read the routed databases once every level has one, else the
# placed ones; CHECK_STAGE=4_cts picks another stage
stage_ready = $(if $(strip $(foreach level,$(LEVELS),$(if $(and $(wildcard build/$(level)/$(1).v),$(wildcard build/$(level)/$(1).def)),,$(level)))),,$(1))
CHECK_STAGE      ?= $(firstword $(call stage_ready,6_final) 3_place)
CHECK_BLOCK_LEFS ?= $(foreach block,$(HARDENED_$(TOP_LEVEL)),$(firstword \
                      $(wildcard build/$(block)/$(block).$(CHECK_STAGE).lef $(VIEW_LEF_$(block))) build/$(block)/$(block).$(CHECK_STAGE).lef))

include tools/checks.mk

# The own checks and analyses that apply to each revision, each made as
# CHECK.REVISION or CHECK.REVISION.LEVEL; the levelwise ones are listed in
# LEVELWISE_CHECKS. make checks runs every revision's list, the RTL's reset
# check and the port needs behind the grade's budgets.
LEVELWISE_CHECKS := scan-chains layout-targets floorplan-targets macro-places eco-changes hold-loss \
                    port-reference hold-diagnosis
CHECKS_base      := scan-chains flat-timing port-clocks layout-targets sram-power floorplan-targets \
                    hold-census allowance hold-diagnosis
CHECKS_eco       := eco-changes flat-timing macro-places hold-census
CHECKS_eco110    := eco-changes flat-timing macro-places hold-census
CHECKS_recovered := scan-chains flat-timing port-clocks layout-targets sram-power macro-places \
                    hold-census hold-loss allowance
CHECKS_grade110  := scan-chains flat-timing port-clocks layout-targets sram-power macro-places \
                    floorplan-targets hold-census hold-loss allowance reset-hold port-reference gate-enables
CHECK_NAMES      := $(sort $(foreach revision,$(REVISIONS),$(CHECKS_$(revision))))

revision_check_targets = $(foreach check,$(CHECKS_$(1)),$(if $(filter $(check),$(LEVELWISE_CHECKS)),\
                           $(LEVELS:%=$(check).$(1).%),$(check).$(1)))

CHECKS      := reset-states $(foreach revision,$(REVISIONS),$(call revision_check_targets,$(revision))) port-needs
CHECK_CASES := case.scan-gated case.scan-forked case.reset-unreset case.flat-tight case.clocks-placed \
               case.layout-tight case.sram-short case.eco-replaced case.macro-moved case.notch-cell \
               case.bench-seq-late case.bench-rule-n3 case.bench-rule-c4 case.bench-done-level \
               case.bench-error-level

.PHONY: checks check-cases reset-states $(REVISIONS:%=checks.%) $(CHECK_NAMES)

checks:
	@$(call run_each,$(CHECKS))

$(REVISIONS:%=checks.%): checks.%:
	@$(call run_each,$(call revision_check_targets,$*))

# make CHECK runs the check for every revision whose list names it
$(foreach check,$(CHECK_NAMES),$(eval $(check): ; @$$(call run_each,$$(call revision_checks,$(check),$(filter $(check),$(LEVELWISE_CHECKS))))))

reset-states: reset-states.rtl

# Every revision after the base keeps the macros where the base layout
# placed them, since the frozen comparison of an ECO no longer keeps the
# placement of every cell
MACRO_MASTERS            := fakeram_* $(HARDENED_$(TOP_LEVEL))
MACRO_COUNT_nbms_slice   := 6
MACRO_COUNT_nbms_xbar    := 0
MACRO_COUNT_nbms_top     := 5

macro_places = python3 scripts/macro_places.py --level $(1) --base build/$(1)/6_final.def --eco $(2) \
                 --count $(MACRO_COUNT_$(1)) $(foreach master,$(MACRO_MASTERS),--macro '$(master)')

define macro_places_rule
macro-places.$(1).$(2): FORCE
	@echo "$(1):"
	@$$(call macro_places,$(2),$(call rev_dir,$(2),$(1))/6_final.def)
endef
$(foreach revision,$(filter-out base,$(REVISIONS)),$(foreach level,$(LEVELS),$(eval $(call macro_places_rule,$(revision),$(level)))))

# One SRAM of the main partition moved by a site
case.macro-moved: FORCE
	@mkdir -p $(CHECK_DIR)/cases/macro-moved
	@awk '$$2 == "u_e_ram_0_0.u_ram" && $$5 == "FIXED" { $$7 += 54 } { print }' \
	   build/$(MAIN_LEVEL)/6_final.def > $(CHECK_DIR)/cases/macro-moved/$(MAIN_LEVEL).def
	@$(call macro_places,$(MAIN_LEVEL),$(CHECK_DIR)/cases/macro-moved/$(MAIN_LEVEL).def)

# Each case is a bad input, and passes only when its check fails on it
check-cases:
	@$(call expect_failures,$(CHECK_CASES))

# ----------------------------------------------------------------------------
# Hand-off views of every level and revision
# ----------------------------------------------------------------------------

VIEW_CORNERS ?= slow typical fast

# Results of each revision, as the layout and ECO includes leave them
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),\
  $(eval RESULTS_$(revision)_$(level) ?= build/$(level)$(if $(filter-out base,$(revision)),/$(revision)))))

# Core clock period of each revision, which the check finds in its SDC
DESIGN_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
                     designs/$(TOP_LEVEL).json)
$(foreach revision,$(REVISIONS),$(eval PERIOD_NS_$(revision) = \
  $(if $(filter design,$(REVISION_PERIOD_$(revision))),$$(DESIGN_PERIOD_NS),$(REVISION_PERIOD_$(revision)))))

# Constraints of each view: the revision's own where it has them. A layout
# revision at the design's period reads the base revision's clocks, and one
# at its own period has constraints that name no revision.
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(foreach mode,func shift,\
  $(eval VIEW_SDC_$(revision)_$(level)_$(mode) ?= $(call rev_sdc,$(level),$(revision),$(mode))))))
$(foreach revision,$(LAYOUT_REVISIONS),$(if $(filter design,$(REVISION_PERIOD_$(revision))),\
  $(eval SDC_REVISION_$(revision) := base)))

handoff_files = $(addprefix build/views/$(1)/$(2)/$(2),.gds .lef .v .func.sdc .shift.sdc \
                  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_FILES := $(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(call handoff_files,$(revision),$(level))))

views: $(HANDOFF_FILES)
	@python3 scripts/views_check.py --views build/views --levels '$(LEVELS)' --corners '$(VIEW_CORNERS)' \
	   --kit-libs $(LIB_DIR) --clock core_clk $(foreach revision,$(REVISIONS),--period $(revision)=$(PERIOD_NS_$(revision))) \
	   | tee build/views/check.txt

define handoff_copies
build/views/$(1)/$(2)/$(2).gds: $(RESULTS_$(1)_$(2))/6_final.gds
build/views/$(1)/$(2)/$(2).v: $(RESULTS_$(1)_$(2))/6_final.v
build/views/$(1)/$(2)/$(2).lef: $(RESULTS_$(1)_$(2))/views/$(2).lef
endef
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(eval $(call handoff_copies,$(revision),$(level)))))

# The kit has one set of extraction rules, so every corner's SPEF is a copy
# of the one extraction
define handoff_corner_copies
build/views/$(1)/$(2)/$(2)_$(3).lib: $(RESULTS_$(1)_$(2))/views/$(2)_$(3).lib
build/views/$(1)/$(2)/$(2)_$(3).spef: $(RESULTS_$(1)_$(2))/6_final.spef
endef
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call handoff_corner_copies,$(revision),$(level),$(corner))))))

$(filter-out %.sdc,$(HANDOFF_FILES)):
	@mkdir -p $(@D)
	cp $< $@

# Each SDC opens with its revision and says what it needs outside the
# repository
define handoff_sdc_note
# Revision @REVISION@ of @FILE@, as make views writes it.
# Read it after the netlist, the Liberty and the SPEF, with the Tcl
# variable ::clock_tree_built set to 1. Port budgets count from the
# registers' mean clock arrival through at_mean_arrival, which it sources
# from /opt/signoff/sdc.tcl. Where that file is missing, define
# at_mean_arrival CLOCK to return "-clock CLOCK -reference_pin PIN" for a
# register near the mean, and remove the source line.
set ::revision @SDC_REVISION@

endef
export handoff_sdc_note

define handoff_sdc
build/views/$(1)/$(2)/$(2).$(3).sdc: $(or $(VIEW_SDC_$(1)_$(2)_$(3)),constraints/$(2).$(3).sdc)
	@mkdir -p $$(@D)
	@{ printf '%s\n' "$$$$handoff_sdc_note" | sed -e 's|@REVISION@|$(1)|' -e 's|@SDC_REVISION@|$(or $(SDC_REVISION_$(1)),$(1))|' \
	     -e 's|@FILE@|$$<|'; cat $$<; } > $$@
endef
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(foreach mode,func shift,\
  $(eval $(call handoff_sdc,$(revision),$(level),$(mode))))))

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

clean:
	rm -rf $(addprefix build/,$(LEVELS) flow_synth/summary.txt sim views)
