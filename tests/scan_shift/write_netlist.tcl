# ==============================================================================
#  write_netlist.tcl                 Netlist of a stitched layout stage
# ==============================================================================
# Run by the layout tool from the repository root, with SCAN_DB naming the
# database and SCAN_NETLIST the Verilog to write.

source flow/settings.tcl
source $MACRO_LIST

foreach name {SCAN_DB SCAN_NETLIST} {
    if {![info exists env($name)]} {
        puts "FAIL  write_netlist  $name is not set"
        exit 1
    }
}
if {![file exists $env(SCAN_DB)]} {
    puts "FAIL  write_netlist  missing $env(SCAN_DB)"
    exit 1
}

read_lef $TECH_LEF
read_lef $STDCELL_LEF
foreach lef $MACRO_LEF { read_lef $lef }
read_db $env(SCAN_DB)

file mkdir [file dirname $env(SCAN_NETLIST)]
write_verilog $env(SCAN_NETLIST)
puts "PASS  write_netlist  $env(SCAN_NETLIST) from $env(SCAN_DB)"
