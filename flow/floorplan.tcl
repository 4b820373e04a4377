# Core outline

# Snap to sites and rows
set site_um 0.054
set row_um 0.270
set margin $::env(CORE_MARGIN_UM)
set width [expr {round($::env(CORE_WIDTH_UM) / $site_um) * $site_um}]
set height [expr {round($::env(CORE_HEIGHT_UM) / $row_um) * $row_um}]

# Set die and core
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts "floorplan: core $width x $height um, ratio [format %.3f [expr {$width / $height}]]"
puts "floorplan: die $::env(DIE_AREA)"

# Report the starting utilisation
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilisation %.1f%%" $cell_area $macro_area $utilisation]
