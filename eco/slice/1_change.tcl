# Slice ECO: the set fold on spare gates

source [file join [file dirname [info script]] settings.tcl]

# read release 1.1's routed slice
set ::clock_tree_built 1
read_db $start_database
read_sdc $sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the fold from the patched edge expander: the key bit that each set bit takes, from
# set bit 5 down to bit 0.
set channel [open $expander_source]
set text [read $channel]
close $channel
if {![regexp {\^ \{(key\[e\]\[[0-9]+\](?:, key\[e\]\[[0-9]+\])*)\};} $text -> term]} {
  error "no fold term found in $expander_source"
}
set fold {}
foreach bit [lreverse [regexp -all -inline {[0-9]+} [regsub -all {key\[e\]} $term ""]]] {
  lappend fold $bit
}
if {[llength $fold] != $set_bits} {
  error "the fold term of $expander_source has [llength $fold] bits, expected $set_bits"
}
puts "fold: key bits [join $fold {, }] into set bits 0 to [expr {$set_bits - 1}]"

# the net on a pin, and the instance that drives a net
proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name is missing"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# List the gates: one for each set bit whose key bit is not a constant in its bank
set gates {}
for {set element 0} {$element < $banks} {incr element} {
  for {set bit 0} {$bit < $set_bits} {incr bit} {
    set key_bit [lindex $fold $bit]
    set set_flop [format $set_flop_pattern [expr {$element * $set_bits + $bit}]]
    set key_flop [format $key_flop_pattern [expr {$element * $key_bits + $key_bit}]]
    set key_net [pin_net $key_flop D]
    set driver [net_driver $key_net]
    if {$driver ne "NULL" && [string match TIELO* [[$driver getMaster] getName]]} {
      puts "fold: $set_flop keeps its D, since $key_flop is tied low"
      continue
    }
    if {$driver ne "NULL" && [string match TIEHI* [[$driver getMaster] getName]]} {
      error "$key_flop is tied high: the fold would invert $set_flop"
    }
    lappend gates [list $set_flop $key_flop $key_net]
  }
}
puts "fold: [llength $gates] exclusive gates needed"

# Check that the resynthesized netlist, which equivalence compares with the result, keeps
# every register of the change under its name
set channel [open $synth_netlist]
set netlist [read $channel]
close $channel
foreach gate $gates {
  foreach flop [lrange $gate 0 1] {
    if {[string first "\\$flop " $netlist] < 0} {
      error "$flop is not in $synth_netlist"
    }
  }
}
puts "fold: every changed register stands in $synth_netlist"

# Pair each gate with the nearest free spare XOR2, shortest pairs first
set spares {}
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}_*_xor2_*" [$inst getName]]} {
    lappend spares $inst
  }
}
set pairs {}
foreach gate $gates {
  set flop [$block findInst [lindex $gate 0]]
  set fx [[$flop getBBox] xMin]
  set fy [[$flop getBBox] yMin]
  foreach spare $spares {
    set distance [expr {abs([[$spare getBBox] xMin] - $fx) + abs([[$spare getBBox] yMin] - $fy)}]
    lappend pairs [list $distance [lindex $gate 0] [$spare getName]]
  }
}
set chosen [dict create]
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance flop_name spare_name
  if {[dict exists $chosen $flop_name] || [dict exists $taken $spare_name]} {
    continue
  }
  dict set chosen $flop_name [list $spare_name $distance]
  dict set taken $spare_name 1
}
if {[dict size $chosen] != [llength $gates]} {
  error "only [dict size $chosen] spare XOR2 for [llength $gates] gates"
}

# Cut each set flop's D from its net and put the spare between them
set touched [dict create]
set changes {}
set index 0
foreach gate $gates {
  lassign $gate set_flop key_flop key_net
  lassign [dict get $chosen $set_flop] spare_name distance
  set spare [$block findInst $spare_name]
  set flop [$block findInst $set_flop]
  set d_pin [$flop findITerm D]
  set set_net [$d_pin getNet]

  # free the spare's inputs from its group's tie net
  # The spares and their tie nets are dont_touch against repairs, so the hold is lifted for
  # the edit and put back after it.
  set input_a [$spare findITerm A]
  set input_b [$spare findITerm B]
  set tie_net [$input_a getNet]
  $spare setDoNotTouch 0
  $tie_net setDoNotTouch 0
  foreach input [list $input_a $input_b] {
    if {[$input getNet] ne "NULL"} {
      dict set touched [[$input getNet] getName] 1
      $input disconnect
    }
  }

  # join the old set bit and the key bit to its inputs, and its output to the flop
  set output ""
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] ne "NULL"} {
    error "spare $spare_name has no free output"
  }
  set new_net_name [format "%s_%02d" $net_prefix $index]
  set new_net [odb::dbNet_create $block $new_net_name]
  $d_pin disconnect
  $input_a connect $set_net
  $input_b connect $key_net
  $output connect $new_net
  $d_pin connect $new_net
  $spare setDoNotTouch 1
  $tie_net setDoNotTouch 1
  foreach net [list $set_net $key_net $new_net] {
    dict set touched [$net getName] 1
  }
  lappend changes [list $set_flop $key_flop $spare_name [[$spare getMaster] getName] \
    [format %.2f [expr {double($distance) / $dbu}]] [$set_net getName] [$key_net getName] $new_net_name [$tie_net getName]]
  incr index
}

# Write the change list
set channel [open $change_list w]
puts $channel "set_flop,key_flop,spare,cell,distance_um,cut_net,key_net,new_net,freed_tie_net"
foreach change $changes {
  puts $channel [join $change ,]
}
close $channel
puts "change list: [llength $changes] gates in $change_list"

# Take the wires off every touched net, so that only they are routed again
set nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend nets $name
}
set channel [open $touched_list w]
puts $channel [join $nets "\n"]
close $channel
puts "touched nets: [llength $nets] in $touched_list"

write_stage 1_change
