#!/bin/bash
# Output traces of the testbench runs in Poppy

set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 --recorder FILE --out DIR [--allow-bench-fail] [--only RUN]... DESIGN_FILE" >&2
  exit 2
}

recorder=""
out=""
allow_bench_fail=0
only=()
design=""
while [ $# -gt 0 ]; do
  case $1 in
    --recorder) recorder=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --allow-bench-fail) allow_bench_fail=1; shift ;;
    --only) only+=("$2"); shift 2 ;;
    -*) usage ;;
    *) [ -z "$design" ] || usage; design=$1; shift ;;
  esac
done
[ -n "$recorder" ] && [ -n "$out" ] && [ -n "$design" ] || usage
[ -f "$recorder" ] || { echo "FAIL: recorder $recorder not found"; exit 1; }
[ -f "$design" ] || { echo "FAIL: design file $design not found"; exit 1; }
command -v poppy > /dev/null || { echo "FAIL: poppy not found"; exit 1; }

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seconds=${OUTPUT_TRACE_TIMEOUT:-300}

# start from an empty folder, so that no trace of an earlier run is left to compare
rm -rf "$out"
mkdir -p "$out"

# list the sources, runs and core period from the design file
if ! python3 - "$design" "$sram" "$recorder" "$out" <<'EOF'
import json, sys
design_file, sram, recorder, out = sys.argv[1:]
design = json.load(open(design_file))
files = [f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
files += [f"{sram}/{macro}.v" for macro in design["macros"]]
files += ["tb/sg13g2_slgcp_1.v"] + design["files"] + design["bench"]["files"] + [recorder]
with open(f"{out}/files.f", "w") as handle:
    handle.write("-DFUNCTIONAL\n" + "\n".join(files) + "\n")
with open(f"{out}/runs.txt", "w") as handle:
    handle.write("\n".join(design["bench"]["plusargs"]) + "\n")
with open(f"{out}/top.txt", "w") as handle:
    handle.write(design["bench"]["top"] + "\n")
with open(f"{out}/period.txt", "w") as handle:
    handle.write(str(design["clocks"][0]["period_ns"]) + "\n")
EOF
then
  echo "FAIL: cannot read $design"
  exit 1
fi
top=$(cat "$out/top.txt")
period=$(cat "$out/period.txt")
passed=0
failed=0
ran=()
bench_failed=0

# run every entry of the bench with the recorder bound to the block
echo "tracing $design at $period ns into $out"
start_all=$(date +%s.%N)
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[=,]/_/g')
  if [ ${#only[@]} -gt 0 ] && ! printf '%s\n' "${only[@]}" | grep -q -x -F -- "$name"; then
    continue
  fi
  ran+=("$name")
  log=$out/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$seconds" poppy sim -f "$out/files.f" --top "$top" --threads 4 --cache "$out/cache" \
    $args "+period_ns=$period" "+output_trace=$out/$name.trace" > "$log" 2>&1
  status=$?
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  lines=$(wc -l < "$out/$name.trace" 2> /dev/null || echo 0)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $name ($elapsed s, $lines trace lines)"
  elif [ "$allow_bench_fail" -eq 1 ] && [ "$status" -ne 124 ] && [ -n "$verdict" ]; then
    bench_failed=$((bench_failed + 1))
    echo "done $name, $verdict ($elapsed s, exit $status, $lines trace lines)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($elapsed s, exit $status, ${verdict:-no verdict}): $log"
    grep -m 5 -E '^ERROR|[Ee]rror' "$log" | sed 's/^/    /'
  fi
done < "$out/runs.txt"
total=$(echo "$(date +%s.%N) - $start_all" | bc)
echo "runs took $total s together"

# see that every run asked for was found
for name in "${only[@]}"; do
  if ! printf '%s\n' "${ran[@]}" | grep -q -x -F -- "$name"; then
    failed=$((failed + 1))
    echo "FAIL $name: no such run in $design"
  fi
done

echo "$passed passed, $failed failed, $bench_failed traced with a failing bench"
[ "$failed" -eq 0 ]
