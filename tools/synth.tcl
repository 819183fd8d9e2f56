# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of one sign-off level
# ----------------------------------------------------------------------------

# Run from the repository root: LEVEL=nbms_slice gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Level and folders
# ----------------------------------------------------------------------------

set level $env(LEVEL)
set out   build/$level
file mkdir $out

set threads 4
if {[info exists env(THREADS)]} {
  set threads $env(THREADS)
}
set_thread_count $threads

# Hardened partitions stay black boxes in the top
array set hardened {
  nbms_slice {}
  nbms_xbar  {}
  nbms_top   {nbms_slice nbms_xbar}
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The top-level "files" list of designs/LEVEL.json, else every file in rtl/
proc design_files {json} {
  set text  [read [set channel [open $json]]]
  close $channel
  set depth 0
  set last  ""
  foreach {token} [regexp -all -inline {"(?:[^"\\]|\\.)*"|[\[\]{}:,]} $text] {
    switch -- $token {
      "\{" - "\[" { incr depth }
      "\}" - "\]" { incr depth -1 }
      ":"         { if {$depth == 1 && $last eq "\"files\""} { set collect 1 } }
      default {
        if {[info exists collect] && $depth == 2 && [string index $token 0] eq "\""} {
          lappend files [string range $token 1 end-1]
        }
      }
    }
    if {[info exists collect] && $depth == 1 && $token eq "\]"} {
      return $files
    }
    set last $token
  }
  error "$json has no top-level files list"
}

set json designs/$level.json
if {[file exists $json]} {
  set sources [design_files $json]
} else {
  set sources [lsort [glob rtl/*.sv]]
  puts "Note: $json not found, reading rtl/*.sv"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

if {[info exists env(PLATFORM_DIR)]} {
  set platform $env(PLATFORM_DIR)
} else {
  set platform $env(FLOW_HOME)/platforms/asap7
}
set lib_dir  $platform/lib/NLDM

# RVT and LVT at the slow corner. SLVT is kept for closure and ECO.
foreach flavor {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}

# The SRAM views are in ns, so they come after the first library sets ps
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells the flow must not use
# ----------------------------------------------------------------------------

# Weak fractional drives, as the kit's own flow bars them
set barred {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan twin
lappend barred SDF* DFFHQx4_ASAP7*

# Falling-edge flops and latches have no place in this design
lappend barred DFFL* DHL* DLL*

# Clock-tree inverters belong to the tree builder
lappend barred CKINVDC*

# SRAM-flavour cells, in case their libraries are ever read
lappend barred *_ASAP7_75t_SRAM

set_dont_use -quiet $barred

# ----------------------------------------------------------------------------
# Registers and design rules
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its name and polarity, so that the sign-off
# comparison of the layout against the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

set read_options [list -top $level]
foreach block $hardened($level) {
  lappend read_options -blackbox $block
}
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Clock gates that the RTL instantiates stay, also those held open
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "Note: [llength $clock_gates] instantiated clock gates kept"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Paths between registers are built 5% longer than the constraints say, so
# that the layout starts with about the 40 ps of setup margin it repairs to.
# Port budgets count from the mean clock arrival at the registers, so the
# estimate puts no clock tree between a port and its register.
set_layout_estimate -figures {derate 0.05 latency 0}

file delete -force $out/stages
synthesize -effort high -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results                > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20  > $out/synth_paths.txt
report_cell_usage             > $out/synth_cells.txt
report_check_types            > $out/synth_electrical.txt
write_register_record $out/synth_registers.tsv

write_netlist $out/1_synth.v
file copy -force constraints/$level.func.sdc $out/1_synth.sdc
