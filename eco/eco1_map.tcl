# ==============================================================================
#  eco1_map.tcl                      ECO 1 on spare cells of the ring node
# ==============================================================================
# Base nets are named by an instance pin of the synthesized netlist, never by
# net name, because the layout's repairs rename nets. The combinational cells
# named here come from synthesis and keep their names through the layout.
# Synthesis names them afresh when it runs with other settings: the four
# decodes below are those of release 1.7's netlist, found by
# eco/eco1_names.py from the cells of release 1.4 to 1.6.
# The output pin of each kind is given with its cell.

# ------------------------------------------------------------------------------
#  Spare kinds
# ------------------------------------------------------------------------------
set eco_kinds {
    flop   {sg13g2_sdfrbp_1       Q}
    nand   {sg13g2_nand2_1        Y}
    nor    {sg13g2_nor2_1         Y}
    aoi    {sg13g2_a21oi_1        Y}
    oai    {sg13g2_o21ai_1        Y}
    xor    {sg13g2_xor2_1         X}
    mux    {sg13g2_mux2_1         X}
    inv    {sg13g2_inv_2          Y}
    buf    {sg13g2_buf_4          X}
    delay  {sg13g2_dlygate4sd3_1  X}
}

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
# Each row is {ROLE KIND {PIN SOURCE ...}}. Four decodes are taken from the
# base: _102172_/Y is high in the data word of a read for this node,
# _132512_/Y in that of a write, _102789_/Y at address 0x00 and _102116_/Y at
# address 0x20. The D pin of a selected_address flop carries the ring input
# bit of the same number.
# A flag's next state is (new_result & flag) | (seen & ~clear), so a set wins
# over a clear at the same edge.
set eco_cells {
    {windows_kept       flop  {D       {pin {u_status_crossing.sink_data[6]$_DFFE_PP0P_} Q}
                               CLK     {clock ring}
                               RESET_B {reset ring}
                               SCD     {scan}
                               SCE     {scan_enable}}}
    {new_result         xor   {A       {pin {u_status_crossing.sink_data[6]$_DFFE_PP0P_} Q}
                               B       {role windows_kept}}}

    {status_write_low   nand  {A       {pin _132512_ Y}
                               B       {pin _102116_ Y}}}
    {status_write       inv   {A       {role status_write_low}}}

    {overflow_keep      nand  {A       {role status_write}
                               B       {pin {u_ring_node.selected_address[6]$_DFF_PP0_} D}}}
    {overflow_hold_low  nand  {A       {role overflow_seen}
                               B       {role overflow_keep}}}
    {overflow_set_low   nand  {A       {role new_result}
                               B       {pin {u_status_crossing.sink_data[4]$_DFFE_PP0P_} Q}}}
    {overflow_next      nand  {A       {role overflow_set_low}
                               B       {role overflow_hold_low}}}
    {overflow_seen      flop  {D       {role overflow_next}
                               CLK     {clock ring}
                               RESET_B {reset ring}
                               SCD     {scan}
                               SCE     {scan_enable}}}

    {singular_keep      nand  {A       {role status_write}
                               B       {pin {u_ring_node.selected_address[7]$_DFF_PP0_} D}}}
    {singular_hold_low  nand  {A       {role singular_seen}
                               B       {role singular_keep}}}
    {singular_set_low   nand  {A       {role new_result}
                               B       {pin {u_status_crossing.sink_data[2]$_DFFE_PP0P_} Q}}}
    {singular_next      nand  {A       {role singular_set_low}
                               B       {role singular_hold_low}}}
    {singular_seen      flop  {D       {role singular_next}
                               CLK     {clock ring}
                               RESET_B {reset ring}
                               SCD     {scan}
                               SCE     {scan_enable}}}

    {status_read_low    nand  {A       {pin _102172_ Y}
                               B       {pin _102116_ Y}}}
    {status_read        inv   {A       {role status_read_low}}}
    {overflow_read      mux   {A0      {pin {u_ring_node.ring_out_data[6]$_DFF_PP0_} D}
                               A1      {role overflow_seen}
                               S       {role status_read}}}
    {singular_read      mux   {A0      {pin {u_ring_node.ring_out_data[7]$_DFF_PP0_} D}
                               A1      {role singular_seen}
                               S       {role status_read}}}

    {identifier_low     aoi   {A1      {pin _102172_ Y}
                               A2      {pin _102789_ Y}
                               B1      {pin {u_ring_node.ring_out_data[0]$_DFF_PP0_} D}}}
    {identifier         inv   {A       {role identifier_low}}}
}

# ------------------------------------------------------------------------------
#  Splices
# ------------------------------------------------------------------------------
# A read of STATUS or ID forwards the read value, in which the base holds 0
# at these bits, so the new value only replaces or sets them on such a read.
set eco_splices {
    {{u_ring_node.ring_out_data[0]$_DFF_PP0_} D identifier}
    {{u_ring_node.ring_out_data[6]$_DFF_PP0_} D overflow_read}
    {{u_ring_node.ring_out_data[7]$_DFF_PP0_} D singular_read}
}
