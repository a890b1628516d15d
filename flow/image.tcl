# picture of a placed layout from its DEF: the script loads the design, then runs itself again
# inside the offscreen GUI, where the lanes' registers are coloured one highlight group a lane

if {![info exists ::image_loaded]} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(IMAGE_DEF)
  set ::image_loaded 1
  gui::show [list source [info script]] false
} else {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {lane(?:\\?\[|_)(\d)} [$inst getName] -> lane] && $lane < 8} {
      gui::highlight_inst [$inst getName] $lane
    }
  }
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::fit
  save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}] $::env(IMAGE_FILE)
}
