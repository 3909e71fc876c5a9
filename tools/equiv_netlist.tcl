# Placed netlist for equivalence

# Arguments from the environment: placed DEF, netlist to write
set placed_def $::env(EQUIV_DEF)
set netlist $::env(EQUIV_NETLIST)

# Read the technology, cells and macros
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $placed_def

# Take the scan outputs off, since the reference ties them low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Write the netlist without taps and fill
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
