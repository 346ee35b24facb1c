set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_data3/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setLocation [expr {round(70.0 * $dbu)}] [expr {round(60.01 * $dbu)}]
