set flow_input $::env(REPORT_DB)
source [file join [file dirname [info script]] open.tcl]
write_def $::env(REPORT_FILE)
