# ----------------------------------------------------------------------------
# grade110.mk
# 1.10 GHz grade: laypnr stages, views and checks
# ----------------------------------------------------------------------------

# Included by the Makefile after recovered.mk, whose hold repair, chain
# order and check rules it reuses. The grade is a layout of the frozen
# netlist from the base floorplan on, at 909.09 ps, in build/LEVEL/grade110.
# The released revisions' stages, rules and files are not touched.

G := grade110

g_dir = build/$(1)/$(G)

$(foreach level,$(LEVELS),$(eval G_SDC_$(level) := constraints/$(G)/$(level).func.sdc))
$(foreach level,$(LEVELS),$(eval G_SHIFT_SDC_$(level) := constraints/$(level).shift.sdc))

# The top reads the grade's partitions by their views
$(foreach level,$(LEVELS),$(eval G_BLOCK_LEFS_$(level) := \
  $(foreach block,$(LAYOUT_BLOCKS_$(level)),$(call g_dir,$(block))/views/$(block).lef)))
$(foreach level,$(LEVELS),$(eval G_BLOCK_VIEWS_$(level) := \
  $(foreach block,$(LAYOUT_BLOCKS_$(level)),$(call g_dir,$(block))/views/$(block))))
$(foreach level,$(LEVELS),$(eval G_BLOCK_INPUTS_$(level) := $(G_BLOCK_LEFS_$(level)) \
  $(foreach stem,$(G_BLOCK_VIEWS_$(level)),$(foreach corner,$(VIEW_CORNERS),$(stem)_$(corner).lib))))

# $(call g_env,LEVEL,SDC)
g_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) FLOW_RESULTS=$(call g_dir,$(1)) \
        FLOW_NETLIST=build/$(1)/1_synth.v FLOW_SDC=$(2) FLOW_SHIFT_SDC=$(G_SHIFT_SDC_$(1)) \
        FLOW_THREADS=$(layout_threads) FLOW_BLOCK_LEFS="$(G_BLOCK_LEFS_$(1))" \
        FLOW_BLOCK_VIEWS="$(G_BLOCK_VIEWS_$(1))" FLOW_START=$(call g_dir,$(1))/3_place.odb \
        FLOW_HOLD_REPAIR=tools/hold_repair.tcl

g_inputs = flow/$(1)/setup.tcl flow/$(1)/$(G).tcl flow/recovered/hold.tcl flow/recovered/chains.tcl flow/$(G)/chains.tcl tools/hold_repair.tcl \
           $(G_SDC_$(1)) $(call sdc_sources,$(G_SDC_$(1))) \
           $(G_SHIFT_SDC_$(1)) $(call sdc_sources,$(G_SHIFT_SDC_$(1))) $(G_BLOCK_INPUTS_$(1))

# Placement reads neither the grade's settings nor its chain and hold files
g_place_inputs = flow/$(1)/setup.tcl $(G_SDC_$(1)) $(call sdc_sources,$(G_SDC_$(1))) $(G_BLOCK_INPUTS_$(1))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The grade starts from the base floorplan: outline, pins, macros, grid
$(foreach level,$(LEVELS),$(eval $(call g_dir,$(level))/2_floorplan.odb: build/$(level)/2_floorplan.odb ; \
  @mkdir -p $$(@D) && cp -f $$< $$@))

# $(call g_stage,LEVEL,NUMBER,STAGE,SCRIPT,INPUTS)
define g_stage
$(call g_dir,$(1))/$(2)_$(3).stamp: FORCE $(5)
	$$(call content_stamp,$$@,$(4) $(LAYOUT_LIB) $(5),$(1) $(G) $(3) $$(LAYOUT_VERSION) $(layout_threads))

$(call g_dir,$(1))/$(2)_$(3).odb: $(call g_dir,$(1))/$(2)_$(3).stamp
	@echo "layout: $(1) $(G) $(3)"
	@rm -f $(call g_dir,$(1))/$(2)_$(3).failed.odb
	@$$(call g_env,$(1),$(G_SDC_$(1))) $(LAYOUT) -threads $(layout_threads) -no_splash -exit $(4) \
	    > $(call g_dir,$(1))/$(2)_$(3).log 2>&1 \
	  || { tail -n 30 $(call g_dir,$(1))/$(2)_$(3).log; \
	       if [ -f $$@ ]; then mv -f $$@ $(call g_dir,$(1))/$(2)_$(3).failed.odb; fi; exit 1; }
	@grep -E '^(FAIL|scan:|place:|check:|clock:|cts:|grt:|hold:|route:|final:|[0-9_]+[a-z_]+: setup)' $(call g_dir,$(1))/$(2)_$(3).log || true

$(call g_dir,$(1))/$(2)_$(3).def: $(call g_dir,$(1))/$(2)_$(3).odb
	@test -f $$@
endef

$(foreach level,$(LEVELS),$(eval $(call g_stage,$(level),3,place,flow/stages/place.tcl,\
  $(call g_dir,$(level))/2_floorplan.odb $(call g_place_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call g_stage,$(level),4,cts,flow/$(G)/cts.tcl,\
  flow/$(level)/clock.tcl $(call g_dir,$(level))/3_place.odb $(call g_dir,$(level))/3_place.chains $(call g_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call g_stage,$(level),5_1,grt,flow/$(G)/grt.tcl,\
  $(call g_dir,$(level))/4_cts.odb $(call g_dir,$(level))/4_cts.shift.txt $(call g_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call g_stage,$(level),5_2,route,flow/stages/route.tcl,\
  $(call g_dir,$(level))/5_1_grt.odb $(call g_dir,$(level))/5_1_grt.guide $(call g_dir,$(level))/5_1_grt.shift.txt $(call g_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call g_stage,$(level),5_3,fill,flow/stages/fill.tcl,\
  $(call g_dir,$(level))/5_2_route.odb $(call g_inputs,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call g_stage,$(level),6,final,flow/stages/final.tcl,\
  $(call g_dir,$(level))/5_3_fill.odb $(call g_inputs,$(level)))))

$(foreach level,$(LEVELS),$(eval $(call g_dir,$(level))/3_place.chains: $(call g_dir,$(level))/3_place.odb ; @test -f $$@))
$(foreach level,$(LEVELS),$(eval $(call g_dir,$(level))/5_1_grt.guide: $(call g_dir,$(level))/5_1_grt.odb ; @test -f $$@))
$(foreach level,$(LEVELS),$(eval $(call g_dir,$(level))/6_final.spef: $(call g_dir,$(level))/6_final.odb ; @test -f $$@))
$(foreach level,$(LEVELS),$(eval $(call g_dir,$(level))/6_final.v: $(call g_dir,$(level))/6_final.odb ; @test -f $$@))

# ----------------------------------------------------------------------------
# Shift mode after the tree and after global routing
# ----------------------------------------------------------------------------

# The stages repair in the functional constraints with the scan ports freed.
# This session times the shift constraints alone at the fast corner, on
# placement wires after the tree and on global routes after global routing.
# $(call g_shift,LEVEL,STAGE,SETTINGS)
define g_shift
$(call g_dir,$(1))/$(2).shift.txt: $(call g_dir,$(1))/$(2).odb scripts/hold_diagnosis.tcl scripts/shift_hold.py
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) FLOW_RESULTS=$(call g_dir,$(1)) FLOW_SDC=$(G_SHIFT_SDC_$(1)) \
	  FLOW_THREADS=$(layout_threads) FLOW_BLOCK_LEFS="$(G_BLOCK_LEFS_$(1))" FLOW_BLOCK_VIEWS="$(G_BLOCK_VIEWS_$(1))" \
	  DIAG_TASK=slacks DIAG_SDC=$(G_SHIFT_SDC_$(1)) DIAG_MODE=shift DIAG_OUT=$$@.new DIAG_DB=$$< $(3) \
	  $(LAYOUT) -threads $(layout_threads) -no_splash -exit scripts/hold_diagnosis.tcl > $$@.log 2>&1 \
	  || { echo "FAIL shift timing: $(1) $(2), see $$@.log"; exit 1; }
	@python3 scripts/shift_hold.py "$(1) $(2)" $$@.new
	@mv -f $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call g_shift,$(level),4_cts,)))
$(foreach level,$(LEVELS),$(eval $(call g_shift,$(level),5_1_grt,DIAG_GLOBAL_ROUTE=1)))

# ----------------------------------------------------------------------------
# GDS, picture and views
# ----------------------------------------------------------------------------

define g_gds
$(call g_dir,$(1))/6_final.gds: $(call g_dir,$(1))/6_final.def flow/stages/gds.py $(G_BLOCK_LEFS_$(1)) \
                                $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(call g_dir,$(block))/6_final.gds)
	@echo "gds: $(1) $(G)"
	@$(STREAM) -zz -r flow/stages/gds.py \
	    -rd def_file=$$(abspath $(call g_dir,$(1))/6_final.def) -rd gds_file=$$(abspath $(call g_dir,$(1))/6_final.new.gds) \
	    -rd top=$(1) -rd tech_file=$(STREAM_TECH) -rd lef_files="$(STREAM_LEFS) $$(abspath $(G_BLOCK_LEFS_$(1)))" \
	    -rd cell_gds="$(STREAM_CELLS)" \
	    -rd block_gds="$$(abspath $(foreach block,$(LAYOUT_BLOCKS_$(1)),$(call g_dir,$(block))/6_final.gds))" \
	    -rd black_boxes="$(STREAM_BLACK_BOXES)" > $(call g_dir,$(1))/6_final.gds.log 2>&1 \
	  || { tail -n 20 $(call g_dir,$(1))/6_final.gds.log; rm -f $(call g_dir,$(1))/6_final.new.gds; exit 1; }
	@mv -f $(call g_dir,$(1))/6_final.new.gds $$@
	@grep -E '^gds:' $(call g_dir,$(1))/6_final.gds.log

$(call g_dir,$(1))/%.png: $(call g_dir,$(1))/%.def
	@echo "picture: $$@"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BLOCK_LEFS="$(G_BLOCK_LEFS_$(1))" \
	  PICTURE_DEF=$$< PICTURE_FILE=$$(abspath $$@) \
	  $(PICTURE) -no_splash -exit flow/stages/picture.tcl > $$(basename $$@).picture.log 2>&1 \
	  || { tail -n 20 $$(basename $$@).picture.log; exit 1; }
	@test -f $$@
endef
$(foreach level,$(LEVELS),$(eval $(call g_gds,$(level))))

# One session a corner, from the constraints without the driving cell and
# the scan case analysis, as for the other revisions
define g_views
$(call g_dir,$(1))/views/$(1).sdc: $(G_SDC_$(1))
	@mkdir -p $$(@D)
	@sed -e '/^ *set_driving_cell/d' -e '/^ *set_case_analysis/d' $$< > $$@

$(call g_dir,$(1))/views/views.stamp: FORCE $(call g_dir,$(1))/6_final.odb $(call g_dir,$(1))/6_final.spef \
                                      $(call g_dir,$(1))/views/$(1).sdc $(G_BLOCK_INPUTS_$(1))
	$$(call content_stamp,$$@,flow/stages/views.tcl $(LAYOUT_LIB) flow/$(1)/setup.tcl $(call g_dir,$(1))/6_final.odb $(call g_dir,$(1))/6_final.spef $(call g_dir,$(1))/views/$(1).sdc $(call sdc_sources,$(G_SDC_$(1))) $(G_BLOCK_INPUTS_$(1)),$(1) $(G) $$(LAYOUT_VERSION))

$(call g_dir,$(1))/views/$(1).lef: $(call g_dir,$(1))/views/views.stamp
	@echo "views: $(1) $(G) abstract"
	@$$(call g_env,$(1),$(G_SDC_$(1))) FLOW_VIEW=lef \
	    $(LAYOUT) -threads $(layout_threads) -no_splash -exit flow/stages/views.tcl \
	    > $(call g_dir,$(1))/views/$(1).lef.log 2>&1 \
	  || { tail -n 20 $(call g_dir,$(1))/views/$(1).lef.log; exit 1; }

$(foreach corner,$(VIEW_CORNERS),$(eval $(call g_view_corner,$(1),$(corner))))
endef

define g_view_corner
$(call g_dir,$(1))/views/$(1)_$(2).lib: $(call g_dir,$(1))/views/views.stamp
	@echo "views: $(1) $(G) $(2)"
	@$$(call g_env,$(1),$(G_SDC_$(1))) FLOW_VIEW=$(2) FLOW_VIEW_SDC=$(call g_dir,$(1))/views/$(1).sdc \
	    $(LAYOUT) -threads $(layout_threads) -no_splash -exit flow/stages/views.tcl \
	    > $(call g_dir,$(1))/views/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(call g_dir,$(1))/views/$(1)_$(2).log; exit 1; }
	@grep -E '^views:' $(call g_dir,$(1))/views/$(1)_$(2).log
endef
$(foreach level,$(LAYOUT_BLOCKS_nbms_top) $(TOP_LEVEL),$(eval $(call g_views,$(level))))

# The bench runs at the first clock's period, so the grade's sign-off reads
# a copy of the design with the core clock at 909.09 ps
ECO_PERIOD_NS_$(G) := 0.90909
$(eval $(call eco_design,$(G)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: $(G) $(LEVELS:=.$(G)) $(LEVELS:=.$(G)-views) $(LEVELS:=.$(G)-place) $(LEVELS:=.$(G)-grt)

$(foreach level,$(LEVELS),$(eval $(level).$(G)-place: $(call g_dir,$(level))/3_place.odb $(call g_dir,$(level))/3_place.png))
$(foreach level,$(LEVELS),$(eval $(level).$(G)-grt: $(call g_dir,$(level))/5_1_grt.odb $(call g_dir,$(level))/5_1_grt.shift.txt))
$(foreach level,$(LEVELS),$(eval $(level).$(G): $(call g_dir,$(level))/6_final.odb \
  $(call g_dir,$(level))/6_final.gds $(call g_dir,$(level))/6_final.png build/$(level)/$(G)/design.json))
$(foreach level,$(LAYOUT_BLOCKS_nbms_top) $(TOP_LEVEL),$(eval $(level).$(G)-views: \
  $(call g_dir,$(level))/views/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(call g_dir,$(level))/views/$(level)_$(corner).lib)))

$(G): $(LEVELS:=.$(G))

# ----------------------------------------------------------------------------
# Sign-off and own checks
# ----------------------------------------------------------------------------

SIGNOFF_EXTRA += $(foreach level,$(LEVELS),signoff/$(level)_$(G).toml)
signoff: $(G) $(foreach level,$(LAYOUT_BLOCKS_nbms_top),$(level).$(G)-views)

G_STAGE     := $(G)/6_final
G_CHECK_DIR  = $(CHECK_DIR)/$(G)
G_TOP_LEFS  := $(G_BLOCK_LEFS_$(TOP_LEVEL))
G_FLAT_SDC  := CHECK_SDC=$(G_SDC_$(TOP_LEVEL))
G_CHECKS    := $(LEVELS:%=g-scan-chains.%) g-flat-timing g-port-clocks \
               $(LEVELS:%=g-layout-targets.%) g-sram-power $(LEVELS:%=g-macro-places.%)

.PHONY: g-checks g-hold-census g-port-needs g-allowance g-reference $(G_CHECKS) $(LEVELS:%=g-loss.%)

g-checks:
	@$(call run_each,$(G_CHECKS))

$(LEVELS:%=g-scan-chains.%): g-scan-chains.%: FORCE
	$(call scan_shift,$*,$(G_STAGE),build,designs/$*.json,$(G_CHECK_DIR)/scan/$*)

# The functional sessions read the grade's top constraints, the shift ones
# the top's only shift constraints
g-flat-timing: FORCE
	$(call timing_sessions,scripts/flat_timing.tcl,func_slow func_fast,$(G_CHECK_DIR)/timing,CHECK_STAGE=$(G_STAGE) $(G_FLAT_SDC))
	$(call timing_sessions,scripts/flat_timing.tcl,shift_slow shift_fast,$(G_CHECK_DIR)/timing,CHECK_STAGE=$(G_STAGE))
	@python3 scripts/timing_results.py flat $(addprefix $(G_CHECK_DIR)/timing/,$(FLAT_SESSIONS))

g-port-clocks: FORCE
	$(call timing_sessions,scripts/port_clocks.tcl,$(CLOCK_SESSIONS),$(G_CHECK_DIR)/clocks,CHECK_STAGE=$(G_STAGE) $(G_FLAT_SDC))
	@python3 scripts/timing_results.py clocks $(addprefix $(G_CHECK_DIR)/clocks/,$(CLOCK_SESSIONS))

$(LEVELS:%=g-layout-targets.%): g-layout-targets.%: FORCE
	$(call layout_targets,$*,$(G_STAGE),$(UTILIZATION_TARGET_$*),$(call top_only,$*,$(CHANNEL_LIMIT_UM)),$(SLVT_LIMIT_PCT),$(call top_only,$*,$(G_TOP_LEFS)),$(G_CHECK_DIR)/layout/$*.log)

g-sram-power: FORCE
	@$(call sram_power,build/signoff/$(MAIN_LEVEL)_$(G)/power/instances.tsv,signoff/$(MAIN_LEVEL)_$(G).toml)

# The grade keeps every SRAM and partition at its base place
$(LEVELS:%=g-macro-places.%): g-macro-places.%: FORCE
	@echo "$(G):"
	@$(call macro_places,$*,$(call g_dir,$*)/6_final.def)

g-hold-census: $(foreach level,$(LEVELS),$(call g_dir,$(level))/6_final.v $(call g_dir,$(level))/6_final.def)
	@mkdir -p $(G_CHECK_DIR)/hold
	@for level in $(LEVELS); do \
	   python3 scripts/hold_buffers.py --level $$level --netlist build/$$level/$(G)/6_final.v \
	     --def build/$$level/$(G)/6_final.def $(foreach lef,$(G_TOP_LEFS),--lef $(lef)) --detail \
	     --tsv $(G_CHECK_DIR)/hold/$$level.tsv | tee $(G_CHECK_DIR)/hold/$$level.txt || exit 1; \
	 done

# ----------------------------------------------------------------------------
# Budget and margin runs
# ----------------------------------------------------------------------------

# Inside needs of the partitions' port groups from sign-off runs, and the
# top wire of each group from flat sessions of routed layouts at the slow
# corner. NEEDS_RUNS names the sign-off runs and NEEDS_STAGES the stages.
NEEDS_RUNS   ?= nbms_slice nbms_slice_eco110 nbms_slice_recovered nbms_xbar nbms_xbar_eco110 nbms_xbar_recovered
NEEDS_STAGES ?= 6_final:base eco110/6_final:eco110
g-port-needs: FORCE
	@for entry in $(NEEDS_STAGES); do \
	   stage=$${entry%%:*}; revision=$${entry##*:}; folder=$(G_CHECK_DIR)/needs/$$revision; \
	   rm -rf $$folder; mkdir -p $$folder; \
	   PLATFORM_DIR=$(PLATFORM_DIR) CHECK_TOP=$(TOP_LEVEL) CHECK_BLOCKS="$(BLOCKS_OF_TOP)" CHECK_STAGE=$$stage \
	   CHECK_MODE=func CHECK_CORNER=slow CHECK_OUT=$$folder CHECK_REVISION=$$revision \
	     $(TIMER) -threads $(CHECK_THREADS) -no_splash -exit scripts/port_needs.tcl > $$folder/session.log 2>&1 \
	   || { grep -m 1 '^FAIL' $$folder/session.log || echo "FAIL port needs: $$stage stopped, see $$folder/session.log"; exit 1; }; \
	 done
	@python3 scripts/port_needs.py $(foreach run,$(NEEDS_RUNS),--run build/signoff/$(run)) \
	   $(foreach entry,$(NEEDS_STAGES),--wires $(G_CHECK_DIR)/needs/$(lastword $(subst :, ,$(entry)))/needs.txt)

# Loss of each hold class from the grade's last global route to sign-off's
# extraction, in each mode
$(LEVELS:%=g-loss.%): g-loss.%: FORCE
	@test -f build/signoff/$*_$(G)/parasitics/FF.spef || { echo "FAIL hold loss: no sign-off extraction of $*_$(G)"; exit 1; }
	$(call g_diag,$*,func,build/$*/$(G)/5_1_grt.odb,$(G_CHECK_DIR)/diagnosis/$*/grt_func.txt,DIAG_GLOBAL_ROUTE=1)
	$(call g_diag,$*,func,build/$*/$(G)/6_final.odb,$(G_CHECK_DIR)/diagnosis/$*/final_func.txt,DIAG_SPEF=build/signoff/$*_$(G)/parasitics/FF.spef)
	$(call g_diag,$*,shift,build/$*/$(G)/5_1_grt.odb,$(G_CHECK_DIR)/diagnosis/$*/grt_shift.txt,DIAG_GLOBAL_ROUTE=1)
	$(call g_diag,$*,shift,build/$*/$(G)/6_final.odb,$(G_CHECK_DIR)/diagnosis/$*/final_shift.txt,DIAG_SPEF=build/signoff/$*_$(G)/parasitics/FF.spef)
	@python3 scripts/hold_loss.py $* $(G_CHECK_DIR)/diagnosis/$*/grt_func.txt $(G_CHECK_DIR)/diagnosis/$*/final_func.txt \
	  | tee $(G_CHECK_DIR)/diagnosis/$*/loss_func.txt
	@python3 scripts/hold_loss.py $* $(G_CHECK_DIR)/diagnosis/$*/grt_shift.txt $(G_CHECK_DIR)/diagnosis/$*/final_shift.txt \
	  | tee $(G_CHECK_DIR)/diagnosis/$*/loss_shift.txt

# $(call g_diag,LEVEL,MODE,DATABASE,OUT,SETTINGS): every hold endpoint
# under 60 ps at the fast corner, with its class
define g_diag
	@mkdir -p $(dir $(4))
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) FLOW_RESULTS=$(dir $(4)) FLOW_SDC=$(G_SDC_$(1)) FLOW_THREADS=$(layout_threads) \
	  FLOW_BLOCK_LEFS="$(G_BLOCK_LEFS_$(1))" FLOW_BLOCK_VIEWS="$(G_BLOCK_VIEWS_$(1))" \
	  DIAG_TASK=slacks DIAG_SDC=$(if $(filter func,$(2)),$(G_SDC_$(1)),$(G_SHIFT_SDC_$(1))) DIAG_MODE=$(2) \
	  DIAG_OUT=$(4) DIAG_DB=$(3) $(5) \
	  $(LAYOUT) -threads $(layout_threads) -no_splash -exit scripts/hold_diagnosis.tcl > $(4).log 2>&1 \
	  || { echo "FAIL hold diagnosis: $(1) $(2), see $(4).log"; exit 1; }
endef

# The crossbar's decoder inputs in flat timing of the routed grade against
# the crossbar's own timing of the same layout
g-allowance: FORCE
	$(call timing_sessions,scripts/decoder_allowance.tcl,func_fast,$(G_CHECK_DIR)/allowance,CHECK_STAGE=$(G_STAGE) $(G_FLAT_SDC))
	$(call g_diag,nbms_xbar,func,build/nbms_xbar/$(G)/6_final.odb,$(G_CHECK_DIR)/allowance/own.txt,DIAG_SPEF=build/nbms_xbar/$(G)/6_final.spef)
	@python3 scripts/allowance_compare.py $(G) $(G_CHECK_DIR)/allowance/func_fast/endpoints.txt $(G_CHECK_DIR)/allowance/own.txt

# The layout's port reference and port slack on each routed level against
# sign-off's run of the same level
.PHONY: $(LEVELS:%=g-reference.%)
g-reference: $(LEVELS:%=g-reference.%)

$(LEVELS:%=g-reference.%): g-reference.%: FORCE
	@test -f build/signoff/$*_$(G)/timing/func/SS/sta.tsv || { echo "FAIL port reference: no sign-off run of $*_$(G)"; exit 1; }
	@mkdir -p $(G_CHECK_DIR)/reference
	@$(call g_env,$*,$(G_SDC_$*)) REFERENCE_DB=$(call g_dir,$*)/6_final.odb REFERENCE_SPEF=$(call g_dir,$*)/6_final.spef \
	  REFERENCE_OUT=$(G_CHECK_DIR)/reference/$*.txt \
	  $(LAYOUT) -threads $(layout_threads) -no_splash -exit scripts/port_reference.tcl > $(G_CHECK_DIR)/reference/$*.log 2>&1 \
	  || { echo "FAIL port reference: $* stopped, see $(G_CHECK_DIR)/reference/$*.log"; exit 1; }
	@python3 scripts/port_reference.py $* $(G_CHECK_DIR)/reference/$*.txt build/signoff/$*_$(G)/timing/func/SS/sta.tsv

# The batch queue's clock-gate enables on the crossbar's placed and clocked
# databases, or on GATE_DBS
GATE_DBS ?= $(call g_dir,nbms_xbar)/3_place.odb $(call g_dir,nbms_xbar)/4_cts.odb
.PHONY: g-gates
g-gates: FORCE
	@mkdir -p $(G_CHECK_DIR)/gates
	@for db in $(GATE_DBS); do \
	   name=$$(echo $$db | tr '/' '_'); \
	   $(call g_env,nbms_xbar,$(G_SDC_nbms_xbar)) GATE_DB=$$db GATE_OUT=$(G_CHECK_DIR)/gates/$$name.txt \
	     $(LAYOUT) -threads $(layout_threads) -no_splash -exit scripts/gate_enables.tcl > $(G_CHECK_DIR)/gates/$$name.log 2>&1 \
	   || { echo "FAIL gate enables: $$db, see $(G_CHECK_DIR)/gates/$$name.log"; exit 1; }; \
	   python3 scripts/gate_enables.py $$db $(G_CHECK_DIR)/gates/$$name.txt || exit 1; \
	 done

# Flat hold from core_rst_n, which sets the top's reset delay cells
.PHONY: g-reset-hold
g-reset-hold: FORCE
	$(call timing_sessions,scripts/reset_hold.tcl,shift_fast,$(G_CHECK_DIR)/reset,CHECK_STAGE=$(G_STAGE))
	@grep -h '^reset hold:' $(G_CHECK_DIR)/reset/shift_fast/session.log || { echo "FAIL reset hold: no result"; exit 1; }
