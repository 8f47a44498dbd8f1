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

# scan chains
# Each chain is walked from scan_in[k] through buffers and inverters, scan inputs and lockup
# latches to scan_out[k]. A lockup latch belongs where a chain passes between the ck_mc and
# ck_safe trees, and only there, on the launching flop's tree.
set chain_count 16

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Clock roots are traced back through every input of the cells on the way, but only the CLK
# pin of a clock gate, and the domain is whichever of ck_mc and ck_safe is reached.
proc clock_domain {net} {
  global domain_of_net
  if {$net eq "NULL"} { return none }
  set id [$net getId]
  if {[info exists domain_of_net($id)]} { return $domain_of_net($id) }
  set roots {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] { lappend roots [$bterm getName] }
    set driver [net_driver $current]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[string match ICG* $cell] && [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend pending [$iterm getNet]
    }
  }
  set mc [expr {"ck_mc" in $roots}]
  set safe [expr {"ck_safe" in $roots}]
  set domain_of_net($id) [expr {$mc == $safe ? "none" : ($mc ? "ck_mc" : "ck_safe")}]
  return $domain_of_net($id)
}

proc instance_domain {inst} {
  return [clock_domain [[$inst findITerm CLK] getNet]]
}

# The chain elements that a net reaches through buffers and inverters: scan inputs of scan
# flops, data inputs of lockup latches and scan_out ports.
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $cell] && $pin eq "SI"} {
        lappend found [list flop [$inst getName]]
      } elseif {[string match DLL* $cell] && $pin eq "D"} {
        lappend found [list latch [$inst getName]]
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flop_names {}
set self_shift {}
set lockup_names {}
foreach inst $cells {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    lappend scan_flop_names [$inst getName]
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input ne "NULL" && $scan_input eq [[$inst findITerm QN] getNet]} { lappend self_shift [$inst getName] }
  } elseif {[string match DLL* $cell] || [string match scan_lockup* [$inst getName]]} {
    lappend lockup_names [$inst getName]
  }
}

set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} { incr scan_ports }
}

set in_chain [dict create]
set open_chains {}
set misused {}
set closed_chains {}
set lengths {}
set chain_lockups {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    lappend open_chains "$chain (no scan_in or scan_out port)"
    continue
  }
  set net [$start getNet]
  set length 0
  set latches 0
  set launch {}
  set latch {}
  set closed 0
  while {1} {
    set loads [expr {$net eq "NULL" ? {} : [chain_loads $net]}]
    if {[llength $loads] != 1} {
      set where [expr {$launch eq {} ? "scan_in\[$chain\]" : [$launch getName]}]
      lappend open_chains [format "%d (%s after %s)" $chain \
        [expr {[llength $loads] ? "[llength $loads] scan loads" : "no scan load"}] $where]
      break
    }
    lassign [lindex $loads 0] kind name
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        lappend open_chains "$chain (ends at $name)"
      } else {
        set closed 1
      }
      if {$latch ne {}} {
        lappend misused "[$latch getName] before $name"
      }
      break
    }
    if {[dict exists $in_chain $name]} {
      lappend open_chains "$chain (reaches $name again, of chain [dict get $in_chain $name])"
      break
    }
    dict set in_chain $name $chain
    set inst [$block findInst $name]
    if {$kind eq "latch"} {
      incr latches
      if {$latch ne {}} {
        lappend misused "$name right after [$latch getName]"
      } elseif {$launch ne {} && [instance_domain $inst] ne [instance_domain $launch]} {
        lappend misused "$name not on the tree of [$launch getName]"
      }
      set latch $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$launch ne {}} {
      set changes [expr {[instance_domain $launch] ne [instance_domain $inst]}]
      if {$changes && $latch eq {}} {
        lappend misused "no lockup latch between [$launch getName] and $name"
      } elseif {!$changes && $latch ne {}} {
        lappend misused "[$latch getName] between flops of one tree"
      }
    } elseif {$latch ne {}} {
      lappend misused "[$latch getName] after scan_in\[$chain\]"
    }
    set launch $inst
    set latch {}
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$closed} {
    lappend closed_chains $chain
    lappend lengths $length
    lappend chain_lockups $latches
  }
}

set outside {}
foreach name $scan_flop_names {
  if {![dict exists $in_chain $name]} { lappend outside $name }
}
foreach name $lockup_names {
  if {![dict exists $in_chain $name]} { lappend misused "$name in no chain" }
}

result [expr {$scan_ports == 2 * $chain_count && [llength $lengths] == $chain_count}] scan_chains \
  [format "%d of %d chains close from scan_in to scan_out, %d scan ports%s" [llength $lengths] $chain_count $scan_ports \
     [expr {[llength $open_chains] ? ", open: [join [lrange $open_chains 0 3] {, }]" : ""}]]
result [expr {![llength $outside]}] scan_chain_members \
  [format "%d of %d scan flops outside every chain%s" [llength $outside] [llength $scan_flop_names] \
     [expr {[llength $outside] ? ", first [lindex $outside 0]" : ""}]]
result [expr {![llength $self_shift]}] scan_self_shift \
  [format "%d scan flops with SI on their own QN%s" [llength $self_shift] \
     [expr {[llength $self_shift] ? ", first [lindex $self_shift 0]" : ""}]]
result [expr {![llength $misused]}] scan_lockups \
  [format "%d lockup latches, %d misplaced or missing%s" [llength $lockup_names] [llength $misused] \
     [expr {[llength $misused] ? ", first [lindex $misused 0]" : ""}]]
if {[llength $lengths]} {
  puts [format "scan chains: %d closed, %d to %d flops, %d flops and %d lockup latches in all" [llength $lengths] \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [tcl::mathop::+ {*}$lengths] \
    [tcl::mathop::+ {*}$chain_lockups]]
  puts "scan chain lengths, chain:flops+lockup latches: [lmap chain $closed_chains length $lengths latches $chain_lockups {
    expr {$latches ? "$chain:$length+$latches" : "$chain:$length"} }]"
}

finish
