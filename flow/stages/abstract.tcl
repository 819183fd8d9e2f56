# ------------------------------------------------------------------------------
# abstract.tcl
# Partition abstract for the top level
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

read_physical_libraries {}
read_db $results_dir/$::env(FLOW_STAGE).odb

write_block_abstract $results_dir/$design.$::env(FLOW_STAGE).lef
