set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The die is W wide and 4W tall. The core, inset by the margins, holds the
# synthesized cells (scan flops included) and the macros at 52%.
set utilization 0.52
set aspect 4.0
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# (W - 2 margin_x) (4 W - 2 margin_y) = core area, solved for W
set b [expr {2 * $margin_y + 2 * $aspect * $margin_x}]
set c [expr {4 * $margin_x * $margin_y - $core_target}]
set width [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]

# whole sites across and whole rows up
set core_width [expr {round(($width - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_height [expr {round(($aspect * $die_width - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

# The outline was frozen with the RTL, so a later RTL change moves the
# utilization and not the die that chip integration has placed.
if {[info exists ::env(OUTLINE_FROZEN)]} {
  lassign $::env(OUTLINE_FROZEN) die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# kept in the database for the floorplan check
odb::dbDoubleProperty_create $block outline_cell_area $cell_area
odb::dbDoubleProperty_create $block outline_macro_area $macro_area

utl::info FLW 920 [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.3f x %.3f um, utilization %.2f%%, aspect %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_height / $die_width}]]
