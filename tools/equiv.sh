#!/usr/bin/env bash
# Equivalence of a placed level with its RTL

set -euo pipefail

top=$1
placed_def=$2
work=$3
shift 3
sources=("$@")
synth_dir=$(dirname "$placed_def")

# Work in the real folder, since the checker refuses paths through links
mkdir -p "$work/in"
work=$(realpath "$work")
placed_def=$(realpath "$placed_def")
synth_dir=$(realpath "$synth_dir")
rm -rf "$work/in/stages"
root=$(pwd)

# Gather the slow libraries, macros last
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | head -1)")
  done
done
libraries+=("$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeram_256x64.lib")

# Write the reference without the scan outputs
echo "equivalence: reference of $top"
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
$SYNTH ref --top "$top" "${library_options[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" --threads "${THREADS:-4}" -o "$work/in/ref.v" "${sources[@]}"

# Write the placed netlist without the scan outputs
echo "equivalence: placed netlist from $placed_def"
EQUIV_DEF=$placed_def EQUIV_NETLIST=$work/in/net.v $PNR "$root/tools/equiv_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }

# Let an x of the reference take any value where the RTL leaves one, as an array read past
# its end does; the proof then holds only for the values that the RTL defines.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equivalence: the reference holds x values, taken as don't care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/  /'
fi

# Take the synthesis stages as hints
cp -r "$synth_dir/stages" "$work/in/stages"

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " "${libraries[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 900"
  echo "threads: ${THREADS:-4}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Prove; only exit 0 is a pass
echo "equivalence: proving $top"
cd "$work"
set +e
$EQUIV --config job.yaml
status=$?
set -e
case $status in
  0) echo "equivalence: PASS ($top)" ;;
  1) echo "equivalence: FAIL, not equivalent ($top)" ;;
  2) echo "equivalence: FAIL, no answer ($top)" ;;
  *) echo "equivalence: FAIL, exit $status ($top)" ;;
esac
exit $status
