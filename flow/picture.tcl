# Layout picture

# Read the placed design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the placement
# Cells show by their M1; macros, regions and pins are drawn, the grid is not.
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {Misc/Regions true}
save_image -resolution 0.1 {*}$options $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
