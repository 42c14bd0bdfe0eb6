# Reproduction (run 24): see runs/24-release-1.0.1.rst, the partition's own clock-to-output figures
# Experiment: the partition's own clock-to-output figures at a load of 0.001 pF, final database, derates off and on
source flow/fdlm_part/view_load.tcl
set_clock_latency -source 0 [all_clocks]
set_load 0.001 [all_outputs]
foreach derate {on off} {
  if {$derate eq "off"} { set_timing_derate -early 1.0; set_timing_derate -late 1.0 }
  foreach port {cfg_ack cfg_rdata[0] wout_valid iout_valid vin_credit} {
    set p [get_ports -quiet $port]
    if {$p eq ""} { puts "no port $port"; continue }
    foreach d {max min} {
      set ends [find_timing_paths -to $p -path_delay $d -unconstrained]
      if {[llength $ends]} { puts [format "OWN derate %s %s %s %.5f" $derate $port $d [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]] }
    }
  }
}
