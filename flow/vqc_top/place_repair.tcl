# TOOL SETTINGS
# The repair after global placement reads the same settings of the router's own as the repairs
# on the global routes, kept in tools/. The database keeps them for the later stages.
source [file join $::env(PROJECT_ROOT) tools route_settings.tcl]
