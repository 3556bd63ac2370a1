# Picture of the final layout for the run records: cells, macros and signal wiring on Metal2 to Metal5, with the
# supply grid hidden so that the routing stays visible.
source flow/settings.tcl
set database [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$build_dir/final.odb"}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$report_dir/final.png"}]
read_db $database
# Qt draws without a display only on its offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/Metal1 false} $image
if {![file exists $image] || [file size $image] == 0} {
  error "no picture written to $image"
}
