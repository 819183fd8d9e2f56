# ----------------------------------------------------------------------------
# checks.mk
# Rules of the project's own sign-off checks
# ----------------------------------------------------------------------------

# Included by the Makefile after flow.mk, whose SIMULATOR, PLATFORM_DIR,
# FORCE, HARDENED_ and json_files it uses. The Makefile sets CHECK_STAGE,
# CHECK_BLOCK_LEFS, SRAM_POWER_TABLE and the targets. Every job takes 4
# threads, and the jobs of one check run one after another.

TIMER         ?= sta
LAYOUT_READER ?= openroad
CHECK_THREADS := 4
CHECK_DIR     := build/checks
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

$(LEVELS:%=scan-chains.%): scan-chains.%: FORCE
	$(call scan_shift,$*,$(CHECK_STAGE),build,designs/$*.json,$(CHECK_DIR)/scan/$*)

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

flat-timing.verdict: FORCE
	$(call timing_sessions,scripts/flat_timing.tcl,$(FLAT_SESSIONS),$(CHECK_DIR)/timing,)
	@python3 scripts/timing_results.py flat $(addprefix $(CHECK_DIR)/timing/,$(FLAT_SESSIONS))

port-clocks.verdict: FORCE
	$(call timing_sessions,scripts/port_clocks.tcl,$(CLOCK_SESSIONS),$(CHECK_DIR)/clocks,)
	@python3 scripts/timing_results.py clocks $(addprefix $(CHECK_DIR)/clocks/,$(CLOCK_SESSIONS))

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

$(LEVELS:%=layout-targets.%): layout-targets.%: FORCE
	$(call layout_targets,$*,$(CHECK_STAGE),$(UTILIZATION_TARGET_$*),$(call top_only,$*,$(CHANNEL_LIMIT_UM)),$(SLVT_LIMIT_PCT),$(call top_only,$*,$(CHECK_BLOCK_LEFS)),$(CHECK_DIR)/layout/$*.$(CHECK_STAGE).log)

# $(call sram_power,TABLE,CONFIG)
sram_power = python3 scripts/sram_power.py --instances $(1) --config $(2) --design designs/$(MAIN_LEVEL).json \
               --floor-mw $(SRAM_FLOOR_MW)

sram-power.verdict: FORCE
	@$(call sram_power,$(SRAM_POWER_TABLE),signoff/$(MAIN_LEVEL).toml)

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

# ----------------------------------------------------------------------------
# ECO headroom at freeze
# ----------------------------------------------------------------------------

ECO_MARGIN_PS  ?= 36.99
ECO_BUDGET_PCT ?= 3

eco-headroom: FORCE
	$(call timing_sessions,scripts/eco_headroom.tcl,func_slow,$(CHECK_DIR)/eco,CHECK_MARGIN_PS=$(ECO_MARGIN_PS) CHECK_BUDGET_PCT=$(ECO_BUDGET_PCT))
	@grep -h '^eco headroom:' $(CHECK_DIR)/eco/func_slow/session.log || { echo "FAIL eco headroom: no result"; exit 1; }
	@test -s $(CHECK_DIR)/eco/func_slow/result.txt && ! grep -q FAIL $(CHECK_DIR)/eco/func_slow/result.txt
