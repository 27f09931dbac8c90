# Probe of *Top IR drop, read* (its last section): PDNSim on run 81's placed
# top, with the committed grid (VARIANT=base) or a grid rebuilt on the placed
# database (m8half, m5wide, both); the rebuilt ones stopped with ORD-2008.
# The flow does not use it.
source flow/common.tcl
load_clocked_stage /var/cache/dryas-reasm/rel3-build/reasm_top/place.odb
set variant $::env(VARIANT)
foreach inst {u_buf0 u_buf1 u_buf2 u_buf3} { set_pdnsim_inst_power -inst $inst -power 0.0372 }
set_pdnsim_inst_power -inst u_ctx -power 0.0562
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -bump_dx 48 -bump_dy 48 -bump_size 16
if {$variant ne "base"} {
  pdngen -ripup
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] isBlock]} { lappend partitions [[$inst getMaster] getName] } }
  set partitions [lsort -unique $partitions]
  set_voltage_domain -power VDD -ground VSS
  define_pdn_grid -name core -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  set m5w [dict get {m8half 0.12 m5wide 0.312 both 0.312} $variant]
  set m5s [dict get {m8half 0.072 m5wide 0.096 both 0.096} $variant]
  set m8p [dict get {m8half 12.0 m5wide 24.0 both 12.0} $variant]
  add_pdn_stripe -grid core -layer M5 -width $m5w -spacing $m5s -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$m8p/2 - 1.6}] -pitch $m8p -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 24.0 -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
  define_pdn_grid -name partitions -macro -cells $partitions -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078}
  pdngen
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS -voltage_file /var/cache/dryas-reasm/scratch/ir/${variant}_$net.csv
}
