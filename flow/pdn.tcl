add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows, straps and top mesh
# The deck wants every V2, V4 and V6 cut exactly as wide as the metal above it, so M5 and M7
# straps are single 24 nm and 32 nm lines, and M2 reaches M5 through single-cut stacks.
# Each group of four M7 straps ends just left of an M5 strap of its net, which keeps the
# M6 between them short once it is cut into pieces below.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.024 -spacing 1.326 -pitch 2.7 -offset 0.996
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
foreach offset {0.176 0.432 0.688 0.944} {
  add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 2.668 -pitch 5.4 -offset $offset
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4
# M9 sits between the M7 groups so that no V8 array lands on a slot in M8.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -fixed_vias {VIA23 VIA34 VIA45}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
# five rows of V7 leave M8 above and below each slot
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM macros
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACROS) \
  -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.024 -spacing 1.326 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5} -fixed_vias {VIA45}
add_pdn_connect -grid sram -layers {M5 M6}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  return "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
}

proc flush_cut_edges {args} {
  if {[regexp -- {-ripup|-reset} [lindex $args 0]]} { return }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set m8 [$tech findLayer M8]
  set stats [dict create patches 0 extended_m5 0 m6_pieces 0 dropped_v5 0 dropped_v6 0 v7 0 holes 0 v8_in_holes 0]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set straps5 {}; set straps6 {}; set straps8 {}; set v5 {}; set v6 {}; set v7 {}; set v8 {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          switch -- [via_layers $box] {
            "M5 M6" { lappend v5 $box }
            "M6 M7" { lappend v6 $box }
            "M7 M8" { lappend v7 $box }
            "M8 M9" { lappend v8 $box }
          }
          continue
        }
        set layer [$box getTechLayer]
        if {$layer eq $m4 && [$box getWireShapeType] eq "DRCFILL"} {
          # pdngen meets the M4 minimum area with a square, which makes the stack's M4 taller
          # than its V3 cut. A patch along the track keeps it 24 nm tall.
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $m4 [expr {$x - 48}] [expr {$y - 12}] [expr {$x + 48}] [expr {$y + 12}] DRCFILL
          dict incr stats patches
        } elseif {$layer eq $m5} {
          lappend straps5 $box
        } elseif {$layer eq $m6} {
          lappend straps6 $box
        } elseif {$layer eq $m8} {
          lappend straps8 $box
        }
      }

      # M5 reaches 11 nm past a V5 that sits at its end
      foreach strap $straps5 {
        set y1 [$strap yMin]; set y2 [$strap yMax]
        foreach via $v5 {
          if {[$via xMin] != [$strap xMin] || [$via yMax] < $y1 || [$via yMin] > $y2} continue
          set y1 [expr {min($y1, [$via yMin] - 11)}]
          set y2 [expr {max($y2, [$via yMax] + 11)}]
        }
        if {$y1 != [$strap yMin] || $y2 != [$strap yMax]} {
          set x1 [$strap xMin]; set x2 [$strap xMax]
          set type [$strap getWireShapeType]
          odb::dbSBox_destroy $strap
          odb::dbSBox_create $swire $m5 $x1 $y1 $x2 $y2 $type
          dict incr stats extended_m5
        }
      }

      # M6 pieces
      foreach strap $straps6 {
        set x1 [$strap xMin]; set y1 [$strap yMin]; set x2 [$strap xMax]; set y2 [$strap yMax]
        set cuts {}
        foreach via $v5 {
          if {[$via yMin] >= $y1 && [$via yMax] <= $y2 && [$via xMin] >= $x1 && [$via xMax] <= $x2} {
            lappend cuts [list [$via xMin] [$via xMax] $via]
          }
        }
        if {$cuts eq {}} continue
        set uppers {}
        foreach via $v6 {
          if {[$via yMin] >= $y1 && [$via yMax] <= $y2 && [$via xMax] > $x1 && [$via xMin] < $x2} {
            lappend uppers $via
          }
        }
        set cuts [lsort -integer -index 1 $cuts]

        # A cut takes the M6 on its left when a V6 lies between it and the cut before, else
        # the M6 on its right. The deck fails a piece that ends at cuts on both sides.
        set count [llength $cuts]
        set sides {}
        set previous $x1
        foreach cut $cuts {
          set side left
          foreach upper $uppers {
            if {[$upper xMin] >= $previous && [$upper xMax] <= [lindex $cut 0]} { set side right }
          }
          lappend sides $side
          set previous [lindex $cut 1]
        }
        set lefts {}; set rights {}
        foreach cut $cuts side $sides {
          lappend lefts [lindex $cut 0]; lappend rights [lindex $cut 1]
        }
        for {set i 0} {$i <= $count} {incr i} {
          set a [expr {$i == 0 ? $x1 : [lindex $rights [expr {$i - 1}]]}]
          set b [expr {$i == $count ? $x2 : [lindex $lefts $i]}]
          set owner_left [expr {$i > 0 && [lindex $sides [expr {$i - 1}]] eq "left"}]
          set owner_right [expr {$i < $count && [lindex $sides $i] eq "right"}]
          if {$owner_left && $owner_right} {
            set columns {}
            foreach upper $uppers {
              if {[$upper xMin] >= $a && [$upper xMax] <= $b} { lappend columns [list [$upper xMin] [$upper xMax]] }
            }
            set columns [lsort -integer -index 0 $columns]
            set k [expr {[llength $columns] / 2}]
            set end [expr {$a + 24}]
            if {$k > 0} {
              set split [expr {[lindex $columns [expr {$k - 1}] 1] + 11}]
              if {$split + 48 <= [lindex $columns $k 0] - 11} { set end $split }
            }
            lset rights [expr {$i - 1}] $end
            lset lefts $i [expr {$end + 48}]
          } elseif {$owner_left} {
            lset rights [expr {$i - 1}] [expr {$i == $count ? $x2 : $b - 48}]
          } elseif {$owner_right} {
            lset lefts $i [expr {$i == 0 ? $x1 : $a + 48}]
          }
        }
        set pieces {}
        foreach cut $cuts left $lefts right $rights {
          set via [lindex $cut 2]
          if {$right - $left < 48} {
            odb::dbSBox_destroy $via
            dict incr stats dropped_v5
            continue
          }
          lappend pieces [list $left $right]
        }
        foreach via $uppers {
          set inside 0
          foreach piece $pieces {
            lassign $piece left right
            if {[$via xMin] - 11 >= $left && [$via xMax] + 11 <= $right} { set inside 1 }
          }
          if {!$inside} {
            odb::dbSBox_destroy $via
            dict incr stats dropped_v6
          }
        }
        set type [$strap getWireShapeType]
        odb::dbSBox_destroy $strap
        foreach piece $pieces {
          lassign $piece left right
          odb::dbSBox_create $swire $m6 $left $y1 $right $y2 $type
          dict incr stats m6_pieces
        }
      }

      # M8 slots
      foreach strap $straps8 {
        set x1 [$strap xMin]; set y1 [$strap yMin]; set x2 [$strap xMax]; set y2 [$strap yMax]
        set holes {}
        set bottom $y2; set top $y1
        foreach via $v7 {
          if {[$via yMin] < $y1 || [$via yMax] > $y2 || [$via xMin] < $x1 || [$via xMax] > $x2} continue
          set old [$via getBlockVia]
          set name "[$old getName]_flush"
          set flush [$block findVia $name]
          if {$flush eq "NULL"} {
            set params [$old getViaParams]
            $params setXTopEnclosure 0
            set flush [odb::dbVia_create $block $name]
            $flush setViaGenerateRule [$old getViaGenerateRule]
            $flush setViaParams $params
          }
          lassign [$via getViaXY] x y
          set type [$via getWireShapeType]
          odb::dbSBox_destroy $via
          set via [odb::dbSBox_create $swire $flush $x $y $type]
          dict incr stats v7
          set right [$via xMax]
          lappend holes [list $right [expr {$right + 120}]]
          set params [$flush getViaParams]
          set rows [$params getNumCutRows]
          set half [expr {($rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]) / 2}]
          set bottom [expr {min($bottom, $y - $half - 24)}]
          set top [expr {max($top, $y + $half + 24)}]
        }
        if {$holes eq {}} continue
        set type [$strap getWireShapeType]
        odb::dbSBox_destroy $strap
        odb::dbSBox_create $swire $m8 $x1 $y1 $x2 $bottom $type
        odb::dbSBox_create $swire $m8 $x1 $top $x2 $y2 $type
        set start $x1
        foreach hole [lsort -integer -index 0 $holes] {
          lassign $hole left right
          odb::dbSBox_create $swire $m8 $start $bottom $left $top $type
          set start $right
          dict incr stats holes
          foreach via $v8 {
            if {[$via xMax] > $left && [$via xMin] < $right && [$via yMax] > $bottom && [$via yMin] < $top} {
              dict incr stats v8_in_holes
            }
          }
        }
        odb::dbSBox_create $swire $m8 $start $bottom $x2 $top $type
      }
    }
  }
  puts "flush_cut_edges: $stats"
}

# The deck's V5.M6 and V7.M8 rules pass a cut only where a vertical edge of the metal above
# meets it, even on these horizontal layers, and fail every cut in the middle of a strap.
# So each V5 ends an M6 piece and each V7 column gets a slot in M8 beside it. ORFS runs
# pdngen after sourcing this file, so the edit waits for pdngen to finish.
trace add execution pdngen leave flush_cut_edges
