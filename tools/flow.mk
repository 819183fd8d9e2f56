# ----------------------------------------------------------------------------
# flow.mk
# Tool variables, synthesis, equivalence and simulation rules
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ----------------------------------------------------------------------------
# Tools and kit
# ----------------------------------------------------------------------------

SYNTH     ?= gatesyn
EQUIV     ?= eqcheck
SIMULATOR ?= poppy
THREADS   ?= 4

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
SDC_LIBRARY   := /opt/signoff/sdc.tcl
export PLATFORM_DIR THREADS

# Slow-corner libraries that synthesis reads, with the SRAM views last
SYNTH_LIBS := $(foreach vt,RVT LVT,\
                $(foreach group,AO INVBUF OA SIMPLE,\
                  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))\
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)\
              $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
SYNTH_KIT  := $(SYNTH_LIBS) $(PLATFORM_DIR)/setRC.tcl \
              $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Equivalence also reads SLVT, which closure and ECO rounds bring in
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,\
                $(foreach group,AO INVBUF OA SIMPLE,\
                  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))\
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)\
              $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

HARDENED_nbms_slice :=
HARDENED_nbms_xbar  :=
HARDENED_nbms_top   := nbms_slice nbms_xbar

CLOCKS_nbms_slice := core_clk
CLOCKS_nbms_xbar  := core_clk
CLOCKS_nbms_top   := core_clk fabric_clk

# The top-level "files" of designs/LEVEL.json, else every file in rtl/
json_files   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
level_files  = $(if $(wildcard designs/$(1).json),$(call json_files,designs/$(1).json),$(sort $(wildcard rtl/*.sv)))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content_stamp,STAMP,FILES,WORDS) hashes the files' contents and the
# words into STAMP. The file is rewritten only when the hash differs, so a
# stage that depends on STAMP reruns on a change of content, never of date.
content_stamp = @mkdir -p $(dir $(1)) && \
                { printf '%s\n' '$(strip $(3))'; sha256sum $(2); } | sha256sum > $(1).new && \
                if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "$(1): inputs changed"; fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -n 1)

define synth_rules
build/$(1)/synth.stamp: FORCE
	$$(call content_stamp,$$@,tools/synth.tcl constraints/$(1).func.sdc $(SDC_LIBRARY) $$(wildcard designs/$(1).json) $$(call level_files,$(1)) $(SYNTH_KIT),$(1) $$(SYNTH_VERSION))

build/$(1)/1_synth.v: build/$(1)/synth.stamp
	@echo "synthesis: $(1)"
	@LEVEL=$(1) $(SYNTH) tools/synth.tcl > build/$(1)/synth.log 2>&1 || { tail -n 30 build/$(1)/synth.log; exit 1; }
	@grep -E '^(ERROR|Warning|Note: \[(FLOW-04[0-9]|FLOW-051|PROOF-001)\])' build/$(1)/synth.log > build/$(1)/synth_excerpt.txt || true
	@cat build/$(1)/synth_excerpt.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# One line a level from the reports: cells, registers, standard-cell and
# macro area, the worst slack by ideal clocks, and the layout estimate's
# verdict on the clock; then the worst path of each level
build/flow_synth/summary.txt: FORCE
	@mkdir -p $(@D)
	@{ printf '%-11s %7s %9s %10s %10s %8s  %s\n' level cells registers cell_um2 macro_um2 wns_ps estimate; \
	   for level in $(LEVELS); do \
	     [ -f build/$$level/synth_results.txt ] || { printf '%-11s not synthesized\n' $$level; continue; }; \
	     verdict="$$(grep -o 'the clock of [^;]*' build/$$level/synth.log | head -n 1)"; \
	     awk -v level=$$level -v verdict="$$verdict" \
	       'FILENAME ~ /results/ && $$1 == "cells" { cells = $$2 } \
	        FILENAME ~ /results/ && $$1 == "registers" { registers = $$2 } \
	        FILENAME ~ /results/ && $$1 == "area" { area = $$2 } \
	        FILENAME ~ /results/ && $$1 == "worst" { slack = $$3 } \
	        FILENAME ~ /cells/ && $$3 ~ /^fakeram/ { macros += $$2 } \
	        END { printf "%-11s %7d %9d %10.1f %10.1f %8.1f  %s\n", level, cells, registers, area - macros, macros, slack, verdict }' \
	       build/$$level/synth_results.txt build/$$level/synth_cells.txt; \
	   done; \
	   for level in $(LEVELS); do \
	     [ -f build/$$level/synth_paths.txt ] && printf '%s worst path: %s\n' $$level "$$(head -n 2 build/$$level/synth_paths.txt | tr '\n' ' ')"; \
	   done; true; } > $@
	@cat $@

# ----------------------------------------------------------------------------
# Equivalence of a netlist with its RTL
# ----------------------------------------------------------------------------

# The synthesized netlist by default; the layout include may name a later one,
# which the second expansion finds as a prerequisite
.SECONDEXPANSION:
$(foreach level,$(LEVELS),$(eval EQUIV_NETLIST_$(level) ?= build/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval EQUIV_HINTS_$(level) ?= build/$(level)/stages))

# Scan outputs are stitched in the layout, so the reference and a copy of the
# netlist both lose them; scan_en is held low in the job
define drop_scan_outputs
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;", r"wire\1 scan_out;", text)
sys.stdout.write(text)
endef
export drop_scan_outputs

empty      :=
space      := $(empty) $(empty)
comma      := ,
quote_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

define equiv_rules
build/$(1)/equiv.stamp: FORCE $$$$(EQUIV_NETLIST_$(1))
	$$(call content_stamp,$$@,tools/eqcheck_job.yaml $$(EQUIV_NETLIST_$(1)) $$(wildcard designs/$(1).json) $$(call level_files,$(1)) $(EQUIV_LIBS),$(1) $$(EQUIV_NETLIST_$(1)) $(THREADS))

build/$(1)/eq/verdict: build/$(1)/equiv.stamp
	@echo "equivalence: $(1), $$(EQUIV_NETLIST_$(1)) against the RTL"
	@rm -rf build/$(1)/eq
	@mkdir -p build/$(1)/eq/in
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(HARDENED_$(1))) \
	    --remove-port scan_out --findings build/$(1)/eq/in/ref.findings --threads $(THREADS) \
	    -o build/$(1)/eq/in/ref.v $$(call level_files,$(1)) > build/$(1)/eq/ref.log 2>&1 \
	  || { tail -n 20 build/$(1)/eq/ref.log; exit 1; }
	@python3 -c "$$$$drop_scan_outputs" $$(EQUIV_NETLIST_$(1)) > build/$(1)/eq/in/net.v
	@if [ -d $$(EQUIV_HINTS_$(1)) ]; then cp -r $$(EQUIV_HINTS_$(1)) build/$(1)/eq/in/stages; else mkdir build/$(1)/eq/in/stages; fi
	@sed -e "s|@TOP@|$(1)|" \
	     -e "s|@LIBERTY@|$$(call quote_list,$(EQUIV_LIBS))|" \
	     -e "s|@CLOCKS@|$$(call quote_list,$(CLOCKS_$(1)))|" \
	     -e "s|@CONTROL_RULE@|$(if $(word 2,$(CLOCKS_$(1))),off,on)|" \
	     -e "s|@THREADS@|$(THREADS)|" \
	     tools/eqcheck_job.yaml > build/$(1)/eq/job.yaml
	@cd "$$$$(realpath build/$(1)/eq)" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -n 1 run.log | sed 's/^.*\] //'; \
	  if [ $$$$status -eq 0 ]; then tail -n 1 run.log > verdict; fi; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# ----------------------------------------------------------------------------
# RTL simulation of the testbench runs
# ----------------------------------------------------------------------------

BENCH_JSON := designs/nbms_top.json

# Files, then one line a run with its plusargs, from the design description
define bench_reader
import json, sys
design = json.load(open(sys.argv[1]))
bench  = design["bench"]
models = [name for name in sys.argv[3:] if name not in design["files"] + bench["files"]]
if sys.argv[2] == "files":
    for folder in design.get("inc") or []:
        print("-I" + folder)
    for name in (bench.get("defines") or []) + (design.get("defines") or []):
        print("-D" + name)
    for name in design["files"] + models + bench["files"]:
        print(name)
elif sys.argv[2] == "top":
    print(bench["top"])
elif sys.argv[2] == "period":
    print(design["clocks"][0]["period_ns"])
else:
    for plusargs in bench.get("plusargs") or [""]:
        print(plusargs)
endef
export bench_reader

SIM_MODELS := $(sort $(wildcard sim/*.v))

# SIM_PERIOD=NS runs the bench at another core period, such as a revision's
sim-rtl: FORCE
	@test -f $(BENCH_JSON) || { echo "sim: $(BENCH_JSON) does not exist yet" >&2; exit 1; }
	@mkdir -p build/sim
	@python3 -c "$$bench_reader" $(BENCH_JSON) files $(SIM_MODELS) > build/sim/files.f
	@python3 -c "$$bench_reader" $(BENCH_JSON) runs > build/sim/runs.txt
	@top=$$(python3 -c "$$bench_reader" $(BENCH_JSON) top); \
	 period=$(if $(SIM_PERIOD),$(SIM_PERIOD),$$(python3 -c "$$bench_reader" $(BENCH_JSON) period)); \
	 failed=0; number=0; \
	 while IFS= read -r plusargs; do \
	   number=$$((number + 1)); log=build/sim/run_$$number.log; \
	   $(SIMULATOR) sim -f build/sim/files.f --top $$top --seed 1 --threads 1 --build-threads $(THREADS) --timescale 1ns/1ps \
	     $$plusargs +period_ns=$$period > $$log 2>&1; status=$$?; \
	   if [ $$status -eq 0 ] && tail -n 1 $$log | grep -q '^BENCH PASS'; then \
	     echo "pass  $$plusargs"; else echo "FAIL  $$plusargs ($$log)"; failed=1; fi; \
	 done < build/sim/runs.txt; exit $$failed

# The same runs at one merge lane a slice, the accepted fallback size.
# LANES is a package constant, so the runs read a copy of the package.
sim-lanes1: FORCE
	@test -f $(BENCH_JSON) || { echo "sim: $(BENCH_JSON) does not exist yet" >&2; exit 1; }
	@mkdir -p build/sim_lanes1
	@sed 's/^\( *localparam int LANES *= *\)2;/\11;/' rtl/nbms_pkg.sv > build/sim_lanes1/nbms_pkg.sv
	@grep -q 'localparam int LANES *= *1;' build/sim_lanes1/nbms_pkg.sv \
	   || { echo "sim: LANES not found at 2 in rtl/nbms_pkg.sv" >&2; exit 1; }
	@python3 -c "$$bench_reader" $(BENCH_JSON) files $(SIM_MODELS) \
	   | sed 's|^rtl/nbms_pkg.sv$$|build/sim_lanes1/nbms_pkg.sv|' > build/sim_lanes1/files.f
	@grep -qx 'build/sim_lanes1/nbms_pkg.sv' build/sim_lanes1/files.f \
	   || { echo "sim: the bench reads no rtl/nbms_pkg.sv" >&2; exit 1; }
	@python3 -c "$$bench_reader" $(BENCH_JSON) runs > build/sim_lanes1/runs.txt
	@top=$$(python3 -c "$$bench_reader" $(BENCH_JSON) top); \
	 period=$(if $(SIM_PERIOD),$(SIM_PERIOD),$$(python3 -c "$$bench_reader" $(BENCH_JSON) period)); \
	 failed=0; number=0; \
	 while IFS= read -r plusargs; do \
	   number=$$((number + 1)); log=build/sim_lanes1/run_$$number.log; \
	   $(SIMULATOR) sim -f build/sim_lanes1/files.f --top $$top --seed 1 --threads 1 --build-threads $(THREADS) --timescale 1ns/1ps \
	     $$plusargs +period_ns=$$period > $$log 2>&1; status=$$?; \
	   if [ $$status -eq 0 ] && tail -n 1 $$log | grep -q '^BENCH PASS'; then \
	     echo "pass  LANES=1 $$plusargs"; else echo "FAIL  LANES=1 $$plusargs ($$log)"; failed=1; fi; \
	 done < build/sim_lanes1/runs.txt; exit $$failed
