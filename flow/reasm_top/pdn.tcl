# Power grid of the top: M1 and M2 rails in the spine and channels, M5 straps
# between them, and an M8 and M9 mesh over the whole die with via stacks down
# to the rails and to the partitions' M5 supply pins
source flow/common.tcl
load_stage $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, straps and mesh. The M9 straps are the top's supply pins, where the
# bumps land.
#
# Sizes from *Top grid, compared* in the run records: with 0.12 um M5 straps
# and each net's M8 and M9 straps 24 um apart, a cell's current ran up to
# 12 um along a thin M5 strap to its net's M8, and the top's own cells
# dropped 5.2% (VDD) and 6.5% (VSS) in sign-off's run 50. Each net's M8 and
# M9 straps now stand 12 um apart (the M9 ones in pairs, so that the bump
# map keeps its places, on every fourth strap of a rail), and the M5 straps
# were 0.216 um wide, which OpenROAD's solver put at 1.8% and 1.9% at
# sign-off's workload power on run 81's placement; they are now 0.312 um
# wide, for the via stacks below.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.096 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
# Each rail joins an M5 strap by a stack of the technology's own vias, two
# cuts a layer. At 0.216 um the strap took the wide power rules instead: a
# V4 bar under an M4 pad as wide as the strap at every rail, and six V2 and
# four V3 cuts under a 0.198 um M3 pad. After run 93's sixth detailed-route
# pass, 64% of the markers lay from 0.5 um west to 0.8 um east of a strap
# pair, a third of the die's width; drawn on run 93's global route, stacks
# with 0.104 um M4 pads left 41,746 markers after the second pass against
# 45,704, and narrower M3 pads alone gave nothing (*Top detailed route* in
# the run records). The straps are 0.312 um wide (the next width that the
# technology allows), which puts the top's own worst cell back at 1.86%
# (VDD) and 1.92% (VSS) in OpenROAD's solver, against 1.83% and 1.91% with
# 0.216 um straps and the wide stacks, and 1.95% and 2.00% with 0.216 um
# straps and these stacks; the wider straps give back half the router's
# gain (43,653 markers).
add_pdn_connect -grid core -layers {M2 M5} -fixed_vias {VIA23 VIA34 VIA45} -max_columns 2

# The deck's via spacing on V6 and V8 is wider than pdngen's default arrays
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: via stacks from the M8 mesh onto their M5 pins, at most four
# rows of cuts each, so that a stack blocks 0.3 um of the M6 tracks that the
# top routes over the partitions rather than the M8 strap's 1.6 um; twice as
# many stacks as with the M8 straps 24 um apart, each carrying a share of the
# partition's current
define_pdn_grid -name partitions -macro -cells $partitions \
  -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

pdngen

# The platform gives M8 and M9 no resistance, which the grid checks need
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_supplies

save_stage pdn
