source flow/common.tcl
load_stage floorplan

source flow/${level}_grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
