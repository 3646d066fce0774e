set build $::env(BUILD)
set views $build/views

foreach stage {final route cts place} {
  if {[file exists $build/$stage.odb]} {
    break
  }
}
read_db $build/$stage.odb

# bus pins
# Synthesis splits the partition's buses into bits named fifo_data\[0\] and so on,
# which the top's bus connections do not match. The pins get plain bus-bit names,
# and the views are written from a fresh read of this copy, because only a fresh
# read groups the bits into buses.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string first "\\\[" $name] >= 0} {
    $bterm rename [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
    incr renamed
  }
}
puts "views: $renamed pins renamed in $build/$stage.odb"

write_db $views/tce_source.odb
