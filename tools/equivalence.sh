#!/usr/bin/env bash
# ==============================================================================
#  equivalence.sh                    Layout netlist against the RTL
# ==============================================================================
# Usage: tools/equivalence.sh NETLIST STAGES_DIR WORK_DIR
# Only eqcheck's exit 0 is a pass: a time-out or an undecided point fails.
set -euo pipefail

netlist=$1
stages=$2
work=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros="$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

for file in "$netlist" "$stages/hints.lec"; do
    if [ ! -s "$file" ]; then
        echo "FAIL  equivalence  missing $file"
        exit 1
    fi
done

# Inputs one folder below the real working folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Reference
libs="--lib $cells"
for lib in $macros; do libs="$libs --lib $lib"; done
gatesyn ref --top galangal_icp $libs -o "$work/in/ref.v" --findings "$work/in/findings.txt" $sources \
    > "$work/ref.log" 2>&1

# Job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'galangal_icp'"
    echo "verilog_design2_top: 'galangal_icp'"
    echo "liberty_files: ['$cells', '${macros// /\', \'}']"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'ring_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"

# Proof
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.log" 2>&1 || status=$?
grep "Verdict" "$work/eqcheck.log" | tail -1
if [ "$status" -ne 0 ]; then
    echo "FAIL  equivalence  exit $status, see $work/eqcheck.log"
    exit 1
fi
echo "PASS  equivalence  $netlist equals the RTL with scan_en held at 0"
