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

# The whole run must pass
run cases
if [ "$(tail -n 5 "$out/cases.log" | grep -c '^BENCH PASS')" -eq 1 ] && ! grep -q 'BENCH FAIL' "$out/cases.log"; then
  echo "ok   reset cases (log $out/cases.log)"
  passes=$((passes + 1))
else
  echo "FAIL reset cases (log $out/cases.log)"
  failures=$((failures + 1))
fi
grep -E '^(BENCH FAIL|case [1356])' "$out/cases.log" | sed 's/^/     /' || true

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

# Expecting the words of R3 beats written must fail on those rows alone
run r3_written +only=4 +r3_written
log="$out/r3_written.log"
r3_line='^BENCH FAIL reset cycle [0-9]* step after case 4: row [0-9]* (last beat on R3, '
if grep -q '^BENCH FAIL reset: [0-9]* checks failed' "$log" && grep -q "$r3_line" "$log" &&
   ! grep '^BENCH FAIL reset cycle' "$log" | grep -vq "$r3_line"; then
  echo "ok   reset case 4 expecting R3 beats written (fails on the R3 rows alone)"
  passes=$((passes + 1))
else
  echo "FAIL reset case 4 expecting R3 beats written (expected failures on the R3 rows alone, log $log)"
  failures=$((failures + 1))
fi
grep -m 1 "$r3_line" "$log" | sed 's/^/     /' || true

# Expecting the reset to end one edge earlier must fail on the strobe on U1 + 1 and on the read
# taken through each reset
run early_strobe +only=5 +early_end
log="$out/early_strobe.log"
if grep -q '^BENCH FAIL reset: [0-9]* checks failed' "$log" &&
   grep -q '^BENCH FAIL reset cycle [0-9]* case 5, strobe on U1 + 1: OVERRUN_COUNT: response expected' "$log" &&
   grep -q 'read through the reset taken on edge [0-9]* (U1 + 3), expected U1 + 2$' "$log" &&
   ! grep 'case 5, strobe on U1 + [02]:' "$log" | grep -vq 'read through the reset'; then
  echo "ok   reset case 5 with the reset ending one edge early (fails on the strobe on U1 + 1)"
  passes=$((passes + 1))
else
  echo "FAIL reset case 5 with the reset ending one edge early (expected a failure on the strobe on U1 + 1, log $log)"
  failures=$((failures + 1))
fi
grep -m 1 'U1 + 1: OVERRUN_COUNT' "$log" | sed 's/^/     /' || true
grep -m 1 'read through the reset' "$log" | sed 's/^/     /' || true

# The same must fail on the bist_start on U1 + 1
run early_bist +only=6 +early_end
log="$out/early_bist.log"
if grep -q '^BENCH FAIL reset: [0-9]* checks failed' "$log" &&
   grep -q '^BENCH FAIL reset cycle [0-9]* case 6, bist_start on U1 + 1: bist_done did not rise' "$log" &&
   grep -q '^BENCH FAIL reset cycle [0-9]* case 6, bist_start on U1 + 1: STATUS after bist_mode fell' "$log" &&
   ! grep -q '^BENCH FAIL reset cycle [0-9]* case 6, bist_start on U1 + [02]:' "$log"; then
  echo "ok   reset case 6 with the reset ending one edge early (fails on the bist_start on U1 + 1)"
  passes=$((passes + 1))
else
  echo "FAIL reset case 6 with the reset ending one edge early (expected a failure on the bist_start on U1 + 1, log $log)"
  failures=$((failures + 1))
fi
grep -m 2 'case 6, bist_start on U1 + 1:' "$log" | sed 's/^/     /' || true

# Pulses and the fall of rst_n one edge later than the bench means must fail its edge checks
run skew_strobe +only=5 +skew=1
log="$out/skew_strobe.log"
if grep -q '^BENCH FAIL reset cycle [0-9]* case 5, strobe on U1 + 0: bench: strobe sampled on edge [0-9]* with U1 on edge [0-9]*, meant U1 + 0' "$log"; then
  echo "ok   reset case 5 with the strobe one edge late (fails the edge check)"
  passes=$((passes + 1))
else
  echo "FAIL reset case 5 with the strobe one edge late (expected the edge check to fail, log $log)"
  failures=$((failures + 1))
fi
grep -m 1 'bench: strobe sampled' "$log" | sed 's/^/     /' || true

run skew_rows +only=4 +skew=1
log="$out/skew_rows.log"
if grep -q "^BENCH FAIL reset cycle [0-9]* case 4: bench: row 0's last beat on edge [0-9]*, meant R1 with R1 on edge" "$log"; then
  echo "ok   reset case 4 with rst_n falling one edge late (fails the edge check)"
  passes=$((passes + 1))
else
  echo "FAIL reset case 4 with rst_n falling one edge late (expected the edge check to fail, log $log)"
  failures=$((failures + 1))
fi
grep -m 1 "bench: row 0's last beat" "$log" | sed 's/^/     /' || true

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
