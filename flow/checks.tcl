proc check_constrained {design} {
  global constrained_by_max_delay
  if {![check_setup -verbose -no_clock -generated_clocks -loops]} {
    flow_fail "unclocked registers, stray generated clocks or loops (see above)"
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::teeStringEnd]
  set allowed [expr {[info exists constrained_by_max_delay($design)] ? $constrained_by_max_delay($design) : {}}]
  set open {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      continue
    }
    set waived 0
    foreach pattern $allowed {
      if {[string match $pattern $pin]} {
        set waived 1
      }
    }
    if {!$waived} {
      lappend open $pin
    }
  }
  if {[llength $open] > 0} {
    flow_fail "[llength $open] unconstrained endpoints, such as [lrange $open 0 9]"
  }
}

# Macros must be fixed, inside the core, on the site and row grid, and
# clear of each other.
proc check_macros {} {
  global site_width row_height
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu $site_width]
  set row [ord::microns_to_dbu $row_height]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0} {
      lappend faults "$name is off the site and row grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $faults] > 0} {
    flow_fail "illegal macro placement:\n[join $faults \n]"
  }
  puts "macro placement: [llength $macros] macros legal"
}

# Before legalisation the cells do not sit on the rails, so only the grid's
# own shapes are checked then.
proc check_supply {{stage placed}} {
  global supply_nets
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    flow_fail "[llength $open] supply pins are unconnected, such as [lrange $open 0 9]"
  }
  set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
  foreach net $supply_nets {
    if {[catch {check_power_grid -net $net {*}$options -error_file [report_file grid_$net.rpt]} connected]
          || !$connected} {
      flow_fail "supply net $net is not connected throughout (see [report_file grid_$net.rpt])"
    }
  }
}
