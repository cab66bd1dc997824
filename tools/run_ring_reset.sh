#!/bin/bash
# Reset race bench runs in Poppy

set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 --top TOP --bench FILE [--with FILE]... [--plusarg +ARG]... [--expect-check TEXT]... DESIGN_FILE..." >&2
  exit 2
}

top=""
bench=""
with=()
expected=()
plusargs=()
designs=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    --with) with+=("$2"); shift 2 ;;
    --expect-check) expected+=("$2"); shift 2 ;;
    --plusarg) plusargs+=("$2"); shift 2 ;;
    -*) usage ;;
    *) designs+=("$1"); shift ;;
  esac
done
[ -n "$top" ] && [ -n "$bench" ] && [ ${#designs[@]} -gt 0 ] || usage
[ -f "$bench" ] || { echo "FAIL: bench $bench not found"; exit 1; }
for file in "${with[@]}"; do
  [ -f "$file" ] || { echo "FAIL: $file not found"; exit 1; }
done
command -v poppy > /dev/null || { echo "FAIL: poppy not found"; exit 1; }

root=${RING_RESET_BUILD:-build/ring_reset}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seconds=${RING_RESET_TIMEOUT:-300}
passed=0
failed=0

for design in "${designs[@]}"; do
  name=$(basename "$design" .json)
  [ "$(dirname "$design")" = "." ] || name="$(basename "$(dirname "$design")")_$name"
  build=$root/$name
  mkdir -p "$build"

  # list the sources and the core period from the design file
  if ! python3 - "$design" "$sram" "$bench" "$build" "${with[@]}" <<'EOF'
import json, sys
design_file, sram, bench, build = sys.argv[1:5]
checks = sys.argv[5:]
design = json.load(open(design_file))
files = [f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
files += [f"{sram}/{macro}.v" for macro in design["macros"]]
files += ["tb/sg13g2_slgcp_1.v"] + design["files"] + [bench] + checks
with open(f"{build}/files.f", "w") as handle:
    handle.write("-DFUNCTIONAL\n" + "\n".join(files) + "\n")
with open(f"{build}/period.txt", "w") as handle:
    handle.write(str(design["clocks"][0]["period_ns"]) + "\n")
EOF
  then
    echo "FAIL $name: cannot read $design"
    failed=$((failed + 1))
    continue
  fi
  period=$(cat "$build/period.txt")
  log=$build/poppy.log

  # run the bench and show its progress
  echo "running $top on $design at $period ns ${plusargs[*]}"
  start=$(date +%s.%N)
  timeout "$seconds" poppy sim -f "$build/files.f" --top "$top" --threads 4 --cache "$build/cache" \
    "${plusargs[@]}" "+period_ns=$period" 2>&1 | tee "$log" | grep --line-buffered -E '^case |^CHECK FAIL|^BENCH|^FATAL|error'
  status=${PIPESTATUS[0]}
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)

  # judge the run
  finished=0
  grep -q -E '^[0-9]+ cases, [0-9]+ failed' "$log" && finished=1
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [ ${#expected[@]} -eq 0 ]; then
    if [ "$status" -eq 0 ] && [ "$finished" -eq 1 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^CHECK FAIL' "$log"; then
      passed=$((passed + 1))
      echo "PASS $name at $period ns ($elapsed s)"
    else
      failed=$((failed + 1))
      echo "FAIL $name at $period ns ($elapsed s, exit $status): $log"
    fi
  else
    missing=0
    for text in "${expected[@]}"; do
      if grep -q -F -- "$text" "$log"; then
        echo "  seen to fail: $(grep -m 1 -F -- "$text" "$log")"
      else
        echo "  not seen: $text"
        missing=1
      fi
    done
    if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [ "$finished" -eq 1 ] && [ "$verdict" = "BENCH FAIL" ] && [ "$missing" -eq 0 ]; then
      passed=$((passed + 1))
      echo "PASS $name at $period ns ($elapsed s): the bench fails on the expected checks"
    else
      failed=$((failed + 1))
      echo "FAIL $name at $period ns ($elapsed s, exit $status): the bench did not fail as expected: $log"
    fi
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
