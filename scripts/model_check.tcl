# Port paths of one corner's timing model (MODEL) beside the block's own timing of the same paths
# from the same extraction (DEF, SPEF, SDC, CORNER)

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set model_file $::env(MODEL)

# Libraries of the corner
set libs $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach file [list asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $libs/$file
    }
}
set macro_names {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}
foreach macro $macro_names { read_liberty $libs/$macro.lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macro_names { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)

# The block as the model saw it: the same constraints without port drivers, and the same SPEF
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set external_load 5.0

# Model tables
# Each arc's table is read at a clock and data slew of 0 and at the external load of the
# constraints, which is where the block's own timing stands without port drivers.
set channel [open $model_file]
set liberty [read $channel]
close $channel
set model_corner [expr {[regexp {library\s*\(\s*"?(\w+)"?\s*\)} $liberty -> library] ? $library : "?"}]
if {![string match *_$corner $model_corner]} {
    puts "FAIL model check: $model_file holds library $model_corner, not one of the corner $corner"
    exit 1
}

set templates {}
foreach {-> name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $liberty] {
    set variables {}
    set indices {}
    foreach {-> number variable} [regexp -all -inline {variable_(\d)\s*:\s*(\w+)} $body] { dict set variables $number $variable }
    foreach {-> number values} [regexp -all -inline {index_(\d)\s*\(\s*"([^"]*)"} $body] { dict set indices $number [split $values ,] }
    dict set templates $name [list $variables $indices]
}

proc block_of {text start} {
    set depth 0
    set open [string first "\{" $text $start]
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [string range $text $open+1 $index-1] } }
        }
    }
    error "model check: unbalanced braces after offset $start"
}

proc interpolate {axis value} {
    if {[llength $axis] == 1} { return [list 0 0 0.0] }
    for {set index 0} {$index < [llength $axis] - 2 && $value > [lindex $axis $index+1]} {incr index} {}
    set low [lindex $axis $index]
    set high [lindex $axis $index+1]
    list $index [expr {$index + 1}] [expr {($value - $low) / ($high - $low)}]
}

proc table_value {template values point {own_indices {}}} {
    if {$template eq "scalar"} { return [lindex $values 0 0] }
    lassign [dict get $::templates $template] variables indices
    set indices [dict merge $indices $own_indices]
    set coordinates {}
    foreach number {1 2} {
        if {![dict exists $variables $number]} {
            lappend coordinates {0 0 0.0}
            continue
        }
        lappend coordinates [interpolate [dict get $indices $number] [dict get $point [dict get $variables $number]]]
    }
    lassign $coordinates rows columns
    if {![dict exists $variables 2]} { set values [lmap value [lindex $values 0] { list $value }] }
    lassign $rows row_low row_high row_share
    lassign $columns column_low column_high column_share
    set low [expr {[lindex $values $row_low $column_low] * (1 - $column_share) + [lindex $values $row_low $column_high] * $column_share}]
    set high [expr {[lindex $values $row_high $column_low] * (1 - $column_share) + [lindex $values $row_high $column_high] * $column_share}]
    expr {$low * (1 - $row_share) + $high * $row_share}
}

# {kind value} of a port's arcs to clk or hclk: setup, hold, late and early clock to output
proc model_arcs {port} {
    set start [string first "pin(\"$port\")" $::liberty]
    if {$start < 0} { return {} }
    set pin [block_of $::liberty $start]
    set point [dict create related_pin_transition 0.0 constrained_pin_transition 0.0 input_net_transition 0.0 \
        total_output_net_capacitance $::external_load]
    set arcs {}
    set offset 0
    while {[set found [string first "timing()" $pin $offset]] >= 0} {
        set group [block_of $pin $found]
        set offset [expr {$found + [string length $group]}]
        if {![regexp {timing_type\s*:\s*(\w+)} $group -> type]} continue
        set kind [dict get {setup_rising setup hold_rising hold rising_edge late} $type]
        if {$kind eq "late" && [string match "*sdf_cond*" $group]} { set kind early }
        set values {}
        # A table may give its own indices ahead of its values.
        foreach {-> table template body} [regexp -all -inline {(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{([^\}]*)\}} $group] {
            set own_indices {}
            foreach {-> number axis} [regexp -all -inline {index_(\d)\s*\(\s*"([^"]*)"} $body] {
                dict set own_indices $number [split [string map {" " ""} $axis] ,]
            }
            if {![regexp {values\(([^\)]*)\)} $body -> text]} continue
            set rows [lmap row [split [string map {\\ "" \n "" " " ""} $text] "\""] { if {$row in {"" ","}} continue; split $row , }]
            lappend values [table_value $template $rows $point $own_indices]
        }
        if {![llength $values]} continue
        dict set arcs $kind [tcl::mathfunc::[expr {$kind eq "early" ? "min" : "max"}] {*}$values]
        if {$kind eq "late"} { set single [tcl::mathfunc::min {*}$values] }
    }

    # An output with a single clock-to-output arc takes it for the early one too.
    if {[dict exists $arcs late] && ![dict exists $arcs early]} { dict set arcs early $single }
    return $arcs
}

# Block timing
# The same quantities from the block's own worst path: the data delay from the port against the
# capture clock's arrival plus the register's check for setup and hold, and the arrival at the port
# from the clock edge for the outputs. Uncertainty and the port budgets count in neither.
proc worst_path {args} {
    close [file tempfile file]
    report_checks {*}$args -group_path_count 1 -format json > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    set path {}
    foreach field {target_clock data_arrival_time margin} {
        if {[regexp "\"$field\":\\s*\"?(\[^\",\\s\]+)" $text -> value]} { dict set path $field $value }
    }
    foreach section {source_path target_clock_path} {
        dict set path $section [points [section $text $section]]
    }
    return $path
}

proc section {text name} {
    set start [string first "\"$name\": \[" $text]
    if {$start < 0} { return "" }
    string range $text $start [string first "\n  \]" $text $start]
}

# {pin cell arrival} of each point of a path
proc points {text} {
    set found {}
    foreach entry [split $text "\}"] {
        if {[regexp {"pin": "([^"]*)"} $entry -> pin] && [regexp {"cell": "([^"]*)"} $entry -> cell] \
            && [regexp {"arrival": ([-+.e0-9]+)} $entry -> arrival]} {
            lappend found [list $pin $cell $arrival]
        }
    }
    return $found
}

proc picoseconds {seconds} { expr {$seconds * 1e12} }

proc block_arc {port kind} {
    if {$kind in {setup hold}} {
        set path [worst_path -from [get_ports $port] -path_delay [expr {$kind eq "setup" ? "max" : "min"}]]
        if {![llength [dict get $path target_clock_path]]} { return {} }
        set data [expr {[dict get $path data_arrival_time] - [lindex [dict get $path source_path] 0 2]}]
        set latency [lindex [dict get $path target_clock_path] end 2]
        # The report's margin is the register's setup time on a setup path, but the library hold time
        # negated on a hold path (the full report prints it as the hold time with the other sign).
        set margin [dict get $path margin]
        set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data - $margin}]
        set far [lindex [dict get $path source_path] end]
    } else {
        set path [worst_path -to [get_ports $port] -path_delay [expr {$kind eq "late" ? "max" : "min"}]]
        if {![llength [dict get $path source_path]]} { return {} }
        set value [dict get $path data_arrival_time]
        set far [lindex [dict get $path source_path] 0]
    }
    lassign $far pin cell
    list [picoseconds $value] $pin [expr {$cell in $::macro_names}]
}

# Ports
# Each group is reported at its worst bit by the block's own timing. The margin is the most that the
# model is optimistic over all the group's bits, which a top level timed on the model must add: a
# setup, hold or late arc shorter than the block's, or an early arc longer. A group fails beyond the
# bound.
set groups {
    {cov_data[*] setup} {cov_data[*] hold} {cov_valid setup} {cov_valid hold} {cov_last setup} {cov_last hold}
    {rpt_ready setup} {rpt_ready hold}
    {cov_ready late} {cov_ready early} {rpt_valid late} {rpt_valid early} {rpt_data[*] late} {rpt_data[*] early}
    {ahb_hrdata[*] late} {ahb_hrdata[*] early} {ahb_hreadyout late} {ahb_hreadyout early}
}
puts "model check $corner: model library $model_corner"
puts [format "%-15s %-6s %-15s %9s %9s %9s %9s  %s" port arc "worst bit" model block difference margin "path end"]
set bound 5.0
set failures 0
set over {}
foreach group $groups {
    lassign $group pattern kind
    set worst {}
    set margin {}
    set optimistic {}
    set estimate 0
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
        set block [block_arc $port $kind]
        set model [model_arcs $port]
        if {![llength $block] || ![dict exists $model $kind]} {
            puts "FAIL model check: $port $kind has no [expr {[llength $block] ? "arc in the model" : "path in the block"}]"
            incr failures
            continue
        }
        lassign $block value far macro
        set difference [expr {[dict get $model $kind] - $value}]
        set optimism [expr {$kind eq "early" ? $difference : -$difference}]
        if {![llength $margin] || $optimism > $margin} {
            set margin $optimism
            set optimistic $port
        }
        set estimate [expr {$estimate || $macro}]
        if {![llength $worst] || ($kind eq "early" ? $value < [lindex $worst 1] : $value > [lindex $worst 1])} {
            set worst [list $port $value [dict get $model $kind] $difference $far]
        }
    }
    if {![llength $worst]} continue
    lassign $worst port value model difference far
    puts [format "%-15s %-6s %-15s %9.1f %9.1f %9.1f %9.1f  %s%s" $pattern $kind $port $model $value $difference $margin \
        $far [expr {$estimate ? " (macro path, estimate)" : ""}]]
    if {$margin > $bound} { lappend over [format "%s %s: the model is %.1f ps optimistic at %s" $pattern $kind $margin $optimistic] }
}
foreach line $over { puts "FAIL model check: $line, over the bound of $bound ps" }
if {$failures || [llength $over]} { exit 1 }
puts "model check $corner: every arc within $bound ps of the block on the optimistic side"
