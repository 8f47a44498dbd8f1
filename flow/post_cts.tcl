# Port budgets count from the mean arrival of the built tree, so the SDC is read again
# before timing repair. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max

# register tree arrival
set block [ord::get_db_block]
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set ::mean_arrival [expr {$total / $count}]
puts [format "register tree: %d clock pins, mean late arrival %.1f ps" $count $::mean_arrival]

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2} ] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# macro clock drivers
# The macro clock pins load a net heavily (the 6 delay-line macros gave a 560 ps slew behind an
# ICGx4, and 326 ps behind one BUFx16f for all twelve pins), so every macro gets a BUFx16f of
# its own next to its pins. A clock gate that serves only macros is moved to the centroid of its
# macros' pins and drives their buffers, and the gate's clock pin is the point hung on the tree.
# Macros clocked straight from the root get a buffer of their own, whose input is the point.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set clock_points {}
set direct_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  odb::dbStringProperty_create $inst clock_offset macros
  set direct_pins {}
  foreach iterm [$inst getITerms] {
    set property [odb::dbStringProperty_find $inst "clock_net_[[$iterm getMTerm] getName]"]
    if {$property eq "NULL"} {
      continue
    }
    set net [$block findNet [$property getValue]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [odb::dbStringProperty_find [$driver getInst] clock_net_CLK] ne "NULL"} {
      $iterm connect $net
    } else {
      lappend direct_pins $iterm
    }
  }
  if {[llength $direct_pins] > 0} {
    incr direct_index
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$direct_index]
    set net [odb::dbNet_create $block macro_clock_net_$direct_index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $direct_pins {
      $iterm connect $net
    }
    $buffer setLocation {*}[centroid $direct_pins]
    $buffer setPlacementStatus PLACED
    lappend clock_points [list [$buffer findITerm A] $direct_pins]
  }
}

set gate_index 0
foreach gate [$block getInsts] {
  set property [odb::dbStringProperty_find $gate clock_net_CLK]
  if {$property eq "NULL"} {
    continue
  }
  odb::dbProperty_destroy $property
  set output_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [centroid $loads] x y
  $gate setLocation $x $y
  replace_cell [$gate getName] ICGx2_ASAP7_75t_L
  # one buffer per macro, beside its own clock pins
  set macro_loads [dict create]
  foreach iterm $loads {
    dict lappend macro_loads [[$iterm getInst] getName] $iterm
  }
  dict for {macro iterms} $macro_loads {
    incr gate_index
    set buffer [odb::dbInst_create $block $buffer_master macro_gate_buffer_$gate_index]
    set net [odb::dbNet_create $block macro_gate_net_$gate_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $output_net
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}[centroid $iterms]
    $buffer setPlacementStatus PLACED
  }
  lappend clock_points [list [$gate findITerm CLK] $loads]
}

# hang each point on the register tree
# A point starts on the nearest tree net and climbs one level of the tree in each round while its
# macro pins arrive later than the target. Arrivals are late SS arrivals on placement parasitics.
# Taps come from the ungated register tree only, since a point hung in a gated subtree would put
# its macro behind two gates.
set taps {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*_clk_regs [$inst getName]]} {
    lappend taps $inst
  }
}
set points {}
foreach point $clock_points {
  lassign $point input loads
  lassign [pin_location $input] x y
  set best ""
  set best_distance 1e12
  foreach tap $taps {
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  $input connect [[$best getFirstOutput] getNet]
  lappend points [list $input $loads $best]
}

# Macro clock points were placed at their pins' centroid, often over a macro, and the final
# legalisation moved them up to 35 um, which left the delay-line macros with 328 ps of slew and
# hold misses at FF. They are legalised before any arrival is read.
detailed_placement

proc macro_arrival {loads} {
  set arrival 0
  foreach load $loads {
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
  }
  return $arrival
}

# buffers whose output reaches nothing, such as repeaters left behind by a climb
proc remove_dangling_buffers {block} {
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
}

# Each round reads the arrivals with the repeaters of the round before, so a point stops
# climbing once its wire's repeaters are counted.
set macro_target [expr {$::mean_arrival - $::env(MACRO_CLOCK_EARLY_PS)}]
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(MACRO_CLOCK_WIRE_UM)
  estimate_parasitics -placement
  set moved 0
  set next_points {}
  foreach point $points {
    lassign $point input loads tap
    set arrival [macro_arrival $loads]
    set parent_net [[$tap findITerm A] getNet]
    set parent [$parent_net getFirstOutput]
    if {$arrival > $macro_target + 10 && $parent ne "NULL" && [string match clkbuf_* [[$parent getInst] getName]]} {
      $input disconnect
      $input connect $parent_net
      set tap [$parent getInst]
      incr moved
    }
    puts [format "macro clock %s: %.1f ps against %.1f, on %s" \
      [[[lindex $loads 0] getInst] getName] $arrival $macro_target [$tap getName]]
    lappend next_points [list $input $loads $tap]
  }
  set points $next_points
  remove_dangling_buffers $block
  if {$moved == 0} {
    break
  }
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(MACRO_CLOCK_WIRE_UM)
estimate_parasitics -placement
foreach point $points {
  lassign $point input loads tap
  puts [format "macro clock %s: %.1f ps final" [[[lindex $loads 0] getInst] getName] [macro_arrival $loads]]
}

# clock tree buffers left without loads
remove_dangling_buffers $block
estimate_parasitics -placement

# register offsets, late
# Registers fed from a port are left out of every group, because their port budget counts from
# the mean arrival. A late clock on the fe_wr data registers cost about 15,000 hold buffers and
# left global routing overflowed beside the pending store.
# Each group is moved late by whole clock buffers inserted in front of its clock pins, one leaf
# net at a time, since the tree builder ignores set_clock_latency on pins. The number of buffers
# splits the difference between the worst setup slack into the group and out of it, at about
# 30 ps a buffer, and at most three.
set offset_groups {
  tag_compare {u_cache.s3_macro_hit* u_cache.s3_macro_data* u_cache.s3_line_state_hit*}
  solver_q6 {u_decoder.u_key_solver.*_q6*}
  solver_q7 {u_decoder.u_key_solver.*_q7*}
  merge {u_write_path.w2_data* u_write_path.w2_be*}
}
set buffer_index 0
foreach {group patterns} $offset_groups {
  set registers {}
  set port_registers 0
  foreach cell [get_cells -quiet $patterns] {
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] == 0} {
      continue
    }
    set data_pins [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    set from_port 0
    foreach startpoint [get_fanin -to $data_pins -startpoints_only -flat] {
      if {[string first / [get_full_name $startpoint]] < 0} {
        set from_port 1
        break
      }
    }
    if {$from_port} {
      incr port_registers
    } else {
      lappend registers $cell
    }
  }
  if {$port_registers > 0} {
    puts "clock offset $group: $port_registers port registers stay at the mean arrival"
  }
  if {[llength $registers] == 0} {
    puts "clock offset $group: no registers"
    continue
  }
  set slack_in 1e9
  set slack_out 1e9
  foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $slack_in && ![get_property $pin is_register_clock]} {
        set slack_in $slack
      }
    }
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $slack_out} {
        set slack_out $slack
      }
    }
  }
  set stages [expr {min(3, max(0, int(($slack_out - $slack_in) / 2 / 30)))}]
  puts [format "clock offset %s: %d registers, setup slack in %.1f out %.1f, %d buffers" \
    $group [llength $registers] $slack_in $slack_out $stages]
  if {$stages == 0} {
    continue
  }

  set leaf_pins [dict create]
  foreach register $registers {
    set clock_pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
    dict lappend leaf_pins [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    odb::dbStringProperty_create [sta::sta_to_db_inst $register] clock_offset $group
  }
  dict for {leaf pins} $leaf_pins {
    set net $leaf
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [pin_location [sta::sta_to_db_pin $pin]] x y
      set sum_x [expr {$sum_x + $x / 1000.0}]
      set sum_y [expr {$sum_y + $y / 1000.0}]
    }
    set location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr buffer_index
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins -location $location \
        -buffer_name clkoffset_buf_$buffer_index -net_name clkoffset_net_$buffer_index
      set net clkoffset_net_$buffer_index
    }
  }
}

# timing repair
# Setup repair is held to the worst endpoints so that a design far from closure does not spend
# hours here. Hold is repaired at both corners.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(CTS_SETUP_TNS_PERCENT) \
  -max_iterations $::env(CTS_SETUP_ITERATIONS) -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
detailed_placement

# Legalising the hold buffers moves them and their neighbours, which opened new hold misses.
# One more hold repair closes them, and its few buffers move little.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
