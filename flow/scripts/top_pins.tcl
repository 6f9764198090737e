# north edge, west to east in the order of the encoder channel
set north_groups [list \
  [get_ports {mi_*}] \
  [get_ports {clk rst_n scan_en scan_in* scan_out*}] \
  [get_ports {cdf_ar* cdf_r*}] \
  [get_ports {cdf_aw* cdf_w* cdf_b*}] \
  [get_ports {bs_*}]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set margin 2.0

# each group gets a segment sized by its pin count
set total 0
foreach group $north_groups {
  incr total [llength $group]
}
set start $margin
foreach group $north_groups {
  set end [expr {$start + ($width - 2 * $margin) * [llength $group] / double($total)}]
  set_io_pin_constraint -pin_names $group -region [format "top:%.2f-%.2f" $start $end]
  set start $end
}

# ring on the west edge, beside the band
set band_height [expr {[info exists ::env(BAND_HEIGHT)] ? $::env(BAND_HEIGHT) : 40.0}]
set band_bottom [expr {$height - $band_height}]
set_io_pin_constraint -pin_names [get_ports {ring_*}] \
  -region [format "left:%.2f-%.2f" $band_bottom [expr {$height - $margin}]]
