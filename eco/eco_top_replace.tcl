# Banned cells of wcs_top replaced in place by AND-OR gates of the same function

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_design 1_eco_read.odb 1_eco_read.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
# An XOR2 or XNOR2 whose inputs have no complement within reach would take
# an AND-OR gate and two new inverters, three new cells. A gate of its two
# inputs and a positive OR-AND or AND-OR gate take two:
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

# The nearest complement within reach, and whether it lies on the net itself
# or elsewhere on its buffer tree
proc existing_complement {net x y} {
  global reach
  set best NULL
  set best_distance -1
  foreach copy [buffered_copies $net] {
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {![master_is $inst {^INVx}]} continue
      foreach other [signal_pins $inst] {
        set other_net [$other getNet]
        if {$other eq $iterm || $other_net eq "NULL"} continue
        foreach candidate [buffered_copies $other_net] {
          set distance [nearest $candidate $x $y]
          if {$distance <= $reach && ($best_distance < 0 || $distance < $best_distance)} {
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

# An inverter of our own goes next to the first banned cell that needs it, and
# later cells find it like any other
set found_on_net 0
set found_on_tree 0
set inverters 0
proc complement {net inst flavour} {
  global found_on_net found_on_tree inverters block
  lassign [$inst getLocation] x y
  set existing [existing_complement $net $x $y]
  if {$existing ne "NULL"} {
    lassign $existing other direct
    incr [expr {$direct ? "found_on_net" : "found_on_tree"}]
    return $other
  }
  incr inverters
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_$flavour] eco_inverter_$inverters]
  set other [odb::dbNet_create $block eco_inverted_$inverters]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $other
  $inverter setOrient [$inst getOrient]
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  return $other
}

set masters_before [eco_masters $block]
remove_fillers

# Replacement
set banned [eco_banned_cells $block]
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
  set unate [expr {[dict exists $unate_forms $kind]
                   && [existing_complement [dict get $nets A] $x $y] eq "NULL"
                   && [existing_complement [dict get $nets B] $x $y] eq "NULL"}]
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
        dict set sources !$from [complement [dict get $nets $from] $inst $flavour]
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
  $found_on_tree from elsewhere on its buffer tree, $inverters from new inverters"
puts "eco replace: [llength $changed] new cells, $moved gates moved off the banned cell's place by legalisation,\
  $cleared nets on them to be routed again"
set left [llength [eco_banned_cells $block]]
if {$left} {
  error "eco replace: $left banned cells left"
}

orfs_write_db $::env(RESULTS_DIR)/2_eco_replace.odb
orfs_write_sdc $::env(RESULTS_DIR)/2_eco_replace.sdc
