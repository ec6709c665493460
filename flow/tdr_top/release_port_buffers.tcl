# Port buffers, held firm through global placement, may be sized and legalized again
set block [ord::get_db_block]
set released 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
}
puts "Port buffers: $released released after global placement"
