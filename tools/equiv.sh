#!/bin/sh
# Equivalence of a netlist of lsv with its RTL, scan held off
# Use: tools/equiv.sh WORK NETLIST STAGES RTL... (STAGES is the synthesis stages folder)
set -eu

work=$1
netlist=$2
stages=$3
shift 3

# eqcheck refuses a path through a symbolic link and inputs in its working folder,
# so it runs in the resolved folder with every input one folder below.
mkdir -p "$work"
work=$(realpath "$work")
inputs="$work/in"
rm -rf "$inputs"
mkdir -p "$inputs"

threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}

# Libraries
# The slow RVT, LVT and SLVT cells (placement repair may swap to SLVT), the macros' Liberty last
platform=$FLOW_HOME/platforms/asap7
libraries=""
for vt in RVT LVT SLVT; do
  for group in SIMPLE AO OA INVBUF SEQ; do
    for lib in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      libraries="$libraries $lib"
    done
  done
done
libraries="$libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib"
for lib in $libraries; do
  test -f "$lib" || { echo "equiv: missing library $lib"; exit 5; }
done

# Reference without the scan outputs, which the RTL ties low
lib_options=""
for lib in $libraries; do
  lib_options="$lib_options --lib $lib"
done
gatesyn ref --top lsv $lib_options --remove-port scan_out \
  --findings "$inputs/ref.findings" -o "$inputs/ref.v" "$@" > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  echo "equiv: the reference could not be written"
  exit 4
}

# Netlist copy without the scan outputs and the tap cells
# scan_out becomes an internal wire, so the last flop of each chain keeps its load.
awk '
  /^module lsv[ (]/ { header = 1 }
  header && /^ *scan_out\);/ { sub(/,$/, ");", previous); print previous; previous = ""; header = 0; next }
  header && /^ *scan_out,/ { next }
  header && /\);/ { header = 0 }
  /^ *output \[15:0\] scan_out;/ { sub(/output/, "wire") }
  /^ *TAPCELL_ASAP7_75t_[RLS]+ / { skip = 1 }
  skip { if (/;[ \t]*$/) skip = 0; next }
  { if (previous != "") print previous; previous = $0 }
  END { if (previous != "") print previous }
' "$netlist" > "$inputs/net.v"
if grep -q '^ *output .*scan_out' "$inputs/net.v" || ! grep -q '^ *wire \[15:0\] scan_out;' "$inputs/net.v"; then
  echo "equiv: scan_out was not taken off the netlist copy"
  exit 3
fi

cp -r "$stages" "$inputs/stages"

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'lsv'"
  echo "verilog_design2_top: 'lsv'"
  printf 'liberty_files: ['
  separator=""
  for lib in $libraries; do
    printf "%s'%s'" "$separator" "$lib"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
case $status in
  0) echo "equiv: equivalent" ;;
  1) echo "equiv: NOT equivalent" ;;
  2) echo "equiv: no answer within the budget" ;;
  *) echo "equiv: eqcheck refused the job or could not run (exit $status)" ;;
esac
exit $status
