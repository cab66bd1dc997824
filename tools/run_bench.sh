#!/bin/bash
# Testbench runs in Verilator and Poppy

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
poppy_run=${FOUR_STATE_RUN:-${POPPY_RUN:-+test=resets}}
only_runs=${BENCH_RUNS:-}
expect_error=${BENCH_EXPECT_ERROR:-}
mkdir -p "$build"

# list the sources and runs from design.json
python3 - "$build" "$sram" <<'EOF'
import json, os, sys
build, sram = sys.argv[1], sys.argv[2]
design = json.load(open(os.environ.get("DESIGN_FILE", "design.json")))
models = [f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
models += [f"{sram}/{name}.v" for name in design["macros"]]
models += ["tb/sg13g2_slgcp_1.v"]
files = models + design["files"] + design["bench"]["files"]
with open(f"{build}/files.f", "w") as handle:
    handle.write("-DFUNCTIONAL\n" + "\n".join(files) + "\n")
with open(f"{build}/runs.txt", "w") as handle:
    handle.write("\n".join(design["bench"]["plusargs"]) + "\n")
with open(f"{build}/top.txt", "w") as handle:
    handle.write(design["bench"]["top"] + "\n")
with open(f"{build}/period.txt", "w") as handle:
    handle.write(str(design["clocks"][0]["period_ns"]) + "\n")
EOF
top=$(cat "$build/top.txt")
period=$(cat "$build/period.txt")

passed=0
failed=0

# take the bench's last line, ahead of the report that Verilator prints at $finish
verdict() {
  sed -n '/^- .*: Verilog \$finish/q; /^- S i m u l a t i o n/q; p' "$1" | tail -n 1
}

# With BENCH_EXPECT_ERROR a run passes only when it fails and its log names that text, as a planted
# fault must make it.
judge() {
  local name=$1 log=$2 status=$3 seconds=$4
  local clean=0
  if [ "$status" -eq 0 ] && [ "$(verdict "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    clean=1
  fi
  if [ -n "$expect_error" ]; then
    if [ "$clean" -eq 0 ] && grep -q -F -- "$expect_error" "$log"; then
      passed=$((passed + 1))
      echo "PASS $name ($seconds s, fails on $expect_error as expected)"
      grep -m 1 -F -- "$expect_error" "$log" | sed 's/^/    /'
    else
      failed=$((failed + 1))
      echo "FAIL $name ($seconds s, exit $status): $expect_error not seen: $log"
    fi
    return
  fi
  if [ "$clean" -eq 1 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s, exit $status): $log"
    grep -m 5 -E "^ERROR|%Error" "$log" | sed 's/^/    /'
  fi
}

# build once in Verilator
echo "building $top in Verilator"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Mdir "$build/verilator" -o bench -f "$build/files.f" > "$build/verilator_build.log" 2>&1; then
  echo "FAIL build: $build/verilator_build.log"
  grep -m 10 "%Error" "$build/verilator_build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run every entry of the bench
start_all=$(date +%s.%N)
ran=""
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only_runs" ] && ! printf '%s\n' $only_runs | grep -q -x -F -- "$name"; then
    continue
  fi
  ran="$ran $name"
  log="$build/verilator_${name//[=,]/_}.log"
  echo "running $name"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/verilator/bench" $args "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  grep -E "^FIGURE" "$log" | sed 's/^/    /'
  judge "$name" "$log" "$status" "$seconds"
done < "$build/runs.txt"
total=$(echo "$(date +%s.%N) - $start_all" | bc)
echo "Verilator runs took $total s together"

# see that every run asked for was found
for name in $only_runs; do
  if ! printf '%s\n' $ran | grep -q -x -F -- "$name"; then
    failed=$((failed + 1))
    echo "FAIL $name: no such run"
  fi
done

# one four-state run in Poppy
name="poppy,$(echo "$poppy_run" | sed 's/^+//; s/ +/,/g')"
log="$build/poppy.log"
echo "running $name"
start=$(date +%s.%N)
# shellcheck disable=SC2086
poppy sim -f "$build/files.f" --top "$top" --threads 4 --cache "$build/poppy_cache" \
  $poppy_run "+period_ns=$period" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
judge "$name" "$log" "$status" "$seconds"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
