source $::env(PROJECT_DIR)/flow/layer_rc.tcl

# The final report deletes every obstruction before it writes the DEF, and stops (ODB-1111) on the
# system-reserved ones that the routed database holds. Those are kept and the others deleted.
rename odb::dbObstruction_destroy destroy_any_obstruction
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    destroy_any_obstruction $obstruction
  }
}
