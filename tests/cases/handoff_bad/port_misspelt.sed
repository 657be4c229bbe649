# Name the event stream's ready input wrongly
s/get_ports evt_tready\]/get_ports evt_ready]/
