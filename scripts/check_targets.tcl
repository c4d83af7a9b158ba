# Threshold-voltage, outline, pin and layer targets of wcs_vrf or wcs_top, held on a routed database

if {![info exists ::env(CHECK_ODB)]} {
  error "check_targets: CHECK_ODB names no database"
}
if {![file exists $::env(CHECK_ODB)]} {
  error "check_targets: no database $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
if {$design ni {wcs_vrf wcs_top}} {
  error "check_targets: the database holds $design, not wcs_vrf or wcs_top"
}
set die [$block getDieArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc level {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "check_targets: no layer $name"
  }
  return [$layer getRoutingLevel]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Limits by level
if {$design eq "wcs_vrf"} {
  set faces {west {issue_* wb_*} east {op_*} north {clk rst_n scan_* sw_*}}
  set pin_layers {M4 M5 M6}
  set top_signal_layer M6
  set top_supply_layer M6
} else {
  set faces {west {issue_* wb_*} east {op_*} north {swap_cmd_* swap_st_* ring_* clk rst_n scan_*}}
  set pin_layers {M1 M2 M3 M4 M5 M6 M7}
  set top_signal_layer M7
  set top_supply_layer M9
}
set slvt_limit 35.0

# Threshold voltage
# Fill, decap and tap cells carry no logic and are added around the placed
# cells, so the share is taken over logic cells and held over all instances too.
set vts {SL 0 L 0 R 0}
set logic_vts {SL 0 L 0 R 0}
set instances 0
set logic_cells 0
set physical_cells 0
set macros 0
set cell_area 0.0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    fail "cell [$inst getName] is a $name, whose threshold voltage is not known"
    continue
  }
  dict incr vts $vt
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    incr physical_cells
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {$type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical_cells
    continue
  }
  incr logic_cells
  dict incr logic_vts $vt
}
if {$logic_cells == 0} {
  fail "the database holds no logic cells"
  set logic_cells 1
}
set shares {}
foreach vt {SL L R} label {SLVT LVT RVT} {
  lappend shares [format "%s %.1f%%" $label [expr {100.0 * [dict get $logic_vts $vt] / $logic_cells}]]
}
set slvt_logic [expr {100.0 * [dict get $logic_vts SL] / $logic_cells}]
set slvt_all [expr {100.0 * [dict get $vts SL] / max($instances, 1)}]
puts [format "check_targets: %d instances, %d logic cells, %d fill, decap and tap cells, %d macros" \
  $instances $logic_cells $physical_cells $macros]
puts "check_targets: logic cells by threshold voltage: [join $shares {, }]"
puts [format "check_targets: SLVT %.1f%% of logic cells (%d), %.1f%% of all instances (%d)" \
  $slvt_logic [dict get $logic_vts SL] $slvt_all [dict get $vts SL]]
if {$slvt_logic > $slvt_limit || $slvt_all > $slvt_limit} {
  fail [format "SLVT share is %.1f%% of logic cells and %.1f%% of instances, over %.0f%%" \
    $slvt_logic $slvt_all $slvt_limit]
}

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
if {$design eq "wcs_vrf"} {
  set ratio [expr {$width / $height}]
  puts [format "check_targets: die %.2f x %.2f um, %.3f:1 west to east" $width $height $ratio]
  if {abs($ratio / 2.5 - 1) > 0.02} {
    fail [format "outline is %.3f:1 west to east, not 2.5:1 within 2%%" $ratio]
  }
} else {
  set ratio [expr {$height / $width}]
  puts [format "check_targets: die %.2f x %.2f um, 1:%.3f" $width $height $ratio]
  if {abs($ratio / 2.6 - 1) > 0.02} {
    fail [format "outline is 1 wide by %.3f tall, not 1 by 2.6 within 2%%" $ratio]
  }
}

# Utilization, without fill and decap cells
if {$design eq "wcs_vrf"} {
  set core [$block getCoreArea]
  puts [format "check_targets: utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]]
}

# Channels between partitions
# Two partitions are neighbours when they face each other with no other
# partition in between. The middle region holds the store macros, so it is no
# channel.
if {$design eq "wcs_top"} {
  set named {}
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
      if {[[$inst getMaster] getName] eq "wcs_vrf"} {
        dict set named [$inst getName] $inst
      }
    }
  }
  set partitions [lmap name [lsort [dict keys $named]] {dict get $named $name}]
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions, not 4"
  }
  set channels 0
  foreach first $partitions {
    foreach second [lrange $partitions [expr {[lsearch $partitions $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      set x_gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
      set y_gap [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
      set pair "[$first getName] and [$second getName]"
      if {$x_gap < 0 && $y_gap < 0} {
        fail "$pair overlap"
        continue
      }
      if {$x_gap >= 0 && $y_gap >= 0} {
        continue
      }
      if {$x_gap < 0} {
        set axis y
        set gap $y_gap
        set between [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
          [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
      } else {
        set axis x
        set gap $x_gap
        set between [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
          [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
      }
      lassign $between x0 y0 x1 y1
      set inside {}
      foreach other $blocks {
        set box [$other getBBox]
        if {$other ne $first && $other ne $second && [$box xMin] < $x1 && [$box xMax] > $x0 &&
            [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend inside [[$other getMaster] getName]
        }
      }
      if {"wcs_vrf" in $inside} {
        continue
      }
      if {[llength $inside]} {
        puts [format "check_targets: %s are %.2f um apart in %s with %d macros between (%s), no channel" \
          $pair [um $gap] $axis [llength $inside] [join [lsort -unique $inside] {, }]]
        continue
      }
      incr channels
      puts [format "check_targets: channel between %s is %.2f um in %s" $pair [um $gap] $axis]
      if {[um $gap] > 12.0} {
        fail [format "channel between %s is %.2f um, over 12 um" $pair [um $gap]]
      }
    }
  }
  if {$channels == 0} {
    fail "no two partitions face each other across a channel"
  }
}

# Pins: face and layer of every signal port
set pin_levels {}
foreach layer $pin_layers {
  lappend pin_levels [level $layer]
}
set pin_count {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set face ""
  dict for {side patterns} $faces {
    if {[matches $name $patterns]} {
      set face $side
      break
    }
  }
  if {$face eq ""} {
    fail "port $name belongs to no face"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      set on_face [dict get [list \
        west [expr {[$shape xMin] == [$die xMin]}] \
        east [expr {[$shape xMax] == [$die xMax]}] \
        north [expr {[$shape yMax] == [$die yMax]}]] $face]
      if {!$on_face} {
        fail "port $name is not on the $face face"
      }
      if {[$layer getRoutingLevel] ni $pin_levels} {
        fail "port $name is on [$layer getName], not [lindex $pin_layers 0] to [lindex $pin_layers end]"
      }
      dict incr pin_count "$face [$layer getName]"
    }
  }
}
set summary {}
dict for {key count} $pin_count {
  lappend summary "$count $key"
}
puts "check_targets: pin shapes by face and layer: [join [lsort -index 1 $summary] {, }]"

# Partition pins as the top sees them
if {$design eq "wcs_top"} {
  set master [[ord::get_db] findMaster wcs_vrf]
  if {$master eq "NULL"} {
    fail "no wcs_vrf master in the database"
  } else {
    set partition_levels [list [level M4] [level M5] [level M6]]
    set partition_layers {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          dict incr partition_layers [$layer getName]
          if {[$layer getRoutingLevel] ni $partition_levels} {
            fail "partition pin [$mterm getName] is on [$layer getName], not M4 to M6"
          }
        }
      }
    }
    puts "check_targets: partition pin shapes by layer: $partition_layers"
  }
}

# Routing layers
# Signal wires stay at or below the level's top signal layer, and only supply
# nets may have shapes above it.
set signal_level [level $top_signal_layer]
set supply_level [level $top_supply_layer]
set decoder [odb::dbWireDecoder]
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
set routed 0
set highest 0
set supply_highest 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_level : $signal_level}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in $path_codes} {
        set layer [$decoder getLayer]
      } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$code == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        continue
      }
      if {!$supply} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
      if {[$layer getRoutingLevel] > $limit} {
        fail "net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {$supply} {
        set supply_highest [expr {max($supply_highest, [$layer getRoutingLevel])}]
      }
      if {[$layer getRoutingLevel] > $limit} {
        fail "net [$net getName] has a special wire on [$layer getName]"
        break
      }
    }
  }
}
proc layer_name {level} {
  global tech
  if {$level == 0} {
    return none
  }
  return [[$tech findRoutingLayer $level] getName]
}
puts "check_targets: $routed routed nets, signal wires up to [layer_name $highest], supply shapes up to [layer_name $supply_highest]"
if {$routed == 0} {
  fail "the database holds no routed net"
}

if {[llength $failures]} {
  error "check_targets: [llength $failures] failures on [file tail $::env(CHECK_ODB)] of $design"
}
puts "check_targets: every target held on [file tail $::env(CHECK_ODB)] of $design"
