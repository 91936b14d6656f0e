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
set hidden {M1 M2 M8 M9}
if {[info exists ::env(PICTURE_HIDE)]} { lappend hidden {*}$::env(PICTURE_HIDE) }
foreach layer $hidden {
  gui::set_display_controls "Layers/$layer" visible false
}

# Highlight the cells that match PICTURE_MARK, a list of name patterns, where it is given
if {[info exists ::env(PICTURE_MARK)]} {
  foreach pattern $::env(PICTURE_MARK) {
    set count [select -type Inst -name $pattern -highlight 0]
    puts "picture: $count cells marked by $pattern"
  }
}

# Draw the whole die, since the viewer has no window size of its own here, or the box in um that PICTURE_AREA
# gives
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $scale} }]
if {[info exists ::env(PICTURE_AREA)]} { set area $::env(PICTURE_AREA) }
set png $::env(PICTURE_PNG)
file delete $png
save_image -area $area -width $::env(PICTURE_WIDTH) $png
if {![file exists $png]} {
  error "picture: no image written to $png"
}
puts "picture: wrote $png"
