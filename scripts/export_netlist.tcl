# Verilog netlist of a layout database for simulation

set path $::env(CHECK_DB)
if {![file exists $path]} {
  puts "FAIL export_netlist: no database $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]

# A net that shares its name with an instance (the scan head delays) is renamed in this copy,
# since Verilog keeps nets and instances in one name space and simulators refuse the pair.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "export_netlist: $renamed net(s) renamed apart from instances"

write_verilog $::env(NETLIST_OUT)
