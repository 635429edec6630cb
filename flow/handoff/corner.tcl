set corner $::env(CORNER)
set libs [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES typ TYP_LIB_FILES]
if {![dict exists $libs $corner]} {
  error "no libraries for corner $corner"
}
foreach lib $::env([dict get $libs $corner]) {
  read_liberty $lib
}

# settings that only the layout tool knows, for its sessions
if {[info exists ::env(VIEW_HOOKS)] && $::env(VIEW_HOOKS) ne ""} {
  source $::env(VIEW_HOOKS)
}
