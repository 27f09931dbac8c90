# Top: the context engine as a full-height column in the middle, and on each
# side two banks, one above and one below a horizontal spine of top logic,
# with a strip of top logic along the west and east edges.
# North banks are placed as built, with their pin edge down to the spine, and
# south banks mirrored about x, so their pin edge faces up to it.

# Outline from the partitions' abstracts. The spine takes what the context
# engine's height leaves between the banks, and the channels beside it are as
# wide as the specification allows, because the top's own logic needs them.
# place_macro moves a partition by up to a track pitch to put its pins on
# tracks, and both partitions beside a channel may move apart: at 11.934 um
# the channel east of the context engine came out at 12.01 um once its
# width changed. The channels are drawn 0.2 um short of 12 um, and one row
# is left between the partitions and the north and south core edges.
set channel 11.80
set margin 0.54
set clearance 0.27
set bank [[ord::get_db] findMaster reasm_buf]
set context [[ord::get_db] findMaster reasm_ctx]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set context_width [expr {double([$context getWidth]) / $dbu}]
set context_height [expr {double([$context getHeight]) / $dbu}]
set spine [expr {$context_height - 2 * $bank_height}]
set core_height [expr {$context_height + 2 * $clearance}]
set die_height [expr {$core_height + 2 * $margin}]

# Strips of top logic along the west and east edges take the rest of the
# 1.5:1 outline, in whole sites
set site 0.054
set partitions_width [expr {2 * $bank_width + $context_width + 2 * $channel}]
set strip [expr {floor((1.5 * $die_height - $partitions_width - 2 * $margin) / 2 / $site) * $site}]
set core_width [expr {$partitions_width + 2 * $strip}]
set die_width [expr {$core_width + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Partitions by master, banks in name order: west pair first, north first
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "reasm_buf"} {
    lappend banks [$inst getName]
  } elseif {$master eq "reasm_ctx"} {
    set context_name [$inst getName]
  }
}
if {[llength $banks] != 4} {
  error "expected four banks, found [llength $banks]"
}
lassign [lsort -dictionary $banks] north_west south_west north_east south_east

set west [expr {$margin + $strip}]
set middle [expr {$west + $bank_width + $channel}]
set east [expr {$middle + $context_width + $channel}]
set south [expr {$margin + $clearance}]
set north [expr {$south + $bank_height + $spine}]

place_macro -macro_name $context_name -location [list $middle $south] -orientation R0
place_macro -macro_name $north_west -location [list $west $north] -orientation R0
place_macro -macro_name $south_west -location [list $west $south] -orientation MX
place_macro -macro_name $north_east -location [list $east $north] -orientation R0
place_macro -macro_name $south_east -location [list $east $south] -orientation MX

# Rows stop this far from a partition
set row_halo 1.0

source flow/reasm_top/pins.tcl
