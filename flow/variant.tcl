# Runs one script of the flow ($FLOW_SCRIPT) for a derivative: every script reads flow/settings.tcl through
# flow/open.tcl, and right after that file the derivative's own settings file ($FLOW_SETTINGS) is read, which sets
# only what differs. Called by flow/variant.sh; the flow's scripts and flow/settings.tcl stay as they are, so the
# stage keys of 1.0 and 1.1 do not change.
proc variant_settings {command code result operation} {
  if {$code == 0 && [file tail [lindex $command end]] eq "settings.tcl"} {
    uplevel #0 [list source $::env(FLOW_SETTINGS)]
    puts "variant: read $::env(FLOW_SETTINGS) after [lindex $command end]"
  }
}

foreach name {FLOW_SETTINGS FLOW_SCRIPT} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "variant: $name does not name a file"
  }
}
trace add execution source leave variant_settings
source $::env(FLOW_SCRIPT)
