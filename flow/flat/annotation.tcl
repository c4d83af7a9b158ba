# Reader of 'report_parasitic_annotation -report_unannotated'

# Returns {none {driver ...} partial {driver {load ...} ...}}.
proc read_annotation {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file

  set found {}
  set listed {none 0 partial 0}
  set unannotated {}
  set partial {}
  set unparsed {}
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section none
      dict set found none $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set found partial $count
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> pin]} {
      dict incr listed none
      lappend unannotated $pin
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
      dict incr listed partial
      dict set partial $driver {}
    } elseif {$section eq "partial" && [info exists driver] && [regexp {^  (\S+)$} $line -> pin]} {
      dict lappend partial $driver $pin
    } elseif {[string trim $line] ne ""} {
      lappend unparsed $line
    }
  }

  if {[llength $unparsed] || [dict size $found] != 2 || [dict get $found none] != [dict get $listed none]
      || [dict get $found partial] != [dict get $listed partial]} {
    error "$path is not understood: counts {$found}, drivers listed {$listed}, [llength $unparsed] unparsed lines\
      (first: [lindex $unparsed 0])"
  }
  return [list none $unannotated partial $partial]
}
