# Banned cells of wcs_top replaced in place by AND-OR gates of the same function

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_design 1_eco_read.odb 1_eco_read.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing of the routed frozen top, extracted with the updated rules, before any
# change: the choice of each complement below reads it.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
eco_extract 2_eco_replace

# Replacement of each kind
# The forms are the partition's: pins of the new gate take a pin of the banned
# cell (1) or its complement (0).
set forms {
  XOR2  {AO22  {A1 {A 1} A2 {B 0} B1 {A 0} B2 {B 1}}}
  XNOR2 {AO22  {A1 {A 1} A2 {B 1} B1 {A 0} B2 {B 0}}}
  MAJ   {AO222 {A1 {A 1} A2 {B 1} B1 {B 1} B2 {C 1} C1 {A 1} C2 {C 1}}}
  MAJI  {AO222 {A1 {A 0} A2 {B 0} B1 {B 0} B2 {C 0} C1 {A 0} C2 {C 0}}}
}

# Two gates without complements
# An XOR2 or XNOR2 on a path with little slack (below) whose inputs lack a
# complement in time takes a gate of its two inputs and a positive OR-AND or
# AND-OR gate, which read the inputs as they are:
# A ^ B = (A | B) & ~(A & B) and A ~^ B = (A & B) | ~(A | B).
set unate_forms {
  XOR2  {OA21x2 NAND2x1}
  XNOR2 {AO21x2 NOR2x1}
}

proc flavour_master {name flavour} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "eco replace: no $name in flavour $flavour"
  }
  return $master
}

proc replacement_master {kind banned_master} {
  global forms
  regexp {^[A-Z0-9]+?(x[0-9p]+)_ASAP7_75t_([A-Z]+)$} $banned_master -> drive flavour
  set gate [lindex [dict get $forms $kind] 0]
  set strength [expr {$gate eq "AO22" && $drive in {x1 xp5} ? "x1" : "x2"}]
  set master [[ord::get_db] findMaster ${gate}${strength}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "eco replace: no ${gate}${strength} in flavour $flavour"
  }
  return $master
}

# Complements
# At the top most inputs of the banned cells are leaves of buffer trees (the
# context table lookups fan each wave bit out to 16 entries). Every net of
# one buffer tree carries the same value, so an inverter anywhere on the tree
# gives the complement, and so does any buffered copy of that inverter's
# output. The candidate with a pin nearest the banned cell is taken if that
# pin lies within 20 um, so that the new gate never pulls a long branch. Hold
# delay cells and hold buffers end the tree, because a complement taken from
# before them would bypass the delay that the hold repair put there.
set reach [expr {20 * $dbu}]

proc signal_pins {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set iterm
  }
}

proc master_is {inst pattern} {
  regexp $pattern [[$inst getMaster] getName]
}

# Nets joined to this one through buffers, in both directions
proc buffered_copies {net} {
  set found [dict create [$net getName] $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![master_is $inst {^BUFx}] || [string match hold* [$inst getName]]} continue
      foreach other [signal_pins $inst] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && ![dict exists $found [$other_net getName]]} {
          dict set found [$other_net getName] $other_net
          lappend queue $other_net
        }
      }
    }
  }
  return [dict values $found]
}

proc nearest {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Timing of a complement
# A complement taken from the buffer tree arrives an inverter and a branch of
# the tree after its input, and each new gate that it feeds loads it more, so
# on a path with little slack it puts its delay on every path through the new
# gate. A cell whose setup slack is under ECO_COMPLEMENT_SLACK is therefore a
# critical one: an XOR2 or XNOR2 among them takes the two gates above unless
# both of its inputs have an existing complement in time. Other cells take an
# existing complement in time, or else one from an inverter at the source
# (below). A complement is in time if it arrives later than its input by no
# more than the cell's slack less ECO_COMPLEMENT_KEEP, counting
# ECO_COMPLEMENT_LOAD_DELAY over the driver's strength (x1, x2, ...) for each
# new load on it, for this cell and for every cell that took it before; an
# existing complement net takes at most ECO_COMPLEMENT_LOADS new loads. Arrivals and
# slacks are those of the frozen top at the slow corner with the updated
# rules, read before the first change and kept.
# The timer reports in ps here.
set complement_slack $::env(ECO_COMPLEMENT_SLACK)
set complement_keep $::env(ECO_COMPLEMENT_KEEP)
set complement_loads $::env(ECO_COMPLEMENT_LOADS)
set arrivals [dict create]
set new_loads [dict create]
set headrooms [dict create]
set load_delay $::env(ECO_COMPLEMENT_LOAD_DELAY)
set late_complements 0
set loaded_complements 0

proc net_arrival {net} {
  global arrivals
  set name [$net getName]
  if {![dict exists $arrivals $name]} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_nets [list $name]] -filter "direction == output"] {
      foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $property]
        if {[string is double -strict $arrival] && $arrival > $worst} {
          set worst $arrival
        }
      }
    }
    foreach port [get_ports -quiet -of_objects [get_nets [list $name]]] {
      if {[get_property $port direction] ne "input"} continue
      foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $port $property]
        if {[string is double -strict $arrival] && $arrival > $worst} {
          set worst $arrival
        }
      }
    }
    dict set arrivals $name $worst
  }
  return [dict get $arrivals $name]
}

proc cell_slack {inst} {
  set pin [get_pins -quiet [list "[$inst getName]/Y"]]
  if {$pin eq ""} {
    error "eco replace: [$inst getName] has no output pin Y"
  }
  set slack [get_property $pin slack_max]
  # A cell on no constrained path has all the time there is.
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# The nearest complement within reach that is in time for the cell, and
# whether it lies on the net itself or elsewhere on its buffer tree
# Drive strength of the cell that drives a net, from its name (INVx3: 3)
proc driver_strength {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]
        && [regexp {x([0-9]+)[f]?_ASAP7} [[[$iterm getInst] getMaster] getName] -> strength]} {
      return [expr {max($strength, 1)}]
    }
  }
  return 1
}

proc existing_complement {net x y slack} {
  global reach complement_slack complement_keep complement_loads new_loads source_loads load_delay headrooms
  global late_complements loaded_complements
  set best NULL
  set best_distance -1
  set allowed [expr {$slack - $complement_keep}]
  set input_arrival [net_arrival $net]
  foreach copy [buffered_copies $net] {
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {![master_is $inst {^INVx}]} continue
      foreach other [signal_pins $inst] {
        set other_net [$other getNet]
        if {$other eq $iterm || $other_net eq "NULL"} continue
        foreach candidate [buffered_copies $other_net] {
          set distance [nearest $candidate $x $y]
          if {$distance > $reach} continue
          set own [string match eco_inverted_* [$candidate getName]]
          if {$own && $slack < $complement_slack} continue
          set name [$candidate getName]
          set loads [expr {[dict exists $new_loads $name] ? [dict get $new_loads $name] : 0}]
          if {$loads >= ($own ? $source_loads : $complement_loads)} {
            incr loaded_complements
            continue
          }
          # Each new load slows the complement's driver, for this cell and
          # for every new gate that took the complement before it.
          set added [expr {($loads + 1) * $load_delay / [driver_strength $candidate]}]
          set headroom [expr {$allowed - ([net_arrival $candidate] - $input_arrival)}]
          if {[dict exists $headrooms $name]} {
            set headroom [expr {min($headroom, [dict get $headrooms $name])}]
          }
          if {$added > $headroom} {
            incr late_complements
            continue
          }
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
            set direct [expr {$copy eq $net && $candidate eq $other_net}]
          }
        }
      }
    }
  }
  if {$best eq "NULL"} {
    return NULL
  }
  return [list $best $direct]
}

# An inverter of our own
# Where no existing complement comes in time, the net gets an inverter of its
# own. On a net that a buffer drives (a branch of a buffer tree) it is an
# ECO_COMPLEMENT_SOURCE_CELL beside that buffer, so that its input edge is the
# buffer's and not that of the end of the loaded branch: an INVx1 placed at the
# banned cell at the end of a context table branch took 125 ps with a 216 ps
# input edge. On any other net it is an INVx1 beside the banned cell. Later
# cells that are not critical find it like any other complement, up to
# ECO_COMPLEMENT_SOURCE_LOADS loads, and take it as arriving
# ECO_COMPLEMENT_SOURCE_DELAY after its input.
set found_on_net 0
set found_on_tree 0
set inverters 0
set source_inverters 0
set source_loads $::env(ECO_COMPLEMENT_SOURCE_LOADS)
set source_delay $::env(ECO_COMPLEMENT_SOURCE_DELAY)
set source_master [[ord::get_db] findMaster $::env(ECO_COMPLEMENT_SOURCE_CELL)]
if {$source_master eq "NULL"} {
  error "eco replace: no $::env(ECO_COMPLEMENT_SOURCE_CELL)"
}

# The buffer that drives the net, or NULL
proc source_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [master_is [$iterm getInst] {^BUFx}]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A new load on a complement net, and what is then left of the time that its
# takers allow
proc take_complement {other net slack} {
  global new_loads headrooms complement_keep load_delay
  set name [$other getName]
  dict incr new_loads $name
  set headroom [expr {$slack - $complement_keep - ([net_arrival $other] - [net_arrival $net])}]
  if {[dict exists $headrooms $name]} {
    set headroom [expr {min($headroom, [dict get $headrooms $name])}]
  }
  dict set headrooms $name $headroom
}

proc complement {net inst flavour slack} {
  global found_on_net found_on_tree inverters source_inverters block new_loads arrivals source_master source_delay
  lassign [$inst getLocation] x y
  set existing [existing_complement $net $x $y $slack]
  if {$existing ne "NULL"} {
    lassign $existing other direct
    incr [expr {$direct ? "found_on_net" : "found_on_tree"}]
    take_complement $other $net $slack
    return $other
  }
  incr inverters
  set buffer [source_buffer $net]
  if {$buffer ne "NULL"} {
    incr source_inverters
    set master $source_master
    set place $buffer
  } else {
    set master [[ord::get_db] findMaster INVx1_ASAP7_75t_$flavour]
    set place $inst
  }
  set inverter [odb::dbInst_create $block $master eco_inverter_$inverters]
  set other [odb::dbNet_create $block eco_inverted_$inverters]
  dict set arrivals [$other getName] [expr {[net_arrival $net] + $source_delay}]
  take_complement $other $net $slack
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $other
  lassign [$place getLocation] px py
  $inverter setOrient [$place getOrient]
  $inverter setLocation $px $py
  $inverter setPlacementStatus PLACED
  return $other
}

set masters_before [eco_masters $block]
remove_fillers

# Replacement
# The slacks of the banned cells, and the arrivals of their inputs and of every
# complement within reach, are read while the netlist is still the frozen one.
set banned [eco_banned_cells $block]
set slacks [dict create]
foreach inst $banned {
  set slack [cell_slack $inst]
  dict set slacks [$inst getName] $slack
  lassign [$inst getLocation] x y
  foreach iterm [signal_pins $inst] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      existing_complement [$iterm getNet] $x $y $slack
    }
  }
}
set late_complements 0
set loaded_complements 0
set critical_unate 0
set replaced {}
set places {}
set gates 0
set input_gates 0
set complemented 0
foreach inst $banned {
  set banned_master [[$inst getMaster] getName]
  set kind [expr {[string match MAJI* $banned_master] ? "MAJI" : [banned_kind $banned_master]}]
  if {![dict exists $forms $kind]} {
    error "eco replace: no replacement for [$inst getName] ($banned_master)"
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $banned_master -> flavour
  set nets {}
  foreach iterm [signal_pins $inst] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  if {"NULL" in [dict values $nets]} {
    error "eco replace: [$inst getName] ($banned_master) has an unconnected pin"
  }

  # Complements first, while the banned cell still marks the place
  lassign [$inst getLocation] x y
  set slack [dict get $slacks [$inst getName]]
  set missing [expr {([existing_complement [dict get $nets A] $x $y $slack] eq "NULL")
                     + ([existing_complement [dict get $nets B] $x $y $slack] eq "NULL")}]
  set unate [expr {[dict exists $unate_forms $kind] && ($missing == 2 || ($missing == 1 && $slack < $complement_slack))}]
  if {$unate && $slack < $complement_slack} {
    incr critical_unate
  }
  if {$unate} {
    lassign [dict get $unate_forms $kind] gate_name input_name
    incr input_gates
    set input_gate [odb::dbInst_create $block [flavour_master $input_name $flavour] eco_input_gate_$input_gates]
    set input_net [odb::dbNet_create $block eco_input_net_$input_gates]
    [$input_gate findITerm A] connect [dict get $nets A]
    [$input_gate findITerm B] connect [dict get $nets B]
    [$input_gate findITerm Y] connect $input_net
    $input_gate setOrient [$inst getOrient]
    $input_gate setLocation $x $y
    $input_gate setPlacementStatus PLACED
    incr gates
    set gate [odb::dbInst_create $block [flavour_master $gate_name $flavour] eco_gate_$gates]
    [$gate findITerm A1] connect [dict get $nets A]
    [$gate findITerm A2] connect [dict get $nets B]
    [$gate findITerm B] connect $input_net
    set output [dict get $nets Y]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    [$gate findITerm Y] connect $output
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    dict set places [$gate getName] [list $x $y]
    dict incr replaced "$banned_master to [[$gate getMaster] getName] and [[$input_gate getMaster] getName]"
    continue
  }
  set sources {}
  foreach {pin source} [lindex [dict get $forms $kind] 1] {
    lassign $source from polarity
    if {$polarity} {
      dict set sources $pin [dict get $nets $from]
    } else {
      if {![dict exists $sources !$from]} {
        dict set sources !$from [complement [dict get $nets $from] $inst $flavour $slack]
        incr complemented
      }
      dict set sources $pin [dict get $sources !$from]
    }
  }

  incr gates
  set gate [odb::dbInst_create $block [replacement_master $kind $banned_master] eco_gate_$gates]
  foreach {pin source} [lindex [dict get $forms $kind] 1] {
    [$gate findITerm $pin] connect [dict get $sources $pin]
  }
  set output [dict get $nets Y]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  [$gate findITerm Y] connect $output
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict set places [$gate getName] [list $x $y]
  dict incr replaced "$banned_master to [[$gate getMaster] getName]"
}
global_connect

# Only the new cells move
set changed [eco_legalise $block $masters_before]
set moved 0
dict for {name place} $places {
  if {[[$block findInst $name] getLocation] ne $place} {
    incr moved
  }
}
set cleared [eco_clear_wires $changed]

dict for {change count} $replaced {
  puts [format "eco replace: %4d %s" $count $change]
}
puts "eco replace: [llength $banned] banned cells replaced by $gates gates, $input_gates of them with a gate of\
  their inputs, $complemented complements taken: $found_on_net from an inverter on the net,\
  $found_on_tree from elsewhere on its buffer tree, $inverters from new inverters ($source_inverters of them\
  beside a buffer);\
  $late_complements times a candidate was passed over as too late and $loaded_complements times as loaded enough;\
  [llength [lmap v [dict values $slacks] {expr {$v < $complement_slack ? 1 : [continue]}}]] cells under\
  $complement_slack ps of slack, $critical_unate of them given the two gates"
puts "eco replace: [llength $changed] new cells, $moved gates moved off the banned cell's place by legalisation,\
  $cleared nets on them to be routed again"
set left [llength [eco_banned_cells $block]]
if {$left} {
  error "eco replace: $left banned cells left"
}

orfs_write_db $::env(RESULTS_DIR)/2_eco_replace.odb
orfs_write_sdc $::env(RESULTS_DIR)/2_eco_replace.sdc
