# ----------------------------------------------------------------------------
# checks.mk
# Rules of the project's own sign-off checks
# ----------------------------------------------------------------------------

# Included by the Makefile after flow.mk and layout.mk, whose SIMULATOR,
# PLATFORM_DIR, FORCE, HARDENED_, json_files, rev_dir, rev_sdc and block
# views it uses. The Makefile sets CHECK_STAGE, CHECK_BLOCK_LEFS, the
# targets and the checks that apply to each revision. Each check takes the
# revision in its name (CHECK.REVISION or CHECK.REVISION.LEVEL) and writes
# into build/checks/REVISION. Every job takes 4 threads, and the jobs of
# one check run one after another.

TIMER         ?= sta
LAYOUT_READER ?= openroad
CHECK_THREADS := 4
CHECK_DIR     := build/checks

# The routed stage that a revision's checks read, the base's as the
# Makefile picks it
check_stage = $(if $(filter base,$(1)),$(CHECK_STAGE),$(1)/6_final)
check_dir   = $(CHECK_DIR)/$(1)

# $(call revision_checks,CHECK,LEVELWISE): the check's targets for every
# revision whose list in the Makefile names it
revision_checks = $(foreach revision,$(REVISIONS),$(if $(filter $(1),$(CHECKS_$(revision))),\
                    $(if $(2),$(LEVELS:%=$(1).$(revision).%),$(1).$(revision))))
KIT_MODELS    := $(PLATFORM_DIR)/verilog/stdcell
BLOCKS_OF_TOP := $(HARDENED_$(TOP_LEVEL))

# $(call run_each,TARGETS) makes every target and fails after the last if
# any failed
run_each = failed=""; \
           for target in $(1); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
           if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# $(call expect_failures,CASES) makes every case, each of which must fail
expect_failures = mkdir -p $(CHECK_DIR)/cases; passed=""; \
                  for case in $(1); do \
                    if $(MAKE) --no-print-directory $$case > $(CHECK_DIR)/cases/$$case.log 2>&1; then \
                      echo "$$case: passed, but must fail"; passed="$$passed $$case"; \
                    else \
                      echo "$$case: $$(grep '^FAIL' $(CHECK_DIR)/cases/$$case.log | tail -n 1)"; \
                    fi; \
                  done; \
                  if [ -n "$$passed" ]; then exit 1; fi

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# $(call scan_shift,LEVEL,STAGE,BUILD,DESIGN,OUT): trace, simulate, judge
define scan_shift
	@mkdir -p $(5)
	@python3 scripts/scan_chains.py prepare --level $(1) --stage $(2) --build $(3) --design $(4) \
	   --kit-models $(KIT_MODELS) --out $(5) \
	 && { $(SIMULATOR) sim -f $(5)/files.f --top scan_shift_tb -nospecify --seed 1 \
	        --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(5)/sim.log 2>&1; \
	      python3 scripts/scan_chains.py judge --out $(5) --log $(5)/sim.log --status $$?; }
endef

define scan_chains_rule
scan-chains.$(1).$(2): FORCE
	$$(call scan_shift,$(2),$(call check_stage,$(1)),build,designs/$(2).json,$(call check_dir,$(1))/scan/$(2))
endef
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(eval $(call scan_chains_rule,$(revision),$(level)))))

# ----------------------------------------------------------------------------
# Four-state reset check of the top RTL
# ----------------------------------------------------------------------------

RESET_ORDERS := together core_first bus_first
RESET_FILES   = $(call json_files,designs/$(TOP_LEVEL).json) $(SIM_MODELS) scripts/reset_states_tb.sv

# $(call reset_states,FILES,OUT): one run for each order in which the two
# resets are released at power-up
define reset_states
	@mkdir -p $(2)
	@printf '%s\n' $(1) > $(2)/files.f
	@for order in $(RESET_ORDERS); do \
	   $(SIMULATOR) sim -f $(2)/files.f --top reset_states_tb --seed 1 --threads 1 \
	     --build-threads $(CHECK_THREADS) +release=$$order > $(2)/$$order.log 2>&1; \
	   echo $$? > $(2)/$$order.status; \
	   grep -m 2 -A 1 '^ERROR' $(2)/$$order.log; \
	 done; true
	@python3 scripts/reset_states.py $(foreach order,$(RESET_ORDERS),$(2)/$(order))
endef

reset-states.rtl: FORCE
	$(call reset_states,$(RESET_FILES),$(CHECK_DIR)/reset)

# ----------------------------------------------------------------------------
# Flat timing and port clocks
# ----------------------------------------------------------------------------

FLAT_SESSIONS  := func_slow func_fast shift_slow shift_fast
CLOCK_SESSIONS := func_slow func_fast

# $(call timing_sessions,SCRIPT,SESSIONS,OUT,SETTINGS): one timer session
# for each mode_corner, one after another. A session that stops leaves no
# result, which the verdict that follows counts as a failure.
define timing_sessions
	@for session in $(2); do \
	   mode=$${session%_*}; corner=$${session#*_}; folder=$(3)/$$session; \
	   rm -rf $$folder; mkdir -p $$folder; \
	   PLATFORM_DIR=$(PLATFORM_DIR) CHECK_TOP=$(TOP_LEVEL) CHECK_BLOCKS="$(BLOCKS_OF_TOP)" \
	   CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$$folder \
	   CHECK_SKEW_PCT=$(PORT_SKEW_PCT) CHECK_SKEW_FLOOR_PS=$(PORT_SKEW_FLOOR_PS) $(4) \
	     $(TIMER) -threads $(CHECK_THREADS) -no_splash -exit $(1) > $$folder/session.log 2>&1; \
	   if [ $$? -ne 0 ]; then \
	     grep -m 1 '^FAIL' $$folder/session.log || echo "$$session: the session stopped, see $$folder/session.log"; \
	     grep -m 3 -i '^error' $$folder/session.log; \
	   else \
	     grep -E '^(flat|port clocks):' $$folder/session.log; \
	   fi; \
	 done; true
endef

# Each mode reads the revision's top constraints of that mode, and an ECO
# revision's constraints take its period from the revision
check_settings = CHECK_STAGE=$(call check_stage,$(1)) CHECK_SDC=$(call rev_sdc,$(TOP_LEVEL),$(1),$(2)) \
                 $(if $(filter eco,$(REVISION_KIND_$(1))),CHECK_REVISION=$(1))

define timing_rules
flat-timing.$(1): FORCE
	$$(call timing_sessions,scripts/flat_timing.tcl,func_slow func_fast,$(call check_dir,$(1))/timing,$(call check_settings,$(1),func))
	$$(call timing_sessions,scripts/flat_timing.tcl,shift_slow shift_fast,$(call check_dir,$(1))/timing,$(call check_settings,$(1),shift))
	@python3 scripts/timing_results.py flat $(addprefix $(call check_dir,$(1))/timing/,$(FLAT_SESSIONS))

port-clocks.$(1): FORCE
	$$(call timing_sessions,scripts/port_clocks.tcl,$(CLOCK_SESSIONS),$(call check_dir,$(1))/clocks,$(call check_settings,$(1),func))
	@python3 scripts/timing_results.py clocks $(addprefix $(call check_dir,$(1))/clocks/,$(CLOCK_SESSIONS))
endef
$(foreach revision,$(REVISIONS),$(eval $(call timing_rules,$(revision))))

# ----------------------------------------------------------------------------
# Layout targets and SRAM power
# ----------------------------------------------------------------------------

# $(call layout_targets,LEVEL,STAGE,UTILIZATION,CHANNEL,SLVT,LEFS,LOG)
define layout_targets
	@mkdir -p $(dir $(7))
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_UTILIZATION_PCT=$(3) \
	  CHECK_CHANNEL_UM=$(4) CHECK_SLVT_PCT=$(5) CHECK_BLOCK_LEFS="$(6)" \
	  $(LAYOUT_READER) -threads $(CHECK_THREADS) -no_splash -exit scripts/layout_targets.tcl > $(7) 2>&1; \
	 status=$$?; \
	 grep -E '^(PASS|FAIL|channels:)' $(7) || echo "FAIL layout targets: $(1) gave no verdict, see $(7)"; \
	 exit $$status
endef

# Utilization is judged on the partitions, channels and abstracts on the top
top_only = $(if $(filter $(1),$(TOP_LEVEL)),$(2))

# The base reads the partitions' abstracts of its checked stage
check_block_lefs = $(if $(filter base,$(1)),$(CHECK_BLOCK_LEFS),$(call block_lefs,$(TOP_LEVEL),$(1)))

# $(call sram_power,TABLE,CONFIG)
sram_power = python3 scripts/sram_power.py --instances $(1) --config $(2) --design designs/$(MAIN_LEVEL).json \
               --floor-mw $(SRAM_FLOOR_MW)

# Sign-off's run and configuration of a level in a revision
signoff_name = $(1)$(if $(filter base,$(2)),,_$(2))

define layout_target_rules
layout-targets.$(1).$(2): FORCE
	$$(call layout_targets,$(2),$(call check_stage,$(1)),$(UTILIZATION_TARGET_$(2)),$(call top_only,$(2),$(CHANNEL_LIMIT_UM)),$(SLVT_LIMIT_PCT),$(call top_only,$(2),$(call check_block_lefs,$(1))),$(call check_dir,$(1))/layout/$(2).log)
endef
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(eval $(call layout_target_rules,$(revision),$(level)))))

$(REVISIONS:%=sram-power.%): sram-power.%: FORCE
	@$(call sram_power,build/signoff/$(call signoff_name,$(MAIN_LEVEL),$*)/power/instances.tsv,signoff/$(call signoff_name,$(MAIN_LEVEL),$*).toml)

# ----------------------------------------------------------------------------
# Floorplan and scan targets of a placement
# ----------------------------------------------------------------------------

define floorplan_target_rules
floorplan-targets.$(1).$(2): $(call rev_dir,$(2),$(1))/3_place.def
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(2) FLOW_RESULTS=$(call rev_dir,$(2),$(1)) \
	  FLOW_BLOCK_LEFS="$(call block_lefs,$(2),$(1))" \
	  $(PICTURE) -no_splash -exit flow/stages/targets.tcl > $(call rev_dir,$(2),$(1))/3_place.targets.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(call rev_dir,$(2),$(1))/3_place.targets.log; exit 1; }
	@grep -E '^targets:' $(call rev_dir,$(2),$(1))/3_place.targets.log
endef
$(foreach revision,$(LAYOUT_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call floorplan_target_rules,$(revision),$(level)))))

# The placed top with u_slice_1 moved east into the notch
case.notch-cell: FORCE build/$(TOP_LEVEL)/3_place.def
	@mkdir -p $(CHECK_DIR)/cases/notch-cell
	@awk '$$2 == "u_slice_1" && $$4 == "+" { $$7 = 210000 } { print }' build/$(TOP_LEVEL)/3_place.def \
	   > $(CHECK_DIR)/cases/notch-cell/3_place.def
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(TOP_LEVEL) FLOW_RESULTS=$(CHECK_DIR)/cases/notch-cell \
	  FLOW_BLOCK_LEFS="$(call block_lefs,$(TOP_LEVEL),base)" \
	  $(PICTURE) -no_splash -exit flow/stages/targets.tcl > $(CHECK_DIR)/cases/notch-cell/targets.log 2>&1 \
	  || { grep -E '^FAIL' $(CHECK_DIR)/cases/notch-cell/targets.log | head -n 3; exit 1; }
	@grep -E '^targets:' $(CHECK_DIR)/cases/notch-cell/targets.log

# ----------------------------------------------------------------------------
# Hold buffers, hold loss and hold diagnosis
# ----------------------------------------------------------------------------

# Hold buffers of each routed level by cause, and the block's totals with
# each slice counted four times (a report, no bar)
$(REVISIONS:%=hold-census.%): hold-census.%: FORCE
	@mkdir -p $(call check_dir,$*)/hold
	@for level in $(LEVELS); do \
	   folder=build/$$level$(if $(filter-out base,$*),/$*); \
	   python3 scripts/hold_buffers.py --level $$level --netlist $$folder/6_final.v --def $$folder/6_final.def \
	     $(foreach lef,$(call block_lefs,$(TOP_LEVEL),$*),--lef $(lef)) --detail \
	     --tsv $(call check_dir,$*)/hold/$$level.tsv | tee $(call check_dir,$*)/hold/$$level.txt || exit 1; \
	 done

# $(call hold_slacks,LEVEL,REVISION,MODE,TASK,DATABASE,OUT,SETTINGS): one
# session of scripts/hold_diagnosis.tcl at the fast corner, with the
# revision's constraints and partition views
define hold_slacks
	@mkdir -p $(dir $(6))
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$(1) FLOW_RESULTS=$(dir $(6)) FLOW_SDC=$(call rev_sdc,$(1),$(2),func) \
	  FLOW_THREADS=$(layout_threads) FLOW_BLOCK_LEFS="$(call block_lefs,$(1),$(2))" FLOW_BLOCK_VIEWS="$(call block_views,$(1),$(2))" \
	  DIAG_TASK=$(4) DIAG_SDC=$(call rev_sdc,$(1),$(2),$(3)) DIAG_MODE=$(3) DIAG_OUT=$(6) DIAG_DB=$(5) $(7) \
	  $(call layout_run,scripts/hold_diagnosis.tcl,$(6).log) \
	  || { echo "FAIL hold diagnosis: $(1) $(2) $(3) $(4), see $(6).log"; exit 1; }
endef

# Slack that each class lost from the revision's last global route to
# sign-off's extraction at the fast corner, in each mode, from sign-off's
# whole run of the level
define hold_loss_mode
	$$(call hold_slacks,$(2),$(1),$(3),slacks,$(call rev_dir,$(2),$(1))/5_1_grt.odb,$(call check_dir,$(1))/diagnosis/$(2)/grt_$(3).txt,DIAG_GLOBAL_ROUTE=1)
	$$(call hold_slacks,$(2),$(1),$(3),slacks,$(call rev_dir,$(2),$(1))/6_final.odb,$(call check_dir,$(1))/diagnosis/$(2)/final_$(3).txt,DIAG_SPEF=build/signoff/$(call signoff_name,$(2),$(1))/parasitics/FF.spef)
	@python3 scripts/hold_loss.py $(2) $(call check_dir,$(1))/diagnosis/$(2)/grt_$(3).txt $(call check_dir,$(1))/diagnosis/$(2)/final_$(3).txt \
	  | tee $(call check_dir,$(1))/diagnosis/$(2)/loss_$(3).txt
endef

define hold_loss_rule
hold-loss.$(1).$(2): FORCE
	@test -f build/signoff/$(call signoff_name,$(2),$(1))/parasitics/FF.spef \
	  || { echo "FAIL hold loss: no sign-off extraction of $(call signoff_name,$(2),$(1))"; exit 1; }
$(call hold_loss_mode,$(1),$(2),func)
$(call hold_loss_mode,$(1),$(2),shift)
endef
$(foreach revision,$(LAYOUT_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call hold_loss_rule,$(revision),$(level)))))

# Classes and samples before hold repair, on the scratch run after the tree
# and after the global route, each mode alone; then the slack that each
# class lost from the layout's global route to its own extraction
define hold_diagnosis_scratch
	$$(call hold_slacks,$(2),$(1),$(3),paths,build/$(2)/scratch/4_cts.odb,$(call check_dir,$(1))/diagnosis/$(2)/cts_$(3).txt,DIAG_REPAIR=1)
	@python3 scripts/hold_buffers.py --level $(2) --netlist $(call check_dir,$(1))/diagnosis/$(2)/cts_$(3).txt.v \
	   $(foreach lef,$(call block_lefs,$(2),$(1)),--lef $(lef)) > $(call check_dir,$(1))/diagnosis/$(2)/cts_$(3)_census.txt
	$$(call hold_slacks,$(2),$(1),$(3),paths,build/$(2)/scratch/5_1_grt.odb,$(call check_dir,$(1))/diagnosis/$(2)/scratch_grt_$(3).txt,DIAG_GLOBAL_ROUTE=1)
endef

define hold_diagnosis_layout
	$$(call hold_slacks,$(2),$(1),$(3),slacks,$(call rev_dir,$(2),$(1))/5_1_grt.odb,$(call check_dir,$(1))/diagnosis/$(2)/layout_grt_$(3).txt,DIAG_GLOBAL_ROUTE=1)
	$$(call hold_slacks,$(2),$(1),$(3),slacks,$(call rev_dir,$(2),$(1))/6_final.odb,$(call check_dir,$(1))/diagnosis/$(2)/layout_final_$(3).txt,DIAG_SPEF=$(call rev_dir,$(2),$(1))/6_final.spef)
	@python3 scripts/hold_loss.py $(2) $(call check_dir,$(1))/diagnosis/$(2)/layout_grt_$(3).txt \
	   $(call check_dir,$(1))/diagnosis/$(2)/layout_final_$(3).txt | tee $(call check_dir,$(1))/diagnosis/$(2)/layout_loss_$(3).txt
endef

define hold_diagnosis_rule
hold-diagnosis.$(1).$(2): build/$(2)/scratch/5_1_grt.odb $(call rev_dir,$(2),$(1))/5_1_grt.odb $(call rev_dir,$(2),$(1))/6_final.odb
$(call hold_diagnosis_scratch,$(1),$(2),func)
$(call hold_diagnosis_scratch,$(1),$(2),shift)
$(call hold_diagnosis_layout,$(1),$(2),func)
$(call hold_diagnosis_layout,$(1),$(2),shift)
	@grep -h 'alone' $(call check_dir,$(1))/diagnosis/$(2)/cts_func.txt.log $(call check_dir,$(1))/diagnosis/$(2)/cts_shift.txt.log
	@paste $(call check_dir,$(1))/diagnosis/$(2)/cts_func_census.txt $(call check_dir,$(1))/diagnosis/$(2)/cts_shift_census.txt
endef
$(foreach level,$(LEVELS),$(eval $(call hold_diagnosis_rule,base,$(level))))

# ----------------------------------------------------------------------------
# Decoder allowance, reset hold, port reference, gate enables, port needs
# ----------------------------------------------------------------------------

# The crossbar's decoder inputs in flat timing of a routed revision against
# the crossbar's own timing of the same layout
$(REVISIONS:%=allowance.%): allowance.%: FORCE
	$(call timing_sessions,scripts/decoder_allowance.tcl,func_fast,$(call check_dir,$*)/allowance,$(call check_settings,$*,func))
	$(call hold_slacks,nbms_xbar,$*,func,slacks,$(call rev_dir,nbms_xbar,$*)/6_final.odb,$(call check_dir,$*)/allowance/own.txt,DIAG_SPEF=$(call rev_dir,nbms_xbar,$*)/6_final.spef)
	@python3 scripts/allowance_compare.py $* $(call check_dir,$*)/allowance/func_fast/endpoints.txt $(call check_dir,$*)/allowance/own.txt

# Flat hold from core_rst_n in shift mode, which sets the top's reset delay
# cells
$(REVISIONS:%=reset-hold.%): reset-hold.%: FORCE
	$(call timing_sessions,scripts/reset_hold.tcl,shift_fast,$(call check_dir,$*)/reset,$(call check_settings,$*,shift))
	@grep -h '^reset hold:' $(call check_dir,$*)/reset/shift_fast/session.log || { echo "FAIL reset hold: no result"; exit 1; }

# The layout's port reference and port slack on each routed level against
# sign-off's run of the same level
define port_reference_rule
port-reference.$(1).$(2): FORCE
	@test -f build/signoff/$(call signoff_name,$(2),$(1))/timing/func/SS/sta.tsv \
	  || { echo "FAIL port reference: no sign-off run of $(call signoff_name,$(2),$(1))"; exit 1; }
	@mkdir -p $(call check_dir,$(1))/reference
	@$(call layout_env,$(2),$(1)) REFERENCE_DB=$(call rev_dir,$(2),$(1))/6_final.odb REFERENCE_SPEF=$(call rev_dir,$(2),$(1))/6_final.spef \
	  REFERENCE_OUT=$(call check_dir,$(1))/reference/$(2).txt \
	  $(call layout_run,scripts/port_reference.tcl,$(call check_dir,$(1))/reference/$(2).log) \
	  || { echo "FAIL port reference: $(2) stopped, see $(call check_dir,$(1))/reference/$(2).log"; exit 1; }
	@python3 scripts/port_reference.py $(2) $(call check_dir,$(1))/reference/$(2).txt build/signoff/$(call signoff_name,$(2),$(1))/timing/func/SS/sta.tsv
endef
$(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(eval $(call port_reference_rule,$(revision),$(level)))))

# The batch queue's clock-gate enables on the crossbar's placed and clocked
# databases of a revision
$(LAYOUT_REVISIONS:%=gate-enables.%): gate-enables.%: FORCE
	@mkdir -p $(call check_dir,$*)/gates
	@for stage in 3_place 4_cts; do \
	   db=$(call rev_dir,nbms_xbar,$*)/$$stage.odb; \
	   $(call layout_env,nbms_xbar,$*) GATE_DB=$$db GATE_OUT=$(call check_dir,$*)/gates/$$stage.txt \
	     $(call layout_run,scripts/gate_enables.tcl,$(call check_dir,$*)/gates/$$stage.log) \
	   || { echo "FAIL gate enables: $$db, see $(call check_dir,$*)/gates/$$stage.log"; exit 1; }; \
	   python3 scripts/gate_enables.py $$db $(call check_dir,$*)/gates/$$stage.txt || exit 1; \
	 done

# Inside needs of the partitions' port groups from the sign-off runs of
# NEEDS_REVISIONS, and the top wire of each group from flat sessions of
# their routed layouts at the slow corner
NEEDS_REVISIONS ?= base eco110 recovered
NEEDS_WIRES     ?= base eco110
port-needs: FORCE
	@for revision in $(NEEDS_WIRES); do \
	   folder=$(CHECK_DIR)/$$revision/needs; stage=$$revision/6_final; [ $$revision = base ] && stage=6_final; \
	   rm -rf $$folder; mkdir -p $$folder; \
	   PLATFORM_DIR=$(PLATFORM_DIR) CHECK_TOP=$(TOP_LEVEL) CHECK_BLOCKS="$(BLOCKS_OF_TOP)" CHECK_STAGE=$$stage \
	   CHECK_MODE=func CHECK_CORNER=slow CHECK_OUT=$$folder CHECK_REVISION=$$revision \
	     $(TIMER) -threads $(CHECK_THREADS) -no_splash -exit scripts/port_needs.tcl > $$folder/session.log 2>&1 \
	   || { grep -m 1 '^FAIL' $$folder/session.log || echo "FAIL port needs: $$stage stopped, see $$folder/session.log"; exit 1; }; \
	 done
	@python3 scripts/port_needs.py \
	   $(foreach level,$(BLOCKS_OF_TOP),$(foreach revision,$(NEEDS_REVISIONS),--run build/signoff/$(call signoff_name,$(level),$(revision)))) \
	   $(foreach revision,$(NEEDS_WIRES),--wires $(CHECK_DIR)/$(revision)/needs/needs.txt)

# ----------------------------------------------------------------------------
# Bad inputs that each check must fail
# ----------------------------------------------------------------------------

CASE_DIR := tests/cases

# A flop clocked through a gate whose test enable is tied low
case.scan-gated: FORCE
	$(call scan_shift,scan_case,gated,$(CASE_DIR)/scan_chains,$(CASE_DIR)/scan_chains/scan_case.json,$(CHECK_DIR)/cases/scan-gated)

# A flop output that feeds the scan inputs of two chains
case.scan-forked: FORCE
	$(call scan_shift,scan_case,forked,$(CASE_DIR)/scan_chains,$(CASE_DIR)/scan_chains/scan_case.json,$(CHECK_DIR)/cases/scan-forked)

# A stand-in top whose interrupt register has no reset
case.reset-unreset: FORCE
	$(call reset_states,rtl/nbms_pkg.sv $(CASE_DIR)/reset_states/nbms_top_unreset.sv scripts/reset_states_tb.sv,$(CHECK_DIR)/cases/reset-unreset)

# Uncertainties that no path meets, on the current netlists
case.flat-tight: FORCE
	$(call timing_sessions,scripts/flat_timing.tcl,func_slow,$(CHECK_DIR)/cases/flat-tight,CHECK_SDC=$(CASE_DIR)/flat_timing/nbms_top.tight.sdc)
	@python3 scripts/timing_results.py flat $(CHECK_DIR)/cases/flat-tight/func_slow

# The placed netlists, which have no clock tree to measure
case.clocks-placed: FORCE
	$(call timing_sessions,scripts/port_clocks.tcl,func_slow,$(CHECK_DIR)/cases/clocks-placed,CHECK_STAGE=3_place)
	@python3 scripts/timing_results.py clocks $(CHECK_DIR)/cases/clocks-placed/func_slow

# The placed top against a channel limit of 10 um and an SLVT limit of 0.1%
PLACED_LEFS := $(foreach block,$(BLOCKS_OF_TOP),build/$(block)/$(block).3_place.lef)

case.layout-tight: FORCE $(PLACED_LEFS)
	$(call layout_targets,$(TOP_LEVEL),3_place,,10,0.1,$(PLACED_LEFS),$(CHECK_DIR)/cases/layout-tight/$(TOP_LEVEL).log)

# SRAMs at 2.71 and 2.82 mW, with too little power.macro_mw
case.sram-short: FORCE
	@$(call sram_power,$(CASE_DIR)/sram_power/instances.tsv,$(CASE_DIR)/sram_power/nbms_slice.toml)

# The design bench on a copy of the sources with a patch applied; the run
# must fail. $(call bench_case,PATCH,PLUSARGS,OUT)
define bench_case
	@rm -rf $(3) && mkdir -p $(3)/src
	@cp -r rtl tb model sim $(3)/src/
	@cd $(3)/src && patch -s -p1 < $(CURDIR)/$(1)
	@python3 -c "$$bench_reader" $(BENCH_JSON) files $(SIM_MODELS) \
	   | sed 's|^\([^-]\)|$(3)/src/\1|' > $(3)/files.f
	@$(SIMULATOR) sim -f $(3)/files.f --top $$(python3 -c "$$bench_reader" $(BENCH_JSON) top) \
	   --seed 1 --threads 1 --build-threads $(THREADS) --timescale 1ns/1ps \
	   $(2) +period_ns=$$(python3 -c "$$bench_reader" $(BENCH_JSON) period) > $(3)/run.log 2>&1; \
	 if tail -n 1 $(3)/run.log | grep -q '^BENCH PASS'; then \
	   echo "PASS  bench with $(1): $(2) passed"; \
	 else \
	   echo "FAIL  bench with $(1): $$(grep -m 1 -E '^(ERROR|BENCH FAIL)' $(3)/run.log)"; exit 1; \
	 fi
endef

# The sequencer's handshake flops take the reset one core edge late
case.bench-seq-late: FORCE
	$(call bench_case,$(CASE_DIR)/bench/seq_late_reset.patch,+test=command_reset,$(CHECK_DIR)/cases/bench-seq-late)

# The bench's rule takes a command from n = 3 in place of n = 2
case.bench-rule-n3: FORCE
	$(call bench_case,$(CASE_DIR)/bench/rule_from_n3.patch,+test=command_reset,$(CHECK_DIR)/cases/bench-rule-n3)

# The bench's rule wants the acknowledge seen by C(n+2) in place of C(n+3)
case.bench-rule-c4: FORCE
	$(call bench_case,$(CASE_DIR)/bench/rule_c4.patch,+test=command_reset,$(CHECK_DIR)/cases/bench-rule-c4)

# The register block takes DONE from the phase bits alone
case.bench-done-level: FORCE
	$(call bench_case,$(CASE_DIR)/bench/done_level_only.patch,+test=irq_events,$(CHECK_DIR)/cases/bench-done-level)

# The register block takes ERROR from the sticky bits alone
case.bench-error-level: FORCE
	$(call bench_case,$(CASE_DIR)/bench/error_level_only.patch,+test=irq_events,$(CHECK_DIR)/cases/bench-error-level)

# ----------------------------------------------------------------------------
# ECO headroom at freeze
# ----------------------------------------------------------------------------

ECO_MARGIN_PS  ?= 36.99
ECO_BUDGET_PCT ?= 3

eco-headroom: FORCE
	$(call timing_sessions,scripts/eco_headroom.tcl,func_slow,$(CHECK_DIR)/eco,CHECK_MARGIN_PS=$(ECO_MARGIN_PS) CHECK_BUDGET_PCT=$(ECO_BUDGET_PCT))
	@grep -h '^eco headroom:' $(CHECK_DIR)/eco/func_slow/session.log || { echo "FAIL eco headroom: no result"; exit 1; }
	@test -s $(CHECK_DIR)/eco/func_slow/result.txt && ! grep -q FAIL $(CHECK_DIR)/eco/func_slow/result.txt
