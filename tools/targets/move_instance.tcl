# Copy of a database with one instance moved, for the negative run of the channel check

read_db $::env(TARGETS_MOVE_ODB)
set block [ord::get_db_block]
set inst ""
foreach candidate [$block getInsts] {
  if {[string map {\\ {}} [$candidate getName]] eq $::env(TARGETS_MOVE_INSTANCE)} {
    set inst $candidate
  }
}
if {$inst eq ""} {
  error "move_instance: no instance $::env(TARGETS_MOVE_INSTANCE)"
}
set shift [expr {round($::env(TARGETS_MOVE_UM) * [$block getDbUnitsPerMicron])}]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
$inst setPlacementStatus LOCKED
write_db $::env(TARGETS_MOVE_OUT)
