# Branch balancing of a partition's tree, the third tree probe of the bank (record of run 48); sourced after clock_tree_synthesis with flow/reasm_top/clock_trunk.tcl
proc balance_partition {} {
  set block [ord::get_db_block]
  set branches [dict create]
  set heads [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      set name [$driver getName]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        dict lappend branches $name $pin
        dict set heads $name [$driver findITerm CLK]
        break
      }
      if {$name eq "clkbuf_regs_0_clk"} {
        dict lappend branches $name $pin
        dict set heads $name [$driver findITerm A]
        break
      }
      if {![string match BUF* $master]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  set serial 0
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    dict for {name pins} $branches {
      set total 0.0
      foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
      dict set means $name [expr {$total / [llength $pins]}]
    }
    set latest 0.0
    dict for {name mean} $means { if {$mean > $latest} { set latest $mean; set latest_name $name } }
    set added 0
    dict for {name mean} $means {
      set lag [expr {$latest - $mean}]
      if {$lag <= 13.0} continue
      set head [dict get $heads $name]
      set location [[$head getInst] getLocation]
      for {set count 0} {$count < max(1, int($lag / 25.0))} {incr count} {
        set net [$head getNet]
        $head disconnect
        $head connect [trunk_stage clk_branch_delay_[incr serial] $net $location]
        incr added
      }
    }
    puts [format "partition tree: %d branches from %.1f to %.1f ps (%s), %d stages added" \
      [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] $latest $latest_name $added]
    if {$added == 0} break
  }
  global_connect
  estimate_parasitics -placement
}
