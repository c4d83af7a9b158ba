# wcs_vrf abstract for the top: one corner's timing view, and the LEF

# Each corner runs in a session of its own. With several corners loaded, every
# view got the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)
file mkdir $out

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Before the partition has its clock tree, the clk port drives its clock gates
# and registers directly.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set has_tree [expr {[llength [$clock_net getITerms]] <= 64}]

# Parasitics
# A routed partition comes with its extracted SPEF. They are read ahead of the
# SDC, because the port budgets are counted from the propagated tree's mean
# arrival, which is measured when the SDC is read.
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  set parasitics [file tail $::env(ABSTRACT_SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# We keep the SDC's clock, budgets and derates but skip its port drivers, because
# write_timing_model counts the clock port's driving cell into every arc (about
# 25 ps of clock-to-output).
set ::clock_tree_built $has_tree
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_clock_latency -source 0 [all_clocks]
set lib_file $out/wcs_vrf_$corner.lib
write_timing_model -library_name wcs_vrf_$corner -cell_name wcs_vrf $lib_file

# Clock tree paths
# Before the partition has its clock tree, its clock gates drive hundreds of
# registers each, and the view took their 600 ps at the slow corner as clock
# tree path. The top then counted every output arc 600 ps early, which hid the
# drain path's miss. With no tree, both clock tree paths are set to zero, so that
# the partition's clock is ideal up to its registers, like the top's own. With a
# tree, the view keeps the insertion delay that the tool writes.
set file [open $lib_file]
set text [read $file]
close $file
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([0-9.]+)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")([0-9.]+)}
set insertion [lmap {whole head rise middle fall} [regexp -all -inline $pattern $text] {set rise}]
if {[llength $insertion] != 2} {
  error "expected two clock tree path arcs in $lib_file, found [llength $insertion]"
}
if {!$has_tree} {
  regsub -all $pattern $text {\10.00000\30.00000} text
  set file [open $lib_file w]
  puts -nonewline $file $text
  close $file
  utl::info FLW 912 "Abstract $corner: no clock tree in the partition, clock tree paths set to zero"
} else {
  utl::info FLW 913 [format "Abstract %s: clock tree paths %.1f and %.1f ps (min and max, rising)" $corner {*}$insertion]
}

# Supply straps in pieces
# The static IR analysis puts the current of a macro's supply pin shape at the
# middle of that shape. Written whole, each 271 um M6 strap of the partition
# took its share of the partition's current at x = 137 um, 0.9 to 6.3 um from
# the nearest top M7 strap of its net, and 21 of the 24.7 mV of VDD drop at the
# top lay in that stretch of the partition's own strap (top route 2). In the
# layout the partition's cells draw their current all along the strap through
# its own grid, whose drop the partition's run measures. So each strap is
# written as pieces of one M7 pitch, with the same metal, cut midway between
# two top straps of its own net (where the other net's strap crosses), so that
# no via array of the top's grid straddles a cut. ABSTRACT_SUPPLY_CUTS names,
# for each supply, the first cut in the partition's x coordinates.
proc abstract_split_supplies {lef pitch cuts} {
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set net ""
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)\s*$} $line -> name] && [dict exists $cuts $name]} {
      set net $name
    } elseif {$net ne "" && [regexp "^\\s*END $net\\s*\$" $line]} {
      set net ""
    }
    if {$net ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]
        && $x2 - $x1 > $pitch} {
      set first [dict get $cuts $net]
      set start $x1
      set k [expr {int(ceil(($x1 - $first) / $pitch))}]
      while {1} {
        set cut [expr {$first + $k * $pitch}]
        if {$cut >= $x2 - 1e-6} break
        if {$cut > $start + 1e-6} {
          lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $start $y1 $cut $y2]
          incr pieces
          set start $cut
        }
        incr k
      }
      lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $start $y1 $x2 $y2]
      incr pieces
      continue
    }
    lappend out $line
  }
  if {$pieces == 0} {
    error "abstract: no supply strap of [dict keys $cuts] found in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  utl::info FLW 914 "Abstract: supply straps written as $pieces pieces of at most $pitch um"
}

if {$::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/wcs_vrf.lef
  abstract_split_supplies $out/wcs_vrf.lef $::env(ABSTRACT_SUPPLY_PITCH) $::env(ABSTRACT_SUPPLY_CUTS)
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
utl::info FLW 911 [format "Abstract %s: %s with %s, outline %.3f x %.3f um, %d ports" $corner \
  [file tail $::env(ABSTRACT_ODB)] $parasitics [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [llength [$block getBTerms]]]
