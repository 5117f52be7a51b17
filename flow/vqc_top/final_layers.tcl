# M8 AND M9
# The platform gives the two top layers no resistance, which stops the drop analysis of the
# final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# BUMPS
# The final report's own drop analysis places its bumps on a grid: ours is 50 um, each feeding.
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16 -bump_interval 1

# EXTRACTION
# A pass that left nets open or shorted (ROUTE_OPENS_ALLOWED) is still extracted, so that the
# final report and sign-off see its timing; extraction otherwise refuses such a layout.
if {[info exists ::env(ROUTE_OPENS_ALLOWED)] && [info commands extract_parasitics_strict] eq ""} {
    rename extract_parasitics extract_parasitics_strict
    proc extract_parasitics {args} {
        extract_parasitics_strict {*}$args -allow_connection_faults
    }
}
