# Slice ECO settings

# The frozen flow's settings: technology, cells, corners, and SLICE_BUILD_DIR as this ECO's
# build folder
source [file join [file dirname [info script]] .. .. flow slice settings.tcl]

# Start and patched sources
set start_database [setting ECO_START_DATABASE build/sxu_slice/final.odb]
set expander_source [setting ECO_EXPANDER build/eco/src/rtl/slice/sxu_edge_expander.sv]
set synth_netlist $build_dir/synth.v

# Issue register of the edge expander: four banks of a 6-bit set and a 14-bit key
set banks 4
set set_bits 6
set key_bits 14
set set_flop_pattern {u_back.u_expander.edge_set[%d]$_DFF_P_}
set key_flop_pattern {u_back.u_expander.edge_key[%d]$_DFF_P_}

# Spares and the names of what the change adds
set spare_prefix spare
set net_prefix eco_set_fold
set change_list $build_dir/changes.csv
set touched_list $build_dir/touched_nets.txt
