# Reset-domain crossings: generic netlist
yosys -import

set top $::env(RDC_TOP)
set out $::env(RDC_OUT)

# Read kit cells and macros as black boxes
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Read the RTL with the given blocks as black boxes
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module $::env(RDC_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RDC_FILES)
hierarchy -check -top $top

# Flatten and map to single-bit cells in functional mode
# The test inputs are tied low, so that scan and test multiplexers drop out.
synth -top $top -flatten -run :fine
foreach port $::env(RDC_TIE_LOW) {
  yosys delete -port $top/$port
  yosys cd $top
  yosys connect -set $port 1'b0
  yosys cd ..
}
opt -full
memory_map
opt -full
techmap
opt -full
opt_clean -purge

# Name every flop after its register
splitnets
yosys rename -wire -suffix _reg t:*DFF*
write_json $out
