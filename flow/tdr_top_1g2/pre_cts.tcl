# Clock tree, 1.2 GHz grade
source [file join [file dirname [info script]] .. tdr_top pre_cts.tcl]

# Controller fence taken away
# The tree builder keeps its buffers out of a fence that they are not members of, so with
# the controller's fence in place every leaf stood in the west port strip or east of the
# column, up to 28 um from its registers, and drove clusters of up to 57 of them at 88 ps of
# slew. The controller is placed by now, so the fence has done its work, and without it
# the leaves stand by their registers.
set block [ord::get_db_block]
set fenced 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  incr fenced [llength [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
if {$fenced == 0} {
  error "no fenced controller cells before the clock tree"
}
puts "Controller fence taken away before the clock tree: $fenced cells"
