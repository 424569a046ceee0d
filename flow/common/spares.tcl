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

# columns x rows clusters, evenly over the core; a cluster whose point lies
# on a macro moves to the nearest free point of its row of clusters. Returns
# the number of cells created.
proc place_spare_cells {columns rows clock_net {halo_um 2.0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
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
      set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
      if {![spare_point_free $x $y $blocked]} {
        set found 0
        for {set step 1} {$step <= 400 && !$found} {incr step} {
          foreach dy [list [expr {$step * $dbu}] [expr {-$step * $dbu}]] {
            set candidate [expr {$y + $dy}]
            if {$candidate > [$core yMin] && $candidate < [$core yMax] - 2 * $dbu &&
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
      incr created
      set offset 0
      set index 0
      foreach name [concat $::spare_cell_masters [list $::spare_flop_master]] {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master ${prefix}_[incr index]]
        set offset [expr {$offset + [$master getWidth]}]
        $inst setLocation [expr {min($x + $offset, [$core xMax] - [$master getWidth])}] $y
        $inst setPlacementStatus PLACED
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
