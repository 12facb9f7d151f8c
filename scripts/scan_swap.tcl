# Replaces every flip-flop by its scan twin of the same size and threshold.
# The twin has two more pins, so the cell is made anew under the same name:
# CLK, D and QN keep their nets, SE joins the scan enable and SI is left for
# the stitching after the first placement.
proc scan_swap {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} {
        error "scan_swap: no net $scan_enable"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
            continue
        }
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "scan_swap: no scan twin of $master"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }

    # Anything left with a flip-flop master has no scan twin
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} {
            error "scan_swap: [$inst getName] ($master) has no scan twin"
        }
    }
    puts "scan_swap: $swapped flip-flops now scan flip-flops on $scan_enable"
    return $swapped
}
