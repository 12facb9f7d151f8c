# Clock arrival at the registers of a clock, as the port budgets count it:
# every register clocked on the clock's rising edge, macros and cells that
# drive a clock (clock gates) left out, each at the middle of its early and
# late arrival, less the clock's rising edge. Times are in ps.

# {scene {pin latency}} for the registers of one clock
proc clock_sink_latencies {clock_name} {
    set clock [lindex [get_clocks $clock_name] 0]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set scenes [lmap scene [sta::scenes] { $scene name }]
    set found [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        set drives_clock 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        foreach scene $scenes {
            set latency [pin_clock_latency $pin $clock_name $scene $rise]
            if {$latency ne ""} {
                dict set found $scene [get_full_name $pin] $latency
            }
        }
    }
    return $found
}

# The clock's rising edge at a pin in one scene, less the edge time, or ""
proc pin_clock_latency {pin clock_name scene rise} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set head "($clock_name ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2 - $rise}]
}
