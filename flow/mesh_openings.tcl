# The Metal5 mesh straps lie on rails of their own net, and the grid joins
# the two by one via array along the whole strap. Its landing pads form a
# wall across the die on Metal2 to Metal4, which no upright wire can cross
# below Metal5. Each such array is replaced here by short stacks at a fixed
# pitch, which leaves the tracks between them open.
proc open_mesh_walls {pitch cuts} {
  global supply_nets
  set block [ord::get_db_block]
  set wall_length [ord::microns_to_dbu 10.0]
  set step [ord::microns_to_dbu $pitch]
  set clearance [ord::microns_to_dbu 3.0]
  set short_vias [dict create]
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
        }
        set short [dict get $short_vias $name]
        for {set x [expr {$x_min + $step / 2}]} {$x < $x_max - $step / 4} {incr x $step} {
          set crowded 0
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
  puts "mesh: $removed via arrays along straps replaced by $added short stacks"
}
