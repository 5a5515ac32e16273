# Hand-off views of the routed design (DEF) into OUT, one kind a session: VIEW is spef, lef,
# netlist, sdc (with MODE and CORNER) or liberty (with CORNER and SPEF)

set platform $::env(PLATFORM_DIR)
set view $::env(VIEW)
set out $::env(OUT)
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
file mkdir $out

# Libraries
# Timing views and constraints need the cells' Liberty at their corner, and the constraints take
# that corner's derates.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$view in {liberty sdc}} {
    set libs $platform/lib/NLDM
    foreach vt {LVT SLVT} {
        foreach file [list asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty $libs/$file
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_liberty $libs/$macro.lib }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Constraints for the views
# The port drivers go, because a timing model would count the clock port's driver into every arc
# and the integrator gives his own. The copies keep their names, so that the functional file still
# finds the shared one beside it.
proc constraints_without_drivers {folder} {
    file mkdir $folder
    foreach source [glob $::project/constraints/*.sdc] {
        set channel [open $source]
        set lines [lmap line [split [read $channel] \n] {
            if {[regexp {^\s*set_driving_cell\s} $line]} continue
            set line
        }]
        close $channel
        set channel [open [file join $folder [file tail $source]] w]
        puts -nonewline $channel [join $lines \n]
        close $channel
    }
}
proc read_constraints {file} {
    set ::env(SIGNOFF_CORNER) $::corner
    unset -nocomplain ::env(SCAN_EN_FREE)
    set ::clock_tree_built 1
    read_sdc $file
    set_propagated_clock [all_clocks]
}

# Worst arrival at each output from each clock, late and early, at the port's driver and at the
# port: {port clock kind} -> {driver port} in ps
proc output_arrivals {} {
    set arrivals {}
    foreach port [get_ports -filter "direction == output"] {
        foreach clock [all_clocks] {
            foreach {kind delay} {late max early min} {
                set ends [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 1]
                if {![llength $ends]} continue
                set points [get_property [lindex $ends 0] points]
                dict set arrivals [list [get_full_name $port] [get_name $clock] $kind] \
                    [list [get_property [lindex $points end-1] arrival] [get_property [lindex $points end] arrival]]
            }
        }
    }
    return $arrivals
}

# The model's text with the cell_rise and cell_fall tables of each rising_edge group scaled and
# offset by the {ratio wire} of its port, clock and kind. The writer puts the early group's sdf_cond
# ahead of its tables.
proc scale_output_arcs {text corrections} {
    set lines {}
    set pin ""
    set clock ""
    set type ""
    set kind late
    set scale ""
    set tables 0
    set group_tables 0
    set in_values 0
    set groups {}
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set clock ""
            set type ""
            set kind late
            set group_tables 0
        } elseif {[regexp {^\s*related_pin\s*:\s*"(\w+)"} $line -> clock]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
            if {$group_tables} { error "handoff: an sdf_cond after the tables of $pin from $clock" }
            set kind early
        } elseif {$type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(} $line]} {
            set key [list $pin $clock $kind]
            if {![dict exists $corrections $key]} { error "handoff: the model has an arc $key that the block has no path for" }
            lassign [dict get $corrections $key] scale wire
            dict incr groups $key
            incr group_tables
            incr tables
        }
        # Only the values are scaled, not a table's own indices.
        if {$scale ne "" && [regexp {^\s*values\(} $line]} { set in_values 1 }
        if {$in_values} {
            set parts [split $line \"]
            for {set index 1} {$index < [llength $parts]} {incr index 2} {
                lset parts $index [join [lmap value [split [lindex $parts $index] ,] {
                    format %.2f [expr {$value * $scale + $wire}]
                }] ,]
            }
            set line [join $parts \"]
        }
        if {$in_values && [string first ");" $line] >= 0} {
            set in_values 0
            set scale ""
        }
        if {[regexp {^library\s*\(} $line]} {
            lappend lines $line "  /* Clock-to-output arcs with the corner's derates and the port wires of the block's own timing. */"
            continue
        }
        lappend lines $line
    }
    if {$tables == 0} { error "handoff: no clock-to-output table in the model" }
    puts "handoff: scaled $tables clock-to-output tables of [dict size $groups] arcs"
    join $lines \n
}

switch -- $view {
    spef {
        # Parasitics
        # The technology LEF gives no via resistance, so the cut layers take the platform's values
        # (kOhm in setRC.tcl), as sign-off's extraction does (runs/timing_correlation.rst).
        set channel [open $platform/setRC.tcl]
        foreach {-> cut resistance} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $channel]] {
            [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000.0}]
        }
        close $channel
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules

        # The timing check reads this file, so the new one replaces it only when it is whole.
        write_spef $out/vaportrail.spef.partial
        file rename -force $out/vaportrail.spef.partial $out/vaportrail.spef
    }
    lef {
        # Keep-out
        # The floorplan's hard placement blockage is the keep-out. The abstract opens it below M8, so
        # the view fails if any cell, wire or via of the block lies in it there.
        set keepouts [lmap blockage [$block getBlockages] { if {[$blockage isSoft]} continue; $blockage getBBox }]
        if {[llength $keepouts] != 1} { error "handoff: [llength $keepouts] hard placement blockages in the DEF, not one keep-out" }
        set keepout [lindex $keepouts 0]
        set dbu [$block getDefUnits]
        proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }
        proc in_keepout {shape} {
            expr {[$shape xMin] < [$::keepout xMax] && [$shape xMax] > [$::keepout xMin] &&
                  [$shape yMin] < [$::keepout yMax] && [$shape yMax] > [$::keepout yMin]}
        }
        # A via counts when its lower metal is M7 or below, and a wire on M1 to M7.
        proc below_m8 {shape via} {
            if {$via ne ""} { return [expr {[[$via getBottomLayer] getRoutingLevel] <= 7}] }
            set level [[$shape getTechLayer] getRoutingLevel]
            expr {$level >= 1 && $level <= 7}
        }
        set inside {}
        proc note_inside {kind name shape} {
            dict lappend ::inside $kind "$name at ([microns [$shape xMin]], [microns [$shape yMin]])"
        }

        foreach inst [$block getInsts] {
            if {[in_keepout [$inst getBBox]]} { note_inside cell [$inst getName] [$inst getBBox] }
        }
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        set signal_shapes 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    incr signal_shapes
                    set via [expr {![$shape isVia] ? "" : [$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    if {[in_keepout $shape] && [below_m8 $shape $via]} {
                        note_inside "signal [expr {$via eq "" ? "wire" : "via"}]" [$net getName] $shape
                    }
                }
            }
        }
        set supply_shapes 0
        set mesh_shapes 0
        foreach net [$block getNets] {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    incr supply_shapes
                    set via [expr {![$shape isVia] ? "" : [$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                    if {![in_keepout $shape]} continue
                    if {[below_m8 $shape $via]} {
                        note_inside "supply [expr {$via eq "" ? "wire" : "via"}]" [$net getName] $shape
                    } else {
                        incr mesh_shapes
                    }
                }
            }
        }
        puts "keep-out: x [microns [$keepout xMin]]-[microns [$keepout xMax]] um, y [microns [$keepout yMin]]-[microns [$keepout yMax]] um;\
            [llength [$block getInsts]] cells, $signal_shapes signal and $supply_shapes supply shapes read"
        dict for {kind shapes} $inside {
            set more [expr {[llength $shapes] > 1 ? ", and [expr {[llength $shapes] - 1}] more" : ""}]
            puts "FAIL keep-out: $kind [lindex $shapes 0] lies in it$more"
        }
        if {[dict size $inside]} { exit 1 }
        puts "keep-out: no cell, wire or via below M8 in it, $mesh_shapes supply shapes of M8 and above over it"

        # Abstract
        # The writer blocks every occupied layer over the whole outline. M8 and M9 stay so, since the
        # mesh fills them. Below M8, and on the threshold implants of the cells, each of those
        # rectangles becomes four around the keep-out, so that the top can place the aging monitor and
        # thermal sensor there and route to them.
        write_abstract_lef -bloat_occupied_layers $out/vaportrail.lef.whole
        set opened_layers {}
        foreach layer [[ord::get_db_tech] getLayers] {
            set level [$layer getRoutingLevel]
            if {($level >= 1 && $level <= 7) || [$layer getType] eq "IMPLANT"} { lappend opened_layers [$layer getName] }
        }
        set die [$block getDieArea]
        lassign [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax] [$die xMax] [$die yMax]] {
            microns $value
        }] west south east north width height
        set around [list "0 0 $width $south" "0 $north $width $height" "0 $south $west $north" "$east $south $width $north"]

        set channel [open $out/vaportrail.lef.whole]
        set lines {}
        set section ""
        set layer ""
        set opened {}
        foreach line [split [read $channel] \n] {
            regexp {^  (OBS|END)\M} $line -> section
            if {$section eq "OBS"} {
                regexp {^\s+LAYER (\S+) ;} $line -> layer
                if {$layer in $opened_layers && [regexp {^(\s+)RECT\s+0 0 (\S+) (\S+) ;} $line -> indent x y]
                    && $x == $width && $y == $height} {
                    foreach box $around { lappend lines "${indent}RECT  $box ;" }
                    lappend opened $layer
                    continue
                }
            }
            lappend lines $line
        }
        close $channel
        foreach level {1 2 3 4 5 6 7} {
            if {"M$level" ni $opened} { error "handoff: the abstract has no whole obstruction on M$level to open" }
        }
        set channel [open $out/vaportrail.lef.partial w]
        puts -nonewline $channel [join $lines \n]
        close $channel
        file rename -force $out/vaportrail.lef.partial $out/vaportrail.lef
        file delete $out/vaportrail.lef.whole
        puts "abstract: open over the keep-out on [join $opened {, }]"
    }
    netlist {
        # Netlist without taps, fill and decap cells
        set physical {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { lappend physical [$master getName] }
        }
        write_verilog -remove_cells [lsort -unique $physical] $out/vaportrail.v
    }
    sdc {
        # Constraints of one mode at one corner as the timer holds them, with that corner's derates
        set mode $::env(MODE)
        read_constraints $project/constraints/vaportrail_$mode.sdc
        write_sdc -no_timestamp $out/vaportrail_${mode}_$corner.sdc
    }
    liberty {
        # Timing model of one corner
        # Each corner is written in a session of its own: with several corners loaded, the fast view
        # takes the slow clock-to-output and hides hold at the top.
        set folder $out/constraints_$corner
        constraints_without_drivers $folder
        read_constraints $folder/vaportrail_func.sdc
        read_spef $::env(SPEF)
        write_timing_model -library_name vaportrail_$corner -cell_name vaportrail $out/vaportrail_$corner.lib.written

        # Derates and port wires of the clock-to-output arcs
        # The model writer leaves the derates out of these arcs alone, where the setup and hold arcs
        # carry them, and ends each arc at the port's driver, without the wire to the port
        # (runs/handoff.rst). Each output's tables from a clock are scaled by the ratio of the block's
        # worst arrival at the driver with and without the corner's derates, late and early apart,
        # and the derated wire delay to the port is added, so the tables keep the writer's slew and
        # load dependence.
        set derated [output_arrivals]
        unset_timing_derate
        set plain [output_arrivals]
        set corrections [dict map {key arrivals} $derated {
            lassign $arrivals driver port
            if {![dict exists $plain $key] || [lindex [dict get $plain $key] 0] <= 0.0} {
                error "handoff: no arrival without derates for $key"
            }
            list [expr {$driver / [lindex [dict get $plain $key] 0]}] [expr {$port - $driver}]
        }]
        set channel [open $out/vaportrail_$corner.lib.written]
        set written [read $channel]
        close $channel
        set channel [open $out/vaportrail_$corner.lib.partial w]
        puts -nonewline $channel [scale_output_arcs $written $corrections]
        close $channel
        file rename -force $out/vaportrail_$corner.lib.partial $out/vaportrail_$corner.lib
        file delete $out/vaportrail_$corner.lib.written
    }
    default {
        error "handoff: unknown view $view"
    }
}
