# ------------------------------------------------------------------------------
# abstract.tcl
# Partition abstract for the top level
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

read_physical_libraries {}
read_db $results_dir/$::env(FLOW_STAGE).odb

# Every layer that the partition routes on is blocked over its whole area,
# so the top crosses it only above its top signal layer
set lef_file $results_dir/$design.$::env(FLOW_STAGE).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The abstract comes without a SYMMETRY statement, and the top places the
# north row mirrored about x
set channel [open $lef_file]
set text [read $channel]
close $channel
regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
