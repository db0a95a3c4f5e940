# Hand-off procedures

source scripts/flowcheck/common.tcl
fconfigure stdout -buffering line

# Read a SPEF with the divider that it names
proc read_spef_file {file} {
  set channel [open $file r]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  set code [catch {read_spef $file} error]
  sta::set_path_divider /
  return -code $code $error
}

# Port bits of a netlist's module, supplies aside
proc netlist_ports {path module} {
  set channel [open $path r]
  set bits {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $module\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction high low name]} {
      if {$name in {VDD VSS}} {
        continue
      }
      if {$high eq ""} {
        lappend bits $name
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend bits "$name\[$bit\]"
        }
      }
    }
  }
  close $channel
  return [lsort $bits]
}

# Entries of one list that another lacks
proc absent {items from} {
  set found {}
  foreach item $items {
    if {$item ni $from} {
      lappend found $item
    }
  }
  return $found
}
