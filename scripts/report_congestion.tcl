# Global-route congestion of a placed stage

# Load the stage and route it with the flow's layers, accepting overflow
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LAYOUT_ODB)
lassign [find_sdc_file $stage.odb] stage_number sdc_file
load_design $stage.odb [file tail $sdc_file]
source $::env(FASTROUTE_TCL)
set report $::env(REPORTS_DIR)/congestion_$stage.rpt
global_route -allow_congestion -congestion_report_file $report -verbose
puts "report_congestion: [current_design], $stage, overflow report in $report"
