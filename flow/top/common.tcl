source flow/tile/common.tcl
source flow/clock_sinks.tcl

# Kit, SRAM and tile views of the slow and fast corners in one session. Each
# tile view was written in a session of its own corner.
proc read_top_corners {} {
    global kit_tech_lef kit_cell_lefs kit_sram_lef kit_sram_lib kit_libs
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    read_lef $kit_sram_lef
    read_lef $::tile_dir/ppg_tile.lef
    define_corners slow fast
    foreach {corner library} {slow SS fast FF} {
        foreach lib $kit_libs($library) {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $kit_sram_lib
        read_liberty -corner $corner $::tile_dir/ppg_tile_$library.lib
    }
}

# Constraints of one mode, with the clock wires estimated on M5 as at the
# tile. In the merged mode the group muxes get clock gating checks on their
# select, which changes only while every clock is parked low; they are
# dropped as at the tile, once the timer has inferred them.
proc read_top_mode {mode} {
    set ::sdc_port_delays {}
    read_mode $mode 1
    set_wire_rc -clock -layer M5
    if {$mode eq "all"} {
        worst_slack -max
        set_false_path -to [get_pins {u_core_clock_mux*/u_select/A2 u_core_clock_mux*/u_select/B2
            u_ring_clock_mux*/u_select/A2 u_ring_clock_mux*/u_select/B2}]
        # scan_en is held by case analysis in every real mode, so no shift
        # clock ever captures it
        set_false_path -from [get_ports scan_en] -to [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

        # The merged mode times scan_in against the shift phases alone. In
        # func and capture the register that begins a chain on clk takes
        # scan_in against clk with half a period, and chains 2 and 3 begin
        # in column 1, some 200 um from the pins, so that budget is added.
        set core [at_mean_arrival clk]
        set ring_starts [own_registers ring_clk]
        foreach port [get_ports {scan_in[*]}] {
            set starts [get_fanout -from $port -endpoints_only -only_cells -flat]
            if {[llength [lmap cell $starts { if {$cell ni $ring_starts} continue; set cell }]]} {
                continue
            }
            set_input_delay {*}$core -max 500 -add_delay $port
            set_input_delay {*}$core -min 0 -add_delay $port
        }
    }
}

# PORT DELAYS AS FLAT TIMING COUNTS THEM
# The constraints count each port's budget from the register nearest the
# mean clock arrival. Flat timing takes that mean over the registers of both
# levels, and the top alone over its own: the tiles hold most registers and
# are clocked earlier, so the two means part (1.1 GHz grade of release 1.2,
# scan_clk1 at FF: flat 253.0 ps, top 259.6 ps), and a top repaired against
# its own reference met flat hold on scan_in[3] by 6.5 ps less than alone.
# No register of the top stands near the flat mean at both corners, so in a
# shift repair session flat_port_hold moves each port's hold budget instead:
# an input's by the amount that its reference register arrives after the
# flat mean at FF, where shift hold binds, and an output's by the amount
# that it arrives before. The flat mean comes from the top's registers and
# each tile's (count and mean latency behind each clock pin, written with
# the tile's views) added to the arrival at the tile's clock pin. A budget
# is never eased, so the top alone keeps its own, and setup budgets stay as
# the constraints give them.
#
# Every set_input_delay and set_output_delay that the constraints make is
# recorded for this.
if {[info commands ::flow_set_input_delay] eq ""} {
    rename set_input_delay ::flow_set_input_delay
    rename set_output_delay ::flow_set_output_delay
    proc set_input_delay {args} {
        lappend ::sdc_port_delays [list input $args]
        ::flow_set_input_delay {*}$args
    }
    proc set_output_delay {args} {
        lappend ::sdc_port_delays [list output $args]
        ::flow_set_output_delay {*}$args
    }
}

# {clock port registers latency} rows of a tile's sink table
proc read_tile_sinks {file} {
    set rows {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 4 || ![string is integer [lindex $line 2]] || ![string is double [lindex $line 3]]} {
            close $channel
            error "flat port hold: unread line in $file: $line"
        }
        lappend rows $line
    }
    close $channel
    if {$rows eq {}} {
        error "flat port hold: no clock in $file"
    }
    return $rows
}

# {slow ps fast ps}: the mean clock arrival of flat timing, estimated
proc flat_mean {clock_name} {
    set clock [lindex [get_clocks $clock_name] 0]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set top [clock_sink_latencies $clock_name]
    if {[dict size $top] != 2} {
        error "flat port hold: $clock_name reaches the top's registers in [dict size $top] scenes, not slow and fast"
    }
    set tiles [get_cells -filter "ref_name == ppg_tile"]
    set estimate [dict create]
    dict for {scene pins} $top {
        set corner [dict get {slow SS fast FF} $scene]
        set count [dict size $pins]
        set sum [tcl::mathop::+ {*}[dict values $pins]]
        set top_mean [expr {$sum / $count}]
        set tile_count 0
        foreach tile $tiles {
            foreach row [read_tile_sinks $::tile_dir/ppg_tile_$corner.sinks] {
                lassign $row tile_clock port registers latency
                set pin [get_pins -quiet [get_full_name $tile]/$port]
                if {$pin eq ""} {
                    error "flat port hold: [get_full_name $tile] has no pin $port"
                }
                set arrival [pin_clock_latency $pin $clock_name $scene $rise]
                if {$arrival ne ""} {
                    set sum [expr {$sum + $registers * ($arrival + $latency)}]
                    incr count $registers
                    incr tile_count $registers
                }
            }
        }
        dict set estimate $scene [expr {$sum / $count}]
        puts [format "flat port hold: %s %s: top %d registers at %.1f ps, tiles %d, flat mean %.1f ps" \
            $clock_name $scene [dict size $pins] $top_mean $tile_count [dict get $estimate $scene]]
    }
    return $estimate
}

# Each port's hold budget again, moved by its reference's offset from the flat mean
proc flat_port_hold {} {
    set means [dict create]
    set restated 0
    foreach record $::sdc_port_delays {
        lassign $record kind words
        set clock ""
        set reference ""
        set flags {}
        set positional {}
        for {set i 0} {$i < [llength $words]} {incr i} {
            set word [lindex $words $i]
            switch -- $word {
                -clock { set clock [lindex $words [incr i]] }
                -reference_pin { set reference [lindex $words [incr i]] }
                default {
                    if {[string index $word 0] eq "-" && ![string is double $word]} {
                        lappend flags $word
                    } else {
                        lappend positional $word
                    }
                }
            }
        }
        if {$reference eq "" || "-min" ni $flags || "-max" in $flags} {
            continue
        }
        if {[llength $positional] != 2 || [llength [lsearch -all -not -exact $flags -add_delay]] != 1} {
            error "flat port hold: unread port delay: $kind $words"
        }
        lassign $positional delay ports
        set clock [lindex [get_clocks $clock] 0]
        set clock_name [get_name $clock]
        if {![dict exists $means $clock_name]} {
            dict set means $clock_name [flat_mean $clock_name]
        }
        set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
        set offset [expr {[pin_clock_latency $reference $clock_name fast $rise] - [dict get $means $clock_name fast]}]
        set move [expr {$kind eq "input" ? max($offset, 0) : max(-$offset, 0)}]
        ::flow_set_${kind}_delay -clock $clock_name -reference_pin $reference -min [expr {$delay - $move}] \
            {*}[expr {"-add_delay" in $flags ? "-add_delay" : ""}] $ports
        puts [format "flat port hold: %s %s: reference %s %+.1f ps from the flat mean at FF, budget moved %.1f ps" \
            $kind [lmap port $ports {get_full_name $port}] [get_full_name $reference] $offset $move]
        incr restated
    }
    puts "flat port hold: $restated hold budgets against the flat mean of [dict size $means] clocks"
}
