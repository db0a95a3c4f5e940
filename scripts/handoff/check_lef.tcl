# Hand-off abstract read-back

source scripts/handoff/common.tcl

set design $::env(DESIGN)
set lef $::env(LEF)
foreach file [list $::env(TECH_LEF) $lef $::env(NETLIST) $::env(DEF)] {
  if {![file readable $file]} {
    cannot_run "$design: $file is missing"
  }
}

# Read the abstract on the kit's technology
puts "== handoff-lef $design: reading $lef"
read_lef $::env(TECH_LEF)
if {[catch {read_lef $lef} error]} {
  cannot_run "$design: OpenROAD cannot read $lef ($error)"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  cannot_run "$design: $lef has no macro $design"
}
report_item [expr {[$master getType] eq "BLOCK"}] "$design: macro of class [$master getType] in [file tail $lef]"

# Compare the size with the box of the layout's die
set channel [open $::env(DEF) r]
set units ""
set die ""
while {[gets $channel line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA} $line]} {
    set xs {}
    set ys {}
    foreach {-> x y} [regexp -all -inline {\( (-?\d+) (-?\d+) \)} $line] {
      lappend xs $x
      lappend ys $y
    }
    set die [list [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $units}] \
      [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]]
    break
  }
}
close $channel
if {$die eq "" || $units eq ""} {
  cannot_run "$design: no DIEAREA in $::env(DEF)"
}
set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
report_item [expr {abs([lindex $size 0] - [lindex $die 0]) < 0.001 && abs([lindex $size 1] - [lindex $die 1]) < 0.001}] \
  [format "%s: %.3f x %.3f um, the die is %.3f x %.3f um" $design {*}$size {*}$die]

# Check the signal and supply pins
set signals {}
set supplies {}
set empty {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[llength [$mterm getMPins]] == 0} {
    lappend empty $name
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "$name [$mterm getSigType]"
  } else {
    lappend signals $name
  }
}
set ports [netlist_ports $::env(NETLIST) $design]
set missing [absent $ports $signals]
set extra [absent $signals $ports]
report_item [expr {[llength $signals] > 0 && [llength $missing] == 0 && [llength $extra] == 0 && [llength $empty] == 0}] \
  [format "%s: %d signal pins, the netlist's ports%s%s%s" $design [llength $signals] \
    [expr {[llength $missing] ? ", [llength $missing] missing ([first_few $missing 3])" : ""}] \
    [expr {[llength $extra] ? ", [llength $extra] not in the netlist ([first_few $extra 3])" : ""}] \
    [expr {[llength $empty] ? ", [llength $empty] without a shape ([first_few $empty 3])" : ""}]]
report_item [expr {"VDD POWER" in $supplies && "VSS GROUND" in $supplies}] \
  "$design: supply pins [join [lsort $supplies] {, }]"

# Check the blocked routing layers
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    lappend blocked [$layer getName]
  }
}
set blocked [lsort -unique $blocked]
set expected [lsort $::env(BLOCKED_LAYERS)]
set open {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    lappend open [$layer getName]
  }
}
report_item [expr {$blocked eq $expected}] \
  "$design: obstructions on [join $blocked { }], expected [join $expected { }], open above: [join $open { }]"

report_total
exit [expr {$failed > 0}]
