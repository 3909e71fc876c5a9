# Static IR drop of the unit top

set work $::env(IR_TOP_WORK)
set supply $::env(IR_TOP_SUPPLY)
set slice_master $::env(IR_TOP_SLICE_MASTER)
set start [clock seconds]

# Read the views and the routed unit
foreach lef $::env(IR_TOP_LEFS) {
  read_lef $lef
}
read_def $::env(IR_TOP_DEF)
set block [ord::get_db_block]
puts "ir_top: read [$block getName], [llength [$block getInsts]] instances, in [expr {[clock seconds] - $start}] s"

# Find the supply nets
set supply_nets {}
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind in {POWER GROUND}} {
    if {[dict exists $supply_nets $kind]} {
      error "ir_top: more than one $kind net ([[dict get $supply_nets $kind] getName] and [$net getName])"
    }
    dict set supply_nets $kind $net
  }
}
foreach {kind rail} [list POWER $::env(IR_TOP_POWER_RAIL) GROUND $::env(IR_TOP_GROUND_RAIL)] {
  if {![dict exists $supply_nets $kind]} {
    error "ir_top: the DEF has no $kind net"
  }
  if {[[dict get $supply_nets $kind] getName] ne $rail} {
    error "ir_top: the DEF's $kind net is [[dict get $supply_nets $kind] getName], not $rail"
  }
}

# Check that the feed points' layer is each rail's top layer, where PSM puts its sources
foreach net [dict values $supply_nets] {
  set top_level 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    }
  }
  set top_layer [[$block getTech] findRoutingLayer $top_level]
  if {$top_layer eq "NULL" || [$top_layer getName] ne $::env(IR_TOP_SOURCE_LAYER)} {
    error "ir_top: [$net getName] ends on level $top_level, not on the feed points' $::env(IR_TOP_SOURCE_LAYER)"
  }
}

# Set the layer and via resistances. No Liberty is read, so the command units must be set to
# those of the platform's values (kohm and um), or they are taken as ohm and metres.
set_cmd_units -resistance kohm -capacitance fF -distance um
foreach {kind layer resistance} $::env(IR_TOP_RC) {
  set_layer_rc -$kind $layer -resistance $resistance
}

# Map the power run's names, which carry no escapes, to the database's
set db_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set db_names [string map {\\ {}} $name] $name
}

# Give every instance its power. Each one gets a value, zero included, because the network
# writer needs a current on every pin node.
set stream [open $::env(IR_TOP_POWER)]
set given [dict create]
set total 0.0
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name power
  if {![dict exists $db_names $name]} {
    error "ir_top: the power run names $name, which is not in the DEF"
  }
  set db_name [dict get $db_names $name]
  set_pdnsim_inst_power -inst $db_name -power $power
  dict set given $db_name 1
  set total [expr {$total + $power}]
}
close $stream
set missing [expr {[llength [$block getInsts]] - [dict size $given]}]
if {$missing != 0} {
  error "ir_top: $missing instances of the DEF have no row in the power run"
}
puts [format "ir_top: power of %d instances, %.3f mW in all" [dict size $given] [expr {$total * 1e3}]]

# Join every supply pin of each slice to its net. A split abstract names its pieces apart, so
# the DEF's special net, which names only the whole pin, leaves them unconnected.
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  incr slices
  if {![dict exists $given [$inst getName]]} {
    error "ir_top: slice [$inst getName] has no power"
  }
  set pins {POWER 0 GROUND 0}
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND}} {
      $iterm connect [dict get $supply_nets $kind]
      dict incr pins $kind
    }
  }
  puts "ir_top: slice [$inst getName] [dict get $pins POWER] power and [dict get $pins GROUND] ground pins"
  if {[dict get $pins POWER] == 0 || [dict get $pins GROUND] == 0} {
    error "ir_top: slice [$inst getName] has no power or no ground pin"
  }
}
if {$slices == 0} {
  error "ir_top: no instance of $slice_master in the DEF"
}

# Analyse each rail from its feed points
set_pdnsim_net_voltage -net [[dict get $supply_nets POWER] getName] -voltage $supply
set_debug_level PSM resistance 1
foreach kind {POWER GROUND} {
  set rail [[dict get $supply_nets $kind] getName]
  set sources $work/$rail.vsrc
  if {![file readable $sources]} {
    error "ir_top: no feed points for $rail ($sources)"
  }
  puts "ir_top: analysing $rail from $sources"
  analyze_power_grid -net $rail -vsrc $sources -voltage_file $work/$rail.voltage.csv
  write_pg_spice -net $rail -vsrc $sources $work/$rail.sp
  puts "ir_top: $rail done at [expr {[clock seconds] - $start}] s"
}
puts "ir_top: finished in [expr {[clock seconds] - $start}] s"
