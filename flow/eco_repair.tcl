source $::env(SCRIPTS_DIR)/load.tcl

load_design 5_4_eco_shift.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/set_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc report_eco {stage} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "eco $stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# instances before the edit
# The shift-mode buffers count as new, since they are neither legalized nor routed yet.
set shift_changes [split [string trim [read [open $::env(ECO_SHIFT_CHANGES)]]] \n]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach name $shift_changes {
  dict unset before $name
}

# repair on the routed parasitics
global_route -start_incremental

# Nets of the shift-mode buffers were made in the other session, so each is reconnected once
# here to enter the incremental global route.
foreach name $shift_changes {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# far loads of the macro trunk root
# The trunk buffer drives five chains from beside itself and two that leave it at once, to
# buffers 68 and 80 um away, and the farther of those read 61 ps of slew once routed (run 42).
# A copy of the buffer on the same input, beside it, takes the loads beyond MACRO_CLOCK_CLUSTER_UM.
set trunk_net [$block findNet macro_trunk]
set trunk_driver [[$trunk_net getFirstOutput] getInst]
lassign [pin_center [$trunk_driver findITerm Y]] trunk_x trunk_y
set reach [expr {$::env(MACRO_CLOCK_CLUSTER_UM) * [$block getDbUnitsPerMicron]}]
set far_loads {}
foreach iterm [$trunk_net getITerms] {
  lassign [pin_center $iterm] x y
  if {[$iterm isInputSignal] && abs($x - $trunk_x) + abs($y - $trunk_y) > $reach} {
    lappend far_loads $iterm
  }
}
if {[llength $far_loads] > 0} {
  set copy [odb::dbInst_create $block [$trunk_driver getMaster] macro_trunk_buffer_far]
  set far_net [odb::dbNet_create $block macro_trunk_far]
  $far_net setSigType CLOCK
  [$copy findITerm A] connect [[$trunk_driver findITerm A] getNet]
  [$copy findITerm Y] connect $far_net
  foreach iterm $far_loads {
    $iterm disconnect
    $iterm connect $far_net
  }
  $copy setLocation {*}[$trunk_driver getLocation]
  $copy setPlacementStatus PLACED
}
puts "macro trunk: [llength $far_loads] far loads on a copy of its buffer"

# Nets that the repair makes or splits are estimated from placement, the rest are extracted.
# Without an estimate the timer gave new nets no wire at all (EST-0027): in run 41 a BUFx2
# was chosen for three loads over 82 um, which read 433 ps of slew once routed. The estimate
# follows the reconnections, since nets changed after it stop the repair (EST-0104).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SHIFT_SPEF)
}

# The constraints are read once the parasitics are, so that the register which the port budgets
# take as their reference is chosen on the wired clock tree, as at sign-off. Read before the
# parasitics, the repair chose it on the bare tree and read -19.5 ps of setup after the route of
# run 43, where sign-off read +6.2 ps.
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_eco before

# register tree links on new guides
# The repairs below time each chosen link as its comb (flow/eco_guides.tcl), not as its old
# route: its extracted parasitics are left out, and its wire capacitance is the extracted one
# scaled by the comb's guide length over the old guides' length, set as a lumped load. Parasitics
# that read_spef does not cover are not estimated: a net left out of the file read 0 fF of wire
# (probe of run 42's route), so the load stands in. It leaves out the comb's resistance, so the
# repairs see the links' loads somewhat early; by how much was not read.
source $::env(PROJECT_ROOT)/flow/eco_guides.tcl
set chosen_links [clock_link_choice]
proc wire_capacitance {name} {
  sta::redirect_string_begin
  report_net -digits 3 $name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance]} {
    error "clock links: no wire capacitance in the report of $name"
  }
  return $capacitance
}
set link_loads {}
foreach name $chosen_links {
  set net [$block findNet $name]
  set comb [specs_length [link_comb $net $::trunk_lower]]
  set load [expr {[wire_capacitance $name] * $comb / double([present_length $net])}]
  lappend link_loads $name $load
  puts "clock links: $name timed with [format %.2f $load] fF of wire, from [wire_capacitance $name] fF extracted"
}
if {[llength $chosen_links] > 0} {
  set names_file $::env(OBJECTS_DIR)/5_4_eco_links.txt
  set names [open $names_file w]
  puts $names [join $chosen_links \n]
  close $names
  set link_spef $::env(OBJECTS_DIR)/5_4_eco_links.spef
  exec awk -v names=$names_file {
    BEGIN { while ((getline line < names) > 0) if (line != "") { wanted[line] = 1; count++ } }
    /^\*NAME_MAP/ { in_map = 1 }
    in_map && /^\*D_NET/ { in_map = 0 }
    in_map && NF == 2 && ($2 in wanted) { left_out[$1] = 1 }
    /^\*D_NET/ && ($2 in left_out) { skip = 1; dropped++ }
    !skip { print }
    skip && /^\*END/ { skip = 0 }
    END {
      print "clock links: " dropped + 0 " of " count " nets left out of the extracted parasitics" > "/dev/stderr"
      if (dropped != count) exit 1
    }
  } $::env(ECO_SHIFT_SPEF) > $link_spef 2>@ stderr
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $link_spef
  }
  foreach {name load} $link_loads {
    set_load $load [get_nets $name]
  }
  report_eco "links on their combs"
}

# The route that follows redoes every signal net, and in run 39 it took 89 of the pins that
# this repair had met back over the 320 ps slew limit, by up to 19%. Slew and capacitance are
# repaired with ECO_SLEW_MARGIN and ECO_CAP_MARGIN percent inside their limits.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

# nets that the repair leaves over the slew target
# repair_design sizes its buffering on a net's Steiner estimate. A net that global routing
# detoured reads far more once routed, and the route of every net repeats the detour: net2457 of
# run 42, 83 um from its BUFx12 driver to its one load, ran 194 um and read 330 ps on the
# extracted parasitics before this repair and 332 ps after the route, untouched. A net whose
# extracted slew stays over ECO_SLEW_SPLIT_PS gets a buffer halfway to its farthest load, which
# takes the loads beyond that point.
proc over_slew {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]
        && [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > $::env(ECO_SLEW_SPLIT_PS)} {
      return 1
    }
  }
  return 0
}

set ::split 0
proc split_net {net} {
  lassign [pin_center [$net getFirstOutput]] driver_x driver_y
  set loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_center $iterm] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend loads [list $distance $x $y $iterm]
      if {$distance >= $farthest} {
        set farthest $distance
        lassign [list $x $y] far_x far_y
      }
    }
  }
  set far_pins {}
  foreach load $loads {
    lassign $load distance - - iterm
    if {$distance > $farthest / 2} {
      lappend far_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  incr ::split
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $far_pins \
    -location [list [expr {($driver_x + $far_x) / 2.0 / $microns}] [expr {($driver_y + $far_y) / 2.0 / $microns}]] \
    -buffer_name eco_slew_buffer_$::split -net_name eco_slew_net_$::split
  puts "eco slew: [$net getName] split [format %.1f [expr {$farthest / double($microns)}]] um from its driver"
}

set overs {}
foreach net [$block getNets] {
  if {[over_slew $net]} {
    lappend overs $net
  }
}
foreach net $overs {
  split_net $net
}
puts "eco slew: $::split nets over $::env(ECO_SLEW_SPLIT_PS) ps split"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_TNS_END_PERCENT) \
  -max_iterations $::env(ECO_SETUP_ITERATIONS) -skip_last_gasp -verbose
# Setup misses are allowed to hold buffers, and the passes are limited, as after global routing
# (flow/pre_grt.tcl). The threshold-voltage swaps on the routed design win back the setup slack.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
  -max_passes 2000 -verbose

# Unchanged cells are locked, so that legalizing moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins were added, resized or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [$inst getName] ni $shift_changes} {
    incr added
  }
}
puts "eco: $added instances added here, [llength $shift_changes] in shift mode, [dict size $touched] nets to route again"
global_route -end_incremental

# nets that the incremental route detoured
# Nets that this session routes again get new guides from the incremental global route, which
# can detour them far past the repair's estimate: _009756_ of run 43, whose driver the repair
# had sized up and moved, read 274 ps before the repair and 349 ps after the route, on guides
# twice as long as its old ones (wire capacitance 18 fF before, 36 fF after). The global
# route's estimate read it at 373 ps on run 43's repaired database. Nets routed again that read
# over ECO_SLEW_SPLIT_PS on that estimate are split like the ones above, and routed again.
estimate_parasitics -global_routing
set detoured {}
dict for {name net} $touched {
  if {[over_slew $net]} {
    lappend detoured $net
  }
}
set first_split $::split
if {[llength $detoured] > 0} {
  global_route -start_incremental
  set others {}
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend others $inst
    }
  }
  foreach net $detoured {
    split_net $net
  }
  foreach inst $others {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $others {
    $inst setPlacementStatus PLACED
  }
  # insert_buffer appends a number to the names it is given, so the new buffers are found as the
  # instances that were not there before the splits
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  set left 0
  dict for {name net} $touched {
    incr left [over_slew $net]
  }
  puts "eco slew: [expr {$::split - $first_split}] nets routed again over $::env(ECO_SLEW_SPLIT_PS) ps on the global route split, $left nets routed again over it after"
} else {
  puts "eco slew: no net routed again reads over $::env(ECO_SLEW_SPLIT_PS) ps on the global route"
}

clock_link_guides $chosen_links $touched

# Guides of the nets to route again are kept in the database for the routing session.
set unguided 0
dict for {name net} $touched {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco: $unguided of [dict size $touched] nets to route again have no guide"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
