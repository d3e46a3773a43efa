# The top's global route: the shared stage (flow/groute.tcl) on an estimate scaled to extraction
# The top's long nets run on M4 to M7 through the channels and across the partitions, and the
# platform's layer figures price them well below sign-off's extraction. In run
# kangaroo_srf-route-29 the memory port's worst store path read -3.5 ps on this stage's estimate
# and -180.1 ps in sign-off on the detailed route; its long nets carried 3 to 10% more resistance
# and 28 to 40% more capacitance in sign-off's SS parasitics than in the estimate (net42327,
# _09567_, net42416, net40027 and net31454, pins included). So each time the stage sets its
# parasitic figures, the signal layers' resistance takes 8% more and their capacitance 35% more,
# and the setup repair here sees those paths as the router will leave them.
set top_signal_r_scale 1.08
set top_signal_c_scale 1.35

# The platform's figures for the signal layers M2 to M7, read from the file that set_parasitics
# sources
proc platform_signal_rc {} {
  set in [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  set text [read $in]
  close $in
  set figures {}
  foreach layer {M2 M3 M4 M5 M6 M7} {
    if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)\\s*\$" \
            $text -> resistance capacitance]} {
      error "no set_layer_rc line for $layer in the platform's setRC.tcl"
    }
    lappend figures $layer $resistance $capacitance
  }
  return $figures
}
set platform_signal_rc [platform_signal_rc]

proc scale_top_signal_rc {args} {
  foreach {layer resistance capacitance} $::platform_signal_rc {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $::top_signal_r_scale}] \
      -capacitance [expr {$capacitance * $::top_signal_c_scale}]
  }
  puts "signal layers M2 to M7 at $::top_signal_r_scale times the platform's resistance and\
    $::top_signal_c_scale times its capacitance"
}

# set_parasitics (flow/setup.tcl) sources the platform's figures and is defined
# once the shared stage has sourced flow/backend.tcl; the scaling follows each of its calls.
proc watch_backend_source {command code result op} {
  if {[lindex $command 1] eq "flow/backend.tcl"
      && ![llength [trace info execution set_parasitics]]} {
    trace add execution set_parasitics leave scale_top_signal_rc
  }
}
trace add execution source leave watch_backend_source
source flow/groute.tcl
