# SERDES EDGE PIN ORDER
# West to east along the partition's SerDes edge in R0, as the PCS presents its lanes.
# Flit 0 lane i (sd_flit[i]) sits beside flit 1 lane i (sd_flit[65 + i]).
# The top replaces the sd_ prefix with sd<p>_ and adds _<p> to the receive clocks.

set serdes_pins {}
for {set lane 0} {$lane < 65} {incr lane} {
  lappend serdes_pins "sd_flit\[$lane\]" "sd_flit\[[expr {$lane + 65}]\]"
}
lappend serdes_pins sd_vld sd_ltp_end
for {set bit 0} {$bit < 14} {incr bit} {
  lappend serdes_pins "sd_ltp_crc\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend serdes_pins "sd_ltp_seq\[$bit\]"
}

# The receive clocks enter mid-edge, beside the clock mux.
set serdes_pins [linsert $serdes_pins [expr {[llength $serdes_pins] / 2}] rx_hi rx_lo]
