# Picture of the routed block, supply nets left out; it makes runs/pictures/routed.png
# QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/routed_picture.tcl, with ROUTED_DEF and
# PICTURE set to absolute paths

set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(ROUTED_DEF)

save_image -resolution 0.6 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages false} \
  $::env(PICTURE)
