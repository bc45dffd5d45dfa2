# Stage 3: power grid
source flow/common.tcl

read_db $out_dir/2_floorplan.odb
source flow/$level/pdn.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_stage 3_pdn
