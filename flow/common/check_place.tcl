# CI checks of the placed wcs_vrf in one mode: constraints, macros, supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# A self-test names its own database.
set odb $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(CHECK_PLACE_ODB)]} {
  set odb $::env(CHECK_PLACE_ODB)
}
read_db $odb
read_sdc $::env(VRF_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set failures {}

set block [ord::get_db_block]

# Constraints
set section none
set check_file $::env(OBJECTS_DIR)/check_setup_[file rootname [file tail $::env(VRF_MODE_SDC)]].txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $check_file
set findings 0
set channel [open $check_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
    set section endpoints
  } elseif {[regexp {^Warning} $line]} {
    set section other
    incr findings
    puts "FAIL: $line"
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section eq "endpoints"} {
    incr findings
    puts "FAIL: unconstrained endpoint $name"
  } elseif {[string trim $line] ne ""} {
    incr findings
    puts "FAIL: $line"
  }
}
close $channel
if {$findings} {
  lappend failures "check_setup: $findings findings"
}

# Macros
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend failures "no macros in the database"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set x [$box xMin]
  set y [$box yMin]
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    lappend failures "macro $name at $x $y is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are unconnected"
}
# Cells are not legal yet after global placement, so check_power_grid judges only
# the grid's own shapes here (-floorplanning) and returns 1 when they are joined.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || $connected != 1} {
    lappend failures "check_power_grid $net: $connected"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "[llength $failures] placement checks failed in [file tail $::env(VRF_MODE_SDC)]"
}
puts "check_place: [file tail $::env(VRF_MODE_SDC)] clean, [llength $macros] macros"
