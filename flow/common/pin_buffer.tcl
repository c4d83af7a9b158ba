# Buffers at drivers of long first nets on setup paths under the margin

# A partition output reaches the top through the view's clock-to-output arc,
# which rises by about 2 ps for each fF of load at SS, and hands its edge on
# to the first cell. On the first route of top ECO 3 the drain pin
# u_vrf0/sw_out_data[192] drove 13.6 fF of wire to its first buffer, 114 um
# away in the west channel, at +21.8 ps of setup; the second route took that
# net round a longer way (24.5 fF), the arc grew by 8 ps and the buffer, on a
# 139 ps edge, by 34 ps, and the path ended at -29.4 ps at sign-off. The same
# holds for a logic gate: on that first route the drain select AO221x2 of
# u_vrf3 bit 194 drove 24.5 fF on a 121 ps edge (132 ps, then 89 ps in the
# buffer after it) at -27.8 ps, and the repair round did not mend it. A
# strong buffer at the driver takes the wire over, so the path no longer
# hangs on how the router lays that one net.
#
# Drivers taken: every output pin of a hardened block, and every output of a
# logic cell (not a buffer, inverter or delay cell) on a setup path under the
# margin, whose nearest load lies more than ROUTE_REPAIR_PIN_BUFFER_SPAN um
# away (Manhattan, pin to cell origin) and whose setup slack is under
# ROUTE_REPAIR_PIN_BUFFER_MARGIN ps. Each gets one
# ROUTE_REPAIR_PIN_BUFFER_CELL, at the pin (a block's: 1 um outside its edge),
# which drives every load that the pin drove; the legaliser of the round then
# finds it a site. ROUTE_REPAIR_PIN_BUFFER_REPORT=1 only lists the drivers.

# Nearest load of a driver's net in DBU, or "" without one
proc pin_buffer_nearest {iterm net px py} {
  set near ""
  foreach load [$net getITerms] {
    if {$load eq $iterm} continue
    set lbox [[$load getInst] getBBox]
    set d [expr {abs([$lbox xMin] - $px) + abs([$lbox yMin] - $py)}]
    if {$near eq "" || $d < $near} {
      set near $d
    }
  }
  foreach bterm [$net getBTerms] {
    set bbox [$bterm getBBox]
    set d [expr {abs([$bbox xMin] - $px) + abs([$bbox yMin] - $py)}]
    if {$near eq "" || $d < $near} {
      set near $d
    }
  }
  return $near
}

# Where the buffer goes: a block pin's face, 1 um out; a cell's pin itself
proc pin_buffer_site {inst px py} {
  if {![[$inst getMaster] isBlock]} {
    return [list $px $py]
  }
  set ibox [$inst getBBox]
  set gap [[ord::get_db_block] getDbUnitsPerMicron]
  set faces [list \
    [expr {abs($px - [$ibox xMin])}] [list [expr {[$ibox xMin] - $gap}] $py] \
    [expr {abs($px - [$ibox xMax])}] [list [expr {[$ibox xMax] + $gap}] $py] \
    [expr {abs($py - [$ibox yMin])}] [list $px [expr {[$ibox yMin] - $gap}]] \
    [expr {abs($py - [$ibox yMax])}] [list $px [expr {[$ibox yMax] + $gap}]]]
  set best ""
  foreach {d xy} $faces {
    if {$best eq "" || $d < $best} {
      set best $d
      set site $xy
    }
  }
  return $site
}

# Drivers of pins: a dict from net name to {pin slack nearest-um x-um y-um}
proc pin_buffer_candidates {pins span_um margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[dict exists $found [$net getName]]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set pbox [$iterm getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    set near [pin_buffer_nearest $iterm $net $px $py]
    if {$near eq "" || $near <= $span_um * $dbu} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $margin} continue
    lassign [pin_buffer_site $inst $px $py] x y
    dict set found [$net getName] [list [get_full_name $pin] $slack [expr {$near / double($dbu)}] \
                                     [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $found
}

# Buffers and inverters on those paths that drive one load more than span_um
# away: a dict from net name to {pin slack distance-um x-um y-um}, the
# buffer going halfway between the driver and its load
proc pin_buffer_midpoints {pins span_um margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[dict exists $found [$net getName]]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    set pbox [$iterm getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        set lbox [$load getBBox]
        set lx [expr {([$lbox xMin] + [$lbox xMax]) / 2}]
        set ly [expr {([$lbox yMin] + [$lbox yMax]) / 2}]
      }
    }
    set d [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$d <= $span_um * $dbu} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $margin} continue
    dict set found [$net getName] [list [get_full_name $pin] $slack [expr {$d / double($dbu)}] \
                                     [expr {($px + $lx) / 2.0 / $dbu}] [expr {($py + $ly) / 2.0 / $dbu}]]
  }
  return $found
}

set pin_buffer_span $::env(ROUTE_REPAIR_PIN_BUFFER_SPAN)
set pin_buffer_margin $::env(ROUTE_REPAIR_PIN_BUFFER_MARGIN)
# Logic cells on the paths take the margin of ROUTE_REPAIR_PIN_BUFFER_CELL_MARGIN
# where set (the round's setup margin on the top's ECO): there are many more
# of them (129 drain select gates with a first net over 40 um under 40 ps on
# top ECO 3's first route, against 53 partition pins).
set pin_buffer_cell_margin $pin_buffer_margin
if {[info exists ::env(ROUTE_REPAIR_PIN_BUFFER_CELL_MARGIN)] && $::env(ROUTE_REPAIR_PIN_BUFFER_CELL_MARGIN) ne ""} {
  set pin_buffer_cell_margin $::env(ROUTE_REPAIR_PIN_BUFFER_CELL_MARGIN)
}
# One library cell of each corner's libraries answers to the name: the first
# serves.
set pin_buffer_cell [lindex [get_lib_cells -quiet $::env(ROUTE_REPAIR_PIN_BUFFER_CELL)] 0]
if {$pin_buffer_cell eq ""} {
  error "pin_buffer: no cell $::env(ROUTE_REPAIR_PIN_BUFFER_CELL) in the libraries"
}

# The blocks' output pins
set pin_buffer_pins {}
set pin_buffer_block_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "output"} {
      lappend pin_buffer_block_pins $pin
    }
  }
}
set pin_buffer_blocks [pin_buffer_candidates $pin_buffer_block_pins $pin_buffer_span $pin_buffer_margin]

# The driving pins of each setup path under the margin, up to its startpoint
# (a path's pins run from its endpoint back through the launching clock)
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                    -slack_max $pin_buffer_margin] {
  set start [get_full_name [get_property $path_end startpoint]]
  foreach pin [[$path_end path] pins] {
    if {[get_full_name $pin] eq $start} break
    if {[get_property $pin direction] eq "output"} {
      lappend pin_buffer_pins $pin
    }
  }
}
set pin_buffer_list [dict merge [pin_buffer_candidates $pin_buffer_pins $pin_buffer_span $pin_buffer_cell_margin] \
                       $pin_buffer_blocks]

# Repeaters halfway on the paths' long two-pin buffer nets, where
# ROUTE_REPAIR_PIN_BUFFER_MIDPOINT (um) is set, at most
# ROUTE_REPAIR_PIN_BUFFER_MIDPOINT_MAX of them, the worst slack first
set pin_buffer_midpoint_count 0
if {[info exists ::env(ROUTE_REPAIR_PIN_BUFFER_MIDPOINT)] && $::env(ROUTE_REPAIR_PIN_BUFFER_MIDPOINT) ne ""} {
  set midpoints [pin_buffer_midpoints $pin_buffer_pins $::env(ROUTE_REPAIR_PIN_BUFFER_MIDPOINT) $pin_buffer_cell_margin]
  set midpoints [lsort -real -index {1 1} -stride 2 $midpoints]
  set midpoints [lrange $midpoints 0 [expr {2 * $::env(ROUTE_REPAIR_PIN_BUFFER_MIDPOINT_MAX) - 1}]]
  foreach {net item} $midpoints {
    if {![dict exists $pin_buffer_list $net]} {
      dict set pin_buffer_list $net $item
      incr pin_buffer_midpoint_count
    }
  }
}

set pin_buffer_report [expr {[info exists ::env(ROUTE_REPAIR_PIN_BUFFER_REPORT)] && $::env(ROUTE_REPAIR_PIN_BUFFER_REPORT)}]
set pin_buffer_count 0
dict for {net item} $pin_buffer_list {
  lassign $item pin slack near x y
  puts [format "pin_buffer: %s slack %.1f ps, nearest load %.1f um, buffer at (%.2f, %.2f)" $pin $slack $near $x $y]
  if {$pin_buffer_report} continue
  insert_buffer -buffer_cell $pin_buffer_cell -net [get_nets $net] -location [list $x $y] \
    -buffer_name pinbuf_$pin_buffer_count -net_name pinbuf_net_$pin_buffer_count
  incr pin_buffer_count
}
puts "pin_buffer: [dict size $pin_buffer_list] drivers with a first net over $pin_buffer_span um:\
  [dict size $pin_buffer_blocks] block pins under $pin_buffer_margin ps,\
  [expr {[dict size $pin_buffer_list] - [dict size $pin_buffer_blocks] - $pin_buffer_midpoint_count}] cells under $pin_buffer_cell_margin ps,\
  $pin_buffer_midpoint_count repeaters halfway;\
  $pin_buffer_count buffers inserted"
