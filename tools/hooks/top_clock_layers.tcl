# Unit clock layers

# Keep every net from a clock port to a slice clock pin on M6 and M7. Run
# it after the clock tree and before global routing, so the tree's own
# nets are the ones held; the top's leaf nets stay on all layers. Each
# slice clock pin is followed back through the tree's buffers to its port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set held_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach port $clock_ports {
    set iterm [$inst findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      dict set held_nets [$net getName] 1
      if {[llength [$net getBTerms]] > 0} {
        break
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        error "clock net [$net getName] to [$inst getName]/$port has no driver"
      }
      set inputs {}
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          lappend inputs [$candidate getNet]
        }
      }
      if {[llength $inputs] != 1} {
        error "clock path to [$inst getName]/$port passes [$driver getName], which has [llength $inputs] inputs"
      }
      set net [lindex $inputs 0]
    }
    if {[llength [$net getBTerms]] == 0} {
      error "clock path to [$inst getName]/$port does not reach a port"
    }
  }
}
set held_nets [lsort [dict keys $held_nets]]
if {[llength $held_nets] == 0} {
  error "no net leads from a clock port to a slice clock pin"
}
set_net_routing -layers M6-M7 $held_nets
puts "clock layers M6-M7 on [llength $held_nets] nets: [join [lrange $held_nets 0 9] { }]"
