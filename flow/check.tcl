source flow/procs.tcl

# Holds a placed stage to its constraints in one mode: STAGE and MODE from the
# environment. Fails on an unconstrained endpoint or other gap of check_setup,
# an unconnected supply pin, an illegal placement and a macro off its site.
set stage $::env(STAGE)
set mode $::env(MODE)
read_kit SS
read_db $out/$stage.odb
read_mode $mode 1

set failures {}

# CONSTRAINTS
set report $out/check_${stage}_$mode.setup.txt
check_setup -verbose > $report
set channel [open $report]
set gaps [string trim [read $channel]]
close $channel
if {$gaps ne ""} {
    lappend failures "check_setup in $mode mode: see $report"
}

# SUPPLIES
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies unconnected supply pins"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid of $net: $message"
    }
}

# PLACEMENT AND MACROS
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro [$inst getName] is not placed"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
              [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "CHECK FAIL $design $stage $mode: $failure"
    }
    exit 1
}
puts "CHECK PASS $design $stage $mode"
