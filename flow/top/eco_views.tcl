# The top keeps the database of release 1.0. Its sign-off with the changed
# partition's views decides whether a top ECO is needed, and with the views
# of release 1.1 none was, so this stage writes the same design under the
# eco's build folder, where a change would go.
set build $::env(BUILD)
read_db $::env(ECO_TOP_START)

set block [ord::get_db_block]
set partitions [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] tce_source]
puts "eco: [llength $partitions] partitions, [llength [$block getInsts]] cells, nothing changed"

file mkdir $build
write_db $build/swapped.odb
write_def $build/swapped.def
write_verilog -remove_cells [list DECAP* FILLER* TAPCELL*] $build/swapped.v
