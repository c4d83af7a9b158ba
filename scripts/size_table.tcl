# Instances of a routed database by kind, for the plan's size table

foreach variable {SIZE_ODB SIZE_LABEL SIZE_OUT} {
  if {![info exists ::env($variable)]} {
    error "size_table: $variable is not set"
  }
}
if {![file exists $::env(SIZE_ODB)]} {
  error "size_table: no database $::env(SIZE_ODB)"
}
read_db $::env(SIZE_ODB)
set block [ord::get_db_block]
set design [$block getName]

set kinds {function registers clock_gates port_buffers repeaters clock_tree hold other_repair logic taps macros fill}
foreach kind $kinds {
  set count($kind) 0
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

# Clock network
# Every buffer and inverter reached from a clock port through buffers,
# inverters and clock gates is a clock tree cell, whatever its name.
set clock_cells [dict create]
set queue {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
if {[llength $queue] == 0} {
  error "size_table: $design has no clock port"
}
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![is_buffer $master] && ![string match ICG* [$master getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}

# Instances
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} {
    set kind taps
  } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $cell]} {
    set kind fill
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $cell]} {
    set kind registers
  } elseif {[string match ICG* $cell]} {
    set kind clock_gates
  } elseif {[dict exists $clock_cells $name]} {
    set kind clock_tree
  } elseif {[regexp {^hold} $name]} {
    set kind hold
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set kind port_buffers
  } elseif {[regexp {^repeater} $name]} {
    set kind repeaters
  } elseif {[regexp {^(place|wire|load|rebuffer|split|clone|pinbuf_|slew_|max_cap|max_length|fanout)} $name]} {
    set kind other_repair
  } else {
    set kind function
    if {[is_buffer $master] && ![regexp {^_[0-9]+_$} $name] && ![string match *.* $name] && ![string match *\\\\* $name]} {
      lappend unnamed $name
    }
  }
  incr count($kind)
}
foreach kind {function registers clock_gates port_buffers repeaters clock_tree hold other_repair} {
  incr count(logic) $count($kind)
}

# Buffers left in function logic under a name that is not from synthesis
if {[llength $unnamed] > 0} {
  set prefixes [dict create]
  foreach name $unnamed {
    regexp {^([A-Za-z_]+)} $name -> prefix
    dict incr prefixes $prefix
  }
  puts "size_table: $design: [llength $unnamed] buffers under other names counted as function logic: $prefixes"
}

set file [open $::env(SIZE_OUT) w]
puts $file [join [list $::env(SIZE_LABEL) $design {*}[lmap kind $kinds {set count($kind)}]] \t]
close $file
puts "size_table: $design ($::env(SIZE_LABEL)): [join [lmap kind $kinds {format {%s %d} $kind $count($kind)}] {, }]"
