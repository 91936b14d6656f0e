# Layout picture of a placed level

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, memories and the M5 to M7 straps, without rails, bump straps, tracks and pin shapes
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
foreach layer {M1 M2 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}

# Draw the whole die, since the viewer has no window size of its own here
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $scale} }]
set png $::env(PICTURE_PNG)
file delete $png
save_image -area $area -width $::env(PICTURE_WIDTH) $png
if {![file exists $png]} {
  error "picture: no image written to $png"
}
puts "picture: wrote $png"
