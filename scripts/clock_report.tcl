# CLOCK_DB is the database to read, CLOCK_CORNER one of ss, tt, ff. CLOCK_SPEF, when set, is read
# for the parasitics, otherwise they are estimated from the global route or the placement.

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set ::env(PLATFORM_DIR) $platform
set corner $::env(CLOCK_CORNER)
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$root/constraints/func.sdc"}]
set failures 0

# libraries of one corner
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set libraries [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner_tag}_nldm_*.lib* \
  $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner_tag}_nldm_*.lib*]
lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner_tag}_nldm_220122.lib.gz
foreach macro {fakeregfile_32x46 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
source $root/flow/set_rc.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

# clock-path slew limits
# Each clock's limit is the set_max_transition -clock_path that the timer holds once the
# constraints are read. The timer has no query for it, so the constraints are written out and
# read back. A clock without a limit fails the slew check below.
set written_sdc [file tempfile written_name .sdc]
close $written_sdc
write_sdc $written_name
set slew_limits [dict create]
set written_sdc [open $written_name]
foreach line [split [read $written_sdc] "\n"] {
  if {![regexp {^set_max_transition.*\s-clock_path\s} $line]} {
    continue
  }
  if {![regexp {\s([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    puts "FAIL unparsed line in the written constraints: $line"
    incr failures
    continue
  }
  foreach clock $clocks {
    if {![dict exists $slew_limits $clock] || $value < [dict get $slew_limits $clock]} {
      dict set slew_limits $clock $value
    }
  }
}
close $written_sdc
file delete $written_name

# walk each clock tree from its source
# Only pins that the timer puts in the clock network are followed, so a clock that also feeds
# logic as data (the root muxes) does not lead the walk into the data paths.
proc walk_tree {source} {
  set tree_pins {}
  set sinks {}
  set visited [dict create]
  set frontier [list $source]
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      if {[string first / [get_full_name $driver]] < 0} {
        set net [get_nets -quiet [get_full_name $driver]]
      } else {
        set net [get_nets -quiet -of_objects $driver]
      }
      # The tree builder's dummy loads (clkload*) drive nothing, and their output nets read NULL.
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $visited $name] || ![sta::is_clock $load]} {
          continue
        }
        dict set visited $name 1
        lappend tree_pins $load
        if {[get_property $load is_register_clock]} {
          lappend sinks $load
          continue
        }
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          if {[sta::is_clock $output] && ![dict exists $visited [get_full_name $output]]} {
            dict set visited [get_full_name $output] 1
            lappend tree_pins $output
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return [list $tree_pins $sinks]
}

proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [list [expr {($early + $late) / 2.0}] $late]
}

proc offset_group {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    return "macro [$inst getName]"
  }
  set property [odb::dbStringProperty_find $inst clock_offset]
  if {$property ne "NULL"} {
    return [$property getValue]
  }
  return ""
}

# ck_mc arrivals
# The insertion, skew and offset limits belong to ck_mc in the functional mode. A mode that
# does not define ck_mc (shift, where ck_shift clocks both trees) is read for slew only.
if {[llength [get_clocks -quiet ck_mc]] == 0} {
  puts "ck_mc $corner: not defined in [file tail $sdc_file], insertion, skew and offsets not read"

  # tree balance in shift mode
  # One clock reaches both trees through their root muxes, so hold between them and at the
  # ports follows the difference of their mean arrivals. Offset groups and macros are left out
  # of the means, but not of the count of registers without an arrival.
  set block [ord::get_db_block]
  set tree_means {}
  foreach port {ck_mc ck_safe} {
    set mux [[lindex [[$block findNet $port] getITerms] 0] getInst]
    set output [get_pins -of_objects [get_cells [$mux getName]] -filter "direction == output"]
    lassign [walk_tree $output] tree_pins sinks
    set arrivals {}
    set unclocked 0
    foreach sink $sinks {
      if {abs([get_property $sink arrival_min_rise]) >= 1e9 || abs([get_property $sink arrival_max_rise]) >= 1e9} {
        incr unclocked
      } elseif {[offset_group $sink] eq ""} {
        lappend arrivals [lindex [pin_arrival $sink] 0]
      }
    }
    if {$unclocked > 0} {
      puts "FAIL $port tree $corner: $unclocked registers have no clock arrival"
      incr failures
    }
    if {[llength $arrivals] == 0} {
      puts "FAIL no register found below the $port root mux [$mux getName]"
      incr failures
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend tree_means $mean
    puts [format "%s tree %s: %d registers below %s, mean arrival %.1f ps, %.1f to %.1f" $port $corner \
      [llength $arrivals] [$mux getName] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  if {[llength $tree_means] == 2} {
    puts [format "tree balance %s: ck_safe tree %.1f ps from the ck_mc tree" $corner \
      [expr {[lindex $tree_means 1] - [lindex $tree_means 0]}]]
  }
} else {
  lassign [walk_tree [get_ports ck_mc]] tree_pins sinks
  set regular {}
  set insertion 0
  set offset_arrivals [dict create]
  foreach sink $sinks {
    lassign [pin_arrival $sink] arrival late
    set insertion [expr {max($insertion, $late)}]
    set group [offset_group $sink]
    if {$group eq ""} {
      lappend regular $arrival
    } else {
      dict lappend offset_arrivals $group $arrival
    }
  }
  if {[llength $regular] == 0} {
    puts "FAIL no register of ck_mc found"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$regular] / [llength $regular]}]
  set skew [expr {[tcl::mathfunc::max {*}$regular] - [tcl::mathfunc::min {*}$regular]}]
  puts [format "ck_mc %s: %d sinks, %d on the register tree, mean arrival %.1f ps" $corner [llength $sinks] [llength $regular] $mean]
  puts [format "ck_mc %s: insertion delay %.1f ps (limit 350)" $corner $insertion]
  puts [format "ck_mc %s: skew %.1f ps without the offsets (limit 80)" $corner $skew]
  if {$corner ne "tt" && $insertion >= 350} {
    puts "FAIL insertion delay"
    incr failures
  }
  if {$corner ne "tt" && $skew >= 80} {
    puts "FAIL skew"
    incr failures
  }

  # scheduled offsets
  puts [format "%-52s %6s %8s %8s %8s" group sinks offset lowest highest]
  foreach group [lsort [dict keys $offset_arrivals]] {
    set arrivals [dict get $offset_arrivals $group]
    set low [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
    set high [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    puts [format "%-52s %6d %8.1f %8.1f %8.1f" $group [llength $arrivals] $offset $low $high]
    if {$corner ne "tt" && max(abs($low), abs($high)) >= 120} {
      puts "FAIL offset of $group"
      incr failures
    }
  }
}

# clock-pin slew of every tree pin
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict exists $slew_limits $name]} {
    set slew_limit [format %g [dict get $slew_limits $name]]
    puts "$name clock slew limit: $slew_limit ps from [file tail $sdc_file]"
  } else {
    set slew_limit ""
    puts "FAIL no set_max_transition -clock_path for $name in [file tail $sdc_file]"
    incr failures
  }
  foreach source [get_property $clock sources] {
    lassign [walk_tree [get_ports [get_full_name $source]]] pins
    if {[llength $pins] == 0} {
      puts "FAIL no tree pin found below [get_full_name $source]"
      incr failures
      continue
    }
    set worst 0
    set worst_pin ""
    set over 0
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew_limit ne "" && $slew > $slew_limit} {
        incr over
        if {$over <= 10} {
          puts [format "  over: %s %.1f ps" [get_full_name $pin] $slew]
        }
      }
    }
    puts [format "%s %s: %d tree pins, worst slew %.1f ps at %s, %s" $name $corner [llength $pins] $worst $worst_pin \
      [expr {$slew_limit eq "" ? "no limit" : "$over over $slew_limit ps"}]]
    if {$over > 0} {
      puts "FAIL clock slew of $name"
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "clock report $corner: $failures failures"
  exit 1
}
puts "clock report $corner: pass"
exit 0
