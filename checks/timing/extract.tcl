# Parasitics of one level

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(EXTRACT_DATABASE)
set spef $::env(EXTRACT_SPEF)
file mkdir [file dirname $spef]
file delete -force $spef $spef.kind

# Read one Liberty file before the database. The SPEF takes the units of the first library,
# and without one the estimated capacitances are written a billion times too large.
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*]] 0]
read_db $database
source $platform/setRC.tcl
set block [ord::get_db_block]
puts "extract: [$block getName] from $database"

# count routed signal nets
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "extract: $routed of $signal_nets signal nets routed"

# Extract a routed level. A level without routing gets estimates from its placement, which
# the kind file beside the SPEF records, so that every report that reads it can say so.
if {$routed > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  set kind extracted
} else {
  estimate_parasitics -placement -spef_file $spef
  set kind "placement estimate"
}

if {![file exists $spef] || [file size $spef] == 0} {
  error "extract: no SPEF written to $spef"
}
set kind_file [open $spef.kind w]
puts $kind_file $kind
close $kind_file
puts "extract: wrote $spef ($kind, [file size $spef] bytes)"
