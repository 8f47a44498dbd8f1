# One corner and one mode of the hand-off: VIEWS_CORNER (ss or ff), VIEWS_MODE (func or
# shift), VIEWS_DB, VIEWS_SPEF and VIEWS_DIR. Writes the Liberty model and the stand-alone SDC
# of that corner and mode.

set root [file normalize [file join [file dirname [info script]] ..]]
set design fellfield_ecc
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set sdc_file $root/constraints/$mode.sdc
set out [file normalize $::env(VIEWS_DIR)]
source [file join [file dirname [info script]] corner_libraries.tcl]

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1

# exceptions and their reasons
# Each exception call is recorded with the comment above it in the SDC, so that the reason
# can be written beside the command that write_sdc makes of it.
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups set_timing_derate}
set recorded {}

proc object_names {value} {
  set names {}
  foreach item $value {
    if {![sta::is_object $item]} {
      return {}
    }
    lappend names [expr {[sta::object_type $item] eq "Clock" ? [get_name $item] : [get_full_name $item]}]
  }
  return $names
}

# The flags and the object names of each option, objects without an option under "".
set object_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}

proc call_shape {arguments names_of} {
  set flags {}
  set objects {}
  set option ""
  foreach argument $arguments {
    if {[regexp {^-[a-z_]+$} $argument]} {
      lappend flags $argument
      set option [expr {$argument in $::object_options ? $argument : ""}]
      continue
    }
    set names [$names_of $argument]
    if {$names ne {}} {
      dict lappend objects $option {*}$names
    }
    set option ""
  }
  return [list [lsort $flags] $objects]
}

# The reason is the comment block right above the call. Other exceptions and variable
# assignments may stand between them, any other command may not.
proc reason_above {file line} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set reason {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {[string index $text 0] eq "#"} {
      set reason [linsert $reason 0 $text]
    } elseif {$reason ne {} || $text eq ""} {
      break
    } elseif {![regexp {^set\s+\w+\s} $text] && [lindex [split $text] 0] ni $::exception_commands} {
      break
    }
  }
  return $reason
}

foreach command $exception_commands {
  rename $command real_$command
  proc $command {args} [format {
    set frame [info frame -1]
    if {[dict exists $frame file] && [dict exists $frame line]} {
      lassign [call_shape $args object_names] flags objects
      lappend ::recorded [list %1$s $flags $objects [reason_above [dict get $frame file] [dict get $frame line]]]
    }
    uplevel 1 [linsert $args 0 real_%1$s]
  } $command]
}

# drivers held back
# write_timing_model counts the driving cell of a port into every arc from it, the clock
# ports' included, so the SDC's drivers are applied once the model is written.
set held_drivers {}
rename set_driving_cell real_set_driving_cell
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}

cd $root
if {[catch {source $sdc_file} message]} {
  puts $::errorInfo
  exit 1
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
foreach command $exception_commands {
  rename $command {}
  rename real_$command $command
}
rename set_driving_cell {}
rename real_set_driving_cell set_driving_cell
report_worst_slack -max
report_worst_slack -min

# Liberty model
set library ${design}_${corner}_${mode}
set raw $out/$library.raw.lib
write_timing_model -library_name $library -cell_name $design $raw
set handle [open $raw]
set text [read $handle]
close $handle
file delete $raw
set handle [open $out/$library.lib w]
puts $handle "/*"
puts $handle " * $design, corner $corner_tag, mode $mode, written by scripts/views_timing.tcl from"
puts $handle " * [file tail $::env(VIEWS_DB)] and [file tail $::env(VIEWS_SPEF)] with the constraints of constraints/$mode.sdc"
puts $handle " * less their port drivers."
puts $handle " * The SRAM macros inside the block (fakeram_256x128, fakeram_256x64, fakeregfile_32x46,"
puts $handle " * fakeregfile_64x64) have a typical-only Liberty model, so every figure of a path through"
puts $handle " * them is an estimate. The arcs hold no on-chip-variation derate."
puts $handle " */"
puts -nonewline $handle $text
close $handle

# stand-alone SDC
foreach call $held_drivers {
  set_driving_cell {*}$call
}
report_worst_slack -max

# port slacks of the block itself, which the read-back sets beside the model's
# One port of each interface in each direction, with the constraints as signed off.
set ports [dict get {
  func {dfi_rddata[0] dfi_rddata_valid fe_rdd_addr[0] fe_wr_data[0] fe_mrq_ready safe_rpt_ack
        dfi_wrdata[0] dfi_wrdata_en fe_rsp_data[0] fe_wr_ready fe_mrq_valid safe_rpt_valid}
  shift {scan_in[0] dfi_rddata[0] fe_wr_valid safe_rpt_ack scan_out[0] fe_rsp_valid safe_rpt_addr[0]}
} $mode]
file mkdir $out/readback
set handle [open $out/readback/ports.$mode.$corner w]
foreach name $ports {
  set port [get_ports $name]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach path_delay {max min} {
    set paths [find_timing_paths $direction $port -path_delay $path_delay]
    if {![llength $paths]} {
      error "views: no $path_delay path $direction $name in the $mode mode"
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  puts $handle [list $name $direction {*}$slacks]
}
close $handle
set raw $out/$design.$mode.$corner.raw.sdc
write_sdc -no_timestamp -digits 4 $raw
set handle [open $raw]
set text [read $handle]
close $handle
file delete $raw

# commands of the written SDC, each as its lines and as one line
set commands {}
set lines {}
foreach line [split $text "\n"] {
  lappend lines $line
  if {[string index $line end] ne "\\"} {
    set joined {}
    foreach part $lines {
      lappend joined [string trim [string trimright $part "\\"]]
    }
    lappend commands [list [join $lines "\n"] [join $joined " "]]
    set lines {}
  }
}

# Port delays name the register nearest the mean clock arrival as their reference pin. Each
# is resolved to a figure from the clock port by that pin's clock arrival at this corner,
# the late one for -max and the early one for -min, as OpenSTA takes them. The arrival adds
# to an input delay, which starts at the reference register's clock, and comes off an output
# delay, which ends there. A delay given for both is written twice.
proc resolve_reference {command} {
  if {![regexp {^(set_(?:input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
      $command -> name value before pin after]} {
    error "views: unexpected port delay: $command"
  }
  if {[regexp {(^| )-max( |$)} $before]} {
    set sides max
  } elseif {[regexp {(^| )-min( |$)} $before]} {
    set sides min
  } else {
    set sides {max min}
  }
  set resolved {}
  foreach side $sides {
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      error "views: no clock arrival at $pin"
    }
    set options [expr {[llength $sides] > 1 ? "$before -$side" : $before}]
    set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
    lappend resolved [format "%s %.4f %s%s" $name [expr {$value + $sign * $arrival}] $options $after]
  }
  return $resolved
}

# shape of a written command, read by a Tcl interpreter of its own
interp create reader
foreach getter {get_ports get_pins get_clocks get_cells get_nets get_lib_cells} {
  reader eval [list proc $getter {args} {return [lindex $args end]}]
}
reader eval {proc all_inputs {args} {return {}}}
reader eval {proc all_outputs {args} {return {}}}
foreach command $exception_commands {
  reader eval [list proc $command {args} {return $args}]
}

proc written_names {argument} {
  if {[string is double -strict $argument]} {
    return {}
  }
  return [concat {*}$argument]
}

proc written_shape {command} {
  return [call_shape [reader eval $command] written_names]
}

# the reasons of the recorded calls that a written exception covers
proc reasons_of {command_name command} {
  lassign [written_shape $command] flags objects
  if {$command_name eq "set_timing_derate" && ![dict size $objects]} {
    return {}
  }
  set reasons {}
  set covered {}
  foreach call $::recorded {
    lassign $call name call_flags call_objects reason
    if {$name ne $command_name || $call_flags ne $flags || [lsort [dict keys $call_objects]] ne [lsort [dict keys $objects]]} {
      continue
    }
    set overlap 1
    dict for {flag names} $objects {
      set shared 0
      foreach item $names {
        if {$item in [dict get $call_objects $flag]} {
          set shared 1
          dict set covered "$flag $item" 1
        }
      }
      set overlap [expr {$overlap && $shared}]
    }
    if {$overlap && $reason ni $reasons} {
      lappend reasons $reason
    }
  }
  dict for {flag names} $objects {
    foreach item $names {
      if {![dict exists $covered "$flag $item"]} {
        error "views: no recorded call of $command_name covers $flag $item"
      }
    }
  }
  if {![llength $reasons] || {} in $reasons} {
    error "views: $command_name has no reason above it in [file tail $::sdc_file]: $command"
  }
  return $reasons
}

set handle [open $sdc_file]
set units [lsearch -all -inline -regexp [split [read $handle] "\n"] {^set_units }]
close $handle

# inner pins held by case analysis
# The model is written with them held, and the top level has no such pins, so they are left out
# of the stand-alone SDC. Each must still come from a recorded call with a reason.
set held_reasons [dict create]
foreach call $recorded {
  lassign $call name flags objects reason
  if {$name ne "set_case_analysis" || ![dict exists $objects ""]} {
    continue
  }
  foreach item [dict get $objects ""] {
    if {[string first / $item] >= 0} {
      dict set held_reasons [string map {\\ ""} $item] $reason
    }
  }
}
set held_pins 0
set held_kept {}

set result {}
lappend result "# $design, corner $corner_tag, mode $mode, written by scripts/views_timing.tcl from"
lappend result "# [file tail $::env(VIEWS_DB)] and [file tail $::env(VIEWS_SPEF)] with constraints/$mode.sdc. Port"
lappend result "# delays count from the clock port and hold this corner's clock arrival at the register"
lappend result "# nearest the mean. Each exception is preceded by its reason from constraints/$mode.sdc."
lappend result {*}$units
set header_end [llength $result]
set resolved 0
set last_reasons {}
foreach command $commands {
  lassign $command lines command
  set command_name [lindex [split $command] 0]
  if {[string match "#*" $command_name] || $command_name eq ""} {
    continue
  }
  if {$command_name eq "set_case_analysis" && [string first "\[get_pins " $command] >= 0} {
    foreach item [dict get [lindex [written_shape $command] 1] ""] {
      set item [string map {\\ ""} $item]
      if {![dict exists $held_reasons $item]} {
        error "views: no recorded call of set_case_analysis covers $item"
      }
      set reason [dict get $held_reasons $item]
      if {$reason eq {}} {
        error "views: set_case_analysis has no reason above it in [file tail $::sdc_file]: $command"
      }
      if {$reason ni $held_kept} {
        lappend held_kept $reason
      }
      incr held_pins
    }
    continue
  }
  if {[string first "-reference_pin" $command] >= 0} {
    lappend result {*}[resolve_reference $command]
    incr resolved
    continue
  }
  if {$command_name in $exception_commands} {
    set reasons [reasons_of $command_name $command]
    if {$reasons ne $last_reasons} {
      foreach reason $reasons {
        lappend result {*}$reason
      }
    }
    set last_reasons $reasons
  } else {
    set last_reasons {}
  }
  lappend result $lines
}
if {$held_pins > 0} {
  set note [list "# Case analysis on $held_pins inner pins is held inside the model and left out here. Its reason:"]
  foreach reason $held_kept {
    lappend note {*}$reason
  }
  set result [linsert $result $header_end {*}$note]
}
if {[string first "-reference_pin" [join $result "\n"]] >= 0} {
  error "views: a reference pin is left in the SDC"
}
set handle [open $out/$design.$mode.$corner.sdc w]
puts $handle [join $result "\n"]
close $handle
puts "views: $library.lib and $design.$mode.$corner.sdc, $resolved port delays resolved, $held_pins inner pins held in the model"
