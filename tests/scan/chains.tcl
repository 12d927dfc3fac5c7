if {[llength $argv] < 3} {
    puts stderr "usage: tclsh chains.tcl NETLIST WORK_DIR MODEL..."
    exit 2
}
set models [lassign $argv netlist work]
set stitch_log [expr {[info exists env(SCAN_STITCH_LOG)] ? $env(SCAN_STITCH_LOG) : ""}]

# CELL OUTPUTS
# The direction of each cell pin comes from the simulation models, so a cell without a model is
# found here already.
set outputs [dict create]
foreach model $models {
    set file [open $model]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(?:module|primitive)\s+(\w+)} $line -> current]} {
            dict set outputs $current {}
        } elseif {[regexp {^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)} $line -> names]} {
            foreach name [split $names ,] {
                if {[string trim $name] ne ""} {
                    dict lappend outputs $current [string trim $name]
                }
            }
        }
    }
    close $file
}

# NETLIST
# Bus connections only reach the macros, which no scan path crosses, so they are skipped.
set file [open $netlist]
set text [read $file]
close $file

set cell [dict create]
set pins [dict create]
set drivers [dict create]
set loads [dict create]
set inputs {}
set missing {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction high low port]} {
        set bits [list $port]
        if {$high ne ""} {
            set bits {}
            for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
                lappend bits "$port\[$index\]"
            }
        }
        foreach bit $bits {
            if {$direction eq "input"} {
                dict set drivers $bit [list {} $bit]
                lappend inputs $bit
            } else {
                dict lappend loads $bit [list {} $bit]
            }
        }
        continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} continue
    if {$master in {module wire assign}} continue
    if {![dict exists $outputs $master]} {
        dict set missing $master 1
        continue
    }
    dict set cell $name $master
    set master_outputs [dict get $outputs $master]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set net [string trim $net]
        if {$net eq "" || [string index $net 0] eq "\{"} continue
        if {$pin in $master_outputs} {
            dict set drivers $net [list $name $pin]
        } else {
            dict lappend loads $net [list $name $pin]
        }
        dict set pins $name $pin $net
    }
}
unset text
if {[dict size $missing]} {
    puts "chains: FAIL no model of [join [dict keys $missing] {, }]"
    exit 1
}

# PATHS
# A scan path runs from a flop's output through buffers, inverters and lockup latches to the next
# scan input or to a scan output port. Returns {kind name inverters latches} for each end reached.
proc scan_ends {net} {
    global loads cell pins
    set ends {}
    set stack [list [list $net 0 0]]
    set seen [dict create]
    while {[llength $stack]} {
        lassign [lindex $stack end] net inverters latches
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net] || ![dict exists $loads $net]} continue
        dict set seen $net 1
        foreach load [dict get $loads $net] {
            lassign $load inst pin
            if {$inst eq ""} {
                if {[string match {scan_out\[*} $pin]} {
                    lappend ends [list port $pin $inverters $latches]
                }
                continue
            }
            set master [dict get $cell $inst]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend ends [list flop $inst $inverters $latches]
            } elseif {[regexp {^(BUF|HB)} $master] && [dict exists $pins $inst Y]} {
                lappend stack [list [dict get $pins $inst Y] $inverters $latches]
            } elseif {[regexp {^(CK)?INV} $master] && [dict exists $pins $inst Y]} {
                lappend stack [list [dict get $pins $inst Y] [expr {$inverters + 1}] $latches]
            } elseif {[regexp {^D[HL]L} $master] && $pin eq "D" && [dict exists $pins $inst Q]} {
                lappend stack [list [dict get $pins $inst Q] $inverters [expr {$latches + 1}]]
            }
        }
    }
    return $ends
}

# Follows a net back through buffers and inverters (and clock gates, with through_gates) to its
# first other driver. Returns {port NAME inverters}, {cell INSTANCE inverters} or {none NET 0}.
proc source_of {net through_gates} {
    global drivers cell pins
    set inverters 0
    for {set step 0} {$step < 1000} {incr step} {
        if {![dict exists $drivers $net]} {
            return [list none $net 0]
        }
        lassign [dict get $drivers $net] inst pin
        if {$inst eq ""} {
            return [list port $pin $inverters]
        }
        set master [dict get $cell $inst]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [dict get $pins $inst A]
        } elseif {[regexp {^(CK)?INV} $master]} {
            set net [dict get $pins $inst A]
            incr inverters
        } elseif {$through_gates && [string match ICG* $master]} {
            set net [dict get $pins $inst CLK]
        } else {
            return [list cell $inst $inverters]
        }
    }
    return [list none $net 0]
}

proc clock_of {inst} {
    global pins
    if {![dict exists $pins $inst CLK]} {
        return "no clock"
    }
    lassign [source_of [dict get $pins $inst CLK] 1] kind name inverters
    if {$kind ne "port"} {
        return "no clock port"
    }
    if {$inverters % 2} {
        return "inverted $name"
    }
    return $name
}

# CHAINS
# Chain 8 shifts on ring_clk, the others on clk.
set chains [llength [lsearch -all -glob $inputs "scan_in\\\[*"]]
set ring_chain 8
set scan_flops [lmap inst [dict keys $cell] {
    if {![string match SDFH* [dict get $cell $inst]]} continue
    set inst
}]
set failures {}
set in_chain [dict create]
set lengths {}
set plusargs [list +chains=$chains]
set order [open $work/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net "scan_in\[$chain\]"
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set flops 0
    set inverters 0
    set latches 0
    set failure ""
    while {1} {
        set ends [scan_ends $net]
        if {[llength $ends] != 1} {
            set where "scan_in\[$chain\]"
            if {$flops} {
                set where "the output of flop $flops ($inst)"
            }
            set failure "$where reaches [llength $ends] scan inputs or outputs, not one"
            break
        }
        lassign [lindex $ends 0] kind inst path_inverters path_latches
        incr inverters $path_inverters
        incr latches $path_latches
        if {$kind eq "port"} {
            if {$inst ne "scan_out\[$chain\]"} {
                set failure "ends at $inst after $flops flops"
            }
            break
        }
        if {[dict exists $in_chain $inst]} {
            set failure "reaches $inst again, which is already in chain [dict get $in_chain $inst]"
            break
        }
        set flop_clock [clock_of $inst]
        if {$flop_clock ne $clock} {
            set failure "flop [expr {$flops + 1}] ($inst) is clocked from $flop_clock, not $clock"
            break
        }
        dict set in_chain $inst $chain
        incr flops
        puts $order "$chain $flops $inst"
        if {![dict exists $pins $inst QN]} {
            set failure "flop $flops ($inst) has no output"
            break
        }
        set net [dict get $pins $inst QN]
    }
    lappend lengths $flops
    if {$failure ne ""} {
        puts "chain $chain: FAIL $failure"
        lappend failures $chain
        continue
    }
    # Every scan flop inverts, since it has only QN
    set invert [expr {($flops + $inverters) % 2}]
    set polarity [expr {$invert ? "inverted" : "true"}]
    puts "chain $chain: $flops flops on $clock, $inverters inverters, $latches lockup latches, output $polarity"
    lappend plusargs +length$chain=$flops +invert$chain=$invert \
        +ring$chain=[expr {$clock eq "ring_clk"}]
}
close $order

# FLOPS LEFT OUT
# Only the reset synchronizer stages may stay out of the chains. A first stage takes its reset port
# on D, and a second stage the first stage's output.
set first_stages {}
set left_out {}
foreach inst [lsort [dict keys $cell]] {
    if {![regexp {^(DFF|SDF)} [dict get $cell $inst]] || [dict exists $in_chain $inst]} continue
    lappend left_out $inst
    lassign [source_of [dict get $pins $inst D] 0] kind name
    if {$kind eq "port" && $name in {rst_n ring_rst_n}} {
        lappend first_stages $inst
    }
}
set strays {}
foreach inst $left_out {
    lassign [source_of [dict get $pins $inst D] 0] kind name
    if {!($kind eq "port" && $name in {rst_n ring_rst_n}) && !($kind eq "cell" && $name in $first_stages)} {
        lappend strays $inst
    }
}
set total [tcl::mathop::+ {*}$lengths]
puts "scan flops: [llength $scan_flops] in the netlist, $total in chains of [join $lengths /]"
puts "left out: [llength $left_out] flops, [expr {[llength $left_out] - [llength $strays]}] of them reset synchronizer stages"
if {$total != [llength $scan_flops]} {
    puts "flops: FAIL [expr {[llength $scan_flops] - $total}] scan flops are in no chain"
    lappend failures flops
}
if {[llength $strays]} {
    puts "flops: FAIL left out but no reset synchronizer stage: [join [lrange $strays 0 9] {, }]"
    lappend failures flops
}

# STITCH REPORT
# Where the flow's placement log is given, its chain lengths must be those traced here.
if {$stitch_log ne ""} {
    set file [open $stitch_log]
    set report [regexp -inline {scan stitch: \d+ flops in chains of ([\d/]+)} [read $file]]
    close $file
    if {$report eq ""} {
        puts "stitch report: FAIL no scan stitch line in $stitch_log"
        lappend failures report
    } elseif {[lindex $report 1] ne [join $lengths /]} {
        puts "stitch report: FAIL the flow stitched [lindex $report 1]"
        lappend failures report
    } else {
        puts "stitch report: the same lengths"
    }
} else {
    puts "stitch report: none given, not compared"
}

set file [open $work/plusargs w]
puts $file [join $plusargs " "]
close $file
exit [expr {[llength $failures] > 0}]
