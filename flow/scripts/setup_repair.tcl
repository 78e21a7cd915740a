# Setup repair with the grade's extra cells

# A speed grade may name cells in SETUP_REPAIR_CELLS (SLVT at 1066.7 MHz)
# that every other step keeps barred. They are free only while setup is
# repaired, so they go on failing paths and nowhere else.
proc with_setup_repair_cells {command} {
  set extra {}
  if {[env_var_exists_and_non_empty SETUP_REPAIR_CELLS]} {
    set extra [get_lib_cells $::env(SETUP_REPAIR_CELLS)]
    if {![llength $extra]} {
      error "SETUP_REPAIR_CELLS ($::env(SETUP_REPAIR_CELLS)) matches no library cell"
    }
    unset_dont_use $extra
  }
  uplevel 1 $command
  if {[llength $extra]} {
    set_dont_use $extra
  }
}
