# Picture of the fixed base's placed cells, over exactly its die, for the change drawn on it
source $::env(FLOW_DIR)/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Nets/* false} -display_option {Instances/Physical/* false} $::env(IMAGE)
exit
