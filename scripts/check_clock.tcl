source flow/procs.tcl

# One level in one mode and corner. DB is the router's .odb or a DEF of a
# stage after the clock tree, OUT the level's build folder, and SPEF is given
# once the stage has extracted parasitics.
set database $::env(DB)
set mode $::env(MODE)
set corner $::env(CORNER)

proc check_fail {message} {
    puts "CHECK FAIL: $message"
    exit 1
}

if {![file exists $database]} {
    check_fail "no database $database"
}
read_kit $corner
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_def $database
}
set block [ord::get_db_block]

# CLOCK NETWORK
# Nets reached from the clock ports through buffers, inverters, the group
# muxes and clock gates, and the register clock pins on each of them.
set sink_limit 64
set widest_net ""
set widest 0
set buffers 0
set seen [dict create]
foreach port {clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        check_fail "$database has no clock port $port"
    }
    set nets [list [$bterm getNet]]
    dict set seen [[$bterm getNet] getName] 1
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} $master]} {
                incr sinks
                continue
            }
            if {[regexp {^ICG} $master] && $pin ne "CLK"} {
                continue
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                incr buffers
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set next [$out getNet]
                    if {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend nets $next
                    }
                }
            }
        }
        if {$sinks > $widest} {
            set widest $sinks
            set widest_net [$net getName]
        }
    }
}
if {$widest > $sink_limit} {
    check_fail "no clock tree yet in $database: net $widest_net drives $widest register clock pins\
        (a leaf of a tree drives at most $sink_limit), $buffers buffers in the clock network"
}

# LATENCY AND SKEW
set ::clock_tree_built 1
read_mode $mode 1
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
# Clocks that the mode leaves on the registers; the others are held by case
# analysis and reach nothing
if {$mode eq "shift"} {
    set clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
} else {
    set clocks {clk ring_clk}
}
set report [file join $::env(REPORT_DIR) clock_${mode}_$corner.txt]
foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} {
        check_fail "no clock $clock in $mode mode"
    }
    report_clock_latency -clock $clock -include_internal_latency > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel

    # The first block is rise to rise: its latency and skew lines
    set latency ""
    set skew ""
    foreach line $lines {
        if {$latency eq "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
            set latency [list $low $high]
        } elseif {$skew eq "" && [regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> value]} {
            set skew $value
        }
    }
    if {$latency eq "" || $skew eq ""} {
        check_fail "no latency or skew of clock $clock in $report"
    }
    puts [format "clock %s %s mode %s %s: insertion %.1f to %.1f ps, skew %.1f ps (%s)" \
        $design $clock $mode $corner {*}$latency $skew $parasitics]
}
puts "clock tree: largest leaf net $widest_net with $widest register clock pins, $buffers buffers"
