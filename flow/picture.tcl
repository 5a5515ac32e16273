# Layout picture of a placed or routed DEF. HIDE_LAYERS names the layers left out: all of them by
# default, so that the cells show; a routed picture keeps the signal layers.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)

# Cells, macros, pins and blockages, with the grid hidden so that the cells show
set options {}
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(HIDE_LAYERS)]} { set hidden $::env(HIDE_LAYERS) }
foreach layer $hidden {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 2400 {*}$options $::env(IMAGE)
