# The register in the middle of chain 1 moved 40 um towards the middle of the slice.
set moved [[ord::get_db_block] findInst [lindex [dict get $chains 1] 700]]
set die [[ord::get_db_block] getDieArea]
lassign [$moved getLocation] x y
set step [expr {round(40.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
$moved setLocation [expr {$x < ([$die xMin] + [$die xMax]) / 2 ? $x + $step : $x - $step}] $y
