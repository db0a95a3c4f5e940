# Hand-off procedures

source scripts/flowcheck/common.tcl
fconfigure stdout -buffering line

# Stop the session with a failed item
proc cannot_run {text} {
  report_item 0 $text
  report_total
  exit 1
}

# Read a corner's Liberty
# The sequential views are read without the clock gates' held-open condition, as sign-off reads
# them. With it, scan_en held high in shift leaves every gated flop unclocked.
proc read_corner_liberty {libs work} {
  file mkdir $work
  foreach lib $libs {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy $work/[file tail $lib]
      if {![file exists $copy]} {
        set channel [open $lib r]
        set text [read $channel]
        close $channel
        regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set partial $copy.[pid]
        set channel [open $partial w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $partial $copy
      }
      set lib $copy
    }
    read_liberty $lib
  }
}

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
