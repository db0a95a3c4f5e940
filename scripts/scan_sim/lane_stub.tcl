# Empty lane stub

lassign $argv rtl output

proc fail {message} {
  puts stderr "scan-sim: $message"
  exit 1
}

# Read the lane's module header
if {![file exists $rtl]} {
  fail "$rtl is missing"
}
set channel [open $rtl]
set lines [split [read $channel] "\n"]
close $channel

set first [lsearch -regexp $lines {^module hcmp_lane\s*$}]
if {$first < 0} {
  fail "$rtl has no header of module hcmp_lane"
}
set last [lsearch -regexp -start $first $lines {^\);}]
if {$last < 0} {
  fail "$rtl does not close the header of module hcmp_lane with \");\""
}
set header [lrange $lines $first $last]

# Drive every output unknown
# Any line of the port list that is not a plain declaration stops the run, so that no port is lost.
set drives {}
foreach line [lrange $header 1 end-1] {
  set code [string trim [regsub {//.*} $line ""]]
  if {$code eq "" || $code eq "(" || [string match "import *;" $code]} {
    continue
  }
  if {![regexp {^(input|output)\s+logic\s*(\[[^]]+\])?\s*(\w+)\s*,?$} $code -> direction range name]} {
    fail "$rtl: cannot read the port line \"$code\""
  }
  if {$direction eq "output"} {
    set value [expr {$range eq "" ? "1'bx" : "'x"}]
    lappend drives "  assign $name = $value;"
  }
}
if {[llength $drives] == 0} {
  fail "$rtl: module hcmp_lane has no outputs"
}

# Write the stub
set channel [open $output w]
puts $channel "// Empty lane for the top's own chains, written by scripts/scan_sim/lane_stub.tcl from $rtl"
puts $channel ""
puts $channel [join $header "\n"]
puts $channel ""
puts $channel "  // Drive unknowns, so that a top chain routed through a lane fails"
puts $channel [join $drives "\n"]
puts $channel ""
puts $channel "endmodule"
close $channel
puts "== scan-sim: lane stub with [llength $drives] outputs from $rtl"
