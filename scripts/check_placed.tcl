# Placed block against its constraints, legality and supplies; fails on any fault

set faults {}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Constraints that match nothing
# Every object query of the SDC is watched while it is read. Each of its patterns is
# looked up alone, so a pattern or a filter that finds nothing is a fault even where the
# others of its list find objects.
set unmatched {}
proc watched_query {query args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {[llength [unwatched_$query {*}$options $pattern]] == 0} {
      lappend ::unmatched "$query $options $pattern"
    }
  }
  set found [unwatched_$query {*}$args]
  if {[llength $patterns] == 0 && [llength $found] == 0} {
    lappend ::unmatched "$query $args"
  }
  return $found
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query unwatched_$query
  interp alias {} $query {} watched_query $query
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename unwatched_$query $query
}
foreach query $unmatched {
  lappend faults "constraint matches nothing: $query"
}

# Unconstrained endpoints and other gaps in the constraints
# The check prints nothing when the constraints are complete.
set report [file join $::env(REPORT_DIR) check_setup.rpt]
check_setup -verbose > $report
if {[file size $report] > 0} {
  lappend faults "constraints have gaps, see $report"
}

# Legal placement
set report [file join $::env(REPORT_DIR) check_placement.rpt]
file delete $report
if {[catch {check_placement -verbose -report_file_name $report} message]} {
  lappend faults "placement is not legal: $message"
} elseif {[file exists $report] && [file size $report] > 0} {
  lappend faults "placement is not legal, see $report"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] is not placed"
  }
}

# Macros inside the core, on the site grid, fixed and apart from each other
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend faults "macro $name is off the site grid"
  }
  if {![$macro isFixed]} {
    lappend faults "macro $name is not fixed in place"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  dict lappend supplies [$net getSigType] [$net getName]
  if {[llength [$net getBTerms]] == 0} {
    lappend faults "supply [$net getName] has no block pin"
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend faults "supply [$net getName] is not connected: $message"
  }
}

foreach kind {POWER GROUND} {
  if {![dict exists $supplies $kind]} {
    lappend faults "no [string tolower $kind] net"
  }
}

puts "checked [llength [$block getInsts]] instances, [llength $macros] macros, supplies [dict values $supplies]"
foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  puts "placed check: [llength $faults] faults"
  exit 1
}
puts "placed check: clean"
