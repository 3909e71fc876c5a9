# Unit clock layers

# Keep every net from a clock port to a slice clock pin on M6 and M7. Run
# it after the clock tree and before global routing, so the tree's own
# nets are the ones held; the top's leaf nets stay on all layers.
set slice_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set slice_names [$inst getName] 1
  }
}

set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[get_property $clock sources]
}

set held_nets {}
foreach pin [get_fanout -from $clock_sources -endpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || ![dict exists $slice_names [get_full_name $cell]]} {
    continue
  }
  foreach net [get_nets -quiet -of_objects [get_fanin -to $pin -flat]] {
    lappend held_nets [get_full_name $net]
  }
}
set held_nets [lsort -unique $held_nets]
if {[llength $held_nets] == 0} {
  error "no net leads from a clock port to a slice clock pin"
}
set_net_routing -layers M6-M7 $held_nets
puts "clock layers M6-M7 on [llength $held_nets] nets: [join [lrange $held_nets 0 9] { }]"
