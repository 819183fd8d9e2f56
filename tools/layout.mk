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

# The top reads its partitions as abstracts written from their placed
# databases. Their timing views come with the routed partitions.
LAYOUT_BLOCKS_nbms_slice :=
LAYOUT_BLOCKS_nbms_xbar  :=
LAYOUT_BLOCKS_nbms_top   := nbms_slice nbms_xbar
$(foreach level,$(LEVELS),$(eval LAYOUT_BLOCK_LEFS_$(level) ?= \
  $(foreach block,$(LAYOUT_BLOCKS_$(level)),build/$(block)/$(block).3_place.lef)))

layout_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) FLOW_RESULTS=build/$(1) \
             FLOW_NETLIST=$(LAYOUT_NETLIST_$(1)) FLOW_SDC=$(LAYOUT_SDC_$(1)) \
             FLOW_THREADS=$(layout_threads) FLOW_BLOCK_LEFS="$(LAYOUT_BLOCK_LEFS_$(1))"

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
	@grep -E '^(FAIL|floorplan:|scan:|place:|check:)' build/$(1)/$(2)_$(3).log || true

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
  flow/$(level)/setup.tcl flow/$(level)/floorplan.tcl $(LAYOUT_NETLIST_$(level)) $(LAYOUT_SDC_$(level)) $(call sdc_sources,$(LAYOUT_SDC_$(level))) $(LAYOUT_BLOCK_LEFS_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),3,place,\
  flow/$(level)/setup.tcl build/$(level)/2_floorplan.odb $(LAYOUT_SDC_$(level)) $(call sdc_sources,$(LAYOUT_SDC_$(level))) $(LAYOUT_BLOCK_LEFS_$(level)))))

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

.PHONY: floorplan place pictures targets $(LEVELS:=.floorplan) $(LEVELS:=.place) $(LEVELS:=.pictures) $(LEVELS:=.targets)

$(LEVELS:=.floorplan): %.floorplan: build/%/2_floorplan.odb
$(LEVELS:=.place): %.place: build/%/3_place.odb
$(LEVELS:=.pictures): %.pictures: build/%/2_floorplan.png build/%/3_place.png

floorplan: $(LEVELS:=.floorplan)
place: $(LEVELS:=.place)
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
