# core outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# the height is a whole number of 2.16 um steps (8 rows of 0.27 um, 45 M4 tracks of 0.048 um) and the
# width a whole number of 0.432 um steps (8 sites, 9 M5 tracks), so that macros flush with the core
# edges keep their M4 pins on tracks.
set utilization 0.50
set aspect 1.5
set height_step 2.16
set width_step 0.432
set margin 2.16

set core_area [expr {$design_area / $utilization}]
set core_height [expr {$height_step * round(sqrt($core_area / $aspect) / $height_step)}]
set core_width [expr {$width_step * round($core_area / $core_height / $width_step)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]

puts [format "outline: design area %.1f um2, core %.3f x %.3f um, utilization %.2f%%, die %.3f x %.3f um" \
  $design_area $core_width $core_height [expr {100.0 * $design_area / ($core_width * $core_height)}] \
  $die_width $die_height]
