source [file join [file dirname [info script]] kit.tcl]

set design $::env(DESIGN)
set out $::env(OUT)

# The top takes the tile's views of its own speed grade
if {[info exists ::env(TILE_DIR)]} {
    set tile_dir $::env(TILE_DIR)
} else {
    set tile_dir $out/../ppg_tile
}

# Technology, cells and the Liberty of one corner, with the SRAM at the top
proc read_kit {corner} {
    global kit_tech_lef kit_cell_lefs kit_sram_lef kit_sram_lib kit_libs kit_rc_script
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    if {$::design eq "ppg_top"} {
        read_lef $kit_sram_lef
        read_lef $::tile_dir/ppg_tile.lef
    }
    foreach lib $kit_libs($corner) {
        read_liberty $lib
    }
    if {$::design eq "ppg_top"} {
        read_liberty $kit_sram_lib
        read_liberty $::tile_dir/ppg_tile_$corner.lib
    }
}

# The level's constraints in one mode; all is the flow's merged mode
proc read_mode {mode stitched} {
    set ::SIGNOFF_MODE $mode
    set ::chains_stitched $stitched
    read_sdc constraints/$::design.sdc
    source $::kit_rc_script
    set_dont_use $::kit_dont_use
}

# A stage's database and DEF, for restarting and for the open tools
proc save_stage {stage} {
    write_db $::out/$stage.odb
    write_def $::out/$stage.def
}

# Instances whose names begin with one of the prefixes (a unit's cells)
proc unit_instances {prefixes} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string match $prefix/* $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Starting places for global placement: each unit's cells are spread over its
# boxes (um), and the rest over the boxes of the whole level. Fences would
# keep repair buffers and glue logic out, so units are only seeded where they
# belong and the placer refines from there.
proc seed_units {units rest} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set seed 1
    set seeded {}
    foreach {name boxes prefixes} $units {
        set insts [lmap inst [unit_instances $prefixes] {
            if {[[$inst getMaster] isBlock]} continue
            set inst
        }]
        set area 0.0
        foreach inst $insts {
            set seed [seed_place $inst $boxes $seed $dbu]
            set area [expr {$area + [inst_area $inst $dbu]}]
            dict set seeded [$inst getName] 1
        }
        set box_area 0.0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
        }
        puts [format "unit %s: %d cells of %s, %.0f um2 in %.0f um2 (%.0f%%)" \
            $name [llength $insts] $prefixes $area $box_area [expr {100 * $area / $box_area}]]
    }
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $seeded [$inst getName]]} {
            continue
        }
        set seed [seed_place $inst $rest $seed $dbu]
    }
}

proc inst_area {inst dbu} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# One cell at a pseudo-random point of one of the boxes; returns the next seed
proc seed_place {inst boxes seed dbu} {
    set seed [expr {(1103515245 * $seed + 12345) % 2147483648}]
    set box [lindex $boxes [expr {$seed % [llength $boxes]}]]
    lassign $box x1 y1 x2 y2
    set seed [expr {(1103515245 * $seed + 12345) % 2147483648}]
    set x [expr {$x1 + ($x2 - $x1) * ($seed % 10007) / 10007.0}]
    set seed [expr {(1103515245 * $seed + 12345) % 2147483648}]
    set y [expr {$y1 + ($y2 - $y1) * ($seed % 10007) / 10007.0}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $seed
}
