set stage place
if {[info exists ::env(PICTURE_STAGE)] && $::env(PICTURE_STAGE) ne ""} {
  set stage $::env(PICTURE_STAGE)
}
read_db $::env(FLOW_DIR)/$stage.odb
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]

# Macros, pins and the cells' density after placement; the signal wiring
# once routed. At this scale single cells are not drawn, and the supply
# grid would hide the rest.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$stage eq "place"} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
} else {
  lappend options -display_option [list "Instances/Physical/Fill cell" false]
}
save_image -resolution [expr {$width / ($stage eq "place" ? 900.0 : 640.0)}] {*}$options runs/$::env(TOP)_$stage.png
