# Global routing of a placed database, to judge a floorplan or placement change before
# the clock tree: TRIAL_ODB in, overflow and congestion report out (TRIAL_REPORT).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_ODB)
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(TRIAL_REPORT) -allow_congestion -verbose
