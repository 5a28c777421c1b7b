#!/usr/bin/env bash
# ==============================================================================
#  frozen_units.sh                   Gated units proved against the frozen
# ==============================================================================
# Usage: tools/frozen_units.sh UNIT_LIST FROZEN_RTL GATED_RTL WORK_DIR
# Only eqcheck's exit 0 is a pass: an undecided proof fails.
set -uo pipefail

list=$1
frozen=$2
gated=$3
work=$4
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

if [ ! -s "$list" ] || [ -z "$(ls "$frozen"/*.v 2>/dev/null)" ] || [ -z "$(ls "$gated"/*.v 2>/dev/null)" ]; then
    echo "FAIL  frozen_units  missing unit list or RTL"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
frozen_sources=$(realpath "$frozen"/*.v)
gated_sources=$(realpath "$gated"/*.v)

proofs=0
failures=0
row=0
while read -r unit check clocks frozen_parameters gated_parameters boxes reason; do
    case "$unit" in ''|'#'*) continue ;; esac
    row=$((row + 1))
    [ "$check" = prove ] || continue
    proofs=$((proofs + 1))
    started=$SECONDS

    # Options of this row
    frozen_options=""
    gated_options=""
    [ "$frozen_parameters" = - ] || for parameter in ${frozen_parameters//,/ }; do frozen_options+=" -G $parameter"; done
    [ "$gated_parameters" = - ] || for parameter in ${gated_parameters//,/ }; do gated_options+=" -G $parameter"; done
    if [ "$boxes" != - ]; then
        box_options=" --boxes-by-parameters"
        for box in ${boxes//,/ }; do box_options+=" --blackbox $box"; done
        frozen_options+=$box_options
        gated_options+=$box_options
    fi

    # Inputs one folder below the real working folder
    proof=$work/${unit}_$row
    mkdir -p "$proof/in"

    # Reference and netlist
    gatesyn ref --top "$unit" $frozen_options --lib "$cells" -o "$proof/in/ref.v" \
        --findings "$proof/in/findings.txt" $frozen_sources > "$proof/ref.log" 2>&1
    gatesyn --top "$unit" $gated_options --lib "$cells" --threads 4 --same-polarity --provable \
        --stages "$proof/in/stages" -o "$proof/in/net.v" $gated_sources > "$proof/synth.log" 2>&1
    if [ ! -s "$proof/in/ref.v" ] || [ ! -s "$proof/in/net.v" ]; then
        echo "FAIL  $unit  reference or netlist not written, see $proof"
        failures=$((failures + 1))
        continue
    fi

    # Job
    # Several clocks leave glitches and crossings unchecked, as in the
    # layout's equivalence check. The crossings have their own proof.
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$unit'"
        echo "verilog_design2_top: '$unit'"
        echo "liberty_files: ['$cells']"
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: ['${clocks//,/\', \'}']"
        [[ $clocks == *,* ]] && echo "control_rule: off"
        echo "constants: {scan_en: 0}"
        echo "clock_gates: as_enables"
        echo "hints: ['in/stages']"
        echo "threads: 4"
        echo "budget_wall_s: 300"
    } > "$proof/job.yaml"

    # Proof
    status=0
    (cd "$proof" && eqcheck --config job.yaml) > "$proof/eqcheck.log" 2>&1 || status=$?
    seconds=$((SECONDS - started))
    shown="$unit"
    [ "$gated_parameters" = - ] || shown+=" ($gated_parameters)"
    [ "$boxes" = - ] || shown+=" with ${boxes//,/, } boxed"
    if [ "$status" -eq 0 ]; then
        echo "PASS  $shown  equal to the frozen unit ($seconds s)"
    else
        echo "FAIL  $shown  eqcheck exit $status after $seconds s, see $proof/eqcheck.log"
        grep "Verdict" "$proof/eqcheck.log" | tail -1 | cut -c 1-300 | sed 's/^/      /'
        failures=$((failures + 1))
    fi
done < "$list"

if [ "$proofs" -eq 0 ]; then
    echo "FAIL  frozen_units  no prove rows in $list"
    exit 1
fi
if [ "$failures" -ne 0 ]; then
    echo "FAIL  frozen_units  $failures of $proofs proofs failed"
    exit 1
fi
echo "PASS  frozen_units  $proofs proofs, scan_en held at 0"
