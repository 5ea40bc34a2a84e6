# Wire-length bound for repair

# Every repair_design in the flow splits wires longer than the plan's bound.
# Without one, a placement repair left a buf_12 driving one gate over 740 um,
# 0.779 ns of transition at ss_100C_1v60 once extracted.
proc repair_design_helper {} {
    set args [list -verbose -max_wire_length $::env(ZFFT_MAX_WIRE_LENGTH)]
    foreach {name flag} {CAP_MARGIN -cap_margin SLEW_MARGIN -slew_margin} {
        if {[info exists ::env($name)] && $::env($name) ne ""} { lappend args $flag $::env($name) }
    }
    log_cmd repair_design {*}$args
}
