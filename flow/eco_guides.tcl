# clock links of the eco stage
# Two kinds of clock link read over the 60 ps clock slew limit in runs 42 and 43 and get new guides
# in the eco repair (flow/eco_repair.tcl), which sources this file:
# - links into clock buffers that global routing sent below CLOCK_TRUNK_LAYERS outside their pin
#   gcells. flow/post_grt.tcl mends those with one load at the routing stage. Links with more
#   loads are chosen here before the repair (clock_link_choice), so that its setup and hold
#   repairs time them on the placement estimate of the new guides rather than on their extracted
#   route: clknet_3_4_0_clk_regs ran 97 um for a 38 um bounding box in run 43 and gave its loads
#   64 and 67 ps. A link is chosen when a load reads over CLOCK_SLEW_TARGET_PS on the extracted
#   parasitics and the comb is at most three quarters of its present guides' length;
# - links into macro clock pins, which the router takes as leaf nets on the signal layers. The two
#   lower store macros' rclk pins lie 35 um from the nearest row, and M3 gave them 71 and 85 ps
#   (25 fF of pin load, run 42). MACRO_CLOCK_LINK_LAYERS, of about half that resistance, carry
#   them. The earlier clock this gives a macro costs hold nothing: in run 42 the worst hold slack
#   from a macro at FF was 128 ps.
# Each net gets a comb of guides: a row along the lower layer from the driver, a column along the
# upper layer to each load, and a stack of guides at each pin.
set tech [ord::get_db_tech]

proc routing_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc pin_gcell {net iterm} {
  set box [$iterm getBBox]
  foreach guide [$net getGuides] {
    set gcell [$guide getBox]
    if {[$guide isConnectedToTerm] && [$gcell xMin] <= [$box xMax] && [$box xMin] <= [$gcell xMax]
        && [$gcell yMin] <= [$box yMax] && [$box yMin] <= [$gcell yMax]} {
      return [list [[$guide getLayer] getRoutingLevel] [$gcell xMin] [$gcell yMin] [$gcell xMax] [$gcell yMax]]
    }
  }
  error "clock links: no pin guide at [[$iterm getInst] getName] on [$net getName]"
}

# guides are collected as {level via_level x1 y1 x2 y2 term}
proc stack_specs {gcell top} {
  lassign $gcell level x1 y1 x2 y2
  set specs [list [list $level [expr {$level + 1}] $x1 $y1 $x2 $y2 1]]
  for {incr level} {$level < $top} {incr level} {
    lappend specs [list $level [expr {$level + 1}] $x1 $y1 $x2 $y2 0]
  }
  return $specs
}

proc comb_specs {from loads lower} {
  set upper [expr {$lower + 1}]
  lassign $from - fx1 fy1 fx2 fy2
  set row_x1 $fx1
  set row_x2 $fx2
  foreach to $loads {
    set row_x1 [expr {min($row_x1, [lindex $to 1])}]
    set row_x2 [expr {max($row_x2, [lindex $to 3])}]
  }
  set specs [stack_specs $from $lower]
  lappend specs [list $lower $lower $row_x1 $fy1 $row_x2 $fy2 0]
  foreach to $loads {
    lassign $to - tx1 ty1 tx2 ty2
    if {$ty1 == $fy1} {
      lappend specs {*}[stack_specs $to $lower]
      continue
    }
    lappend specs [list $lower $upper $tx1 $fy1 $tx2 $fy2 0]
    lappend specs [list $upper $upper $tx1 [expr {min($fy1, $ty1)}] $tx2 [expr {max($fy2, $ty2)}] 0]
    lappend specs {*}[stack_specs $to $upper]
  }
  return $specs
}

# length along each guide's layer direction
proc guide_length {level x1 y1 x2 y2} {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  return [expr {[$layer getDirection] eq "HORIZONTAL" ? $x2 - $x1 : $y2 - $y1}]
}

proc present_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [guide_length [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $length
}

proc specs_length {specs} {
  set length 0
  foreach spec $specs {
    incr length [guide_length {*}[lrange $spec 0 0] {*}[lrange $spec 2 5]]
  }
  return $length
}

proc replace_guides {net specs} {
  set tech [ord::get_db_tech]
  foreach guide [lrange [$net getGuides] 0 end] {
    odb::dbGuide_destroy $guide
  }
  foreach spec $specs {
    lassign $spec level via_level x1 y1 x2 y2 term
    set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer $via_level] \
      [odb::new_Rect $x1 $y1 $x2 $y2] 0]
    $guide setIsConnectedToTerm $term
  }
}

# a guide below the level outside every pin gcell
proc astray {net gcells level} {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] >= $level} {
      continue
    }
    set box [$guide getBox]
    set inside 0
    foreach gcell $gcells {
      lassign $gcell - x1 y1 x2 y2
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
        set inside 1
      }
    }
    if {!$inside} {
      return 1
    }
  }
  return 0
}

set trunk_lower [routing_level [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0]]
set link_lower [routing_level [lindex [split $::env(MACRO_CLOCK_LINK_LAYERS) -] 0]]
foreach layers [list $::env(CLOCK_TRUNK_LAYERS) $::env(MACRO_CLOCK_LINK_LAYERS)] {
  lassign [split $layers -] lower_name upper_name
  if {[routing_level $upper_name] != [routing_level $lower_name] + 1} {
    error "clock links: $layers are not two adjacent layers"
  }
}

# The kind of a clock net: trunk (every load a clock buffer), macro (every load a macro) or "".
proc link_kind {net} {
  if {[$net getSigType] ne "CLOCK" || [$net getBTermCount] != 0 || [$net isSpecial]} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    return ""
  }
  set buffers 0
  set blocks 0
  set count 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      incr blocks
    } elseif {[string match BUF* [$master getName]]} {
      incr buffers
    }
    incr count
  }
  if {$count > 0 && $buffers == $count} {
    return trunk
  } elseif {$count > 0 && $blocks == $count} {
    return macro
  }
  return ""
}

# The comb of a net whose guides leave the lower layer outside its pin gcells, or {}.
proc link_comb {net lower} {
  set driver [$net getFirstOutput]
  set from [pin_gcell $net $driver]
  set gcells {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend gcells [pin_gcell $net $iterm]
    }
  }
  if {![astray $net [concat [list $from] $gcells] $lower]} {
    return {}
  }
  return [comb_specs $from $gcells $lower]
}

proc load_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Before the repair, on the extracted parasitics: the names of the links into clock buffers whose
# comb replaces their guides.
proc clock_link_choice {} {
  set chosen {}
  foreach net [[ord::get_db_block] getNets] {
    # nets made in this session have no guides until the incremental route
    if {[link_kind $net] ne "trunk" || [llength [$net getGuides]] == 0} {
      continue
    }
    set specs [link_comb $net $::trunk_lower]
    if {$specs eq {} || [specs_length $specs] * 4 > [present_length $net] * 3} {
      continue
    }
    set slew [load_slew $net]
    if {$slew <= $::env(CLOCK_SLEW_TARGET_PS)} {
      continue
    }
    lappend chosen [$net getName]
    puts "clock links: [$net getName] chosen, [format %.1f $slew] ps at a load, comb [specs_length $specs] of [present_length $net] dbu of guides"
  }
  return $chosen
}

# After the incremental global route: the chosen links, links into clock buffers among the nets
# routed again whose comb is at most three quarters of their new guides, and every macro link
# that leaves MACRO_CLOCK_LINK_LAYERS get their combs.
proc clock_link_guides {chosen touched} {
  set trunk_links {}
  set macro_links {}
  foreach net [[ord::get_db_block] getNets] {
    set kind [link_kind $net]
    set name [$net getName]
    if {$kind eq "trunk" && $name in $chosen} {
      set specs [link_comb $net $::trunk_lower]
      if {$specs eq {}} {
        # the incremental route kept the link on the trunk layers
        continue
      }
    } elseif {$kind eq "trunk" && [dict exists $touched $name]} {
      set specs [link_comb $net $::trunk_lower]
      if {$specs eq {} || [specs_length $specs] * 4 > [present_length $net] * 3} {
        continue
      }
    } elseif {$kind eq "macro"} {
      set specs [link_comb $net $::link_lower]
      if {$specs eq {}} {
        continue
      }
    } else {
      continue
    }
    replace_guides $net $specs
    lappend ${kind}_links $name
  }
  puts "clock links given guides on $::env(CLOCK_TRUNK_LAYERS): [llength $trunk_links] ([join $trunk_links {, }])"
  puts "macro clock links given guides on $::env(MACRO_CLOCK_LINK_LAYERS): [llength $macro_links] ([join $macro_links {, }])"
}
