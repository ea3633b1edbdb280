# Netlist of a routed database without its physical cells, as the final stage writes it

source flow/read_design.tcl
source flow/backend_settings.tcl
read_db $::env(ROUTED_DB)

set physical_cells [list sg13g2_Corner $bond_pad_master {*}$pad_fillers {*}$filler_cells {*}$decap_cells $antenna_diode]
write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)
