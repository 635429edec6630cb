# settings of the layout tool for the sessions that write and read back the hand-off views
VIEW_HOOKS = tools/view_hooks.tcl
