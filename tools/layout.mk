# ----------------------------------------------------------------------------
# layout.mk
# laypnr layout stages, block abstracts and pictures
# ----------------------------------------------------------------------------

# Included by the Makefile after flow.mk, whose content_stamp, FORCE and
# PLATFORM_DIR it uses. Layout jobs take 4 threads each, 8 at most, and
# make -j2 runs two levels at once.

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

LAYOUT         ?= laypnr
PICTURE        ?= openroad
STREAM         ?= klayout
LAYOUT_THREADS ?= 4

layout_threads := $(shell t=$(LAYOUT_THREADS); [ $$t -gt 8 ] && t=8; echo $$t)
LAYOUT_VERSION  = $(shell $(LAYOUT) -version 2>&1 | tail -n 1)

LAYOUT_LIB := $(sort $(wildcard flow/lib/*.tcl))

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------

$(foreach level,$(LEVELS),$(eval LAYOUT_NETLIST_$(level) ?= build/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval LAYOUT_SDC_$(level) ?= constraints/$(level).func.sdc))

# Files that an SDC sources count among its inputs
sdc_sources = $(shell sed -n 's/^ *source \([^ ]*\).*/\1/p' $(1) 2>/dev/null)

# The top reads its partitions by the views of their routed databases: the
# abstract and one timing view a corner, named by a stem to which the
# corner is added
VIEW_CORNERS := slow typical fast
LAYOUT_BLOCKS_nbms_slice :=
LAYOUT_BLOCKS_nbms_xbar  :=
LAYOUT_BLOCKS_nbms_top   := nbms_slice nbms_xbar
$(foreach level,$(LEVELS),$(eval LAYOUT_BLOCK_LEFS_$(level) ?= \
  $(foreach block,$(LAYOUT_BLOCKS_$(level)),build/$(block)/views/$(block).lef)))
$(foreach level,$(LEVELS),$(eval LAYOUT_BLOCK_VIEWS_$(level) ?= \
  $(foreach block,$(LAYOUT_BLOCKS_$(level)),build/$(block)/views/$(block))))
$(foreach level,$(LEVELS),$(eval LAYOUT_BLOCK_INPUTS_$(level) ?= $(LAYOUT_BLOCK_LEFS_$(level)) \
  $(foreach stem,$(LAYOUT_BLOCK_VIEWS_$(level)),$(foreach corner,$(VIEW_CORNERS),$(stem)_$(corner).lib))))

layout_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) FLOW_RESULTS=build/$(1) \
             FLOW_NETLIST=$(LAYOUT_NETLIST_$(1)) FLOW_SDC=$(LAYOUT_SDC_$(1)) \
             FLOW_THREADS=$(layout_threads) FLOW_BLOCK_LEFS="$(LAYOUT_BLOCK_LEFS_$(1))" \
             FLOW_BLOCK_VIEWS="$(LAYOUT_BLOCK_VIEWS_$(1))"

# Inputs that every stage of a level shares
layout_inputs = flow/$(1)/setup.tcl $(LAYOUT_SDC_$(1)) $(call sdc_sources,$(LAYOUT_SDC_$(1))) \
                $(LAYOUT_BLOCK_INPUTS_$(1))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(call layout_stage,LEVEL,NUMBER,STAGE,INPUTS) builds build/LEVEL/NUMBER_STAGE
# from flow/stages/STAGE.tcl. The stamp holds the hash of the scripts, the
# inputs with the level's own scripts, the tool's version and the thread
# count. A stage whose checks fail keeps its database as
# NUMBER_STAGE.failed.odb for inspection.
define layout_stage
build/$(1)/$(2)_$(3).stamp: FORCE $(4)
	$$(call content_stamp,$$@,flow/stages/$(3).tcl $(LAYOUT_LIB) $(4),$(1) $(3) $$(LAYOUT_VERSION) $(layout_threads))

build/$(1)/$(2)_$(3).odb: build/$(1)/$(2)_$(3).stamp
	@echo "layout: $(1) $(3)"
	@rm -f build/$(1)/$(2)_$(3).failed.odb
	@$$(call layout_env,$(1)) $(LAYOUT) -threads $(layout_threads) -no_splash -exit flow/stages/$(3).tcl \
	    > build/$(1)/$(2)_$(3).log 2>&1 \
	  || { tail -n 30 build/$(1)/$(2)_$(3).log; \
	       if [ -f $$@ ]; then mv -f $$@ build/$(1)/$(2)_$(3).failed.odb; fi; exit 1; }
	@grep -E '^(FAIL|floorplan:|scan:|place:|check:|clock:|cts:|grt:|route:|final:|[0-9_]+[a-z_]+: setup)' build/$(1)/$(2)_$(3).log || true

build/$(1)/$(2)_$(3).def build/$(1)/$(2)_$(3).v: build/$(1)/$(2)_$(3).odb
	@test -f $$@

build/$(1)/$(2)_$(3).png: build/$(1)/$(2)_$(3).def
	@echo "picture: $$@"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BLOCK_LEFS="$(LAYOUT_BLOCK_LEFS_$(1))" \
	  PICTURE_DEF=$$< PICTURE_FILE=$$(abspath $$@) \
	  $(PICTURE) -no_splash -exit flow/stages/picture.tcl > build/$(1)/$(2)_$(3).picture.log 2>&1 \
	  || { tail -n 20 build/$(1)/$(2)_$(3).picture.log; exit 1; }
	@test -f $$@
endef

$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),2,floorplan,\
  flow/$(level)/floorplan.tcl $(LAYOUT_NETLIST_$(level)) $(call layout_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),3,place,\
  build/$(level)/2_floorplan.odb $(call layout_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),4,cts,\
  flow/$(level)/clock.tcl build/$(level)/3_place.odb $(call layout_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),5_1,grt,\
  build/$(level)/4_cts.odb $(call layout_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),5_2,route,\
  build/$(level)/5_1_grt.odb build/$(level)/5_1_grt.guide $(call layout_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),5_3,fill,\
  build/$(level)/5_2_route.odb $(call layout_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),6,final,\
  build/$(level)/5_3_fill.odb $(call layout_inputs,$(level)))))

# Files that a stage leaves beside its database
$(foreach level,$(LEVELS),$(eval build/$(level)/5_1_grt.guide: build/$(level)/5_1_grt.odb ; @test -f $$@))
$(foreach level,$(LEVELS),$(eval build/$(level)/6_final.spef: build/$(level)/6_final.odb ; @test -f $$@))

# ----------------------------------------------------------------------------
# GDS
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

define layout_gds
build/$(1)/6_final.gds: build/$(1)/6_final.def flow/stages/gds.py $(LAYOUT_BLOCK_LEFS_$(1)) \
                        $(foreach block,$(LAYOUT_BLOCKS_$(1)),build/$(block)/6_final.gds)
	@echo "gds: $(1)"
	@$(STREAM) -zz -r flow/stages/gds.py \
	    -rd def_file=$$(abspath build/$(1)/6_final.def) -rd gds_file=$$(abspath build/$(1)/6_final.new.gds) -rd top=$(1) \
	    -rd tech_file=$(STREAM_TECH) -rd lef_files="$(STREAM_LEFS) $$(abspath $(LAYOUT_BLOCK_LEFS_$(1)))" \
	    -rd cell_gds="$(STREAM_CELLS)" \
	    -rd block_gds="$$(abspath $(foreach block,$(LAYOUT_BLOCKS_$(1)),build/$(block)/6_final.gds))" \
	    -rd black_boxes="$(STREAM_BLACK_BOXES)" > build/$(1)/6_final.gds.log 2>&1 \
	  || { tail -n 20 build/$(1)/6_final.gds.log; rm -f build/$(1)/6_final.new.gds; exit 1; }
	@mv -f build/$(1)/6_final.new.gds $$@
	@grep -E '^gds:' build/$(1)/6_final.gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call layout_gds,$(level))))

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

# The abstract and each corner's timing view come from the routed database,
# each in a session of its own. The timing views read the functional
# constraints without the driving cell, which write_timing_model would
# count into every arc, and without the scan case analysis, so that the
# scan arcs stay in the view for the top's shift mode.
define layout_views
build/$(1)/views/$(1).sdc: $(LAYOUT_SDC_$(1))
	@mkdir -p $$(@D)
	@sed -e '/^ *set_driving_cell/d' -e '/^ *set_case_analysis/d' $$< > $$@

build/$(1)/views/views.stamp: FORCE build/$(1)/6_final.odb build/$(1)/6_final.spef build/$(1)/views/$(1).sdc \
                              $(LAYOUT_BLOCK_INPUTS_$(1))
	$$(call content_stamp,$$@,flow/stages/views.tcl $(LAYOUT_LIB) flow/$(1)/setup.tcl build/$(1)/6_final.odb build/$(1)/6_final.spef build/$(1)/views/$(1).sdc $(call sdc_sources,$(LAYOUT_SDC_$(1))) $(LAYOUT_BLOCK_INPUTS_$(1)),$(1) $$(LAYOUT_VERSION))

build/$(1)/views/$(1).lef: build/$(1)/views/views.stamp
	@echo "views: $(1) abstract"
	@$$(call layout_env,$(1)) FLOW_VIEW=lef $(LAYOUT) -threads $(layout_threads) -no_splash \
	    -exit flow/stages/views.tcl > build/$(1)/views/$(1).lef.log 2>&1 \
	  || { tail -n 20 build/$(1)/views/$(1).lef.log; exit 1; }

$(foreach corner,$(VIEW_CORNERS),$(eval $(call layout_view_corner,$(1),$(corner))))
endef

define layout_view_corner
build/$(1)/views/$(1)_$(2).lib: build/$(1)/views/views.stamp
	@echo "views: $(1) $(2)"
	@$$(call layout_env,$(1)) FLOW_VIEW=$(2) FLOW_VIEW_SDC=build/$(1)/views/$(1).sdc \
	    $(LAYOUT) -threads $(layout_threads) -no_splash \
	    -exit flow/stages/views.tcl > build/$(1)/views/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 build/$(1)/views/$(1)_$(2).log; exit 1; }
	@grep -E '^views:' build/$(1)/views/$(1)_$(2).log
endef
$(foreach level,$(LAYOUT_BLOCKS_nbms_top) $(TOP_LEVEL),$(eval $(call layout_views,$(level))))

# ----------------------------------------------------------------------------
# Abstracts of the partitions
# ----------------------------------------------------------------------------

define layout_abstract
build/$(1)/$(1).3_place.lef.stamp: FORCE build/$(1)/3_place.odb
	$$(call content_stamp,$$@,flow/stages/abstract.tcl $(LAYOUT_LIB) flow/$(1)/setup.tcl build/$(1)/3_place.odb,$(1) $$(LAYOUT_VERSION))

build/$(1)/$(1).3_place.lef: build/$(1)/$(1).3_place.lef.stamp
	@echo "abstract: $(1)"
	@$$(call layout_env,$(1)) FLOW_STAGE=3_place $(LAYOUT) -threads $(layout_threads) -no_splash \
	    -exit flow/stages/abstract.tcl > build/$(1)/3_place.abstract.log 2>&1 \
	  || { tail -n 20 build/$(1)/3_place.abstract.log; exit 1; }
endef
$(foreach block,$(LAYOUT_BLOCKS_nbms_top),$(eval $(call layout_abstract,$(block))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan place cts route final pictures targets \
        $(LEVELS:=.floorplan) $(LEVELS:=.place) $(LEVELS:=.cts) $(LEVELS:=.route) $(LEVELS:=.final) \
        $(LEVELS:=.pictures) $(LEVELS:=.targets) $(LEVELS:=.views)

$(LEVELS:=.floorplan): %.floorplan: build/%/2_floorplan.odb
$(LEVELS:=.place): %.place: build/%/3_place.odb
$(LEVELS:=.cts): %.cts: build/%/4_cts.odb
$(LEVELS:=.route): %.route: build/%/5_2_route.odb
$(LEVELS:=.final): %.final: build/%/6_final.odb build/%/6_final.gds build/%/6_final.png
$(LEVELS:=.pictures): %.pictures: build/%/2_floorplan.png build/%/3_place.png
$(foreach level,$(LEVELS),$(eval $(level).views: build/$(level)/views/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),build/$(level)/views/$(level)_$(corner).lib)))

floorplan: $(LEVELS:=.floorplan)
place: $(LEVELS:=.place)
cts: $(LEVELS:=.cts)
route: $(LEVELS:=.route)
final: $(LEVELS:=.final)
pictures: $(LEVELS:=.pictures)
targets: $(LEVELS:=.targets)

# ----------------------------------------------------------------------------
# What the Makefile's checks read
# ----------------------------------------------------------------------------

$(foreach level,$(LEVELS),$(eval EARLY_INPUT_$(level) := build/$(level)/3_place.def))
CI_PLACE := build/$(MAIN_LEVEL)/3_place.odb
EQUIV_NETLIST_$(MAIN_LEVEL) := build/$(MAIN_LEVEL)/3_place.v

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

$(LEVELS:=.targets): %.targets: build/%/3_place.def
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$* FLOW_RESULTS=build/$* \
	  FLOW_BLOCK_LEFS="$(LAYOUT_BLOCK_LEFS_$*)" \
	  $(PICTURE) -no_splash -exit flow/stages/targets.tcl > build/$*/3_place.targets.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' build/$*/3_place.targets.log; exit 1; }
	@grep -E '^targets:' build/$*/3_place.targets.log

CI_FLOORPLAN := $(MAKE) --no-print-directory $(MAIN_LEVEL).targets
