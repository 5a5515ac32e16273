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
        # Abstract
        # Every occupied layer is blocked whole, M8 and M9 too since the grid fills them, so the integrator
        # reaches the block through its pins alone.
        write_abstract_lef -bloat_occupied_layers $out/vaportrail.lef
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
        write_timing_model -library_name vaportrail_$corner -cell_name vaportrail $out/vaportrail_$corner.lib
    }
    default {
        error "handoff: unknown view $view"
    }
}
