#!/bin/sh
# Memory BIST unit testbench in Verilator and in the four-state simulator.
# SIM is the four-state simulator's command, as the tool settings under
# tools/ define it. BUILD_DIR, an absolute path, moves the output out of build/.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${BUILD_DIR:-$root/build}/unit-bist"
mkdir -p "$out"
cd "$root"

sources="rtl/lsv_bist.sv rtl/lsv_coef_ram.sv rtl/lsv_vec_ram.sv rtl/lsv_clock_gate.sv rtl/lsv_sync.sv
tb/macros/ICGx1_ASAP7_75t_R.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_64x64.v
tests/unit/bist/lsv_bist_tb.sv"
printf '%s\n' $sources > "$out/files.f"

passes=0
failures=0

# expect NAME OUTCOME LOG: the log must end as OUTCOME (pass or fail)
expect() {
  if grep -q '^BENCH PASS' "$3" && ! grep -q 'BENCH FAIL' "$3"; then
    seen=pass
  else
    seen=fail
  fi
  if [ "$seen" = "$2" ]; then
    echo "ok   $1 ($seen as expected)"
    passes=$((passes + 1))
  else
    echo "FAIL $1 (expected $2, saw $seen, log $3)"
    failures=$((failures + 1))
  fi
}

# Verilator, from a random start state
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint \
  --x-initial unique --x-assign unique \
  --top-module lsv_bist_tb -Mdir "$out/verilator" -o lsv_bist_tb \
  -f "$out/files.f" > "$out/verilator-build.log" 2>&1; then
  echo "FAIL verilator build (log $out/verilator-build.log)"
  failures=$((failures + 1))
fi
for run in "edges" "pass" "coef" "vec" "late" "coef +expect=pass"; do
  name=$(echo "$run" | tr ' +=' '___')
  log="$out/verilator-$name.log"
  "$out/verilator/lsv_bist_tb" +verilator+rand+reset+2 +verilator+seed+1 +test=$run > "$log" 2>&1 || true
  case "$run" in
    *expect=pass*) expect "verilator $run" fail "$log" ;;
    *) expect "verilator $run" pass "$log" ;;
  esac
  grep -E '^(bist cycles|most macros|ERROR)' "$log" | sed 's/^/     /' || true
done

# Four-state simulator
if [ -z "${SIM:-}" ]; then
  echo "FAIL four-state runs: SIM is not set"
  failures=$((failures + 1))
else
  for run in "models" "edges" "pass" "coef" "vec" "late" "coef +expect=pass"; do
    name=$(echo "$run" | tr ' +=' '___')
    log="$out/four-state-$name.log"
    $SIM --timescale 1ns/1ps -f "$out/files.f" --top lsv_bist_tb --seed 1 +test=$run > "$log" 2>&1 || true
    case "$run" in
      *expect=pass*) expect "four-state $run" fail "$log" ;;
      *) expect "four-state $run" pass "$log" ;;
    esac
    grep -E '^(bist cycles|most macros|ERROR)' "$log" | sed 's/^/     /' || true
  done
fi

# fault NAME SOURCE PATTERN REPLACEMENT TEST: with one line of SOURCE changed, TEST must fail
fault() {
  mkdir -p "$out/faults/$1"
  copy="$out/faults/$1/$(basename "$2")"
  sed "s/$3/$4/" "$2" > "$copy"
  if cmp -s "$2" "$copy"; then
    echo "FAIL fault $1 does not apply to $2"
    failures=$((failures + 1))
    return
  fi
  sed "s#^$2\$#$copy#" "$out/files.f" > "$out/faults/$1/files.f"
  log="$out/four-state-fault-$1.log"
  $SIM --timescale 1ns/1ps -f "$out/faults/$1/files.f" --top lsv_bist_tb --seed 1 +test=$5 > "$log" 2>&1 || true
  expect "four-state $5 with fault $1" fail "$log"
  grep -E '^ERROR' "$log" | head -n 3 | sed 's/^/     /' || true
}

if [ -n "${SIM:-}" ]; then
  fault whole_nanoseconds tb/macros/fakeregfile_64x64.v '\$realtime' '$time' edges
  fault free_read_clock rtl/lsv_vec_ram.sv '\.rclk *(read_clk)' '.rclk (clk)' pass
fi

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
