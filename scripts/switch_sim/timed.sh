#!/usr/bin/env bash
# Timed clock switch simulation

set -o pipefail

mode=${1:-positive}
dir=$SWITCH_TIMED_DIR
if [ "$mode" != positive ]; then
  # The negative cases run at the first corner alone
  SWITCH_TIMED_CORNERS=$(echo $SWITCH_TIMED_CORNERS | cut -d' ' -f1)
fi
start=$(date +%s)
mkdir -p "$dir"
lanes=u_lane0,u_lane1,u_lane2,u_lane3,u_lane4,u_lane5,u_lane6,u_lane7
memories=fakeram_256x64,fakeregfile_64x64

say() {
  echo "== switch-sim-timed: $*"
}

# Stop with a failing count
stop() {
  say "$*"
  echo "0 passed, 1 failed"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - start )) s"
}

# Inputs
# The netlists and parasitics are copied first, so that a layout written meanwhile cannot mix
# into the run.
lane_netlist=$SIGNOFF_DIR_hcmp_lane/layout/final.v
top_netlist=$SIGNOFF_DIR_hcmp/layout/final.v
for file in "$lane_netlist" "$top_netlist"; do
  test -f "$file" || stop "$file is missing, run make signoff or a sign-off run first"
done
test -n "$SWITCH_DCD_BUDGET_PS" || stop "no duty-cycle distortion budget is given (SWITCH_DCD_BUDGET_PS)"
for corner in $SWITCH_TIMED_CORNERS; do
  for level in hcmp_lane hcmp; do
    dir_var=SIGNOFF_DIR_$level
    test -f "${!dir_var}/parasitics/$corner.spef" || stop "${!dir_var}/parasitics/$corner.spef is missing"
  done
  libs_var=CORNER_LIBS_$corner
  test -n "${!libs_var}" || stop "no Liberty is named for the corner $corner"
  pick_var=SWITCH_TIMED_PICK_$corner
  test -n "${!pick_var}" || stop "no triple value is named for the corner $corner (SWITCH_TIMED_PICK_$corner)"
done

inputs=$dir/inputs
mkdir -p "$inputs"
copy_input() {
  if ! cmp -s "$1" "$2"; then
    cp "$1" "$2.partial" && mv "$2.partial" "$2"
  fi
}
copy_input "$lane_netlist" "$inputs/hcmp_lane.v"
copy_input "$top_netlist" "$inputs/hcmp.v"
for corner in $SWITCH_TIMED_CORNERS; do
  copy_input "$SIGNOFF_DIR_hcmp_lane/parasitics/$corner.spef" "$inputs/hcmp_lane.$corner.spef"
  copy_input "$SIGNOFF_DIR_hcmp/parasitics/$corner.spef" "$inputs/hcmp.$corner.spef"
done
say "inputs from $SIGNOFF_DIR_hcmp_lane and $SIGNOFF_DIR_hcmp:" \
  "lane netlist $(md5sum < "$inputs/hcmp_lane.v" | cut -c1-8), top netlist $(md5sum < "$inputs/hcmp.v" | cut -c1-8)"

# Tell whether a target is missing or older than any of its sources
stale() {
  local target=$1
  shift
  test -f "$target" || return 0
  for source in "$@"; do
    test "$source" -nt "$target" && return 0
  done
  return 1
}

# SDF of each corner
# One OpenSTA session per corner reads both levels as the flat timing check does and writes the
# delays of every cell and wire of the top with its eight lanes.
for corner in $SWITCH_TIMED_CORNERS; do
  raw=$dir/$corner.sta.sdf
  if stale "$raw" "$inputs/hcmp_lane.v" "$inputs/hcmp.v" "$inputs/hcmp_lane.$corner.spef" "$inputs/hcmp.$corner.spef" \
      scripts/switch_sim/write_sdf.tcl scripts/flat_timing/read_design.tcl; then
    libs_var=CORNER_LIBS_$corner
    (
      env CHECK=switch-sim-timed MODE=sdf CORNER=$corner "CORNER_LIBS_$corner=${!libs_var}" DESIGN=hcmp \
        NETLISTS="$inputs/hcmp_lane.v $inputs/hcmp.v" DESIGN_SPEF=$inputs/hcmp.$corner.spef BLOCK=hcmp_lane \
        BLOCK_SPEF=$inputs/hcmp_lane.$corner.spef LIBERTY_WORK=$dir/liberty SDF_FILE=$raw \
        sta -no_splash -exit -threads $SWITCH_TIMED_THREADS scripts/switch_sim/write_sdf.tcl > "$dir/sdf.$corner.log" 2>&1
      grep -E '^(== |PASS |FAIL )' "$dir/sdf.$corner.log"
    ) &
  else
    say "$raw is up to date"
  fi
done
wait
for corner in $SWITCH_TIMED_CORNERS; do
  raw=$dir/$corner.sta.sdf
  if ! test -f "$raw" || grep -q '^FAIL ' "$dir/sdf.$corner.log" 2>/dev/null || \
      ! grep -qE '^[0-9]+ passed, 0 failed$' "$dir/sdf.$corner.log" 2>/dev/null; then
    rm -f "$raw"
    tail -n 20 "$dir/sdf.$corner.log" 2>/dev/null
    stop "the $corner SDF session failed, see $dir/sdf.$corner.log"
  fi
done
say "SDF written in $(elapsed)"

# Icarus-ready SDF, netlist copies and models
for corner in $SWITCH_TIMED_CORNERS; do
  pick_var=SWITCH_TIMED_PICK_$corner
  if stale "$dir/$corner.summary.json" "$dir/$corner.sta.sdf" scripts/switch_sim/timed_inputs.py; then
    python3 scripts/switch_sim/timed_inputs.py sdf "$dir/$corner.sta.sdf" "$dir/$corner" --corner "$corner" \
      --pick "${!pick_var}" --lane-netlist "$inputs/hcmp_lane.v" --lanes $lanes --memory-types $memories \
      --summary "$dir/$corner.summary.json" --arcs "$dir/$corner.arcs.json" || stop "the $corner SDF could not be converted" &
  fi
done
wait
for corner in $SWITCH_TIMED_CORNERS; do
  test -f "$dir/$corner.summary.json" || stop "the $corner SDF could not be converted"
done
first_corner=$(echo $SWITCH_TIMED_CORNERS | cut -d' ' -f1)
for level in hcmp_lane hcmp; do
  if stale "$dir/$level.v" "$inputs/$level.v" scripts/switch_sim/timed_inputs.py; then
    python3 scripts/switch_sim/timed_inputs.py netlist "$inputs/$level.v" "$dir/$level.v" || stop "no netlist copy of $level"
  fi
done
if stale "$dir/models.v" "$dir/$first_corner.arcs.json" scripts/switch_sim/timed_inputs.py $KIT_CELL_FILES $MEMORY_MODELS; then
  python3 scripts/switch_sim/timed_inputs.py models --kit $KIT_CELL_FILES --memory $MEMORY_MODELS \
    --arcs "$dir/$first_corner.arcs.json" --out "$dir/models.v" || stop "no models"
fi

# Every cell whose model has a timing path must have its SDF entry
for corner in $SWITCH_TIMED_CORNERS; do
  python3 scripts/switch_sim/timed_inputs.py cover --models "$dir/models.v" --lane-netlist "$dir/hcmp_lane.v" \
    --top-netlist "$dir/hcmp.v" --lanes $lanes --sdf-prefix "$dir/$corner" --log "$dir/$corner.cover.log"
done

# Compile once for every corner
compile() {
  local name=$1 top=$2 lane=$3 models=$4
  if stale "$dir/$name.vvp" "$top" "$lane" "$models" rtl/lib/hcmp_pkg.sv tb/hcmp_ports.svh \
      scripts/switch_sim/switch_monitor.sv scripts/switch_sim/switch_tb.sv; then
    say "compiling $name"
    $IVERILOG -gspecify -ginterconnect -DNETLIST -DTIMED -Itb -s switch_tb -o "$dir/$name.vvp.partial" \
      rtl/lib/hcmp_pkg.sv "$top" "$lane" "$models" scripts/switch_sim/switch_monitor.sv scripts/switch_sim/switch_tb.sv \
      > "$dir/$name.compile.log" 2>&1 || { tail -n 20 "$dir/$name.compile.log"; stop "$name does not compile"; }
    mv "$dir/$name.vvp.partial" "$dir/$name.vvp"
  fi
}
compile switch "$dir/hcmp.v" "$dir/hcmp_lane.v" "$dir/models.v"
say "compiled in $(elapsed)"

# Run one simulation with its annotation check
# Use: simulate NAME CORNER SDF_PREFIX VVP PLUSARGS...
simulate() {
  local name=$1 corner=$2 sdf=$3 vvp=$4
  shift 4
  say "$name: $corner, $*"
  $VVP "$vvp" -sdf-info +sdf="$sdf" +dcd_budget_ps="$SWITCH_DCD_BUDGET_PS" "$@" 2>&1 \
    | python3 -u scripts/switch_sim/timed_inputs.py annotation --summary "$dir/$corner.summary.json" --sdf "$sdf.*.sdf" \
      --log "$dir/$name.annotate.log" \
    | sed -u "s/^== switch-sim: /== switch-sim-timed $name: /" > "$dir/$name.log"
}

# Show the progress of some logs until the runs end
# Use: follow RUN_PIDS -- LOGS...
follow() {
  local runs=()
  while [ "$1" != -- ]; do
    runs+=("$1")
    shift
  done
  shift
  sleep 5
  tail -q -n +1 -F --pid=$$ "$@" 2>/dev/null | grep --line-buffered -E '^(== |ERROR|Error|SDF ERROR)' &
  wait "${runs[@]}"
  sleep 2
}

if [ "$mode" = positive ]; then
  runs=()
  for corner in $SWITCH_TIMED_CORNERS; do
    simulate "$corner" "$corner" "$dir/$corner" "$dir/switch.vvp" $SWITCH_TIMED_PLUSARGS &
    runs+=($!)
  done
  follow "${runs[@]}" -- $(for corner in $SWITCH_TIMED_CORNERS; do echo "$dir/$corner.log"; done)
  logs=""
  for corner in $SWITCH_TIMED_CORNERS; do
    logs="$logs $dir/$corner.cover.log $dir/$corner.annotate.log $dir/$corner.log"
  done
else
  # Negative cases at the first corner
  # interlock: every lane's on_b_at_a, the clk_tdc_b enable seen from clk_tdc_a, stuck at 0 in
  # a patched copy of the lane's netlist, so that clk_tdc_a starts before clk_tdc_b stops.
  # late: clk_tdc_b stopped across the second switch to it, with a glitch in reset.
  # mixed: lane 7 held on clk_tdc_a by its gates' enables, reporting clk_tdc_b.
  # narrow: lane 3's output judged with every falling edge 100 ps late.
  # The cases run side by side, each a simulation of about 2.4 GB, so SWITCH_TIMED_CASES can split
  # them across runs to stay within the machine's memory.
  corner=$first_corner
  cases=${SWITCH_TIMED_CASES:-interlock late mixed narrow}
  for case in $cases; do
    [[ " interlock late mixed narrow " == *" $case "* ]] || stop "no negative case $case"
  done
  chosen() {
    [[ " $cases " == *" $1 "* ]]
  }

  # Patch the lane for the interlock case
  if chosen interlock; then
    python3 scripts/switch_sim/timed_inputs.py netlist "$inputs/hcmp_lane.v" "$dir/hcmp_lane.interlock.v" \
      --stick '\u_clock.u_switch.on_b_at_a:0' --stuck-list "$dir/interlock.stuck.json" || stop "no patched lane netlist"
    stuck_type=$(python3 -c "import json,sys; print(' '.join(f'{c}:{v}' for i, c, v in json.load(open(sys.argv[1]))))" \
      "$dir/interlock.stuck.json")
    python3 scripts/switch_sim/timed_inputs.py models --kit $KIT_CELL_FILES --memory $MEMORY_MODELS \
      --arcs "$dir/$corner.arcs.json" --stuck $stuck_type --out "$dir/models.interlock.v" || stop "no models"
    python3 scripts/switch_sim/timed_inputs.py sdf "$dir/$corner.sta.sdf" "$dir/$corner.interlock" --corner "$corner" \
      --pick "$(eval echo \$SWITCH_TIMED_PICK_$corner)" --lane-netlist "$inputs/hcmp_lane.v" --lanes $lanes \
      --memory-types $memories --summary "$dir/$corner.interlock.summary.json" --arcs "$dir/$corner.interlock.arcs.json" \
      --stuck-lane "$dir/interlock.stuck.json" || stop "no patched SDF"
    compile interlock "$dir/hcmp.v" "$dir/hcmp_lane.interlock.v" "$dir/models.interlock.v"
  fi

  # Run the chosen cases
  runs=()
  if chosen interlock; then
    simulate interlock "$corner" "$dir/$corner.interlock" "$dir/interlock.vvp" +switches=2 +time_limit=6000 &
    runs+=($!)
  fi
  if chosen late; then
    simulate late "$corner" "$dir/$corner" "$dir/switch.vvp" +switches=2 +fault=late +glitch +time_limit=6000 &
    runs+=($!)
  fi
  if chosen mixed; then
    simulate mixed "$corner" "$dir/$corner" "$dir/switch.vvp" +switches=2 +fault=mixed +time_limit=6000 &
    runs+=($!)
  fi
  if chosen narrow; then
    simulate narrow "$corner" "$dir/$corner" "$dir/switch.vvp" +switches=2 +fault=narrow +time_limit=6000 &
    runs+=($!)
  fi
  follow "${runs[@]}" -- $(for case in $cases; do echo "$dir/$case.log"; done)
  logs=$dir/negative.log
  {
    passed=0
    failed=0
    # Check that a case's run ended and that a result line of it matches a pattern
    # Use: expect CASE WHAT PATTERN
    expect() {
      chosen "$1" || return 0
      if grep -q "^1 passed, 0 failed$" "$dir/$1.annotate.log" && grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$dir/$1.log" \
          && grep -qE "== switch-sim-timed $1: $3" "$dir/$1.log"; then
        echo "PASS $1: $2"
        passed=$((passed + 1))
      else
        echo "FAIL $1: $2 not seen, see $dir/$1.log"
        failed=$((failed + 1))
      fi
    }
    expect interlock "pulse_width fired" "pulse width +FAILED"
    expect late "settled_in_time and settled_level fired" "settling +FAILED .*\([1-9][0-9]* late, [0-9]+ edges, [1-9][0-9]* levels\)"
    expect late "the glitch in reset reached every output and fired nothing" "reset glitch +passed"
    expect mixed "settled_edge fired" "settling +FAILED .*\([0-9]+ late, [1-9][0-9]* edges"
    expect mixed "one_source fired" "one source at line start +FAILED"
    expect narrow "pulse_width fired on lane 3" " +u_lane3 +shortest phase .*, [1-9][0-9]* short;"
    expect narrow "pulse_width fired" "pulse width +FAILED"
    expect narrow "the settling checks passed" "settling +passed"
    echo "$passed passed, $failed failed"
  } | tee "$logs" | sed -u 's/^/== switch-sim-timed negative: /'
fi

# Sum up
passed=0
failed=0
for log in $logs; do
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  say "$log: ${line:-no closing line}"
  if [[ $line =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  else
    failed=$((failed + 1))
  fi
done
say "done in $(elapsed), logs in $dir"
echo "$passed passed, $failed failed"
test $failed -eq 0 -a $passed -gt 0
