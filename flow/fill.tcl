source flow/settings.tcl
source flow/tech.tcl
source flow/back_end_settings.tcl

read_db $build_dir/eco.odb

# FILLER CELLS
filler_placement $filler_cells
check_placement -verbose
global_connect

write_db $build_dir/fill.odb
tee -file $backend_reports/fill_design.txt "report_design_area"
tee -file $backend_reports/fill_design.txt -append "report_cell_usage"
