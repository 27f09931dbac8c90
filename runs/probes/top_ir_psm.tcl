# Probe of *Top IR drop, read* (its section on OpenROAD's own solver): the
# static drop of run 50's final top with OpenROAD's PDNSim, each partition
# given its own run's power, and bumps on PDNSim's own 48 um grid. Run from
# a worktree whose build folder holds the partitions' views; the flow does
# not use it.
source flow/common.tcl
load_clocked_stage $::env(TOP_ODB)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach inst {u_buf0 u_buf1 u_buf2 u_buf3} { set_pdnsim_inst_power -inst $inst -power 0.0372 }
set_pdnsim_inst_power -inst u_ctx -power 0.0562
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -bump_dx 48 -bump_dy 48 -bump_size 16
analyze_power_grid -net VDD -source_type BUMPS -voltage_file $::env(OUT_DIR)/VDD.csv
analyze_power_grid -net VSS -source_type BUMPS -voltage_file $::env(OUT_DIR)/VSS.csv
