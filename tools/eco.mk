# ----------------------------------------------------------------------------
# eco.mk
# laypnr timing ECO stage and change counts
# ----------------------------------------------------------------------------

# Included by the Makefile after layout.mk, whose LAYOUT, layout_threads,
# LAYOUT_LIB, layout_env, layout_run, block views and sdc_sources it uses.
# Each ECO revision of the table starts from the level's routed database
# and leaves its own in build/LEVEL/REVISION; layout.mk makes its GDS,
# picture, views and targets as for every revision.

ECO_LIMIT_PCT := 3.0

# Taps and fillers are no part of the change budget
ECO_SKIP := TAPCELL_* FILLER*

# $(call eco_env,LEVEL,REVISION): the base's settings, with the revision
# and its partitions' views
eco_env = $(call layout_env,$(1),base) FLOW_REVISION=$(2) FLOW_BLOCK_LEFS="$(call block_lefs,$(1),$(2))" \
          FLOW_BLOCK_VIEWS="$(call block_views,$(1),$(2))"

eco_inputs = build/$(1)/6_final.odb build/$(1)/6_final.spef flow/$(1)/eco.tcl flow/$(1)/setup.tcl \
             $(call rev_sdc,$(1),base,func) $(call sdc_sources,$(call rev_sdc,$(1),base,func)) $(call block_inputs,$(1),$(2))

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
endef
$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call eco_stage,$(level),$(revision)))))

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
