# RESET SYNCHRONIZERS
# Their flops stay out of the chains. They are found from the reset ports: the first stage takes
# the port on D, the second the first stage's output, through buffers and inverters alone.
proc flop_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[flop_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}
set block [ord::get_db_block]
set synchronizers {}
foreach port {rst_n ring_rst_n} {
    foreach first [flop_loads [[$block findBTerm $port] getNet]] {
        lappend synchronizers [$first getName]
        foreach second [flop_loads [[$first findITerm QN] getNet]] {
            lappend synchronizers [$second getName]
        }
    }
}
if {[llength $synchronizers] < 4} {
    error "scan swap: found [llength $synchronizers] reset synchronizer flops, expected 4"
}

# SWAP
# Each plain rising-edge flop becomes its scan twin of the same drive and flavour (QN, like the
# flop). The twin has two pins more, so the flop is rebuilt under its own name and rewired. The
# scan enable is wired now and the scan inputs when the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set name [$inst getName]
    if {$name in $synchronizers} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops, [llength $synchronizers] reset synchronizer flops kept: $synchronizers"
