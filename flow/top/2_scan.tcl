# Unit scan flop swap

source flow/top/setup.tcl
stage_begin scan
stage_load 1_floorplan

set block [ord::get_db_block]

# Leave the synchronizer stages out. Synthesis keeps the stage1 and stage2
# registers of sxu_sync_bit and sxu_reset_sync under their own names, and
# no other register has them.
proc in_synchronizer {name} {
  regexp {[./]stage[12](\$|$)} $name
}

# List the flops, leaving out the slices
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lappend flops $inst
  }
}

# Swap each flop for the scan flop of the same edge, drive and threshold
# voltage. The scan input stays open until the chains are stitched by
# location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst $flops {
  set name [$inst getName]
  if {[in_synchronizer $name]} {
    incr kept
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x\d+)} $master_name {SDF\1\2} twin_name]} {
    error "flop $name ($master_name) has no scan twin"
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan twin $twin_name of $name is not in the libraries"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {$kept == 0} {
  error "no synchronizer stage found among [llength $flops] flops"
}
puts "swapped $swapped flops for scan flops, kept $kept synchronizer flops"

stage_save 2_scan
