# Hand-off manifest

source scripts/handoff/common.tcl

set folder $::env(HANDOFF_DIR)
set corners $::env(CORNERS)
set output $folder/manifest.tsv
set compare [expr {$::env(MANIFEST) eq "compare"}]
set kinds {.gds GDS .lef "LEF abstract" .pg.v "netlist with supplies" .v netlist .spef SPEF .lib Liberty .sdc SDC}

# Read the manifest to compare with
set listed [dict create]
if {$compare} {
  if {![file readable $output]} {
    cannot_run "$output is missing"
  }
  set channel [open $output r]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 7} {
      cannot_run "$output has a line that is not a table row: $line"
    }
    dict set listed [lindex $fields 0] [lrange $fields 5 6]
  }
  close $channel
  puts "== handoff manifest: comparing with [dict size $listed] files in $output"
}

# Describe every file that the hand-off must hold
set rows [list [join {file level kind corner mode bytes sha256} "\t"]]
foreach path $::env(FILES) {
  set name [string range $path [expr {[string length $folder] + 1}] end]
  if {![file exists $path] || [file size $path] == 0} {
    report_item 0 "$name is missing or empty"
    continue
  }
  set level [file tail [file dirname $path]]
  set tail [file tail $path]
  set kind ""
  foreach {suffix label} $kinds {
    if {[string match *$suffix $tail]} {
      set kind $label
      set words [split [string trim [string range $tail [string length $level] end-[string length $suffix]] _] _]
      break
    }
  }
  if {$kind eq ""} {
    report_item 0 "$name has no known kind"
    continue
  }
  set corner [expr {[lindex $words end] in $corners ? [lindex $words end] : "-"}]
  set mode [expr {[llength $words] == 2 ? [lindex $words 0] : "-"}]
  if {$kind eq "Liberty" && $level eq "hcmp_lane"} {
    set mode all
  }
  set size [file size $path]
  set sum [lindex [exec sha256sum $path] 0]
  set text [format "%s: %s, %s, %s, %.1f MB" $name $kind $corner $mode [expr {$size / 1e6}]]
  if {!$compare} {
    lappend rows [join [list $name $level $kind $corner $mode $size $sum] "\t"]
    report_item 1 $text
  } elseif {![dict exists $listed $name]} {
    report_item 0 "$text, not in the manifest"
  } else {
    report_item [expr {[dict get $listed $name] eq [list $size $sum]}] \
      "$text, [expr {[dict get $listed $name] eq [list $size $sum] ? "as" : "differs from"}] the manifest"
  }
}

# Write the manifest
if {!$compare} {
  set channel [open $output w]
  puts $channel [join $rows "\n"]
  close $channel
  puts "== handoff manifest: [expr {[llength $rows] - 1}] files in $output"
}
report_total
exit [expr {$failed > 0}]
