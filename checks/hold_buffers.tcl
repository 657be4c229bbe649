# Hold buffers of one flow stage

source [file join [file dirname [info script]] read_layout.tcl]

# Count the buffers of hold repair, which names them hold<N>
set block [ord::get_db_block]
set hold 0
set cells 0
foreach inst [$block getInsts] {
  incr cells
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
}
puts "clock-report: stage $::env(STAGE) hold_buffers=$hold cells=$cells"
