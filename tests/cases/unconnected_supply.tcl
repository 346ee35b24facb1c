set block [ord::get_db_block]
set macro [$block findInst u_imm1/u_macro]
set box [$macro getBBox]
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
      odb::dbSBox_destroy $shape
    }
  }
}
[[lindex [$block getInsts] 100] findITerm VSS] disconnect
