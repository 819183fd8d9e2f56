# ----------------------------------------------------------------------------
# eco.mk
# laypnr timing ECO, its views, GDS and change count
# ----------------------------------------------------------------------------

# Included by the Makefile after layout.mk, whose LAYOUT, layout_threads,
# LAYOUT_LIB, layout_env, sdc_sources, VIEW_CORNERS and STREAM settings it
# uses. Each level's ECO starts from its routed database and leaves its own
# in build/LEVEL/eco.

ECO_PERIOD_NS := 0.9434
ECO_LIMIT_PCT := 3.0
ECO_CLOCK     := core_clk

# Taps and fillers are no part of the change budget
ECO_SKIP := TAPCELL_* FILLER*

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------

# The top's ECO reads its partitions by the views of their ECO databases
$(foreach level,$(LEVELS),$(eval ECO_BLOCK_LEFS_$(level) := \
  $(foreach block,$(LAYOUT_BLOCKS_$(level)),build/$(block)/eco/views/$(block).lef)))
$(foreach level,$(LEVELS),$(eval ECO_BLOCK_VIEWS_$(level) := \
  $(foreach block,$(LAYOUT_BLOCKS_$(level)),build/$(block)/eco/views/$(block))))
$(foreach level,$(LEVELS),$(eval ECO_BLOCK_INPUTS_$(level) := $(ECO_BLOCK_LEFS_$(level)) \
  $(foreach stem,$(ECO_BLOCK_VIEWS_$(level)),$(foreach corner,$(VIEW_CORNERS),$(stem)_$(corner).lib))))

eco_env = $(call layout_env,$(1)) FLOW_BLOCK_LEFS="$(ECO_BLOCK_LEFS_$(1))" \
          FLOW_BLOCK_VIEWS="$(ECO_BLOCK_VIEWS_$(1))"

eco_inputs = build/$(1)/6_final.odb build/$(1)/6_final.spef flow/$(1)/eco.tcl flow/$(1)/setup.tcl \
             $(LAYOUT_SDC_$(1)) $(call sdc_sources,$(LAYOUT_SDC_$(1))) $(ECO_BLOCK_INPUTS_$(1))

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# Stamped as a layout stage. A stage whose checks fail keeps its database as
# eco/6_final.failed.odb.
define eco_stage
build/$(1)/eco/6_final.stamp: FORCE $(call eco_inputs,$(1))
	$$(call content_stamp,$$@,flow/stages/eco.tcl $(LAYOUT_LIB) $(call eco_inputs,$(1)),$(1) eco $$(LAYOUT_VERSION) $(layout_threads))

build/$(1)/eco/6_final.odb: build/$(1)/eco/6_final.stamp
	@echo "layout: $(1) eco"
	@rm -f build/$(1)/eco/6_final.failed.odb
	@$$(call eco_env,$(1)) $(LAYOUT) -threads $(layout_threads) -no_splash -exit flow/stages/eco.tcl \
	    > build/$(1)/eco/6_final.log 2>&1 \
	  || { tail -n 30 build/$(1)/eco/6_final.log; \
	       if [ -f $$@ ]; then mv -f $$@ build/$(1)/eco/6_final.failed.odb; fi; exit 1; }
	@grep -E '^(FAIL|eco:|6_start:|6_final:)' build/$(1)/eco/6_final.log || true

build/$(1)/eco/6_final.def build/$(1)/eco/6_final.v build/$(1)/eco/6_final.spef: build/$(1)/eco/6_final.odb
	@test -f $$@

build/$(1)/eco/6_final.png: build/$(1)/eco/6_final.def
	@echo "picture: $$@"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BLOCK_LEFS="$(ECO_BLOCK_LEFS_$(1))" \
	  PICTURE_DEF=$$< PICTURE_FILE=$$(abspath $$@) \
	  $(PICTURE) -no_splash -exit flow/stages/picture.tcl > build/$(1)/eco/6_final.picture.log 2>&1 \
	  || { tail -n 20 build/$(1)/eco/6_final.picture.log; exit 1; }
	@test -f $$@
endef
$(foreach level,$(LEVELS),$(eval $(call eco_stage,$(level))))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

define eco_gds
build/$(1)/eco/6_final.gds: build/$(1)/eco/6_final.def flow/stages/gds.py $(ECO_BLOCK_LEFS_$(1)) \
                            $(foreach block,$(LAYOUT_BLOCKS_$(1)),build/$(block)/eco/6_final.gds)
	@echo "gds: $(1) eco"
	@$(STREAM) -zz -r flow/stages/gds.py \
	    -rd def_file=$$(abspath build/$(1)/eco/6_final.def) -rd gds_file=$$(abspath build/$(1)/eco/6_final.new.gds) \
	    -rd top=$(1) -rd tech_file=$(STREAM_TECH) \
	    -rd lef_files="$(STREAM_LEFS) $$(abspath $(ECO_BLOCK_LEFS_$(1)))" \
	    -rd cell_gds="$(STREAM_CELLS)" \
	    -rd block_gds="$$(abspath $(foreach block,$(LAYOUT_BLOCKS_$(1)),build/$(block)/eco/6_final.gds))" \
	    -rd black_boxes="$(STREAM_BLACK_BOXES)" > build/$(1)/eco/6_final.gds.log 2>&1 \
	  || { tail -n 20 build/$(1)/eco/6_final.gds.log; rm -f build/$(1)/eco/6_final.new.gds; exit 1; }
	@mv -f build/$(1)/eco/6_final.new.gds $$@
	@grep -E '^gds:' build/$(1)/eco/6_final.gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call eco_gds,$(level))))

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

# As the base views, from the ECO database, each in a session of its own.
# The constraints open with the revision, so that the views are timed at
# the ECO's period. The top reads its partitions by their ECO views.
define eco_views
build/$(1)/eco/views/$(1).sdc: $(LAYOUT_SDC_$(1))
	@mkdir -p $$(@D)
	@{ echo 'set ::revision eco'; sed -e '/^ *set_driving_cell/d' -e '/^ *set_case_analysis/d' $$<; } > $$@

build/$(1)/eco/views/views.stamp: FORCE build/$(1)/eco/6_final.odb build/$(1)/eco/6_final.spef build/$(1)/eco/views/$(1).sdc \
                                  $(ECO_BLOCK_INPUTS_$(1))
	$$(call content_stamp,$$@,flow/stages/views.tcl $(LAYOUT_LIB) flow/$(1)/setup.tcl build/$(1)/eco/6_final.odb build/$(1)/eco/6_final.spef build/$(1)/eco/views/$(1).sdc $(call sdc_sources,$(LAYOUT_SDC_$(1))) $(ECO_BLOCK_INPUTS_$(1)),$(1) eco $$(LAYOUT_VERSION))

build/$(1)/eco/views/$(1).lef: build/$(1)/eco/views/views.stamp
	@echo "views: $(1) eco abstract"
	@$$(call eco_env,$(1)) FLOW_RESULTS=build/$(1)/eco FLOW_VIEW=lef $(LAYOUT) -threads $(layout_threads) \
	    -no_splash -exit flow/stages/views.tcl > build/$(1)/eco/views/$(1).lef.log 2>&1 \
	  || { tail -n 20 build/$(1)/eco/views/$(1).lef.log; exit 1; }

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_corner,$(1),$(corner))))
endef

define eco_view_corner
build/$(1)/eco/views/$(1)_$(2).lib: build/$(1)/eco/views/views.stamp
	@echo "views: $(1) eco $(2)"
	@$$(call eco_env,$(1)) FLOW_RESULTS=build/$(1)/eco FLOW_VIEW=$(2) FLOW_VIEW_SDC=build/$(1)/eco/views/$(1).sdc \
	    $(LAYOUT) -threads $(layout_threads) -no_splash \
	    -exit flow/stages/views.tcl > build/$(1)/eco/views/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 build/$(1)/eco/views/$(1)_$(2).log; exit 1; }
	@grep -E '^views:' build/$(1)/eco/views/$(1)_$(2).log
endef
$(foreach level,$(LAYOUT_BLOCKS_nbms_top) $(TOP_LEVEL),$(eval $(call eco_views,$(level))))

# ----------------------------------------------------------------------------
# Design description at the ECO's period
# ----------------------------------------------------------------------------

# The bench runs at the first clock's period, so the ECO's sign-off reads
# a copy of the design with the core clock at the new period
build/%/eco/design.json: designs/%.json
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  [clock.update(period_ns=float(sys.argv[3]), target_ns=float(sys.argv[3])) \
	   for clock in design["clocks"] if clock["port"] == sys.argv[2]]; \
	  json.dump(design, open(sys.argv[4], "w"), indent=2)' $< $(ECO_CLOCK) $(ECO_PERIOD_NS) $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: eco $(LEVELS:=.eco) $(LEVELS:=.eco-views)

$(LEVELS:=.eco): %.eco: build/%/eco/6_final.odb build/%/eco/6_final.gds build/%/eco/6_final.png \
                        build/%/eco/design.json
$(foreach level,$(LEVELS),$(eval $(level).eco-views: build/$(level)/eco/views/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),build/$(level)/eco/views/$(level)_$(corner).lib)))

eco: $(LEVELS:=.eco)

# The full sign-off runs every level's ECO configuration after the base
# levels, and the change count with the own checks
SIGNOFF_EXTRA += $(foreach level,$(LEVELS),signoff/$(level)_eco.toml)
signoff: eco

# ----------------------------------------------------------------------------
# Change count
# ----------------------------------------------------------------------------

# $(call eco_changes,LEVEL,ECO_DEF,LIMIT_PCT,REPORT)
eco_changes = python3 scripts/eco_changes.py --level $(1) --base build/$(1)/6_final.def --eco $(2) \
                --limit-pct $(3) $(foreach pattern,$(ECO_SKIP),--skip '$(pattern)') --report $(4)

$(LEVELS:%=eco-changes.%): eco-changes.%: FORCE
	@mkdir -p $(CHECK_DIR)/eco
	@$(call eco_changes,$*,build/$*/eco/6_final.def,$(ECO_LIMIT_PCT),$(CHECK_DIR)/eco/$*.changes)

# Flat timing of the ECO's netlists at the ECO's revision
eco-flat-timing: FORCE
	$(call timing_sessions,scripts/flat_timing.tcl,$(FLAT_SESSIONS),$(CHECK_DIR)/eco/timing,CHECK_STAGE=eco/6_final CHECK_REVISION=eco)
	@python3 scripts/timing_results.py flat $(addprefix $(CHECK_DIR)/eco/timing/,$(FLAT_SESSIONS))

# The main partition's placed layout in place of its ECO, which moves or
# replaces far more than the budget
case.eco-replaced: FORCE
	@mkdir -p $(CHECK_DIR)/cases/eco-replaced
	@$(call eco_changes,$(MAIN_LEVEL),build/$(MAIN_LEVEL)/3_place.def,$(ECO_LIMIT_PCT),$(CHECK_DIR)/cases/eco-replaced/$(MAIN_LEVEL).changes)
