# Global route report

source [file join [file dirname [info script]] clock_arrivals.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_arrivals "global route"
report_hold_buffers "global route"
report_sram_leads "global route"
