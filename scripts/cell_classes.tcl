# Cell classes of the top

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

proc must_exist {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

proc say {text} {
  puts "cells: $text"
}

proc area_of {master} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}
}

# Name the class of a spine cell, by master for the physical cells and by the names
# that the flow and the repairs give the cells they add
proc cell_class {name master} {
  # Match fill and decap masters
  if {[string match FILLER* $master] || [string match DECAP* $master]} { return "fill and decap" }

  # Match the tap master, endcaps included
  if {[string match TAPCELL* $master]} { return "taps and endcaps" }

  # Match tie masters, the repair's copies included
  if {[string match TIEHI* $master] || [string match TIELO* $master]} { return "tie cells" }

  # Match the scan stitch's latches
  if {[string match scan_lockup_* $name]} { return "lock-up latches" }

  # Match the port step's buffers
  if {[string match port_buffer* $name] || [string match port_output_buffer_* $name]} { return "port buffers" }

  # Match the tree builder, root delay and bank leaf names
  foreach pattern {clkbuf_* axi_aclk_root* *_clock_buffer} {
    if {[string match $pattern $name]} { return "clock tree" }
  }

  # Match hold repair's names
  if {[string match hold* $name]} { return "hold buffers" }

  # Match placement and design repair's names
  if {[string match rebuffer* $name] || [string match load_slew* $name]} { return "repair buffers" }

  # Match cones rebuilt by setup repair
  if {[string match remap* $name]} { return "rebuilt logic" }
  return "synthesis logic"
}

set classes {"clock tree" "hold buffers" "repair buffers" "rebuilt logic" "port buffers" "lock-up latches"
  "tie cells" "taps and endcaps" "fill and decap" "synthesis logic"}

# Libraries of the corner, the banks' view and the slice's view
say "reading the $corner libraries"
set tag [dict get {slow SS fast FF typ TT} $corner]
foreach vt {RVT LVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [must_exist $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $tag]]
  }
}
read_liberty [must_exist $platform/lib/NLDM/fakeram_256x64.lib]
read_liberty [must_exist $::env(SLICE_VIEWS)/exc_slice_$corner.lib]

# Layout from a database, or from DEF with the cells' and blocks' LEF
set layout [must_exist $::env(DB)]
say "reading $layout"
if {[file extension $layout] eq ".def"} {
  read_lef [must_exist $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [must_exist $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [must_exist $platform/lef/fakeram_256x64.lef]
  read_lef [must_exist $::env(SLICE_VIEWS)/exc_slice.lef]
  read_def $layout
} else {
  read_db $layout
}
read_spef [must_exist $::env(SPEF)]
set ::clock_tree_built 1
read_sdc [must_exist $::env(SDC)]
set block [ord::get_db_block]

# Count and area by class
set count [dict create]
set area [dict create]
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
set blocks 0
set hold_buffers {}
set stray_clock_cells {}
set insts [$block getInsts]
say "sorting [llength $insts] instances"
foreach inst $insts {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr blocks
    continue
  }
  set name [$inst getName]
  set class [cell_class $name [$master getName]]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [area_of $master]}]
  if {$class eq "hold buffers"} { lappend hold_buffers $name }

  # Note any added cell on a clock net that the names miss
  if {$class ni {"clock tree" "synthesis logic"}} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend stray_clock_cells $name
      }
    }
  }
}
say "$blocks slices and banks left out"

say [format "%-18s %7s %10s" class cells "area um2"]
set total_count 0
set total_area 0.0
foreach class $classes {
  say [format "%-18s %7d %10.2f" $class [dict get $count $class] [dict get $area $class]]
  incr total_count [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
say [format "%-18s %7d %10.2f" total $total_count $total_area]
say "[llength $stray_clock_cells] cells of other added classes drive clock nets"

# Delay of a buffer on a path, from its input to its output
proc buffer_delay {path name} {
  set before ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} { set before [get_property $point arrival] }
    if {$pin eq "$name/Y" && $before ne ""} { return [expr {[get_property $point arrival] - $before}] }
  }
  error "hold buffer $name is not on its own worst early path"
}

# Hold buffers by the clocks of the worst early path through each
say "tracing [llength $hold_buffers] hold buffers at $corner"
set kinds {"clk to clk" "clk to axi_aclk" "axi_aclk to clk" "axi_aclk to axi_aclk" "port paths" "no timed path"}
foreach kind $kinds {
  set held($kind) 0
  set held_area($kind) 0.0
  set scan_ends($kind) 0
  set worst($kind) ""
  set surplus($kind) 0
  set most_without($kind) ""
}
set mixed 0
set done 0
foreach name $hold_buffers {
  set cell [get_cells $name]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set paths [find_timing_paths -through $output -path_delay min]
  set kind "no timed path"
  set slack ""
  set end ""
  set seen {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set finish [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $finish is_port]} {
      set this "port paths"
    } else {
      set this "[get_name [get_property $path startpoint_clock]] to [get_name [get_property $path endpoint_clock]]"
    }
    lappend seen $this
    set path_slack [get_property $path slack]
    if {$slack eq "" || $path_slack < $slack} {
      set slack $path_slack
      set kind $this
      set end [lindex [split [get_full_name $finish] /] end]
      set delay [buffer_delay $path $name]
    }
  }
  if {[llength [lsort -unique $seen]] > 1} { incr mixed }
  if {$kind ni $kinds} { error "hold buffer $name lies on a path from $kind" }
  incr held($kind)
  set held_area($kind) [expr {$held_area($kind) + [area_of [[$block findInst $name] getMaster]]}]
  if {$end eq "SI"} { incr scan_ends($kind) }
  if {$slack ne "" && ($worst($kind) eq "" || $slack < $worst($kind))} { set worst($kind) $slack }

  # Estimate the path's slack without this buffer by its own delay on the path
  if {$slack ne ""} {
    set without [expr {$slack - $delay}]
    if {$without >= 0} { incr surplus($kind) }
    if {$most_without($kind) eq "" || $without > $most_without($kind)} { set most_without($kind) $without }
  }
  if {[incr done] % 1000 == 0} { say "traced $done" }
}

say [format "%-22s %7s %10s %8s %12s %9s %14s" "launch to capture" buffers "area um2" "at SI" "least slack" \
  surplus "most without"]
foreach kind $kinds {
  set least [expr {$worst($kind) eq "" ? "-" : [format "%.1f" $worst($kind)]}]
  set most [expr {$most_without($kind) eq "" ? "-" : [format "%.1f" $most_without($kind)]}]
  say [format "%-22s %7d %10.2f %8d %12s %9d %14s" $kind $held($kind) $held_area($kind) $scan_ends($kind) $least \
    $surplus($kind) $most]
}
say "surplus: buffers whose worst early path would still meet hold without them, by their own delay"
say "$mixed hold buffers carry early paths of more than one kind, counted by the worst"
