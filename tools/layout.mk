# ----------------------------------------------------------------------------
# layout.mk
# laypnr stages, GDS, pictures and views of every revision
# ----------------------------------------------------------------------------

# Included by the Makefile after flow.mk, whose content_stamp, FORCE and
# PLATFORM_DIR it uses, and after the Makefile's table of revisions. Every
# rule below is made for each revision of that table: the stages of a
# layout revision from its start on, and the GDS, picture and views of
# every revision. The ECO stage has its own rule in eco.mk. Layout jobs
# take 4 threads each, 8 at most, and make -j2 runs two levels at once.

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

LAYOUT         ?= laypnr
PICTURE        ?= openroad
STREAM         ?= klayout
LAYOUT_THREADS ?= 4

layout_threads := $(shell t=$(LAYOUT_THREADS); [ $$t -gt 8 ] && t=8; echo $$t)
LAYOUT_VERSION  = $(shell $(LAYOUT) -version 2>&1 | tail -n 1)
LAYOUT_LIB     := $(sort $(wildcard flow/lib/*.tcl))
HOLD_REPAIR    := tools/hold_repair.tcl

# $(call layout_run,SCRIPT,LOG) runs one layout session
layout_run = $(LAYOUT) -threads $(layout_threads) -no_splash -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Folders, constraints and partition views of each revision
# ----------------------------------------------------------------------------

# $(call rev_dir,LEVEL,REVISION)
rev_dir = build/$(1)$(if $(filter base,$(2)),,/$(2))

# $(call rev_sdc,LEVEL,REVISION,MODE): the revision's own file, else the base's
rev_sdc = $(firstword $(if $(filter-out -,$(REVISION_SDC_DIR_$(2))),$(wildcard constraints/$(REVISION_SDC_DIR_$(2))/$(1).$(3).sdc)) \
            constraints/$(1).$(3).sdc)

# Files that an SDC sources count among its inputs
sdc_sources = $(shell sed -n 's/^ *source \([^ ]*\).*/\1/p' $(1) 2>/dev/null)

# The top reads its partitions by the views of their routed databases of
# the same revision: the abstract and one timing view a corner, named by a
# stem to which the corner is added
VIEW_CORNERS := slow typical fast
LAYOUT_BLOCKS_nbms_slice :=
LAYOUT_BLOCKS_nbms_xbar  :=
LAYOUT_BLOCKS_nbms_top   := nbms_slice nbms_xbar
VIEW_LEVELS              := $(LAYOUT_BLOCKS_nbms_top) $(TOP_LEVEL)

block_lefs   = $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(call rev_dir,$(block),$(2))/views/$(block).lef)
block_views  = $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(call rev_dir,$(block),$(2))/views/$(block))
block_inputs = $(call block_lefs,$(1),$(2)) \
               $(foreach stem,$(call block_views,$(1),$(2)),$(foreach corner,$(VIEW_CORNERS),$(stem)_$(corner).lib))
block_gds    = $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(call rev_dir,$(block),$(2))/6_final.gds)

# $(call layout_env,LEVEL,REVISION)
layout_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) FLOW_RESULTS=$(call rev_dir,$(1),$(2)) \
             FLOW_NETLIST=build/$(1)/1_synth.v FLOW_SDC=$(call rev_sdc,$(1),$(2),func) \
             FLOW_THREADS=$(layout_threads) FLOW_BLOCK_LEFS="$(call block_lefs,$(1),$(2))" \
             FLOW_BLOCK_VIEWS="$(call block_views,$(1),$(2))" FLOW_REVISION=$(2) FLOW_HOLD_REPAIR=$(HOLD_REPAIR)

# Inputs that every stage of a level shares, and those of the stages that
# read the revision's settings
layout_inputs   = flow/$(1)/setup.tcl $(call rev_sdc,$(1),$(2),func) $(call sdc_sources,$(call rev_sdc,$(1),$(2),func)) \
                  $(call block_inputs,$(1),$(2))
revision_inputs = $(call layout_inputs,$(1),$(2)) $(wildcard flow/$(1)/$(2).tcl) $(HOLD_REPAIR)

# The tree script and the steps that it sources
CLOCK_FILES_nbms_slice := flow/nbms_slice/clock.tcl
CLOCK_FILES_nbms_xbar  := flow/nbms_xbar/clock.tcl flow/nbms_xbar/gates.tcl
CLOCK_FILES_nbms_top   := flow/nbms_top/clock.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The stages in order; a layout revision runs those after its start
LAYOUT_STAGES := 2_floorplan 3_place 4_cts 5_1_grt 5_2_route 5_3_fill 6_final
stage_script   = flow/stages/$(lastword $(subst _, ,$(1))).tcl
words_after    = $(if $(2),$(if $(filter $(1),$(firstword $(2))),$(wordlist 2,99,$(2)),$(call words_after,$(1),$(wordlist 2,99,$(2)))))
stages_after   = $(if $(filter -,$(1)),$(LAYOUT_STAGES),$(call words_after,$(1),$(LAYOUT_STAGES)))
revision_stages = $(call stages_after,$(lastword $(subst ., ,$(REVISION_START_$(1)))))

# Inputs of each stage beside the shared ones
stage_inputs_2_floorplan = flow/$(1)/floorplan.tcl build/$(1)/1_synth.v $(call layout_inputs,$(1),$(2))
stage_inputs_3_place     = $(3)/2_floorplan.odb $(call layout_inputs,$(1),$(2))
stage_inputs_4_cts       = $(CLOCK_FILES_$(1)) $(3)/3_place.odb $(3)/3_place.chains $(call revision_inputs,$(1),$(2))
stage_inputs_5_1_grt     = $(3)/4_cts.odb $(if $(REVISION_SHIFT_$(2)),$(3)/4_cts.shift.txt) $(call revision_inputs,$(1),$(2))
stage_inputs_5_2_route   = $(3)/5_1_grt.odb $(3)/5_1_grt.guide $(if $(REVISION_SHIFT_$(2)),$(3)/5_1_grt.shift.txt) \
                           $(call revision_inputs,$(1),$(2))
stage_inputs_5_3_fill    = $(3)/5_2_route.odb $(call revision_inputs,$(1),$(2))
stage_inputs_6_final     = $(3)/5_3_fill.odb $(call revision_inputs,$(1),$(2))

# $(call layout_stage,LEVEL,REVISION,STAGE) builds STAGE in the revision's
# folder. The stamp holds the hash of the script, the inputs with the
# level's own scripts, the tool's version and the thread count. A stage
# whose checks fail keeps its database as STAGE.failed.odb for inspection.
define layout_stage
$(call rev_dir,$(1),$(2))/$(3).stamp: FORCE $(call stage_inputs_$(3),$(1),$(2),$(call rev_dir,$(1),$(2)))
	$$(call content_stamp,$$@,$(call stage_script,$(3)) $(LAYOUT_LIB) $(call stage_inputs_$(3),$(1),$(2),$(call rev_dir,$(1),$(2))),$(1) $(2) $(3) $$(LAYOUT_VERSION) $(layout_threads))

$(call rev_dir,$(1),$(2))/$(3).odb: $(call rev_dir,$(1),$(2))/$(3).stamp
	@echo "layout: $(1) $(2) $(3)"
	@rm -f $(call rev_dir,$(1),$(2))/$(3).failed.odb
	@$$(call layout_env,$(1),$(2)) $$(call layout_run,$(call stage_script,$(3)),$(call rev_dir,$(1),$(2))/$(3).log) \
	  || { tail -n 30 $(call rev_dir,$(1),$(2))/$(3).log; \
	       if [ -f $$@ ]; then mv -f $$@ $(call rev_dir,$(1),$(2))/$(3).failed.odb; fi; exit 1; }
	@grep -E '^(FAIL|floorplan:|scan:|place:|check:|clock:|cts:|grt:|hold:|route:|final:|[0-9_]+[a-z_]+: setup)' \
	   $(call rev_dir,$(1),$(2))/$(3).log || true

$(call rev_dir,$(1),$(2))/$(3).def $(call rev_dir,$(1),$(2))/$(3).v: $(call rev_dir,$(1),$(2))/$(3).odb
	@test -f $$@
endef

# Files that a stage leaves beside its database
define layout_side_files
$(if $(filter 3_place,$(call revision_stages,$(2))),$(call rev_dir,$(1),$(2))/3_place.chains: $(call rev_dir,$(1),$(2))/3_place.odb ; @test -f $$@)
$(call rev_dir,$(1),$(2))/5_1_grt.guide: $(call rev_dir,$(1),$(2))/5_1_grt.odb ; @test -f $$@
$(call rev_dir,$(1),$(2))/6_final.spef: $(call rev_dir,$(1),$(2))/6_final.odb ; @test -f $$@
endef

# A revision that starts from another's stage takes a copy of that stage's
# database, and of the placed chains, into its own folder
define layout_start
$(call rev_dir,$(1),$(2))/$(4).odb: $(call rev_dir,$(1),$(3))/$(4).odb
	@mkdir -p $$(@D) && cp -f $$< $$@
$(if $(filter 3_place,$(4)),$(call rev_dir,$(1),$(2))/3_place.chains: $(call rev_dir,$(1),$(3))/3_place.chains
	@mkdir -p $$(@D) && cp -f $$< $$@)
endef

$(foreach revision,$(LAYOUT_REVISIONS),$(foreach level,$(LEVELS),$(foreach stage,$(call revision_stages,$(revision)),\
  $(eval $(call layout_stage,$(level),$(revision),$(stage))))))
$(foreach revision,$(LAYOUT_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call layout_side_files,$(level),$(revision)))))
start_revision = $(firstword $(subst ., ,$(REVISION_START_$(1))))
start_stage    = $(lastword $(subst ., ,$(REVISION_START_$(1))))
$(foreach revision,$(LAYOUT_REVISIONS),$(if $(filter-out -,$(REVISION_START_$(revision))),$(foreach level,$(LEVELS),\
  $(eval $(call layout_start,$(level),$(revision),$(call start_revision,$(revision)),$(call start_stage,$(revision)))))))

# ----------------------------------------------------------------------------
# Shift mode after the tree and after global routing
# ----------------------------------------------------------------------------

# The stages repair in the functional constraints with the scan ports
# freed. For a revision whose row asks for it, this session times the shift
# constraints alone at the fast corner, on placement wires after the tree
# and on global routes after global routing, and the next stage waits for
# it. $(call shift_timing,LEVEL,REVISION,STAGE,SETTINGS)
define shift_timing
$(call rev_dir,$(1),$(2))/$(3).shift.txt: $(call rev_dir,$(1),$(2))/$(3).odb scripts/hold_diagnosis.tcl scripts/shift_hold.py
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) FLOW_RESULTS=$(call rev_dir,$(1),$(2)) FLOW_SDC=$(call rev_sdc,$(1),$(2),shift) \
	  FLOW_THREADS=$(layout_threads) FLOW_BLOCK_LEFS="$(call block_lefs,$(1),$(2))" FLOW_BLOCK_VIEWS="$(call block_views,$(1),$(2))" \
	  DIAG_TASK=slacks DIAG_SDC=$(call rev_sdc,$(1),$(2),shift) DIAG_MODE=shift DIAG_OUT=$$@.new DIAG_DB=$$< $(4) \
	  $$(call layout_run,scripts/hold_diagnosis.tcl,$$@.log) \
	  || { echo "FAIL shift timing: $(1) $(3), see $$@.log"; exit 1; }
	@python3 scripts/shift_hold.py "$(1) $(3)" $$@.new
	@mv -f $$@.new $$@
endef
$(foreach revision,$(LAYOUT_REVISIONS),$(if $(REVISION_SHIFT_$(revision)),$(foreach level,$(LEVELS),\
  $(eval $(call shift_timing,$(level),$(revision),4_cts,)) \
  $(eval $(call shift_timing,$(level),$(revision),5_1_grt,DIAG_GLOBAL_ROUTE=1)))))

# ----------------------------------------------------------------------------
# Scratch run of the hold diagnosis
# ----------------------------------------------------------------------------

# The base layout's tree and global route from its placement, with setup
# repaired and no chain order or hold repair, in build/LEVEL/scratch
define layout_scratch
build/$(1)/scratch/$(2).stamp: FORCE $(3)
	$$(call content_stamp,$$@,$(call stage_script,$(2)) $(LAYOUT_LIB) $(3) $(CLOCK_FILES_$(1)) $(call revision_inputs,$(1),base),$(1) scratch $(2) $$(LAYOUT_VERSION) $(layout_threads))

build/$(1)/scratch/$(2).odb: build/$(1)/scratch/$(2).stamp
	@echo "layout: $(1) hold diagnosis scratch, $(2)"
	@$$(call layout_env,$(1),base) FLOW_RESULTS=build/$(1)/scratch FLOW_SCRATCH=1 \
	    $$(call layout_run,$(call stage_script,$(2)),build/$(1)/scratch/$(2).log) \
	  || { tail -n 30 build/$(1)/scratch/$(2).log; exit 1; }
	@grep -E '^(FAIL|$(2))' build/$(1)/scratch/$(2).log || true
endef

$(foreach level,$(LEVELS),$(eval build/$(level)/scratch/3_place.odb: build/$(level)/3_place.odb ; @mkdir -p $$(@D) && cp -f $$< $$@))
$(foreach level,$(LEVELS),$(eval $(call layout_scratch,$(level),4_cts,build/$(level)/scratch/3_place.odb)))
$(foreach level,$(LEVELS),$(eval $(call layout_scratch,$(level),5_1_grt,build/$(level)/scratch/4_cts.odb)))

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------

# The routed DEF with the kit's cell layouts and the partitions' own GDS,
# through the platform's layer map, with every cell kept as an instance.
# The SRAMs have no layout in the kit and stay black boxes.
STREAM_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_CELLS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
STREAM_BLACK_BOXES := fakeram_.*

# $(call layout_gds,LEVEL,REVISION,FOLDER)
define layout_gds
$(3)/6_final.gds: $(3)/6_final.def flow/stages/gds.py $(call block_lefs,$(1),$(2)) $(call block_gds,$(1),$(2))
	@echo "gds: $(1) $(2)"
	@$(STREAM) -zz -r flow/stages/gds.py \
	    -rd def_file=$$(abspath $(3)/6_final.def) -rd gds_file=$$(abspath $(3)/6_final.new.gds) -rd top=$(1) \
	    -rd tech_file=$(STREAM_TECH) -rd lef_files="$(STREAM_LEFS) $$(abspath $(call block_lefs,$(1),$(2)))" \
	    -rd cell_gds="$(STREAM_CELLS)" -rd block_gds="$$(abspath $(call block_gds,$(1),$(2)))" \
	    -rd black_boxes="$(STREAM_BLACK_BOXES)" > $(3)/6_final.gds.log 2>&1 \
	  || { tail -n 20 $(3)/6_final.gds.log; rm -f $(3)/6_final.new.gds; exit 1; }
	@mv -f $(3)/6_final.new.gds $$@
	@grep -E '^gds:' $(3)/6_final.gds.log

$(3)/%.png: $(3)/%.def
	@echo "picture: $$@"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BLOCK_LEFS="$(call block_lefs,$(1),$(2))" \
	  PICTURE_DEF=$$< PICTURE_FILE=$$(abspath $$@) \
	  $(PICTURE) -no_splash -exit flow/stages/picture.tcl > $$(basename $$@).picture.log 2>&1 \
	  || { tail -n 20 $$(basename $$@).picture.log; exit 1; }
	@test -f $$@
endef
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),\
  $(eval $(call layout_gds,$(level),$(revision),$(call rev_dir,$(level),$(revision))))))

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

# The abstract and each corner's timing view come from the routed database,
# each in a session of its own. The timing views read the functional
# constraints without the driving cell, which write_timing_model would
# count into every arc, and without the scan case analysis, so that the
# scan arcs stay in the view for the top's shift mode. An ECO revision's
# constraints open with the revision, so that its views are timed at its
# period. $(call layout_views,LEVEL,REVISION,FOLDER)
define layout_views
$(3)/views/$(1).sdc: $(call rev_sdc,$(1),$(2),func)
	@mkdir -p $$(@D)
	@{ $(if $(filter eco,$(REVISION_KIND_$(2))),echo 'set ::revision $(2)';) \
	   sed -e '/^ *set_driving_cell/d' -e '/^ *set_case_analysis/d' $$<; } > $$@

$(3)/views/views.stamp: FORCE $(3)/6_final.odb $(3)/6_final.spef $(3)/views/$(1).sdc $(call block_inputs,$(1),$(2))
	$$(call content_stamp,$$@,flow/stages/views.tcl $(LAYOUT_LIB) flow/$(1)/setup.tcl $(3)/6_final.odb $(3)/6_final.spef $(3)/views/$(1).sdc $(call sdc_sources,$(call rev_sdc,$(1),$(2),func)) $(call block_inputs,$(1),$(2)),$(1) $(2) $$(LAYOUT_VERSION))

$(3)/views/$(1).lef: $(3)/views/views.stamp
	@echo "views: $(1) $(2) abstract"
	@$$(call layout_env,$(1),$(2)) FLOW_RESULTS=$(3) FLOW_VIEW=lef \
	    $$(call layout_run,flow/stages/views.tcl,$(3)/views/$(1).lef.log) \
	  || { tail -n 20 $(3)/views/$(1).lef.log; exit 1; }

$(foreach corner,$(VIEW_CORNERS),$(eval $(call layout_view_corner,$(1),$(2),$(3),$(corner))))
endef

define layout_view_corner
$(3)/views/$(1)_$(4).lib: $(3)/views/views.stamp
	@echo "views: $(1) $(2) $(4)"
	@$$(call layout_env,$(1),$(2)) FLOW_RESULTS=$(3) FLOW_VIEW=$(4) FLOW_VIEW_SDC=$(3)/views/$(1).sdc \
	    $$(call layout_run,flow/stages/views.tcl,$(3)/views/$(1)_$(4).log) \
	  || { tail -n 20 $(3)/views/$(1)_$(4).log; exit 1; }
	@grep -E '^views:' $(3)/views/$(1)_$(4).log
endef
$(foreach revision,$(REVISIONS),$(foreach level,$(VIEW_LEVELS),\
  $(eval $(call layout_views,$(level),$(revision),$(call rev_dir,$(level),$(revision))))))

# ----------------------------------------------------------------------------
# Abstracts of the placed partitions
# ----------------------------------------------------------------------------

define layout_abstract
build/$(1)/$(1).3_place.lef.stamp: FORCE build/$(1)/3_place.odb
	$$(call content_stamp,$$@,flow/stages/abstract.tcl $(LAYOUT_LIB) flow/$(1)/setup.tcl build/$(1)/3_place.odb,$(1) $$(LAYOUT_VERSION))

build/$(1)/$(1).3_place.lef: build/$(1)/$(1).3_place.lef.stamp
	@echo "abstract: $(1)"
	@$$(call layout_env,$(1),base) FLOW_STAGE=3_place $$(call layout_run,flow/stages/abstract.tcl,build/$(1)/3_place.abstract.log) \
	  || { tail -n 20 build/$(1)/3_place.abstract.log; exit 1; }
endef
$(foreach block,$(LAYOUT_BLOCKS_nbms_top),$(eval $(call layout_abstract,$(block))))

# ----------------------------------------------------------------------------
# Design description at each revision's period
# ----------------------------------------------------------------------------

# The bench runs at the first clock's period, so the sign-off of a revision
# at another period reads a copy of the design with the core clock at it
REVISION_CLOCK := core_clk

define revision_design
build/%/$(1)/design.json: designs/%.json
	@mkdir -p $$(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  [clock.update(period_ns=float(sys.argv[3]), target_ns=float(sys.argv[3])) \
	   for clock in design["clocks"] if clock["port"] == sys.argv[2]]; \
	  json.dump(design, open(sys.argv[4], "w"), indent=2)' $$< $(REVISION_CLOCK) $(REVISION_PERIOD_$(1)) $$@
endef
$(foreach revision,$(REVISIONS),$(if $(filter-out design,$(REVISION_PERIOD_$(revision))),\
  $(eval $(call revision_design,$(revision)))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# LEVEL.REVISION: routed database, GDS and picture (and the design at the
# revision's period); LEVEL.REVISION-views; LEVEL.REVISION-STAGE for each
# stage of a layout revision; REVISION for every level
define revision_targets
.PHONY: $(1).$(2) $(1).$(2)-views
$(1).$(2): $(call rev_dir,$(1),$(2))/6_final.odb $(call rev_dir,$(1),$(2))/6_final.gds $(call rev_dir,$(1),$(2))/6_final.png \
           $(if $(filter-out design,$(REVISION_PERIOD_$(2))),build/$(1)/$(2)/design.json)
$(1).$(2)-views: $(call rev_dir,$(1),$(2))/views/$(1).lef \
                 $(foreach corner,$(VIEW_CORNERS),$(call rev_dir,$(1),$(2))/views/$(1)_$(corner).lib)
endef
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(eval $(call revision_targets,$(level),$(revision)))))

define revision_stage_target
.PHONY: $(1).$(2)-$(lastword $(subst _, ,$(3)))
$(1).$(2)-$(lastword $(subst _, ,$(3))): $(call rev_dir,$(1),$(2))/$(3).odb $(if $(filter 3_place,$(3)),$(call rev_dir,$(1),$(2))/3_place.png) \
  $(if $(and $(REVISION_SHIFT_$(2)),$(filter 4_cts 5_1_grt,$(3))),$(call rev_dir,$(1),$(2))/$(3).shift.txt)
endef
$(foreach revision,$(LAYOUT_REVISIONS),$(foreach level,$(LEVELS),$(foreach stage,$(call revision_stages,$(revision)),\
  $(eval $(call revision_stage_target,$(level),$(revision),$(stage))))))

$(foreach revision,$(REVISIONS),$(eval .PHONY: $(revision))$(eval $(revision): $(LEVELS:=.$(revision))))

# The base layout's stage targets
.PHONY: floorplan place cts route final pictures $(LEVELS:=.floorplan) $(LEVELS:=.place) $(LEVELS:=.cts) \
        $(LEVELS:=.route) $(LEVELS:=.final) $(LEVELS:=.pictures) $(LEVELS:=.views)

$(LEVELS:=.floorplan): %.floorplan: build/%/2_floorplan.odb
$(LEVELS:=.place): %.place: build/%/3_place.odb
$(LEVELS:=.cts): %.cts: build/%/4_cts.odb
$(LEVELS:=.route): %.route: build/%/5_2_route.odb
$(LEVELS:=.final): %.final: %.base
$(LEVELS:=.pictures): %.pictures: build/%/2_floorplan.png build/%/3_place.png
$(LEVELS:=.views): %.views: %.base-views

floorplan: $(LEVELS:=.floorplan)
place: $(LEVELS:=.place)
cts: $(LEVELS:=.cts)
route: $(LEVELS:=.route)
final: $(LEVELS:=.final)
pictures: $(LEVELS:=.pictures)

# Every revision's sign-off configurations after the base levels', in the
# table's order, on their layouts and the partitions' views
SIGNOFF_EXTRA += $(foreach revision,$(filter-out base,$(REVISIONS)),$(foreach level,$(LEVELS),signoff/$(level)_$(revision).toml))
signoff: $(foreach revision,$(filter-out base,$(REVISIONS)),$(revision) $(LAYOUT_BLOCKS_nbms_top:=.$(revision)-views))

# ----------------------------------------------------------------------------
# What the Makefile's checks read
# ----------------------------------------------------------------------------

$(foreach level,$(LEVELS),$(eval EARLY_INPUT_$(level) := build/$(level)/3_place.def))
CI_PLACE     := build/$(MAIN_LEVEL)/3_place.odb
CI_FLOORPLAN := $(MAKE) --no-print-directory floorplan-targets.base.$(MAIN_LEVEL)
EQUIV_NETLIST_$(MAIN_LEVEL) := build/$(MAIN_LEVEL)/3_place.v
