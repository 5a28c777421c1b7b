#!/usr/bin/env bash
# ==============================================================================
#  eco_budget.sh                     Ring node cells before and after ECO 1
# ==============================================================================
# Usage: bash tools/eco_budget.sh OUTDIR
set -euo pipefail

out=$(realpath -m "$1")
platform=$FLOW_HOME/platforms/ihp-sg13g2
mkdir -p "$out"
make --no-print-directory eco1-source

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
echo "create_clock -name ring_clk -period 50.0 [get_ports ring_clk]" > "$out/ring_node.sdc"

# ------------------------------------------------------------------------------
#  Synthesis script
# ------------------------------------------------------------------------------
spare_cells="sg13g2_sdfrbp_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1"
spare_cells="$spare_cells sg13g2_xor2_1 sg13g2_inv_2 sg13g2_buf_4 sg13g2_dlygate4sd3_1"

# Libraries, cell rules and register policy as in synth.tcl, with the ring node
# as the top.
cat > "$out/ring_node.tcl" <<EOF
lassign \$argv source netlist cells kinds
set library $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty \$library
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if {\$kinds eq "spare"} {
    set channel [open \$library]
    set names [regexp -all -inline -line {^\s*cell\s*\(\s*"?(sg13g2_\w+)} [read \$channel]]
    close \$channel
    set barred {}
    foreach {line name} \$names {
        if {[lsearch -exact {$spare_cells sg13g2_dfrbpq_1 sg13g2_tiehi sg13g2_tielo} \$name] < 0} {
            lappend barred \$name
        }
    }
    set_dont_use \$barred
} else {
    set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_rtl -top icp_ring_node \$source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4
read_sdc $out/ring_node.sdc

synthesize
report_cell_usage -flat > \$cells
write_netlist \$netlist
EOF

# ------------------------------------------------------------------------------
#  Base and patched node
# ------------------------------------------------------------------------------
# The second pass builds from the spare cell types alone. The synthesis maps
# no register onto a scan flop, so the plain flop of the same family stands in
# for sg13g2_sdfrbp_1 there.
for kinds in library spare; do
    for version in base patched; do
        source=rtl/icp_ring_node.v
        if [ "$version" = patched ]; then
            source=build/galangal_icp_eco1/src/rtl/icp_ring_node.v
        fi
        name=${version}_$kinds
        gatesyn "$out/ring_node.tcl" "$source" "$out/$name.v" "$out/$name.cells" "$kinds" \
            > "$out/$name.log" 2>&1
    done
done

# ------------------------------------------------------------------------------
#  Difference by cell type
# ------------------------------------------------------------------------------
for kinds in library spare; do
    for version in base patched; do
        grep -o '^ *sg13g2_[a-z0-9_]* ' "$out/${version}_$kinds.v" | sort | uniq -c \
            | awk '{print $2, $1}' > "$out/${version}_$kinds.count"
    done
    join -a1 -a2 -e 0 -o 0,1.2,2.2 "$out/base_$kinds.count" "$out/patched_$kinds.count" \
        | awk 'BEGIN {printf "%-22s %6s %8s %6s\n", "cell", "base", "patched", "added"}
               {printf "%-22s %6d %8d %6d\n", $1, $2, $3, $3 - $2; base += $2; patched += $3}
               END {printf "%-22s %6d %8d %6d\n", "total", base, patched, patched - base}' \
        > "$out/difference_$kinds.txt"
    echo "Cells by type, $kinds pass"
    cat "$out/difference_$kinds.txt"
    echo
done
