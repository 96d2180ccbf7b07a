# Layout picture

foreach name {TECH_LEF SC_LEF MACRO_LEFS PICTURE_DEF PICTURE_PNG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "picture: environment variable $name is not set"
  }
}
set lefs [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(MACRO_LEFS)]
foreach path [concat $lefs [list $::env(PICTURE_DEF)]] {
  if {![file isfile $path]} {
    error "picture: missing $path"
  }
}

# Read the layout
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw macros, pins and the density of the standard cells, or the clock nets' wires alone
gui::set_display_controls "*" visible false
if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK) eq "1"} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
} else {
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 40
  gui::set_heatmap Placement GridY 40
}

# Mark the spare cells over the picture
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES) eq "1"} {
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 3
      incr spares
    }
  }
  if {$spares == 0} {
    puts "picture: no spare cell in $::env(PICTURE_DEF)"
    exit 1
  }
  puts "picture: $spares spare cells marked"
}

# Give the area, since a fresh offscreen window has no size of its own
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
file delete $::env(PICTURE_PNG)
save_image -area $area -width 640 $::env(PICTURE_PNG)
if {![file isfile $::env(PICTURE_PNG)]} {
  puts "picture: no image written"
  exit 1
}
puts "picture: written $::env(PICTURE_PNG)"
exit
