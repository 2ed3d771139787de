#!/bin/bash
# ECO 2 equivalence check
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tools/equiv_eco2.sh NETLIST RTL_FILES.." >&2
  exit 2
fi

netlist=$(realpath "$1")
shift
root=$(pwd)
eco2=$(realpath -m "${ECO2:-build/catawba_pme_eco2}")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Read every threshold, since repair may use any of them
libs=()
for vt in LVT SLVT RVT; do
  libs+=($lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*)
done
libs+=($lib_dir/fakeram_256x128.lib $root/build/pme_lane/views/pme_lane_slow.lib)

# Work in the real folder, since the checker refuses a path through a link
work=$(realpath -m "$eco2/equiv")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Write the reference from the patched RTL, with the lanes as boxes and without the scan outputs
echo "equiv: writing the RTL reference"
rtl=()
for file in "$@"; do
  case "$file" in
    /*) rtl+=("$file") ;;
    *) rtl+=("$root/$file") ;;
  esac
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top catawba_pme "${lib_args[@]}" --blackbox pme_lane --remove-port scan_out \
  --findings in/findings.txt -o in/ref.v "${rtl[@]}" > ref.log 2>&1

# Copy the synthesis stages, which guide the proof
cp -r "$eco2/synth/stages" in/stages

# Copy the netlist without its scan outputs
echo "equiv: stripping scan_out from the netlist"
python3 "$root/tools/strip_port.py" scan_out "$netlist" in/stripped.v

# Tie the lanes' scan inputs in the copy as the RTL does
# The chains pass through the lanes, and the RTL ties those pins low until they are stitched.
python3 - in/stripped.v in/net.v <<'TIE'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\.scan_in\(\{[^}]*\}\)", ".scan_in(8'h00)", text)
print(f"equiv: {count} lane scan inputs tied low")
open(sys.argv[2], "w").write(text)
TIE

golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
  golden_x=dont_care
fi

# Write the job
# Both clocks are listed, so the control rule is off and crossings stay unchecked here. The used
# spare flops keep their spare names, and the registers are free, so the checker pairs them with
# the new registers by function. The idle spares hold a tied data input and feed only scan inputs,
# which scan_en at 0 leaves unread.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'catawba_pme'
verilog_design2_top: 'catawba_pme'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 900
report_json: 'report.json'
JOB

# Prove it
echo "equiv: proving $(basename "$netlist") against the patched RTL"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -5 eqcheck.log
echo "equiv: exit $status (only 0 passes)"
exit $status
