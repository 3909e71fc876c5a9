# Netlist of a placed or routed level

set database $::env(NETLIST_DATABASE)
set netlist $::env(NETLIST_FILE)
file mkdir [file dirname $netlist]

read_db $database
set block [ord::get_db_block]

# Leave out the cells without logic, which have no behavioural model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "netlist: [$block getName] from $database written to $netlist, without [llength $physical] physical-only masters"
