# The partitions' local parameters stay on their black-box instances as
# overrides, which OpenROAD's Verilog reader does not accept, so drop them.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}
