# Power grid of a partition: M1 and M2 rails under the cells, M5 straps that
# are also the partition's supply pins, and vias from M5 to the SRAMs' M4 rails
source flow/common.tcl
load_stage $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rails and straps
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs. The halo keeps the cell rails clear of their pins, which are on
# the sides. Above and below it is half a micron: at a full micron it took
# the via stacks off the rail at the top of the bank's band, whose cells
# then drew their current along the rail from the channels (1.27% of drop
# under u_cell_sram1 in run 57).
define_pdn_grid -name sram -macro -cells [dict get $macro_masters $level] \
  -orient {R0 MX MY R180} -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies

save_stage pdn
