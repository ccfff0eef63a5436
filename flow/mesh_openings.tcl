# The Metal5 mesh straps lie on rails of their own net, and the grid joins
# the two by one via array along the whole strap. Its landing pads form a
# wall across the die on Metal2 to Metal4, which no upright wire can cross
# below Metal5. Each such array is replaced here by short stacks at a fixed
# pitch, which leaves the tracks between them open.
# In an upright channel between two partitions the rail under a mesh strap
# is joined instead by a stack of three cut columns under the crossing with
# its TopMetal1 strap, where the pair's via column already takes a Metal2
# and a Metal4 track at every other rail. A stack of five cuts took four
# tracks of each layer in its own gcell of the channel. One or two cut columns
# broke the minimum area on Metal2 to Metal4 and the cut rule of Via4 onto
# the wide Metal5 strap.
proc open_mesh_walls {pitch cuts} {
  global supply_nets channel_max strap_layer
  set block [ord::get_db_block]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set channels {}
  foreach left $blocks {
    foreach right $blocks {
      set gap [expr {[$right xMin] - [$left xMax]}]
      if {$gap > 0 && $gap <= [ord::microns_to_dbu $channel_max]
            && [$left yMin] < [$right yMax] && [$right yMin] < [$left yMax]} {
        lappend channels [list [$left xMax] [$right xMin] [expr {max([$left yMin], [$right yMin])}] \
          [expr {min([$left yMax], [$right yMax])}]]
      }
    }
  }
  set wall_length [ord::microns_to_dbu 10.0]
  set step [ord::microns_to_dbu $pitch]
  set clearance [ord::microns_to_dbu 3.0]
  set short_vias [dict create]
  set column_vias [dict create]
  set columns 0
  set removed 0
  set added 0
  foreach net_name $supply_nets {
    foreach swire [[$block findNet $net_name] getSWires] {
      set walls {}
      set others {}
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [$box dx] < $wall_length || [$box dx] < [$box dy]} {
          lappend others $box
          continue
        }
        lappend walls [list $via [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] \
          [$box getWireShapeType]]
        odb::dbSBox_destroy $box
        incr removed
      }
      foreach wall $walls {
        lassign $wall via x_min x_max y shape
        set name [$via getName]
        if {![dict exists $short_vias $name]} {
          set params [$via getViaParams]
          $params setNumCutCols $cuts
          set short [odb::dbVia_create $block ${name}_short]
          $short setViaGenerateRule [$via getViaGenerateRule]
          $short setViaParams $params
          dict set short_vias $name $short
          $params setNumCutCols 3
          set column [odb::dbVia_create $block ${name}_column]
          $column setViaGenerateRule [$via getViaGenerateRule]
          $column setViaParams $params
          dict set column_vias $name $column
        }
        set short [dict get $short_vias $name]
        set column [dict get $column_vias $name]
        foreach other $others {
          set x [expr {([$other xMin] + [$other xMax]) / 2}]
          if {abs(([$other yMin] + [$other yMax]) / 2 - $y) >= $clearance || $x <= $x_min || $x >= $x_max
                || [[[$other getBlockVia] getTopLayer] getName] ne $strap_layer} {
            continue
          }
          foreach channel $channels {
            lassign $channel left right bottom top
            if {$left < $x && $x < $right && $bottom <= $y && $y <= $top} {
              odb::dbSBox_create $swire $column $x $y $shape
              incr columns
            }
          }
        }
        for {set x [expr {$x_min + $step / 2}]} {$x < $x_max - $step / 4} {incr x $step} {
          set crowded 0
          foreach channel $channels {
            lassign $channel left right bottom top
            if {$left < $x && $x < $right && $bottom <= $y && $y <= $top} {
              set crowded 1
            }
          }
          foreach other $others {
            if {abs(([$other yMin] + [$other yMax]) / 2 - $y) < $clearance
                  && [$other xMin] - $clearance < $x && $x < [$other xMax] + $clearance} {
              set crowded 1
              break
            }
          }
          if {!$crowded} {
            odb::dbSBox_create $swire $short $x $y $shape
            incr added
          }
        }
      }
    }
  }
  puts "mesh: $removed via arrays along straps replaced by $added short stacks and $columns stacks under the channels' straps"
}
