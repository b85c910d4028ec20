# ============================================================================
# save_congestion.tcl : routing congestion picture at global route
# ============================================================================

read_db $::env(IMAGE_DB)

# The heat map reads the router's own result, which the database does not
# keep, so the global route is run again with the stage's layers.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -resistance_aware

# The display controls work only with the GUI running, so the picture is
# taken inside it.
proc save_congestion_image { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  save_image -resolution 0.3 $::env(IMAGE_FILE)
}
gui::show "save_congestion_image" false
