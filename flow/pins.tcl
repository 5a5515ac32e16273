# Pins on the west and east edges, between the macro rows

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]

# The macro rows take the top and bottom of both edges, so the pins keep to the band between them.
set macro_height 0.0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
        }
    }
}
set band_low [expr {[$core yMin] / double($dbu) + $macro_height + 2.0}]
set band_high [expr {[$core yMax] / double($dbu) - $macro_height - 2.0}]

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Covariance link and the core's clock, reset and scan inputs enter from the west, with the clock
# in the middle of the edge.
set west [concat [bus cov_data 0 127] {cov_valid cov_ready cov_last rst_n clk scan_en} \
    [bus scan_in 0 15] [bus cov_data 128 255]]

# Report link, AHB-Lite, interrupt, the fabric clock and reset and the scan outputs leave east.
set east [concat [bus rpt_data 0 31] {rpt_valid rpt_ready rpt_last} [bus rpt_data 32 63] \
    [bus scan_out 0 15] {hclk hresetn irq ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp} \
    [bus ahb_htrans 0 1] [bus ahb_hsize 0 2] [bus ahb_haddr 0 11] [bus ahb_hwdata 0 31] \
    [bus ahb_hrdata 0 31]]

# Pins stand on M4 tracks (pitch 0.048 um from 0.012), spread evenly over the band.
set track 0.048
set track_offset 0.012
foreach {side pins x} [list west $west 0.0 east $east $die_width] {
    set step [expr {($band_high - $band_low) / ([llength $pins] - 1)}]
    set index 0
    foreach pin $pins {
        set y [expr {$band_high - $index * $step}]
        set y [expr {$track_offset + round(($y - $track_offset) / $track) * $track}]
        place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.192 0.024} \
            -force_to_die_boundary
        incr index
    }
    puts "pins: [llength $pins] on the $side edge, [format %.3f $step] um apart"
}
