# PLACED_DB, FLOORPLAN_DB, FLOW_CONFIG and PENDING_LIST override the default paths.

set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/flow/results/asap7/fellfield_ecc/base
set placed_path [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_place.odb"}]
set floorplan_path [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$results/2_floorplan.odb"}]
set config_path [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$root/flow/config.mk"}]
set pending_path [expr {[info exists ::env(PENDING_LIST)] ? $::env(PENDING_LIST) : "$root/signoff/pending"}]
set failures 0
set open 0

# a miss whose item is listed in the pending list as floorplan_<item> is reported as open
set pending {}
if {[file exists $pending_path]} {
  set file [open $pending_path]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)} $line -> key]} { lappend pending $key }
  }
  close $file
}

proc result {ok label detail} {
  global failures open pending
  if {$ok} {
    puts "PASS $label: $detail"
  } elseif {"floorplan_$label" in $pending} {
    puts "OPEN $label: $detail (listed as floorplan_$label in the pending list)"
    incr open
  } else {
    puts "FAIL $label: $detail"
    incr failures
  }
}

proc finish {} {
  global failures open
  if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
  } elseif {$open} {
    puts "FLOORPLAN CHECK OPEN ($open)"
  } else {
    puts "FLOORPLAN CHECK PASS"
  }
  exit [expr {$failures ? 1 : 0}]
}

# flow settings
set settings {}
if {[catch {open $config_path} file]} {
  result 0 settings "cannot read $config_path"
  finish
}
while {[gets $file line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $file
foreach name {FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT MACRO_CHANNEL_MIN_UM MACRO_HALO_UM MIN_STRIP_UM
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER RESET_PORTS} {
  if {![dict exists $settings $name]} {
    result 0 settings "$name is not set in $config_path"
    finish
  }
}

# routing layers
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top [lsearch $layers [dict get $settings MAX_ROUTING_LAYER]]
set bottom [lsearch $layers [dict get $settings MIN_ROUTING_LAYER]]
result [expr {$top == 6 && $bottom >= 0 && $bottom <= 1}] routing_layers \
  "MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER]"

# utilization at the floorplan
foreach path [list $floorplan_path $placed_path] {
  if {![file exists $path]} {
    result 0 database "no $path"
    finish
  }
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set target [dict get $settings FLOORPLAN_UTILIZATION]
result [expr {abs($utilization - $target) <= 2.0}] utilization \
  [format "%.1f%% of the core at the floorplan, target %s%% within 2 points" $utilization $target]

# outline
read_db $placed_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - [dict get $settings FLOORPLAN_ASPECT]) <= 0.02}] outline \
  [format "die %.2f x %.2f um, %.3f:1 with east and west the short edges" \
     [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]

# macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
result [expr {[llength $macros] == 19}] macro_count "[llength $macros] macros"

set turned {}
set outside {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend turned "[$inst getName] [$inst getOrient]" }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
result [expr {![llength $turned]}] macro_orientation \
  [expr {[llength $turned] ? "rotated by 90 degrees: [join $turned {, }]" : "no macro rotated by 90 degrees"}]
result [expr {![llength $outside]}] macro_inside_core \
  [expr {[llength $outside] ? "outside the core: [join $outside {, }]" : "every macro inside the core"}]

proc overlap_y {a b} { expr {[$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} }

set overlaps {}
set walled {}
set channel [expr {[dict get $settings MACRO_CHANNEL_MIN_UM] * $dbu}]
foreach inst $macros {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set free [expr {$pins_east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {![overlap_y $box $other_box]} continue
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]} {
      lappend overlaps "[$inst getName] [$other getName]"
    }
    if {$pins_east && [$other_box xMin] >= [$box xMax]} {
      set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
    } elseif {!$pins_east && [$other_box xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
    }
  }
  if {$free < $channel} { lappend walled [format "%s (%.2f um)" [$inst getName] [expr {$free / double($dbu)}]] }
}
result [expr {![llength $overlaps]}] macro_overlap \
  [expr {[llength $overlaps] ? "overlapping: [join $overlaps {, }]" : "no two macros overlap"}]
result [expr {![llength $walled]}] macro_pin_channels \
  [expr {[llength $walled] ? "pin edge with less than the channel width free: [join $walled {, }]" : "every pin edge faces a channel of at least [dict get $settings MACRO_CHANNEL_MIN_UM] um"}]

# keep-outs
# No cell may lie within the halo of a macro, nor in a row strip narrower than MIN_STRIP_UM
# beside a macro, which could not reach a tap at both ends.
set halo [expr {round([dict get $settings MACRO_HALO_UM] * $dbu)}]
set min_strip [expr {round([dict get $settings MIN_STRIP_UM] * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strips {}
for {set y [$core yMin]} {$y < [$core yMax]} {incr y $site_height} {
  set covered {}
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$y1 > $y && $y0 < $y + $site_height} {
      lappend covered [list [expr {max($x0, [$core xMin])}] [expr {min($x1, [$core xMax])}]]
    }
  }
  if {![llength $covered]} continue
  set free_x [$core xMin]
  set here {}
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span x0 x1
    if {$x0 > $free_x && $x0 - $free_x < $min_strip} { lappend here [list $free_x $x0] }
    set free_x [expr {max($free_x, $x1)}]
  }
  if {$free_x < [$core xMax] && [$core xMax] - $free_x < $min_strip} { lappend here [list $free_x [$core xMax]] }
  if {[llength $here]} { dict set strips [expr {($y - [$core yMin]) / $site_height}] $here }
}
set in_halo {}
set in_strip {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend in_halo [$inst getName]
      break
    }
  }
  set row [expr {([$box yMin] - [$core yMin]) / $site_height}]
  if {[dict exists $strips $row]} {
    foreach span [dict get $strips $row] {
      lassign $span x0 x1
      if {[$box xMax] > $x0 && [$box xMin] < $x1} { lappend in_strip [$inst getName] }
    }
  }
}
result [expr {![llength $in_halo]}] macro_halo \
  [format "%d cells within %s um of a macro%s" [llength $in_halo] [dict get $settings MACRO_HALO_UM] \
     [expr {[llength $in_halo] ? ", first [lindex $in_halo 0]" : ""}]]
result [expr {![llength $in_strip]}] narrow_strips \
  [format "%d cells in strips under %s um beside macros%s" [llength $in_strip] [dict get $settings MIN_STRIP_UM] \
     [expr {[llength $in_strip] ? ", first [lindex $in_strip 0]" : ""}]]

# pins by prefix
set sides {dfi_* east fe_* west rst_mc_n west safe_* north scan_* north ck_* north rst_safe_n north}
set misplaced {}
set unplaced 0
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {![llength [$bterm getBPins]] || [$box dx] == 0} {
    incr unplaced
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[lsearch $layers [[$shape getTechLayer] getName]] > $top} { lappend high_pins $name }
    }
  }
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  set wanted ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted ne $side} { lappend misplaced "$name ($side)" }
  if {$name eq "ck_mc"} {
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]
    result [expr {abs($middle) <= 0.05 * [$die dx]}] ck_mc_middle \
      [format "ck_mc %.2f um from the middle of the north edge" [expr {$middle / $dbu}]]
  }
}
result [expr {!$unplaced}] pins_placed "$unplaced signal pins unplaced"
result [expr {![llength $misplaced]}] pin_sides \
  [expr {[llength $misplaced] ? "[llength $misplaced] on the wrong edge, first [lindex $misplaced 0]" : "dfi_ east, fe_ and rst_mc_n west, safe_, scan_, clocks and rst_safe_n north"}]
result [expr {![llength $high_pins]}] pin_layers \
  [expr {[llength $high_pins] ? "signal pins above [dict get $settings MAX_ROUTING_LAYER]: [lindex $high_pins 0]" : "no signal pin above [dict get $settings MAX_ROUTING_LAYER]"}]

# scan flops
# Every flop is a scan flop except the reset synchronizers', which are the flops whose
# asynchronous set or reset comes from a reset port named in RESET_PORTS, through buffers
# at most.
proc reset_source {net depth} {
  global reset_ports
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $reset_ports} { return 1 }
  }
  if {$depth == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return 0 }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [reset_source [$input getNet] [expr {$depth - 1}]] }
    }
  }
  return 0
}

set reset_ports [dict get $settings RESET_PORTS]
set scan 0
set plain {}
set synchronizer 0
foreach inst $cells {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    incr scan
  } elseif {[string match DFF* $cell]} {
    set from_reset 0
    foreach pin {SETN RESETN} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [reset_source [$iterm getNet] 4]} { set from_reset 1 }
    }
    if {$from_reset} { incr synchronizer } else { lappend plain "[$inst getName] ($cell)" }
  }
}
result [expr {$scan > 0 && ![llength $plain]}] scan_flops \
  [format "%d scan flops, %d reset synchronizer flops, %d other flops%s" $scan $synchronizer [llength $plain] \
     [expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]]

finish
