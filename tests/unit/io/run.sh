#!/bin/sh
# Unit testbenches of the parser, the packer and the configuration block in Verilator.
# Each bench also runs once on a copy of its module with a known fault, and must fail there.
# BUILD_DIR, an absolute path, moves the output out of build/.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${BUILD_DIR:-$root/build}/rtl-io"
mkdir -p "$out/faults"
cd "$root"

passes=0
failures=0

# expect NAME OUTCOME LOG: the log must end as OUTCOME (pass or fail)
expect() {
  if [ "$(tail -n 5 "$3" | grep -c '^BENCH PASS')" -eq 1 ] && ! grep -q 'BENCH FAIL' "$3"; then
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

# build NAME TOP FILES...: one Verilator build a bench
build() {
  name=$1
  top=$2
  shift 2
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint \
    --x-initial unique --x-assign unique \
    --top-module "$top" -Mdir "$out/$name" -o "$top" "$@" > "$out/$name-build.log" 2>&1; then
    echo "FAIL build of $name (log $out/$name-build.log)"
    failures=$((failures + 1))
    return 1
  fi
}

# run NAME TOP OUTCOME PLUSARGS...
run() {
  name=$1
  top=$2
  outcome=$3
  shift 3
  label="$name $*"
  log="$out/$name-$(echo "$*" | tr ' +=' '___').log"
  if [ -x "$out/$name/$top" ]; then
    "$out/$name/$top" +verilator+rand+reset+2 "$@" > "$log" 2>&1 || true
  else
    echo "no binary" > "$log"
  fi
  expect "$label" "$outcome" "$log"
  grep -E '^(parser|packer|config|solve_done)' "$log" | sed 's/^/     /' || true
}

# run_assertion NAME TOP ASSERTION PLUSARGS...: the run must stop on ASSERTION
run_assertion() {
  name=$1
  top=$2
  assertion=$3
  shift 3
  log="$out/$name-$(echo "$*" | tr ' +=' '___').log"
  if [ -x "$out/$name/$top" ]; then
    "$out/$name/$top" +verilator+rand+reset+2 "$@" > "$log" 2>&1 || true
  else
    echo "no binary" > "$log"
  fi
  if grep -q "Assertion failed in .*\.$assertion" "$log"; then
    echo "ok   $name $* (stopped on $assertion as expected)"
    passes=$((passes + 1))
  else
    echo "FAIL $name $* (expected $assertion to fail, log $log)"
    failures=$((failures + 1))
  fi
}

# fault NAME SOURCE PATTERN REPLACEMENT: a copy of SOURCE with one line changed
fault() {
  copy="$out/faults/$1.sv"
  sed "s/$3/$4/" "$2" > "$copy"
  if cmp -s "$2" "$copy"; then
    echo "FAIL fault $1 does not apply to $2"
    failures=$((failures + 1))
  fi
}

# fault_after NAME SOURCE ANCHOR PATTERN REPLACEMENT: as fault, on the first PATTERN line after ANCHOR
fault_after() {
  copy="$out/faults/$1.sv"
  sed "/$3/,/$4/ s/$4/$5/" "$2" > "$copy"
  if [ "$(diff "$2" "$copy" | grep -c '^>')" -ne 1 ]; then
    echo "FAIL fault $1 does not change exactly one line of $2"
    failures=$((failures + 1))
  fi
}

# Parser
if build parser parser_tb rtl/lsv_parser.sv tests/unit/io/parser_tb.sv; then
  for test in basic errors holds edge queued reset; do
    run parser parser_tb pass +test=$test
  done
  for seed in 1 2 3 4; do
    run parser parser_tb pass +test=random +verilator+seed+$seed
  done
fi

fault parser_pacing rtl/lsv_parser.sv '~s_axis_tready | (~frame_page_next \&' '~s_axis_tready | (1'"'"'b1 \&'
if build parser_pacing parser_tb "$out/faults/parser_pacing.sv" tests/unit/io/parser_tb.sv; then
  run parser_pacing parser_tb fail +test=basic
fi

fault parser_hold rtl/lsv_parser.sv 'header_clear = ~step_conflict;' 'header_clear = 1'"'"'b1;'
if build parser_hold parser_tb "$out/faults/parser_hold.sv" tests/unit/io/parser_tb.sv; then
  run parser_hold parser_tb fail +test=holds
fi

fault parser_voltage_hold rtl/lsv_parser.sv 'assign step_conflict = solve_running | strobe_accept;' 'assign step_conflict = 1'"'"'b0;'
if build parser_voltage_hold parser_tb "$out/faults/parser_voltage_hold.sv" tests/unit/io/parser_tb.sv; then
  run_assertion parser_voltage_hold parser_tb no_voltage_in_solve +test=holds
fi

fault parser_coefficient_page rtl/lsv_parser.sv 'load_page <= write_page;' 'load_page <= solve_page;'
if build parser_coefficient_page parser_tb "$out/faults/parser_coefficient_page.sv" tests/unit/io/parser_tb.sv; then
  run_assertion parser_coefficient_page parser_tb no_coefficient_to_solve +test=holds
fi

fault parser_step_edge rtl/lsv_parser.sv 'step_ready = step_ready_held \& ~step_header_taken;' 'step_ready = step_ready_held;'
if build parser_step_edge parser_tb "$out/faults/parser_step_edge.sv" tests/unit/io/parser_tb.sv; then
  run parser_step_edge parser_tb fail +test=edge
fi

fault parser_loading rtl/lsv_parser.sv 'step_loading = 1'"'"'b1;' 'step_loading = 1'"'"'b0;'
if build parser_loading parser_tb "$out/faults/parser_loading.sv" tests/unit/io/parser_tb.sv; then
  run parser_loading parser_tb fail +test=edge
  run parser_loading parser_tb fail +test=queued
fi

fault parser_accepted_mark rtl/lsv_parser.sv 'queue_accepted\[slot\] <= queue_valid\[slot\];' 'queue_accepted[slot] <= 1'"'"'b0;'
if build parser_accepted_mark parser_tb "$out/faults/parser_accepted_mark.sv" tests/unit/io/parser_tb.sv; then
  run parser_accepted_mark parser_tb fail +test=edge
  run parser_accepted_mark parser_tb fail +test=queued
fi

fault parser_voltage_entry rtl/lsv_parser.sv '(queue_kind\[slot\] == ENTRY_VOLTAGE$' '(1'"'"'b0'
if build parser_voltage_entry parser_tb "$out/faults/parser_voltage_entry.sv" tests/unit/io/parser_tb.sv; then
  run parser_voltage_entry parser_tb fail +test=edge
  run parser_voltage_entry parser_tb fail +test=queued
fi

# The queued-entry marks broken as in the sign-off's mutant draw
fault parser_loading_condition rtl/lsv_parser.sv 'if (queue_step_entry\[slot\] \&\& queue_accepted\[slot\] \&\& !queue_old) begin' 'if (1'"'"'b0) begin'
if build parser_loading_condition parser_tb "$out/faults/parser_loading_condition.sv" tests/unit/io/parser_tb.sv; then
  run parser_loading_condition parser_tb fail +test=queued
fi

fault_after parser_accepted_push rtl/lsv_parser.sv 'logic queue_step_entry \[DEPTH\];' 'entry_push \&\& queue_write_slot == 2'"'"'(slot)' '1'"'"'b1'
if build parser_accepted_push parser_tb "$out/faults/parser_accepted_push.sv" tests/unit/io/parser_tb.sv; then
  run parser_accepted_push parser_tb fail +test=queued
fi

fault parser_page_edge rtl/lsv_parser.sv 'page_write_active = page_write_held | page_header_taken;' 'page_write_active = page_write_held;'
if build parser_page_edge parser_tb "$out/faults/parser_page_edge.sv" tests/unit/io/parser_tb.sv; then
  run parser_page_edge parser_tb fail +test=edge
fi

# Packer, with its clock gates
gates="rtl/lsv_clock_gate.sv tb/macros/ICGx1_ASAP7_75t_R.v"
if build packer packer_tb $gates rtl/lsv_packer.sv tests/unit/io/packer_tb.sv; then
  for test in basic order backpressure reset; do
    run packer packer_tb pass +test=$test
  done
  run packer packer_tb pass +test=backpressure +verilator+seed+2
fi

if build packer_two packer_tb -GLANES=2 $gates rtl/lsv_packer.sv tests/unit/io/packer_tb.sv; then
  run packer_two packer_tb pass +test=backpressure
fi

fault packer_done rtl/lsv_packer.sv 'assign packet_done = out_final \& m_axis_tready' 'assign packet_done = out_final'
if build packer_done packer_tb $gates "$out/faults/packer_done.sv" tests/unit/io/packer_tb.sv; then
  run packer_done packer_tb fail +test=backpressure
fi

fault packer_credit rtl/lsv_packer.sv '< 3'"'"'(DEPTH))' '< 3'"'"'(DEPTH + 1))'
if build packer_credit packer_tb $gates "$out/faults/packer_credit.sv" tests/unit/io/packer_tb.sv; then
  run packer_credit packer_tb fail +test=backpressure
fi

fault packer_step_number rtl/lsv_packer.sv 'if (step_count_updated) begin' 'if (solve_done) begin'
if build packer_step_number packer_tb $gates "$out/faults/packer_step_number.sv" tests/unit/io/packer_tb.sv; then
  run packer_step_number packer_tb fail +test=basic
fi

# Configuration
if build config config_tb rtl/lsv_config.sv tests/unit/io/config_tb.sv; then
  run config config_tb pass
  run config config_tb pass +verilator+seed+2
fi

fault config_clear rtl/lsv_config.sv 'event_overrun | (flag_overrun \& ~clear_errors)' 'event_overrun | flag_overrun'
if build config_clear config_tb "$out/faults/config_clear.sv" tests/unit/io/config_tb.sv; then
  run config_clear config_tb fail
fi

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
