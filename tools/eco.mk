# ----------------------------------------------------------------------------
# eco.mk
# laypnr timing ECOs, their views, GDS and change counts
# ----------------------------------------------------------------------------

# Included by the Makefile after layout.mk, whose LAYOUT, layout_threads,
# LAYOUT_LIB, layout_env, sdc_sources, VIEW_CORNERS and STREAM settings it
# uses. Each revision's ECO starts from the level's routed database and
# leaves its own in build/LEVEL/REVISION.

ECO_REVISIONS        := eco eco110
ECO_PERIOD_NS_eco    := 0.9434
ECO_PERIOD_NS_eco110 := 0.90909
ECO_PERIOD_NS        := $(ECO_PERIOD_NS_eco)
ECO_LIMIT_PCT        := 3.0
ECO_CLOCK            := core_clk

# Taps and fillers are no part of the change budget
ECO_SKIP := TAPCELL_* FILLER*

# ----------------------------------------------------------------------------
# Inputs of each level and revision
# ----------------------------------------------------------------------------

# A top's ECO reads its partitions by the views of their ECO databases of
# the same revision
define eco_block_inputs
ECO_BLOCK_LEFS_$(2)_$(1)   := $(foreach block,$(LAYOUT_BLOCKS_$(1)),build/$(block)/$(2)/views/$(block).lef)
ECO_BLOCK_VIEWS_$(2)_$(1)  := $(foreach block,$(LAYOUT_BLOCKS_$(1)),build/$(block)/$(2)/views/$(block))
ECO_BLOCK_INPUTS_$(2)_$(1) := $$(ECO_BLOCK_LEFS_$(2)_$(1)) \
  $$(foreach stem,$$(ECO_BLOCK_VIEWS_$(2)_$(1)),$$(foreach corner,$(VIEW_CORNERS),$$(stem)_$$(corner).lib))
endef
$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call eco_block_inputs,$(level),$(revision)))))

# $(call eco_env,LEVEL,REVISION)
eco_env = $(call layout_env,$(1)) FLOW_REVISION=$(2) FLOW_BLOCK_LEFS="$(ECO_BLOCK_LEFS_$(2)_$(1))" \
          FLOW_BLOCK_VIEWS="$(ECO_BLOCK_VIEWS_$(2)_$(1))"

eco_inputs = build/$(1)/6_final.odb build/$(1)/6_final.spef flow/$(1)/eco.tcl flow/$(1)/setup.tcl \
             $(LAYOUT_SDC_$(1)) $(call sdc_sources,$(LAYOUT_SDC_$(1))) $(ECO_BLOCK_INPUTS_$(2)_$(1))

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# Stamped as a layout stage. A stage whose checks fail keeps its database as
# REVISION/6_final.failed.odb.
define eco_stage
build/$(1)/$(2)/6_final.stamp: FORCE $(call eco_inputs,$(1),$(2))
	$$(call content_stamp,$$@,flow/stages/eco.tcl $(LAYOUT_LIB) $(call eco_inputs,$(1),$(2)),$(1) $(2) $$(LAYOUT_VERSION) $(layout_threads))

build/$(1)/$(2)/6_final.odb: build/$(1)/$(2)/6_final.stamp
	@echo "layout: $(1) $(2)"
	@rm -f build/$(1)/$(2)/6_final.failed.odb
	@mkdir -p build/$(1)/$(2)
	@$$(call eco_env,$(1),$(2)) $(LAYOUT) -threads $(layout_threads) -no_splash -exit flow/stages/eco.tcl \
	    > build/$(1)/$(2)/6_final.log 2>&1 \
	  || { tail -n 30 build/$(1)/$(2)/6_final.log; \
	       if [ -f $$@ ]; then mv -f $$@ build/$(1)/$(2)/6_final.failed.odb; fi; exit 1; }
	@grep -E '^(FAIL|eco:|6_start:|6_final:)' build/$(1)/$(2)/6_final.log || true

build/$(1)/$(2)/6_final.def build/$(1)/$(2)/6_final.v build/$(1)/$(2)/6_final.spef: build/$(1)/$(2)/6_final.odb
	@test -f $$@

build/$(1)/$(2)/6_final.png: build/$(1)/$(2)/6_final.def
	@echo "picture: $$@"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BLOCK_LEFS="$(ECO_BLOCK_LEFS_$(2)_$(1))" \
	  PICTURE_DEF=$$< PICTURE_FILE=$$(abspath $$@) \
	  $(PICTURE) -no_splash -exit flow/stages/picture.tcl > build/$(1)/$(2)/6_final.picture.log 2>&1 \
	  || { tail -n 20 build/$(1)/$(2)/6_final.picture.log; exit 1; }
	@test -f $$@
endef
$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call eco_stage,$(level),$(revision)))))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

define eco_gds
build/$(1)/$(2)/6_final.gds: build/$(1)/$(2)/6_final.def flow/stages/gds.py $(ECO_BLOCK_LEFS_$(2)_$(1)) \
                            $(foreach block,$(LAYOUT_BLOCKS_$(1)),build/$(block)/$(2)/6_final.gds)
	@echo "gds: $(1) $(2)"
	@$(STREAM) -zz -r flow/stages/gds.py \
	    -rd def_file=$$(abspath build/$(1)/$(2)/6_final.def) -rd gds_file=$$(abspath build/$(1)/$(2)/6_final.new.gds) \
	    -rd top=$(1) -rd tech_file=$(STREAM_TECH) \
	    -rd lef_files="$(STREAM_LEFS) $$(abspath $(ECO_BLOCK_LEFS_$(2)_$(1)))" \
	    -rd cell_gds="$(STREAM_CELLS)" \
	    -rd block_gds="$$(abspath $(foreach block,$(LAYOUT_BLOCKS_$(1)),build/$(block)/$(2)/6_final.gds))" \
	    -rd black_boxes="$(STREAM_BLACK_BOXES)" > build/$(1)/$(2)/6_final.gds.log 2>&1 \
	  || { tail -n 20 build/$(1)/$(2)/6_final.gds.log; rm -f build/$(1)/$(2)/6_final.new.gds; exit 1; }
	@mv -f build/$(1)/$(2)/6_final.new.gds $$@
	@grep -E '^gds:' build/$(1)/$(2)/6_final.gds.log
endef
$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call eco_gds,$(level),$(revision)))))

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

# As the base views, from the ECO database, each in a session of its own.
# The constraints open with the revision, so that the views are timed at
# the revision's period. The top reads its partitions by their views of
# the same revision.
define eco_views
build/$(1)/$(2)/views/$(1).sdc: $(LAYOUT_SDC_$(1))
	@mkdir -p $$(@D)
	@{ echo 'set ::revision $(2)'; sed -e '/^ *set_driving_cell/d' -e '/^ *set_case_analysis/d' $$<; } > $$@

build/$(1)/$(2)/views/views.stamp: FORCE build/$(1)/$(2)/6_final.odb build/$(1)/$(2)/6_final.spef build/$(1)/$(2)/views/$(1).sdc \
                                  $(ECO_BLOCK_INPUTS_$(2)_$(1))
	$$(call content_stamp,$$@,flow/stages/views.tcl $(LAYOUT_LIB) flow/$(1)/setup.tcl build/$(1)/$(2)/6_final.odb build/$(1)/$(2)/6_final.spef build/$(1)/$(2)/views/$(1).sdc $(call sdc_sources,$(LAYOUT_SDC_$(1))) $(ECO_BLOCK_INPUTS_$(2)_$(1)),$(1) $(2) $$(LAYOUT_VERSION))

build/$(1)/$(2)/views/$(1).lef: build/$(1)/$(2)/views/views.stamp
	@echo "views: $(1) $(2) abstract"
	@$$(call eco_env,$(1),$(2)) FLOW_RESULTS=build/$(1)/$(2) FLOW_VIEW=lef $(LAYOUT) -threads $(layout_threads) \
	    -no_splash -exit flow/stages/views.tcl > build/$(1)/$(2)/views/$(1).lef.log 2>&1 \
	  || { tail -n 20 build/$(1)/$(2)/views/$(1).lef.log; exit 1; }

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_corner,$(1),$(2),$(corner))))
endef

define eco_view_corner
build/$(1)/$(2)/views/$(1)_$(3).lib: build/$(1)/$(2)/views/views.stamp
	@echo "views: $(1) $(2) $(3)"
	@$$(call eco_env,$(1),$(2)) FLOW_RESULTS=build/$(1)/$(2) FLOW_VIEW=$(3) FLOW_VIEW_SDC=build/$(1)/$(2)/views/$(1).sdc \
	    $(LAYOUT) -threads $(layout_threads) -no_splash \
	    -exit flow/stages/views.tcl > build/$(1)/$(2)/views/$(1)_$(3).log 2>&1 \
	  || { tail -n 20 build/$(1)/$(2)/views/$(1)_$(3).log; exit 1; }
	@grep -E '^views:' build/$(1)/$(2)/views/$(1)_$(3).log
endef
$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(LAYOUT_BLOCKS_nbms_top) $(TOP_LEVEL),\
  $(eval $(call eco_views,$(level),$(revision)))))

# ----------------------------------------------------------------------------
# Design description at each revision's period
# ----------------------------------------------------------------------------

# The bench runs at the first clock's period, so each revision's sign-off
# reads a copy of the design with the core clock at its period
define eco_design
build/%/$(1)/design.json: designs/%.json
	@mkdir -p $$(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  [clock.update(period_ns=float(sys.argv[3]), target_ns=float(sys.argv[3])) \
	   for clock in design["clocks"] if clock["port"] == sys.argv[2]]; \
	  json.dump(design, open(sys.argv[4], "w"), indent=2)' $$< $(ECO_CLOCK) $(ECO_PERIOD_NS_$(1)) $$@
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_design,$(revision))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ECO_TARGETS      := $(foreach revision,$(ECO_REVISIONS),$(LEVELS:=.$(revision)))
ECO_VIEW_TARGETS := $(foreach revision,$(ECO_REVISIONS),$(LEVELS:=.$(revision)-views))

.PHONY: eco $(ECO_REVISIONS) $(ECO_TARGETS) $(ECO_VIEW_TARGETS)

define eco_targets
$(1).$(2): build/$(1)/$(2)/6_final.odb build/$(1)/$(2)/6_final.gds build/$(1)/$(2)/6_final.png \
           build/$(1)/$(2)/design.json
$(1).$(2)-views: build/$(1)/$(2)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/$(2)/views/$(1)_$(corner).lib)
endef
$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call eco_targets,$(level),$(revision)))))

$(foreach revision,$(ECO_REVISIONS),$(eval $(revision): $(LEVELS:=.$(revision))))

eco: $(ECO_REVISIONS)

# The full sign-off runs every level's ECO configurations after the base
# levels, and the change counts with the own checks
SIGNOFF_EXTRA += $(foreach revision,$(ECO_REVISIONS),$(foreach level,$(LEVELS),signoff/$(level)_$(revision).toml))
signoff: eco

# ----------------------------------------------------------------------------
# Change count
# ----------------------------------------------------------------------------

# $(call eco_changes,LEVEL,ECO_DEF,LIMIT_PCT,REPORT)
eco_changes = python3 scripts/eco_changes.py --level $(1) --base build/$(1)/6_final.def --eco $(2) \
                --limit-pct $(3) $(foreach pattern,$(ECO_SKIP),--skip '$(pattern)') --report $(4)

ECO_CHANGE_TARGETS := $(foreach revision,$(ECO_REVISIONS),$(LEVELS:%=eco-changes.$(revision).%))

$(ECO_CHANGE_TARGETS): eco-changes.%: FORCE
	@revision=$(firstword $(subst ., ,$*)); level=$(lastword $(subst ., ,$*)); \
	 mkdir -p $(CHECK_DIR)/$$revision; \
	 echo "$$revision:"; \
	 $(call eco_changes,$$level,build/$$level/$$revision/6_final.def,$(ECO_LIMIT_PCT),$(CHECK_DIR)/$$revision/$$level.changes)

# Flat timing of each revision's ECO netlists at that revision
ECO_FLAT_TARGETS := $(ECO_REVISIONS:%=eco-flat-timing.%)

eco-flat-timing: $(ECO_FLAT_TARGETS)

$(ECO_FLAT_TARGETS): eco-flat-timing.%: FORCE
	$(call timing_sessions,scripts/flat_timing.tcl,$(FLAT_SESSIONS),$(CHECK_DIR)/$*/timing,CHECK_STAGE=$*/6_final CHECK_REVISION=$*)
	@python3 scripts/timing_results.py flat $(addprefix $(CHECK_DIR)/$*/timing/,$(FLAT_SESSIONS))

# The main partition's placed layout in place of its ECO, which moves or
# replaces far more than the budget
case.eco-replaced: FORCE
	@mkdir -p $(CHECK_DIR)/cases/eco-replaced
	@$(call eco_changes,$(MAIN_LEVEL),build/$(MAIN_LEVEL)/3_place.def,$(ECO_LIMIT_PCT),$(CHECK_DIR)/cases/eco-replaced/$(MAIN_LEVEL).changes)

# ----------------------------------------------------------------------------
# Earlier rounds of the 1.10 GHz revision
# ----------------------------------------------------------------------------

# make eco110-round ROUND=2 rebuilds a round of the crossbar's ECO in a
# folder of its own for its record, and times it with sign-off's slack
# check on a copy of the revision's configuration. Round 3 is the one that
# make eco110 builds.
ROUND       ?=
ROUND_LEVEL ?= nbms_xbar
round_dir    = build/$(ROUND_LEVEL)/eco110-round$(ROUND)

eco110-round: FORCE build/$(ROUND_LEVEL)/6_final.odb build/$(ROUND_LEVEL)/6_final.spef
	@test -n "$(ROUND)" || { echo "eco110-round: give ROUND=N" >&2; exit 1; }
	@rm -rf $(round_dir); mkdir -p $(round_dir)
	@echo "layout: $(ROUND_LEVEL) eco110 round $(ROUND)"
	@$(call eco_env,$(ROUND_LEVEL),eco110) ECO_ROUND=$(ROUND) FLOW_ECO_HOOK=tools/eco_rounds.tcl \
	    FLOW_ECO_DIR=$(round_dir) $(LAYOUT) -threads $(layout_threads) -no_splash -exit flow/stages/eco.tcl \
	    > $(round_dir)/6_final.log 2>&1 || { tail -n 30 $(round_dir)/6_final.log; exit 1; }
	@grep -E '^(FAIL|eco:|6_start:|6_final:)' $(round_dir)/6_final.log
	@sed -e 's|build/$(ROUND_LEVEL)/eco110/6_final.def|$(round_dir)/6_final.def|' \
	    signoff/$(ROUND_LEVEL)_eco110.toml > $(round_dir)/round.toml
	signoff run $(round_dir)/round.toml --only slack --out build/signoff/$(ROUND_LEVEL)_eco110_round$(ROUND)
