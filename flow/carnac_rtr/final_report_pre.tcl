# NOTCH OBSTRUCTIONS
# The L-shaped die comes with system obstructions over the notch on every
# layer, and the final report's deleteRoutingObstructions stops on them
# (ODB-1111). Those stay; the others are deleted as before.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_any $obstruction
  }
}
