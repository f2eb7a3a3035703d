# Stage runner of revision 03 at speed grade S150

# S150's settings lie over the released ones, and revision 03's at S150 over S150's
set ::grade_name "revision 03 at speed grade S150"
set ::grade_overlays {
    flow/settings.tcl {flow/s150/settings.tcl flow/s150_r03/settings.tcl}
    flow/top_settings.tcl {flow/s150/top_settings.tcl flow/s150_r03/top_settings.tcl}
}
source flow/r03/stage.tcl
