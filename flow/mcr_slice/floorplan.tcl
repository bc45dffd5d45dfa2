# mcr_slice outline and macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
set macro_endcaps 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_endcaps [expr {$macro_endcaps + 2.0 * [$master getHeight] / ($dbu * $row_height)}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $flop_pattern [$master getName] -> size vt]} {
    set scan_master [$db findMaster [format $scan_flop_format $size $vt]]
    set scan_area [expr {$scan_area + double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu) - $area}]
  }
}

# Outline at the target utilization
# Taps come every 25 um in alternate rows, with two endcaps a row and two more in every row
# that a macro cuts. They are counted in a second pass once the row count is known.
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / ($dbu * $dbu)}]
set placed_area [expr {($cell_area + $scan_area) * $repair_allowance + $macro_area}]
set taps 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_target [expr {($placed_area + $taps * $tap_area) / $target_utilization}]
  set a [expr {1.0 / $outline_aspect}]
  set b [expr {-2.0 * $core_margin_um * (1.0 + 1.0 / $outline_aspect)}]
  set c [expr {4.0 * $core_margin_um * $core_margin_um - $core_target}]
  set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set core_width [expr {$site_width * round(($die_width - 2 * $core_margin_um) / $site_width)}]
  set core_height [expr {2 * $row_height * round(($die_width / $outline_aspect - 2 * $core_margin_um) / (2 * $row_height))}]
  set rows [expr {round($core_height / $row_height)}]
  set taps [expr {$rows * (2.0 + $core_width / 50.0) + $macro_endcaps}]
}
# The die height puts the top M6 track on the north edge, for the north pins.
set die_width [expr {$core_width + 2 * $core_margin_um}]
set die_height_nm [expr {round(1000 * ($core_height + 2 * $core_margin_um))}]
set die_height_nm [expr {$die_height_nm + (32 - $die_height_nm % 64 + 64) % 64}]
set die_height [expr {$die_height_nm / 1000.0}]
set core_lx $core_margin_um
set core_ly $core_margin_um
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

set sizing [open $out_dir/reports/outline.txt w]
puts $sizing [format "synthesized cells   %10.1f um2" $cell_area]
puts $sizing [format "scan swap           %10.1f um2" $scan_area]
puts $sizing [format "repair allowance    %10.2f" $repair_allowance]
puts $sizing [format "taps (estimate)     %10.1f um2" [expr {$taps * $tap_area}]]
puts $sizing [format "macros              %10.1f um2" $macro_area]
puts $sizing [format "core                %10.3f x %.3f um" $core_width $core_height]
puts $sizing [format "die                 %10.3f x %.3f um (%.3f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $sizing [format "utilization         %10.1f %%" [expr {100.0 * ($placed_area + $taps * $tap_area) / ($core_width * $core_height)}]]
close $sizing

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $tracks_script

# Macros
# Every SRAM pin sits on the macro's left edge, with the address, enables and clock at its top.
# R180 and MX turn the address side down toward the hash logic; R180 also faces the pins east.
proc place_sram {name x y orientation} {
  global sram_masters
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name not found"
  }
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    error "$name is a [[$inst getMaster] getName], not an allowed SRAM"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set sram [$db findMaster [lindex $sram_masters 0]]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# South row: each way's data and key words across its compare channel, then the (*,G) entry
set y [expr {$core_ly + $south_band}]
set x [expr {$core_lx + $west_band}]
place_sram u_sg_way0.u_data.u_macro $x $y R180
set x [expr {$x + $sram_width + $compare_channel}]
place_sram u_sg_way0.u_key.u_macro $x $y MX
set x [expr {$x + $sram_width + $back_gap}]
place_sram u_sg_way1.u_data.u_macro $x $y R180
set x [expr {$x + $sram_width + $compare_channel}]
place_sram u_sg_way1.u_key.u_macro $x $y MX
set x [expr {$x + $sram_width + $star_channel}]
place_sram u_star.u_entry.u_macro $x $y MX
if {$x + $sram_width > $core_ux - $macro_halo} {
  error "south macro row is [format %.1f [expr {$x + $sram_width - $core_ux}]] um wider than the core"
}

# North row: the two OIF words across the walker
set y [expr {$core_uy - $north_band - $sram_height}]
set center [expr {$core_lx + $walker_center_fraction * $core_width}]
place_sram u_walker.u_oif_low.u_macro [expr {$center - $walker_channel / 2 - $sram_width}] $y R180
place_sram u_walker.u_oif_high.u_macro [expr {$center + $walker_channel / 2}] $y MX

# Hold-buffer room beside the macro pins
# Global placement fills at most 40% of a 3 um strip along each pin edge, so the buffers that
# the 50 ps hold time needs later find space next to the pins.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  set ly [expr {double([$box yMin]) / $dbu}]
  set uy [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "R180"} {
    set strip [list [expr {$ux + $macro_halo}] $ly [expr {$ux + $macro_halo + 3.0}] $uy]
  } else {
    set strip [list [expr {$lx - $macro_halo - 3.0}] $ly [expr {$lx - $macro_halo}] $uy]
  }
  create_blockage -region $strip -max_density 40
}
