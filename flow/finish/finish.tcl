# Fill and final database

set level $::env(LEVEL)
set build $::env(BUILD)
puts "== finish $level: reading $build/6_4_eco.odb"
read_db $build/6_4_eco.odb
set block [ord::get_db_block]

# Fill every row
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
puts "== finish $level: $fillers filler cells"

# Write the database, the DEF for the GDS, and the netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "== finish $level: wrote $build/6_final.odb, 6_final.def and 6_final.v"
