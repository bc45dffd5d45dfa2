# kendal_mcr outline and slice rows
# From south to north: the request port strip, the south row of slices 0 to 3, the spine with
# the top logic, the north row of slices 4 to 7 (slice i+4 above slice i), and the descriptor
# port strip. The west margin takes the APB, punt, clock, reset and scan ports.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set slice [$db findMaster mcr_slice]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

# Slice instance by index, with the brackets escaped as the database stores them
proc slice_inst {i} {
  return [[ord::get_db_block] findInst "g_slice\\\[$i\\\].u_slice"]
}

# Slice origins sit on a 0.192 um grid, so that the slices' M5, M6 and M7 tracks continue the top's.
proc on_grid {value} {
  return [expr {0.192 * round($value / 0.192)}]
}

set die_width [expr {$west_margin + 4 * $slice_width + 3 * $slice_channel + $east_margin}]
set die_height [expr {$south_strip + 2 * $slice_height + $spine + $north_strip}]
set die_width [expr {$site_width * 2 * round($die_width / ($site_width * 2))}]
set die_height [expr {0.54 * round($die_height / 0.54)}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]]
source $tracks_script

# Slices, all R0
set south_y [on_grid $south_strip]
set north_y [on_grid [expr {$south_strip + $slice_height + $spine}]]
for {set i 0} {$i < 8} {incr i} {
  set column [expr {$i % 4}]
  set x [on_grid [expr {$west_margin + $column * ($slice_width + $slice_channel)}]]
  set y [expr {$i < 4 ? $south_y : $north_y}]
  set inst [slice_inst $i]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mcr_slice"} {
    error "slice $i not found"
  }
  # Set directly: place_macro refuses the slice's two-track edge pins, which lie on the slice's
  # own tracks and so on the top's once the origin is on the 0.192 um grid.
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Channels and the west margin beside the slices carry only routing and repeaters. Hard
# blockages keep logic out of them during global placement; the placement stage removes
# them before repair, so repeaters can still go there.
set columns {}
for {set i 0} {$i < 4} {incr i} {
  set box [[slice_inst $i] getBBox]
  lappend columns [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}
set row_spans [list $south_y [expr {$south_y + $slice_height}] $north_y [expr {$north_y + $slice_height}]]
foreach {low high} $row_spans {
  create_blockage -region [list $core_margin_um $low [lindex $columns 0] $high]
  foreach {east west} [lrange $columns 1 end-1] {
    create_blockage -region [list $east $low $west $high]
  }
  create_blockage -region [list [lindex $columns end] $low [expr {$die_width - $core_margin_um}] $high]
}

# Channel mouths
# Where the west margin and each channel meet the spine, the wires to the slices' west pins turn
# out of the spine, and the spine logic there is held to 30% density so that they find tracks.
set spine_low [expr {$south_y + $slice_height}]
set spine_high $north_y
set mouth 3.0
create_blockage -region [list $core_margin_um $spine_low [expr {[lindex $columns 0] + $mouth}] $spine_high] -max_density 30
foreach {east west} [lrange $columns 1 end-1] {
  create_blockage -region [list [expr {$east - $mouth}] $spine_low [expr {$west + $mouth}] $spine_high] -max_density 30
}

set sizing [open $out_dir/reports/outline.txt w]
puts $sizing [format "slice               %10.3f x %.3f um" $slice_width $slice_height]
puts $sizing [format "die                 %10.3f x %.3f um (%.2f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
for {set i 0} {$i < 4} {incr i} {
  set box [[slice_inst $i] getBBox]
  set next [slice_inst [expr {$i + 1}]]
  if {$i < 3} {
    puts $sizing [format "channel %d to %d       %10.3f um" $i [expr {$i + 1}] [expr {double([[$next getBBox] xMin] - [$box xMax]) / $dbu}]]
  }
}
puts $sizing [format "spine               %10.3f um" [expr {$north_y - $south_y - $slice_height}]]
close $sizing
