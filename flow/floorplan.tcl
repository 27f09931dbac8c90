# Floorplan stage: outline, macros, pins and taps
source flow/common.tcl

read_lefs
read_libraries
read_verilog $build/synth/1_2_yosys.v
link_design $level
read_constraints
set_cell_choice
check_constrained

# Outline, macros and pin sides of this level
source flow/$level/floorplan.tcl

# Taps every 25 um, and no row within the halo of a macro
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo

# Rows wholly inside a level's own placement blockage hold no cells, so they
# go, with their tap and end cells
set block [ord::get_db_block]
proc inside {inner outer} {
  expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] &&
        [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $box]} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP} && [inside [$inst getBBox] $box]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Macro legality
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# Halos as placement blockages, which the global placer also respects
set halo [expr {round($row_halo * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
set m4_pitch 0.048
set m4_offset 0.012
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr illegal
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "macro $name is turned by 90 degrees, so its M4 pins are off the track direction"
    incr illegal
  }

  # An SRAM's signal pins must sit on the M4 tracks
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pins [$inst getITerms]
  }
  foreach iterm $pins {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set off [expr {fmod($center - $m4_offset + 1e-4, $m4_pitch)}]
    if {$off > 2e-4} {
      puts "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      incr illegal
      break
    }
  }

  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    set dx [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
    set dy [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
    if {$dx > 0 && $dy > 0} {
      puts "macro $name overlaps [$other getName]"
      incr illegal
    }
  }
}
if {$illegal > 0} {
  error "$illegal macro placement faults"
}

# Starting utilization: cells and macros over the core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / $core_area}]
puts [format "starting utilization %.1f%% of a core of %.1f x %.1f um" \
  [expr {100 * $utilization}] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

set record [open $build/reports/floorplan.txt w]
puts $record [format "utilization %.4f" $utilization]
close $record

save_stage floorplan
