# ----------------------------------------------------------------------------
# recovered.mk
# Recovered layout: laypnr stages, views and hold diagnosis
# ----------------------------------------------------------------------------

# Included by the Makefile after layout.mk, whose tools, stamps and view
# corners it uses. The recovered layout starts from the base layout's
# placement and builds into build/LEVEL/recovered. Its clock tree, chain
# order and hold repair are its own; the released revisions' stages, rules
# and files are not touched.

REC := recovered

rec_dir = build/$(1)/$(REC)

# Constraints of the recovered layout where they differ from the base
$(foreach level,$(LEVELS),$(eval REC_SDC_$(level) := $(firstword \
  $(wildcard constraints/$(REC)/$(level).func.sdc) constraints/$(level).func.sdc)))
$(foreach level,$(LEVELS),$(eval REC_SHIFT_SDC_$(level) := $(firstword \
  $(wildcard constraints/$(REC)/$(level).shift.sdc) constraints/$(level).shift.sdc)))

# The top reads the recovered partitions' views
$(foreach level,$(LEVELS),$(eval REC_BLOCK_LEFS_$(level) := \
  $(foreach block,$(LAYOUT_BLOCKS_$(level)),$(call rec_dir,$(block))/views/$(block).lef)))
$(foreach level,$(LEVELS),$(eval REC_BLOCK_VIEWS_$(level) := \
  $(foreach block,$(LAYOUT_BLOCKS_$(level)),$(call rec_dir,$(block))/views/$(block))))
$(foreach level,$(LEVELS),$(eval REC_BLOCK_INPUTS_$(level) := $(REC_BLOCK_LEFS_$(level)) \
  $(foreach stem,$(REC_BLOCK_VIEWS_$(level)),$(foreach corner,$(VIEW_CORNERS),$(stem)_$(corner).lib))))

# $(call rec_env,LEVEL,RESULTS,BLOCK_LEFS,BLOCK_VIEWS)
rec_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) FLOW_RESULTS=$(2) \
          FLOW_NETLIST=build/$(1)/1_synth.v FLOW_SDC=$(REC_SDC_$(1)) \
          FLOW_SHIFT_SDC=$(REC_SHIFT_SDC_$(1)) FLOW_THREADS=$(layout_threads) \
          FLOW_BLOCK_LEFS="$(3)" FLOW_BLOCK_VIEWS="$(4)" FLOW_START=build/$(1)/3_place.odb \
          FLOW_HOLD_REPAIR=tools/hold_repair.tcl

rec_inputs = flow/$(1)/setup.tcl flow/$(1)/recovered.tcl flow/$(REC)/hold.tcl flow/$(REC)/chains.tcl tools/hold_repair.tcl \
             $(REC_SDC_$(1)) $(call sdc_sources,$(REC_SDC_$(1))) \
             $(REC_SHIFT_SDC_$(1)) $(call sdc_sources,$(REC_SHIFT_SDC_$(1))) $(REC_BLOCK_INPUTS_$(1))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(call rec_stage,LEVEL,NUMBER,STAGE,SCRIPT,INPUTS) builds
# build/LEVEL/recovered/NUMBER_STAGE from SCRIPT, as layout_stage does
define rec_stage
$(call rec_dir,$(1))/$(2)_$(3).stamp: FORCE $(5)
	$$(call content_stamp,$$@,$(4) $(LAYOUT_LIB) $(5),$(1) $(REC) $(3) $$(LAYOUT_VERSION) $(layout_threads))

$(call rec_dir,$(1))/$(2)_$(3).odb: $(call rec_dir,$(1))/$(2)_$(3).stamp
	@echo "layout: $(1) $(REC) $(3)"
	@rm -f $(call rec_dir,$(1))/$(2)_$(3).failed.odb
	@$$(call rec_env,$(1),$(call rec_dir,$(1)),$(REC_BLOCK_LEFS_$(1)),$(REC_BLOCK_VIEWS_$(1))) \
	    $(LAYOUT) -threads $(layout_threads) -no_splash -exit $(4) \
	    > $(call rec_dir,$(1))/$(2)_$(3).log 2>&1 \
	  || { tail -n 30 $(call rec_dir,$(1))/$(2)_$(3).log; \
	       if [ -f $$@ ]; then mv -f $$@ $(call rec_dir,$(1))/$(2)_$(3).failed.odb; fi; exit 1; }
	@grep -E '^(FAIL|scan:|check:|clock:|cts:|grt:|hold:|route:|final:|[0-9_]+[a-z_]+: setup)' $(call rec_dir,$(1))/$(2)_$(3).log || true

$(call rec_dir,$(1))/$(2)_$(3).def: $(call rec_dir,$(1))/$(2)_$(3).odb
	@test -f $$@
endef

$(foreach level,$(LEVELS),$(eval $(call rec_stage,$(level),4,cts,flow/$(REC)/cts.tcl,\
  flow/$(level)/clock.tcl build/$(level)/3_place.odb build/$(level)/3_place.chains $(call rec_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call rec_stage,$(level),5_1,grt,flow/$(REC)/grt.tcl,\
  $(call rec_dir,$(level))/4_cts.odb $(call rec_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call rec_stage,$(level),5_2,route,flow/stages/route.tcl,\
  $(call rec_dir,$(level))/5_1_grt.odb $(call rec_dir,$(level))/5_1_grt.guide $(call rec_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call rec_stage,$(level),5_3,fill,flow/stages/fill.tcl,\
  $(call rec_dir,$(level))/5_2_route.odb $(call rec_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call rec_stage,$(level),6,final,flow/stages/final.tcl,\
  $(call rec_dir,$(level))/5_3_fill.odb $(call rec_inputs,$(level)))))

$(foreach level,$(LEVELS),$(eval $(call rec_dir,$(level))/5_1_grt.guide: $(call rec_dir,$(level))/5_1_grt.odb ; @test -f $$@))
$(foreach level,$(LEVELS),$(eval $(call rec_dir,$(level))/6_final.spef: $(call rec_dir,$(level))/6_final.odb ; @test -f $$@))
$(foreach level,$(LEVELS),$(eval $(call rec_dir,$(level))/6_final.v: $(call rec_dir,$(level))/6_final.odb ; @test -f $$@))

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

define rec_gds
$(call rec_dir,$(1))/6_final.gds: $(call rec_dir,$(1))/6_final.def flow/stages/gds.py $(REC_BLOCK_LEFS_$(1)) \
                                  $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(call rec_dir,$(block))/6_final.gds)
	@echo "gds: $(1) $(REC)"
	@$(STREAM) -zz -r flow/stages/gds.py \
	    -rd def_file=$$(abspath $(call rec_dir,$(1))/6_final.def) -rd gds_file=$$(abspath $(call rec_dir,$(1))/6_final.new.gds) \
	    -rd top=$(1) -rd tech_file=$(STREAM_TECH) -rd lef_files="$(STREAM_LEFS) $$(abspath $(REC_BLOCK_LEFS_$(1)))" \
	    -rd cell_gds="$(STREAM_CELLS)" \
	    -rd block_gds="$$(abspath $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(call rec_dir,$(block))/6_final.gds))" \
	    -rd black_boxes="$(STREAM_BLACK_BOXES)" > $(call rec_dir,$(1))/6_final.gds.log 2>&1 \
	  || { tail -n 20 $(call rec_dir,$(1))/6_final.gds.log; rm -f $(call rec_dir,$(1))/6_final.new.gds; exit 1; }
	@mv -f $(call rec_dir,$(1))/6_final.new.gds $$@
	@grep -E '^gds:' $(call rec_dir,$(1))/6_final.gds.log

$(call rec_dir,$(1))/6_final.png: $(call rec_dir,$(1))/6_final.def
	@echo "picture: $$@"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BLOCK_LEFS="$(REC_BLOCK_LEFS_$(1))" \
	  PICTURE_DEF=$$< PICTURE_FILE=$$(abspath $$@) \
	  $(PICTURE) -no_splash -exit flow/stages/picture.tcl > $(call rec_dir,$(1))/6_final.picture.log 2>&1 \
	  || { tail -n 20 $(call rec_dir,$(1))/6_final.picture.log; exit 1; }
	@test -f $$@
endef
$(foreach level,$(LEVELS),$(eval $(call rec_gds,$(level))))

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

# As for the base layout: one session a corner, from the constraints
# without the driving cell and the scan case analysis
define rec_views
$(call rec_dir,$(1))/views/$(1).sdc: $(REC_SDC_$(1))
	@mkdir -p $$(@D)
	@sed -e '/^ *set_driving_cell/d' -e '/^ *set_case_analysis/d' $$< > $$@

$(call rec_dir,$(1))/views/views.stamp: FORCE $(call rec_dir,$(1))/6_final.odb $(call rec_dir,$(1))/6_final.spef \
                                        $(call rec_dir,$(1))/views/$(1).sdc $(REC_BLOCK_INPUTS_$(1))
	$$(call content_stamp,$$@,flow/stages/views.tcl $(LAYOUT_LIB) flow/$(1)/setup.tcl $(call rec_dir,$(1))/6_final.odb $(call rec_dir,$(1))/6_final.spef $(call rec_dir,$(1))/views/$(1).sdc $(call sdc_sources,$(REC_SDC_$(1))) $(REC_BLOCK_INPUTS_$(1)),$(1) $(REC) $$(LAYOUT_VERSION))

$(call rec_dir,$(1))/views/$(1).lef: $(call rec_dir,$(1))/views/views.stamp
	@echo "views: $(1) $(REC) abstract"
	@$$(call rec_env,$(1),$(call rec_dir,$(1)),$(REC_BLOCK_LEFS_$(1)),$(REC_BLOCK_VIEWS_$(1))) FLOW_VIEW=lef \
	    $(LAYOUT) -threads $(layout_threads) -no_splash -exit flow/stages/views.tcl \
	    > $(call rec_dir,$(1))/views/$(1).lef.log 2>&1 \
	  || { tail -n 20 $(call rec_dir,$(1))/views/$(1).lef.log; exit 1; }

$(foreach corner,$(VIEW_CORNERS),$(eval $(call rec_view_corner,$(1),$(corner))))
endef

define rec_view_corner
$(call rec_dir,$(1))/views/$(1)_$(2).lib: $(call rec_dir,$(1))/views/views.stamp
	@echo "views: $(1) $(REC) $(2)"
	@$$(call rec_env,$(1),$(call rec_dir,$(1)),$(REC_BLOCK_LEFS_$(1)),$(REC_BLOCK_VIEWS_$(1))) FLOW_VIEW=$(2) \
	    FLOW_VIEW_SDC=$(call rec_dir,$(1))/views/$(1).sdc \
	    $(LAYOUT) -threads $(layout_threads) -no_splash -exit flow/stages/views.tcl \
	    > $(call rec_dir,$(1))/views/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(call rec_dir,$(1))/views/$(1)_$(2).log; exit 1; }
	@grep -E '^views:' $(call rec_dir,$(1))/views/$(1)_$(2).log
endef
$(foreach level,$(LAYOUT_BLOCKS_nbms_top) $(TOP_LEVEL),$(eval $(call rec_views,$(level))))

# ----------------------------------------------------------------------------
# Hold diagnosis
# ----------------------------------------------------------------------------

# A scratch run of each level up to the tree, with setup repaired and no
# hold repair, timed at the fast corner in each mode alone. The top reads
# the base partitions' views, since it diagnoses the base layout.
$(foreach level,$(LEVELS),$(eval REC_SCRATCH_LEFS_$(level) := $(LAYOUT_BLOCK_LEFS_$(level))))
$(foreach level,$(LEVELS),$(eval REC_SCRATCH_VIEWS_$(level) := $(LAYOUT_BLOCK_VIEWS_$(level))))

define rec_scratch
$(call rec_dir,$(1))/scratch/4_cts.stamp: FORCE flow/$(REC)/cts.tcl flow/$(1)/clock.tcl build/$(1)/3_place.odb \
    $(call layout_inputs,$(1)) flow/$(1)/recovered.tcl flow/$(REC)/hold.tcl
	$$(call content_stamp,$$@,flow/$(REC)/cts.tcl $(LAYOUT_LIB) flow/$(1)/clock.tcl build/$(1)/3_place.odb $(call layout_inputs,$(1)) flow/$(1)/recovered.tcl flow/$(REC)/hold.tcl,$(1) scratch $$(LAYOUT_VERSION) $(layout_threads))

$(call rec_dir,$(1))/scratch/4_cts.odb: $(call rec_dir,$(1))/scratch/4_cts.stamp
	@echo "layout: $(1) hold diagnosis scratch"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) FLOW_RESULTS=$(call rec_dir,$(1))/scratch \
	    FLOW_NETLIST=build/$(1)/1_synth.v FLOW_SDC=$(LAYOUT_SDC_$(1)) FLOW_THREADS=$(layout_threads) \
	    FLOW_BLOCK_LEFS="$(REC_SCRATCH_LEFS_$(1))" FLOW_BLOCK_VIEWS="$(REC_SCRATCH_VIEWS_$(1))" \
	    FLOW_START=build/$(1)/3_place.odb FLOW_SCRATCH=1 FLOW_HOLD_REPAIR=tools/hold_repair.tcl \
	    $(LAYOUT) -threads $(layout_threads) -no_splash -exit flow/$(REC)/cts.tcl \
	    > $(call rec_dir,$(1))/scratch/4_cts.log 2>&1 \
	  || { tail -n 30 $(call rec_dir,$(1))/scratch/4_cts.log; exit 1; }
	@grep -E '^(FAIL|4_cts)' $(call rec_dir,$(1))/scratch/4_cts.log || true
$(call rec_dir,$(1))/scratch/5_1_grt.odb: $(call rec_dir,$(1))/scratch/4_cts.odb flow/$(REC)/grt.tcl
	@echo "layout: $(1) hold diagnosis scratch, global route"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) FLOW_RESULTS=$(call rec_dir,$(1))/scratch \
	    FLOW_NETLIST=build/$(1)/1_synth.v FLOW_SDC=$(LAYOUT_SDC_$(1)) FLOW_THREADS=$(layout_threads) \
	    FLOW_BLOCK_LEFS="$(REC_SCRATCH_LEFS_$(1))" FLOW_BLOCK_VIEWS="$(REC_SCRATCH_VIEWS_$(1))" FLOW_SCRATCH=1 \
	    FLOW_HOLD_REPAIR=tools/hold_repair.tcl \
	    $(LAYOUT) -threads $(layout_threads) -no_splash -exit flow/$(REC)/grt.tcl \
	    > $(call rec_dir,$(1))/scratch/5_1_grt.log 2>&1 \
	  || { tail -n 30 $(call rec_dir,$(1))/scratch/5_1_grt.log; exit 1; }
	@grep -E '^(FAIL|5_1_grt)' $(call rec_dir,$(1))/scratch/5_1_grt.log || true
endef
$(foreach level,$(LEVELS),$(eval $(call rec_scratch,$(level))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: $(REC) $(LEVELS:=.$(REC)) $(LEVELS:=.$(REC)-views) $(LEVELS:=.$(REC)-scratch)

$(foreach level,$(LEVELS),$(eval $(level).$(REC): $(call rec_dir,$(level))/6_final.odb \
  $(call rec_dir,$(level))/6_final.gds $(call rec_dir,$(level))/6_final.png))
$(foreach level,$(LAYOUT_BLOCKS_nbms_top) $(TOP_LEVEL),$(eval $(level).$(REC)-views: \
  $(call rec_dir,$(level))/views/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(call rec_dir,$(level))/views/$(level)_$(corner).lib)))
$(foreach level,$(LEVELS),$(eval $(level).$(REC)-scratch: $(call rec_dir,$(level))/scratch/5_1_grt.odb))

$(REC): $(LEVELS:=.$(REC))

# The placed chains, which the recovered tree reorders
$(foreach level,$(LEVELS),$(eval build/$(level)/3_place.chains: build/$(level)/3_place.odb ; @test -f $$@))

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

SIGNOFF_EXTRA += $(foreach level,$(LEVELS),signoff/$(level)_$(REC).toml)
signoff: $(REC) $(foreach level,$(LAYOUT_BLOCKS_nbms_top),$(level).$(REC)-views)

REC_STAGE       := $(REC)/6_final
REC_CHECK_DIR    = $(CHECK_DIR)/$(REC)
REC_TOP_LEFS    := $(REC_BLOCK_LEFS_$(TOP_LEVEL))
REC_CHECKS      := $(LEVELS:%=rec-scan-chains.%) rec-flat-timing rec-port-clocks \
                   $(LEVELS:%=rec-layout-targets.%) rec-sram-power $(LEVELS:%=rec-macro-places.%)

.PHONY: rec-checks rec-hold-census $(REC_CHECKS)

rec-checks:
	@$(call run_each,$(REC_CHECKS))

$(LEVELS:%=rec-scan-chains.%): rec-scan-chains.%: FORCE
	$(call scan_shift,$*,$(REC_STAGE),build,designs/$*.json,$(REC_CHECK_DIR)/scan/$*)

rec-flat-timing: FORCE
	$(call timing_sessions,scripts/flat_timing.tcl,$(FLAT_SESSIONS),$(REC_CHECK_DIR)/timing,CHECK_STAGE=$(REC_STAGE))
	@python3 scripts/timing_results.py flat $(addprefix $(REC_CHECK_DIR)/timing/,$(FLAT_SESSIONS))

rec-port-clocks: FORCE
	$(call timing_sessions,scripts/port_clocks.tcl,$(CLOCK_SESSIONS),$(REC_CHECK_DIR)/clocks,CHECK_STAGE=$(REC_STAGE))
	@python3 scripts/timing_results.py clocks $(addprefix $(REC_CHECK_DIR)/clocks/,$(CLOCK_SESSIONS))

$(LEVELS:%=rec-layout-targets.%): rec-layout-targets.%: FORCE
	$(call layout_targets,$*,$(REC_STAGE),$(UTILIZATION_TARGET_$*),$(call top_only,$*,$(CHANNEL_LIMIT_UM)),$(SLVT_LIMIT_PCT),$(call top_only,$*,$(REC_TOP_LEFS)),$(REC_CHECK_DIR)/layout/$*.log)

rec-sram-power: FORCE
	@$(call sram_power,build/signoff/$(MAIN_LEVEL)_$(REC)/power/instances.tsv,signoff/$(MAIN_LEVEL)_$(REC).toml)

# The recovered layout keeps every SRAM and partition at its base place
$(LEVELS:%=rec-macro-places.%): rec-macro-places.%: FORCE
	@echo "$(REC):"
	@$(call macro_places,$*,$(call rec_dir,$*)/6_final.def)

# Hold buffers of each recovered level by cause, and the block's totals
# with each slice counted four times (a report, no bar)
rec-hold-census: $(foreach level,$(LEVELS),$(call rec_dir,$(level))/6_final.v $(call rec_dir,$(level))/6_final.def)
	@mkdir -p $(REC_CHECK_DIR)/hold
	@for level in $(LEVELS); do \
	   python3 scripts/hold_buffers.py --level $$level --netlist build/$$level/$(REC)/6_final.v \
	     --def build/$$level/$(REC)/6_final.def $(foreach lef,$(REC_TOP_LEFS),--lef $(lef)) --detail \
	     --tsv $(REC_CHECK_DIR)/hold/$$level.tsv | tee $(REC_CHECK_DIR)/hold/$$level.txt || exit 1; \
	 done

# ----------------------------------------------------------------------------
# Hold diagnosis runs
# ----------------------------------------------------------------------------

# $(call rec_diag,LEVEL,MODE,TASK,DATABASE,SDC,OUT,SETTINGS): one timer
# session of scripts/hold_diagnosis.tcl at the fast corner
define rec_diag
	@mkdir -p $(dir $(6))
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) FLOW_RESULTS=$(dir $(6)) FLOW_SDC=$(5) FLOW_THREADS=$(layout_threads) \
	  FLOW_BLOCK_LEFS="$(REC_SCRATCH_LEFS_$(1))" FLOW_BLOCK_VIEWS="$(REC_SCRATCH_VIEWS_$(1))" \
	  DIAG_TASK=$(3) DIAG_SDC=$(5) DIAG_MODE=$(2) DIAG_OUT=$(6) DIAG_DB=$(4) $(7) \
	  $(LAYOUT) -threads $(layout_threads) -no_splash -exit scripts/hold_diagnosis.tcl > $(6).log 2>&1 \
	  || { echo "FAIL hold diagnosis: $(1) $(2) $(3), see $(6).log"; exit 1; }
endef

REC_DIAG_DIR = $(REC_CHECK_DIR)/diagnosis

# $(call rec_diag_own,LEVEL,MODE,TASK,DATABASE,OUT,SETTINGS): the same on
# the recovered layout, with its own constraints and partition views
define rec_diag_own
	@mkdir -p $(dir $(5))
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) FLOW_RESULTS=$(dir $(5)) FLOW_SDC=$(REC_SDC_$(1)) FLOW_THREADS=$(layout_threads) \
	  FLOW_BLOCK_LEFS="$(REC_BLOCK_LEFS_$(1))" FLOW_BLOCK_VIEWS="$(REC_BLOCK_VIEWS_$(1))" \
	  DIAG_TASK=$(3) DIAG_SDC=$(if $(filter func,$(2)),$(REC_SDC_$(1)),$(REC_SHIFT_SDC_$(1))) DIAG_MODE=$(2) \
	  DIAG_OUT=$(5) DIAG_DB=$(4) $(6) \
	  $(LAYOUT) -threads $(layout_threads) -no_splash -exit scripts/hold_diagnosis.tcl > $(5).log 2>&1 \
	  || { echo "FAIL hold diagnosis: $(1) $(2) $(3), see $(5).log"; exit 1; }
endef

.PHONY: rec-diagnosis $(LEVELS:%=rec-diagnosis.%)
rec-diagnosis: $(LEVELS:%=rec-diagnosis.%)

# Classes and samples before hold repair, after the tree and after the
# global route, each mode alone; then the slack that each class lost from
# the base layout's global route to its extraction
$(LEVELS:%=rec-diagnosis.%): rec-diagnosis.%: build/%/$(REC)/scratch/5_1_grt.odb build/%/5_1_grt.odb build/%/6_final.odb
	$(call rec_diag,$*,func,paths,build/$*/$(REC)/scratch/4_cts.odb,constraints/$*.func.sdc,$(REC_DIAG_DIR)/$*/cts_func.txt,DIAG_REPAIR=1)
	@python3 scripts/hold_buffers.py --level $* --netlist $(REC_DIAG_DIR)/$*/cts_func.txt.v \
	   $(foreach lef,$(REC_SCRATCH_LEFS_$*),--lef $(lef)) > $(REC_DIAG_DIR)/$*/cts_func_census.txt
	$(call rec_diag,$*,shift,paths,build/$*/$(REC)/scratch/4_cts.odb,constraints/$*.shift.sdc,$(REC_DIAG_DIR)/$*/cts_shift.txt,DIAG_REPAIR=1)
	@python3 scripts/hold_buffers.py --level $* --netlist $(REC_DIAG_DIR)/$*/cts_shift.txt.v \
	   $(foreach lef,$(REC_SCRATCH_LEFS_$*),--lef $(lef)) > $(REC_DIAG_DIR)/$*/cts_shift_census.txt
	$(call rec_diag,$*,func,paths,build/$*/$(REC)/scratch/5_1_grt.odb,constraints/$*.func.sdc,$(REC_DIAG_DIR)/$*/grt_func.txt,DIAG_GLOBAL_ROUTE=1)
	$(call rec_diag,$*,shift,paths,build/$*/$(REC)/scratch/5_1_grt.odb,constraints/$*.shift.sdc,$(REC_DIAG_DIR)/$*/grt_shift.txt,DIAG_GLOBAL_ROUTE=1)
	$(call rec_diag,$*,func,slacks,build/$*/5_1_grt.odb,constraints/$*.func.sdc,$(REC_DIAG_DIR)/$*/base_grt_func.txt,DIAG_GLOBAL_ROUTE=1)
	$(call rec_diag,$*,func,slacks,build/$*/6_final.odb,constraints/$*.func.sdc,$(REC_DIAG_DIR)/$*/base_final_func.txt,DIAG_SPEF=build/$*/6_final.spef)
	$(call rec_diag,$*,shift,slacks,build/$*/5_1_grt.odb,constraints/$*.shift.sdc,$(REC_DIAG_DIR)/$*/base_grt_shift.txt,DIAG_GLOBAL_ROUTE=1)
	$(call rec_diag,$*,shift,slacks,build/$*/6_final.odb,constraints/$*.shift.sdc,$(REC_DIAG_DIR)/$*/base_final_shift.txt,DIAG_SPEF=build/$*/6_final.spef)
	@python3 scripts/hold_loss.py $* $(REC_DIAG_DIR)/$*/base_grt_func.txt $(REC_DIAG_DIR)/$*/base_final_func.txt \
	  | tee $(REC_DIAG_DIR)/$*/loss_func.txt
	@python3 scripts/hold_loss.py $* $(REC_DIAG_DIR)/$*/base_grt_shift.txt $(REC_DIAG_DIR)/$*/base_final_shift.txt \
	  | tee $(REC_DIAG_DIR)/$*/loss_shift.txt
	@grep -h 'alone' $(REC_DIAG_DIR)/$*/cts_func.txt.log $(REC_DIAG_DIR)/$*/cts_shift.txt.log
	@paste $(REC_DIAG_DIR)/$*/cts_func_census.txt $(REC_DIAG_DIR)/$*/cts_shift_census.txt

# The crossbar's decoder inputs in flat timing of a routed layout against
# the crossbar's own timing of the same layout, for the recovered layout
# and for the base one
.PHONY: rec-allowance $(REC_ALLOWANCE_RUNS)
REC_ALLOWANCE_RUNS := rec-allowance.$(REC) rec-allowance.base
rec-allowance: $(REC_ALLOWANCE_RUNS)

rec-allowance.$(REC): FORCE
	$(call timing_sessions,scripts/decoder_allowance.tcl,func_fast,$(REC_DIAG_DIR)/allowance/$(REC),CHECK_STAGE=$(REC_STAGE))
	$(call rec_diag,nbms_xbar,func,slacks,build/nbms_xbar/$(REC)/6_final.odb,$(REC_SDC_nbms_xbar),$(REC_DIAG_DIR)/allowance/$(REC)/own.txt,DIAG_SPEF=build/nbms_xbar/$(REC)/6_final.spef)
	@python3 scripts/allowance_compare.py $(REC) $(REC_DIAG_DIR)/allowance/$(REC)/func_fast/endpoints.txt $(REC_DIAG_DIR)/allowance/$(REC)/own.txt

rec-allowance.base: FORCE
	$(call timing_sessions,scripts/decoder_allowance.tcl,func_fast,$(REC_DIAG_DIR)/allowance/base,CHECK_STAGE=6_final)
	$(call rec_diag,nbms_xbar,func,slacks,build/nbms_xbar/6_final.odb,constraints/nbms_xbar.func.sdc,$(REC_DIAG_DIR)/allowance/base/own.txt,DIAG_SPEF=build/nbms_xbar/6_final.spef)
	@python3 scripts/allowance_compare.py base $(REC_DIAG_DIR)/allowance/base/func_fast/endpoints.txt $(REC_DIAG_DIR)/allowance/base/own.txt

# Slack that each class of the recovered layout lost from its last global
# route to sign-off's extraction at the fast corner, from sign-off's whole
# run of the level
.PHONY: rec-loss $(LEVELS:%=rec-loss.%)
rec-loss: $(LEVELS:%=rec-loss.%)

$(LEVELS:%=rec-loss.%): rec-loss.%: FORCE
	@test -f build/signoff/$*_$(REC)/parasitics/FF.spef || { echo "FAIL hold loss: no sign-off extraction of $*_$(REC)"; exit 1; }
	$(call rec_diag_own,$*,func,slacks,build/$*/$(REC)/5_1_grt.odb,$(REC_DIAG_DIR)/$*/rec_grt_func.txt,DIAG_GLOBAL_ROUTE=1)
	$(call rec_diag_own,$*,func,slacks,build/$*/$(REC)/6_final.odb,$(REC_DIAG_DIR)/$*/rec_final_func.txt,DIAG_SPEF=build/signoff/$*_$(REC)/parasitics/FF.spef)
	$(call rec_diag_own,$*,shift,slacks,build/$*/$(REC)/5_1_grt.odb,$(REC_DIAG_DIR)/$*/rec_grt_shift.txt,DIAG_GLOBAL_ROUTE=1)
	$(call rec_diag_own,$*,shift,slacks,build/$*/$(REC)/6_final.odb,$(REC_DIAG_DIR)/$*/rec_final_shift.txt,DIAG_SPEF=build/signoff/$*_$(REC)/parasitics/FF.spef)
	@python3 scripts/hold_loss.py $* $(REC_DIAG_DIR)/$*/rec_grt_func.txt $(REC_DIAG_DIR)/$*/rec_final_func.txt \
	  | tee $(REC_DIAG_DIR)/$*/rec_loss_func.txt
	@python3 scripts/hold_loss.py $* $(REC_DIAG_DIR)/$*/rec_grt_shift.txt $(REC_DIAG_DIR)/$*/rec_final_shift.txt \
	  | tee $(REC_DIAG_DIR)/$*/rec_loss_shift.txt
