source flow/procs.tcl
source flow/top/common.tcl

# Hold slack at the SRAMs' inputs on the tree, before any hold repair: the
# worst over each SRAM's inputs and both corners
set_thread_count 6
read_top_corners
read_db $out/cts_tree.odb
set ::clock_tree_built 1
read_top_mode all
estimate_parasitics -placement

set channel [open $out/cts.sram_hold.txt w]
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    set name [get_full_name $sram]
    set worst ""
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] ne "input" || [get_property $pin name] eq "clk"} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "$name: no input with a hold slack"
    }
    set line [format "%s inputs: worst hold slack %.1f ps before repair" $name $worst]
    puts $line
    puts $channel $line
}
close $channel
