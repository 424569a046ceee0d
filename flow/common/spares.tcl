# Spare cells for a later metal-only change
#
# A grid of clusters over the free rows of the core, each cluster a tie-low
# cell, one flop and six gates, with every input on the cluster's tie net and
# every output open. The gates are dont_touch, so that no repair removes or
# resizes them. The flop takes its clock from the given net, so that it is a
# sink of the tree and clocked like any other register (its D is tied), and
# stays free of dont_touch, which stops the tree builder. Created after global
# placement, the clusters are legalised with everything else by detailed
# placement, and they count in the area and utilization like other cells.

set ::spare_cell_masters {
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L
  INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L
}
set ::spare_flop_master DFFHQNx1_ASAP7_75t_L
set ::spare_tie_master TIELOx1_ASAP7_75t_L

# Supply pins on the block's VDD and VSS nets
proc spare_supplies {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    if {$net eq "NULL"} {
      utl::error FLW 953 "Spare cells: no $type net for [$inst getName]."
    }
    $iterm connect $net
  }
}

# A point is free where no macro or its halo covers it
proc spare_point_free {x y blocked} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# columns x rows clusters, evenly over the core or over a part of it given
# in um; a cluster whose point lies on a macro moves up or down to the
# nearest free point. Returns the number of cells created.
proc place_spare_cells {columns rows clock_net {area_um {}} {halo_um 2.0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] left bottom right top
  if {[llength $area_um] == 4} {
    lassign [lmap value $area_um {expr {round($value * $dbu)}}] left bottom right top
  }
  set halo [expr {round($halo_um * $dbu)}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set clock [$block findNet $clock_net]
  if {$clock eq "NULL"} {
    utl::error FLW 950 "Spare cells: no clock net $clock_net."
  }
  foreach name [concat $::spare_cell_masters [list $::spare_flop_master $::spare_tie_master]] {
    if {[$db findMaster $name] eq "NULL"} {
      utl::error FLW 951 "Spare cells: no master $name."
    }
  }
  set created 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($left + ($column + 0.5) * ($right - $left) / $columns)}]
      set y [expr {round($bottom + ($row + 0.5) * ($top - $bottom) / $rows)}]
      if {![spare_point_free $x $y $blocked]} {
        set found 0
        for {set step 1} {$step <= 400 && !$found} {incr step} {
          foreach dy [list [expr {$step * $dbu}] [expr {-$step * $dbu}]] {
            set candidate [expr {$y + $dy}]
            if {$candidate > $bottom && $candidate < $top - 2 * $dbu &&
                [spare_point_free $x $candidate $blocked]} {
              set y $candidate
              set found 1
              break
            }
          }
        }
        if {!$found} {
          utl::error FLW 952 "Spare cells: no free point near cluster $row, $column."
        }
      }
      set prefix spare_${row}_${column}
      set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] ${prefix}_tie]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
      [$tie findITerm L] connect $tie_net
      spare_supplies $tie
      incr created
      set offset 0
      set index 0
      foreach name [concat $::spare_cell_masters [list $::spare_flop_master]] {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master ${prefix}_[incr index]]
        set offset [expr {$offset + [$master getWidth]}]
        $inst setLocation [expr {min($x + $offset, $right - [$master getWidth])}] $y
        $inst setPlacementStatus PLACED
        spare_supplies $inst
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock
          } else {
            $iterm connect $tie_net
          }
        }
        if {$name ne $::spare_flop_master} {
          $inst setDoNotTouch 1
        }
        incr created
      }
      $tie setDoNotTouch 1
    }
  }
  puts "Spare cells: $created cells in [expr {$columns * $rows}] clusters."
  return $created
}
