# Flow constraints, wire estimates and routing layers

# Catch every warning while the SDC is read, so that a name matching nothing stops the flow
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_reported $id $message
}
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
if {[llength $sdc_warnings]} {
  error "the SDC gave [llength $sdc_warnings] warnings: [join $sdc_warnings {; }]"
}

# Wire estimates
# The platform's layer values put Metal5 at 0.086 fF/um, where run r11's extraction found 0.20, so
# global-route estimates saw half the load of long nets on it. Each corner takes the values fitted to
# that extraction, scaled as sign-off scales the capacitance.
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
