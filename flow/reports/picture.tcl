# ============================================================================
# picture.tcl : layout picture of a DEF with cell density
# ============================================================================

# Layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The die, widened on the right to leave the legend room
set legend_px 140
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set room [expr {$legend_px * $die_width / ($::env(PICTURE_WIDTH) - $legend_px)}]
set area [list 0 0 [expr {$die_width + $room}] $die_height]

# Drawing, run inside the viewer
set draw {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Macro" visible true

  # Standard-cell density, fillers and taps left out
  gui::set_heatmap Placement Filler 0
  gui::set_heatmap Placement Taps 0
  gui::set_heatmap Placement GridX $::env(PICTURE_GRID)
  gui::set_heatmap Placement GridY $::env(PICTURE_GRID)
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Heat Maps/Placement Density" visible true

  save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
}
gui::show $draw false
