#!/bin/sh
# Reset testbench (page-write words and the edges of a reset) in the four-state simulator.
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

# judge TEXT CONDITION: count a run as passed when CONDITION holds on its log
judge() {
  if $2; then
    echo "ok   $1"
    passes=$((passes + 1))
  else
    echo "FAIL $1 (log $log)"
    failures=$((failures + 1))
  fi
}

# failed_on PATTERN...: the run failed, with a line for each pattern
failed_on() {
  grep -q '^BENCH FAIL reset: [0-9]* checks failed' "$log" || return 1
  for pattern in "$@"; do
    grep -q "$pattern" "$log" || return 1
  done
}

# The whole run must pass
passed() {
  [ "$(tail -n 5 "$log" | grep -c '^BENCH PASS')" -eq 1 ] && ! grep -q 'BENCH FAIL' "$log"
}
run cases
judge "reset cases" passed
grep -E '^(BENCH FAIL|case [1356])' "$log" | sed 's/^/     /' || true

# The first case with row 0's expected current one bit off must fail on that row
flipped() {
  failed_on '^BENCH FAIL reset cycle [0-9]* case 1: row 0 '
}
run flipped +only=1 +flip_row=0
judge "reset case 1 with one expected bit flipped (must fail on row 0)" flipped

# Expecting the words of R3 beats written must fail on those rows alone
r3_line='^BENCH FAIL reset cycle [0-9]* step after case 4: row [0-9]* (last beat on R3, '
r3_written() {
  failed_on "$r3_line" && ! grep '^BENCH FAIL reset cycle' "$log" | grep -vq "$r3_line"
}
run r3_written +only=4 +r3_written
judge "reset case 4 expecting R3 beats written (must fail on the R3 rows alone)" r3_written
grep -m 1 "$r3_line" "$log" | sed 's/^/     /' || true

# Expecting the reset to end one edge earlier must fail on the strobe on U1 + 1 and on the read
# taken through each reset
early_strobe() {
  failed_on '^BENCH FAIL reset cycle [0-9]* case 5, strobe on U1 + 1: OVERRUN_COUNT: response expected' \
      'read through the reset taken on edge [0-9]* (U1 + 3), expected U1 + 2$' &&
    ! grep 'case 5, strobe on U1 + [02]:' "$log" | grep -vq 'read through the reset'
}
run early_strobe +only=5 +early_end
judge "reset case 5 with the reset ending one edge early (must fail on the strobe on U1 + 1)" early_strobe
grep -m 1 'U1 + 1: OVERRUN_COUNT' "$log" | sed 's/^/     /' || true
grep -m 1 'read through the reset' "$log" | sed 's/^/     /' || true

# The same must fail on the bist_start on U1 + 1
early_bist() {
  failed_on '^BENCH FAIL reset cycle [0-9]* case 6, bist_start on U1 + 1: bist_done did not rise' \
      '^BENCH FAIL reset cycle [0-9]* case 6, bist_start on U1 + 1: STATUS after bist_mode fell' &&
    ! grep -q '^BENCH FAIL reset cycle [0-9]* case 6, bist_start on U1 + [02]:' "$log"
}
run early_bist +only=6 +early_end
judge "reset case 6 with the reset ending one edge early (must fail on the bist_start on U1 + 1)" early_bist
grep -m 2 'case 6, bist_start on U1 + 1:' "$log" | sed 's/^/     /' || true

# Pulses and the fall of rst_n one edge later than the bench means must fail its edge checks
skew_strobe() {
  grep -q '^BENCH FAIL reset cycle [0-9]* case 5, strobe on U1 + 0: bench: strobe sampled on edge [0-9]* with U1 on edge [0-9]*, meant U1 + 0' "$log"
}
run skew_strobe +only=5 +skew=1
judge "reset case 5 with the strobe one edge late (must fail the edge check)" skew_strobe
grep -m 1 'bench: strobe sampled' "$log" | sed 's/^/     /' || true

skew_rows() {
  grep -q "^BENCH FAIL reset cycle [0-9]* case 4: bench: row 0's last beat on edge [0-9]*, meant R1 with R1 on edge" "$log"
}
run skew_rows +only=4 +skew=1
judge "reset case 4 with rst_n falling one edge late (must fail the edge check)" skew_rows
grep -m 1 "bench: row 0's last beat" "$log" | sed 's/^/     /' || true

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
