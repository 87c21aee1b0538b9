# Placement and routing of a flat timing case, in the layout tool

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)

# Floorplan
lassign $::env(CASE_DIE) width height
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 1.08 1.08 [expr {$width - 1.08}] [expr {$height - 1.08}]]
source $platform/openRoad/make_tracks.tcl

# Macros, in name order, at the given corners
# Each corner is a multiple of 0.576 um in x and 8.64 um in y, so that the
# macro's pins stay on the tracks of every layer and the router reaches them.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $macros] {x y} $::env(CASE_MACRO_SITES) {
  set inst [lindex $entry 1]
  $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $inst setPlacementStatus FIRM
}
cut_rows

# Placement and routing
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.3
detailed_placement
set_routing_layers -signal M2-$::env(CASE_TOP_LAYER)
global_route
detailed_route

write_def $::env(CASE_DIR)/final.def
write_abstract_lef $::env(CASE_DIR)/$::env(CASE_TOP).lef
