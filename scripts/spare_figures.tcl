# Spare cells of one level: count, area and leakage at TT by type, and their share
source [file join [file dirname [info script]] figures.tcl]

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene default]

# Standard cells and spares
# Spares are named after their cluster. A spare is used once the ECO has wired it: a gate
# whose inputs left the ties, a flop whose data input left its tie.
proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set cells 0
set cell_area 0.0
set leakage 0.0
set types [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} \
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 2]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set leakage [expr {$leakage + $power}]
  if {![string match *spare_* [$inst getName]]} {
    continue
  }
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} type
  set used 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ![on_tie $iterm] && ![string match TIE* $type]} {
      set used 1
    }
  }
  if {![dict exists $types $type]} {
    dict set types $type [list 0 0 0.0 0.0]
  }
  lassign [dict get $types $type] count used_count type_area type_leakage
  dict set types $type [list [incr count] [expr {$used_count + $used}] \
    [expr {$type_area + $area}] [expr {$type_leakage + $power}]]
}

# Table and figures
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set spare_count 0
set spare_used 0
set spare_area 0.0
set spare_leakage 0.0
puts [format "spares %-10s %6s %6s %10s %12s" type count used area_um2 leakage_nw]
foreach type [lsort [dict keys $types]] {
  lassign [dict get $types $type] count used area power
  puts [format "spares %-10s %6d %6d %10.3f %12.4f" $type $count $used $area [expr {$power * 1e9}]]
  incr spare_count $count
  incr spare_used $used
  set spare_area [expr {$spare_area + $area}]
  set spare_leakage [expr {$spare_leakage + $power}]
}
if {$cells == 0 || $leakage <= 0} {
  puts "spare figures: no standard cells or no leakage in $::env(DESIGN_DB)"
  exit 1
}
set pairs [list level $::env(LEVEL) stage $::env(STAGE) database $::env(DESIGN_DB) \
  cells $cells cell_area_um2 [format %.3f $cell_area] core_area_um2 [format %.3f $core_area] \
  spares $spare_count spares_used $spare_used spare_area_um2 [format %.3f $spare_area] \
  spare_area_pct [format %.3f [expr {100.0 * $spare_area / $cell_area}]] \
  leakage_mw [format %.6f [expr {$leakage * 1e3}]] spare_leakage_mw [format %.6f [expr {$spare_leakage * 1e3}]] \
  spare_leakage_pct [format %.3f [expr {100.0 * $spare_leakage / $leakage}]]]
foreach type [lsort [dict keys $types]] {
  lassign [dict get $types $type] count used area power
  lappend pairs spares_$type $count
}
write_figures $::env(OUT) $pairs
puts [format "spare figures %s %s: %d spares (%d used), %.2f um2 (%.2f%% of cell area), leakage %.3f of %.3f uW (%.2f%%)" \
  $::env(LEVEL) $::env(STAGE) $spare_count $spare_used $spare_area [expr {100.0 * $spare_area / $cell_area}] \
  [expr {$spare_leakage * 1e6}] [expr {$leakage * 1e6}] [expr {100.0 * $spare_leakage / $leakage}]]
