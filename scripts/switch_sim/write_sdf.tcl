# SDF of the whole block at one corner

# Read both levels as the flat timing check does
source scripts/flat_timing/read_design.tcl
check_annotation

# Drive and load the ports as every mode does
# The modes' case analysis is left out, since it would leave the idle source's arcs untimed.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set sdf $::env(SDF_FILE)
file mkdir [file dirname $sdf]
puts "== $check $label: writing $sdf"
set start [clock seconds]
write_sdf -divider . -digits 4 -no_timestamp $sdf.partial
file rename -force $sdf.partial $sdf
puts "== $check $label: written in [expr {[clock seconds] - $start}] s"

# Count cells and wires against the leaf cells
set leaves [llength [get_cells -hierarchical -filter "ref_name != $::env(BLOCK)" *]]
set channel [open $sdf r]
set cells 0
set iopaths 0
set interconnects 0
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "(CELL"} {
    incr cells
  } elseif {[string match "(IOPATH *" $line]} {
    incr iopaths
  } elseif {[string match "(INTERCONNECT *" $line]} {
    incr interconnects
  }
}
close $channel
report_item [expr {$cells > $leaves / 2 && $iopaths > 0 && $interconnects > 0}] \
  "$label: SDF with $cells cells for $leaves leaf cells, $iopaths cell arcs with their conditional ones, $interconnects wires"
report_total
