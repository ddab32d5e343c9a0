# Read back a hand-off netlist in Yosys, its cells taken from their Liberty as black boxes

set top $::env(HANDOFF_TOP)
foreach lib $::env(HANDOFF_LIBS) {
  yosys read_liberty -lib $lib
}
yosys read_verilog $::env(HANDOFF_NETLIST)
yosys hierarchy -check -top $top
yosys stat

# Scan chain ports and scan flops
yosys select -assert-count 1 i:scan_in
yosys select -assert-count 1 o:scan_out
yosys select -assert-min 1 t:SDFH*
yosys select -count t:SDFH*

# Macros and partitions
foreach {cell count} $::env(HANDOFF_CELLS) {
  yosys select -assert-count $count t:$cell
}
yosys log "handoff_read_netlist: $top links, with scan_in, scan_out and scan flops, and $::env(HANDOFF_CELLS)"
