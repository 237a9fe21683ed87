#!/bin/sh
# Reset testbench of page-write words in the four-state simulator.
# SIM is the simulator's command with its fixed options, as the tool settings under tools/
# define it. BUILD_DIR, an absolute path, moves the output out of build/.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out="${BUILD_DIR:-$root/build}/reset-words"
mkdir -p "$out"
cd "$root"

passes=0
failures=0

# Data from the reference model, and the file list
if ! ${PYTHON:-python3} tests/reset/reset_cases.py "$out/reset.hex" > "$out/cases.log" 2>&1; then
  echo "FAIL reset data (log $out/cases.log)"
  failures=$((failures + 1))
fi
${PYTHON:-python3} -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/files.f"
printf '%s\n' tb/macros/*.v tests/reset/lsv_reset_tb.sv >> "$out/files.f"

# run NAME PLUSARGS...: one run into NAME.log
run() {
  name=$1
  shift
  log="$out/$name.log"
  if [ -z "${SIM:-}" ]; then
    echo "SIM is not set" > "$log"
  else
    start=$(date +%s)
    $SIM -f "$out/files.f" --top lsv_reset_tb +cases="$out/reset.hex" "$@" > "$log" 2>&1 || true
    echo "     $name: $(( $(date +%s) - start )) s"
  fi
}

# The whole run must pass
run cases
if [ "$(tail -n 5 "$out/cases.log" | grep -c '^BENCH PASS')" -eq 1 ] && ! grep -q 'BENCH FAIL' "$out/cases.log"; then
  echo "ok   reset cases (log $out/cases.log)"
  passes=$((passes + 1))
else
  echo "FAIL reset cases (log $out/cases.log)"
  failures=$((failures + 1))
fi
grep -E '^(BENCH FAIL|case [13])' "$out/cases.log" | sed 's/^/     /' || true

# The first case with row 0's expected current one bit off must fail on that row
run flipped +only=1 +flip_row=0
if grep -q '^BENCH FAIL reset cycle [0-9]* case 1: row 0 ' "$out/flipped.log" &&
   grep -q '^BENCH FAIL reset: [0-9]* checks failed' "$out/flipped.log"; then
  echo "ok   reset case 1 with one expected bit flipped (fails on row 0 as expected)"
  passes=$((passes + 1))
else
  echo "FAIL reset case 1 with one expected bit flipped (expected a failure on row 0, log $out/flipped.log)"
  failures=$((failures + 1))
fi

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
