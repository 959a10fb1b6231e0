set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# LAYERS SHOWN
# By default cells, macros and the M9 straps only.
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(HIDDEN_LAYERS)]} { set hidden $::env(HIDDEN_LAYERS) }
set options {}
foreach layer $hidden {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image {*}$options -resolution 0.2 $::env(PICTURE_FILE)
