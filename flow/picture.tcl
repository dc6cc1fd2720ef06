set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the supply nets would hide the cells; save_image takes one display option, so the ground net is
# marked as power in this session to be hidden with it
[[ord::get_db_block] findNet VSS] setSigType POWER
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} $::env(PICTURE)
