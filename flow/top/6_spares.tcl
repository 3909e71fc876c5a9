# Unit spare cells

source flow/top/setup.tcl
source flow/spares.tcl
stage_begin spares
stage_load 5_global_place

# One group: gates in LVT at twice the slice's drive, flops and ties in RVT, inputs on the
# group's tie cells
set spare_kinds {
  {inv_small INVx4_ASAP7_75t_L}
  {inv_large INVx8_ASAP7_75t_L}
  {buf_small BUFx4_ASAP7_75t_L}
  {buf_large BUFx8_ASAP7_75t_L}
  {nand2 NAND2x2_ASAP7_75t_L}
  {nor2 NOR2x2_ASAP7_75t_L}
  {xor2_a XOR2x2_ASAP7_75t_L}
  {xor2_b XOR2x2_ASAP7_75t_L}
  {xnor2_a XNOR2x2_ASAP7_75t_L}
  {xnor2_b XNOR2x2_ASAP7_75t_L}
  {aoi21 AOI21x1_ASAP7_75t_L}
  {oai21 OAI21x1_ASAP7_75t_L}
  {aoi22 AOI22x1_ASAP7_75t_L}
  {oai22 OAI22x1_ASAP7_75t_L}
  {flop_a DFFHQNx2_ASAP7_75t_R}
  {flop_b DFFHQNx2_ASAP7_75t_R}
  {tie_low TIELOx1_ASAP7_75t_R}
  {tie_high TIEHIx1_ASAP7_75t_R}
}
set spare_tied_high {nand2 xnor2_a xnor2_b aoi21 aoi22}

# An even 40 um grid, and a group within reach of every cell of the merger and the dispatcher
insert_spare_groups spare $spare_kinds $spare_tied_high 40.0 $spare_reach $spare_units

stage_save 6_spares
