# Layout picture

# Read the design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the layout
# The layers named in PICTURE_HIDE are left out: for the placement every layer above M1, so
# that cells show by their M1, and for the routed design the bump straps on M8 and M9.
# Macros, regions and pins are drawn, the supply nets are not.
set options {}
foreach layer $::env(PICTURE_HIDE) {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {Misc/Regions true}

# Draw exactly the die, so that marks can be put on the picture by their coordinates
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -resolution 0.1 -area $area {*}$options $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
