#!/usr/bin/env bash
# Checks of every landing
# Three groups run side by side: the top's function checks, the lane's function checks followed by
# the flow steps, and the formal runs that answer the mutants that no port shows. Each step writes its result to a file of its own, and the summary counts them.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/ci
rm -rf "$out/results"
mkdir -p "$out/results"
start=$(date +%s)
cores=${CI_CORES:-8}
half=$(( cores > 1 ? cores / 2 : 1 ))

# Run one step with its log, and record its result
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "== ci: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo passed > "$out/results/$name"
    echo "== ci: $name passed in $(( $(date +%s) - begin )) s"
  else
    echo failed > "$out/results/$name"
    echo "== ci: $name FAILED in $(( $(date +%s) - begin )) s, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# Lock and the reference model
step lock signoff lock
step model make --no-print-directory model-check

# Function of the top
top_group() {
  step signoff_hcmp signoff run signoff/hcmp.toml --only lock,design,bench,coverage,mutants \
    -j "$cores" --out "$out/signoff_hcmp"
}

# Function of the lane, then the lane's flow through global placement with its gates, and the top's
# constraints on its synthesized netlist
lane_group() {
  step signoff_hcmp_lane signoff run signoff/hcmp_lane.toml --only lock,design,bench,coverage,mutants \
    -j "$half" --out "$out/signoff_hcmp_lane"
  step lane_place make --no-print-directory place LEVEL=hcmp_lane
  step lane_gate make --no-print-directory flow-gate LEVEL=hcmp_lane
  step lane_targets make --no-print-directory flow-targets LEVEL=hcmp_lane
  step lane_early signoff run signoff/hcmp_lane.toml --early build/hcmp_lane/5_place.odb \
    --out "$out/early_hcmp_lane"
  step top_synth make --no-print-directory synth LEVEL=hcmp
  step top_early signoff run signoff/hcmp.toml --early build/hcmp/1_synth.v \
    --out "$out/early_hcmp"
}

# The mutants that no port shows, answered by equivalence and property proofs (about nine minutes,
# mostly on one core), then the reset-domain crossings of the top and the long run of the bench
proof_group() {
  step mutant_proofs python3 tb/formal/mutant_proofs.py --out "$out/formal" --jobs 2
  step rdc make --no-print-directory rdc RDC_DIR="$out/rdc"
  step unbiased make --no-print-directory unbiased THREADS=2 LONG_BENCH_DIR="$out/long_bench"
}

top_group &
top_pid=$!
lane_group &
lane_pid=$!
proof_group &
proof_pid=$!
wait "$top_pid" "$lane_pid" "$proof_pid"

# Sum up: every step that the script names must have a result
expected="lock model signoff_hcmp signoff_hcmp_lane lane_place lane_gate lane_targets lane_early top_synth top_early mutant_proofs rdc unbiased"
passed=0
failed=0
failures=()
for name in $expected; do
  if [ "$(cat "$out/results/$name" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "== ci: done in $(( $(date +%s) - start )) s"
if [ "$failed" -ne 0 ]; then
  echo "== ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
