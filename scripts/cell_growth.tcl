source flow/setup.tcl

read_db [expr {[info exists ::env(GROWTH_DB)] ? $::env(GROWTH_DB) : "$results/place.odb"}]
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set period [get_property [get_clocks clk] period]

# REFERENCE NETLIST
# The floorplan's DEF holds the synthesized cells after the scan swap, with the taps.
set reference_def [expr {[info exists ::env(GROWTH_REFERENCE)] ? $::env(GROWTH_REFERENCE) : "$results/floorplan.def"}]
set reference [dict create]
set reference_nets [dict create]
set channel [open $reference_def]
set section ""
set statement ""
while {[gets $channel line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS) } $line -> section]} continue
    if {[regexp {^END (COMPONENTS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq ""} continue
    append statement " " [string trim $line]
    if {![string match "*;" $statement]} continue
    if {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+)} $statement -> name master]} {
        dict set reference $name $master
    } elseif {$section eq "NETS" && [regexp {^\s*- (\S+)} $statement -> net]} {
        dict set reference_nets $net [regexp -all -inline {\( (\S+) (\S+) \)} $statement]
    }
    set statement ""
}
close $channel
if {[dict size $reference] == 0 || [dict size $reference_nets] == 0} {
    error "cell growth: no components or nets read from $reference_def"
}

# Each output pin of the reference and the loads of its net
proc is_output {master pin} {
    global db output_pins
    set key $master/$pin
    if {![info exists output_pins($key)]} {
        set mterm [[$db findMaster $master] findMTerm $pin]
        set output_pins($key) [expr {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"}]
    }
    return $output_pins($key)
}
set reference_fanout [dict create]
dict for {net pins} $reference_nets {
    set driver ""
    set loads {}
    foreach {- inst pin} $pins {
        if {$inst eq "PIN"} {
            lappend loads $inst/$pin
        } elseif {[is_output [dict get $reference $inst] $pin]} {
            set driver $inst/$pin
        } else {
            lappend loads $inst/$pin
        }
    }
    if {$driver ne ""} {
        dict set reference_fanout $driver [list $net $loads]
    }
}

proc is_logic {master} {
    expr {![$master isBlock] && ![string match TAPCELL* [$master getName]]}
}
proc is_repeater {name} {
    regexp {^(BUF|INV|HB)} $name
}

# CAUSE OF EACH PLACED CELL
# Cells keep their names through placement, and the repairs name the cells they add by kind.
proc cause_of {name master} {
    if {[regexp {^(input|output)\d+$} $name]} { return "port buffers" }
    if {[string match scan_enable_buffer_* $name]} { return "scan enable tree" }
    if {[string match wide_net_buffer_* $name]} { return "wide net trees" }
    if {[regexp {^rebuffer\d+$} $name]} { return "placement repair" }
    if {[regexp {^(load_slew|max_cap)\d+$} $name]} { return "design repair, slew and load" }
    if {[regexp {^(wire|max_length)\d+$} $name]} { return "design repair, wire length" }
    if {[regexp {^fanout\d+$} $name]} { return "design repair, fanout" }
    if {[regexp {^(split|clone|gate_clone)\d+$} $name]} { return "timing repair, copies" }
    if {[regexp {^remap\d+$} $name]} { return "timing repair, rebuilt logic" }
    if {[regexp {^hold\d+$} $name]} { return "hold repair" }
    if {[string match TIE* $master]} { return "tie cells" }
    return "other"
}

set placed_logic 0
set added [dict create]
set resized [dict create]
set placed [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} continue
    incr placed_logic
    set name [$inst getName]
    set master_name [$master getName]
    dict set placed $name 1
    if {[dict exists $reference $name]} {
        set before [dict get $reference $name]
        if {$before ne $master_name} {
            regexp {^(.*)_ASAP7_75t_(\w+)$} $before -> size_before flavour_before
            regexp {^(.*)_ASAP7_75t_(\w+)$} $master_name -> size_after flavour_after
            if {$size_before eq $size_after} {
                dict incr resized "threshold voltage only"
            } elseif {$flavour_before eq $flavour_after} {
                dict incr resized "drive only"
            } else {
                dict incr resized "drive and threshold voltage"
            }
        }
    } else {
        dict lappend added [cause_of $name $master_name] $inst
    }
}
set reference_logic 0
set removed [dict create]
dict for {name master} $reference {
    if {[string match TAPCELL* $master] || [$db findMaster $master] eq "NULL"} continue
    if {[[$db findMaster $master] isBlock]} continue
    incr reference_logic
    if {[dict exists $placed $name]} continue
    if {[is_repeater $master]} {
        dict incr removed "buffers and inverters"
    } elseif {[string match TIE* $master]} {
        dict incr removed "tie cells"
    } else {
        dict incr removed "logic"
    }
}

# UNITS
# A cell belongs to the unit in its name. A cell that synthesis left unnamed takes the unit of the
# named cells that it feeds, found through at most eight levels of logic.
proc unit_in_name {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^u_metric_loop\.g_lane\[(\d+)\]} $name -> lane]} { return "lane $lane" }
    if {[regexp {^u_metric_loop\.u_([a-z_]+)} $name -> unit]} { return $unit }
    if {[regexp {^u_([a-z_]+?)(\.|\[|$)} $name -> unit]} { return $unit }
    return ""
}
proc unit_of {inst} {
    global unit_cache
    if {[info exists unit_cache($inst)]} {
        return $unit_cache($inst)
    }
    set unit [unit_in_name [$inst getName]]
    if {$unit ne ""} {
        set unit_cache($inst) $unit
        return $unit
    }
    set counts [dict create]
    set frontier [list $inst]
    set seen [dict create $inst 1]
    for {set level 0} {$level < 8 && [dict size $counts] == 0 && [llength $frontier]} {incr level} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set other [$load getInst]
                    if {[dict exists $seen $other]} continue
                    dict set seen $other 1
                    set found [unit_in_name [$other getName]]
                    if {$found ne ""} {
                        dict incr counts $found
                    } else {
                        lappend next $other
                    }
                }
                if {[llength [[$iterm getNet] getBTerms]]} {
                    dict incr counts ports
                }
            }
        }
        set frontier $next
    }
    set unit unnamed
    set best 0
    dict for {found count} $counts {
        if {$count > $best} {
            set unit $found
            set best $count
        }
    }
    set unit_cache($inst) $unit
    return $unit
}

# BUFFER TREES
# Every added buffer or inverter is traced back through added ones to the cell or port that drove
# its net before placement.
set added_repeaters {}
dict for {cause insts} $added {
    foreach inst $insts {
        if {[is_repeater [[$inst getMaster] getName]]} {
            lappend added_repeaters $inst
            set new_repeater($inst) $cause
        }
    }
}
proc root_of {inst} {
    global new_repeater
    while {1} {
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $net]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none "" $net]
        }
        set upstream [$driver getInst]
        if {![info exists new_repeater($upstream)]} {
            return [list cell $driver $net]
        }
        set inst $upstream
    }
}

# Net class of a tree's root, from its net before placement
proc lanes_reached {loads} {
    global block
    set lanes [dict create]
    foreach load $loads {
        set inst [$block findInst [file dirname $load]]
        if {$inst eq "NULL"} continue
        set unit [unit_of $inst]
        if {[string match "lane *" $unit]} {
            dict set lanes $unit 1
        }
    }
    dict size $lanes
}
proc net_class {kind driver net} {
    global reference_fanout
    if {$kind eq "port"} {
        return [expr {$driver eq "scan_en" ? "scan enable" : "input ports"}]
    }
    if {$kind ne "cell"} {
        return "no driver"
    }
    set inst [$driver getInst]
    set key [$inst getName]/[[$driver getMTerm] getName]
    if {![dict exists $reference_fanout $key]} {
        return "new logic"
    }
    lassign [dict get $reference_fanout $key] name loads
    if {[string match *rst_sync* [$inst getName]]} {
        return "resets"
    }
    foreach load $loads {
        if {[file tail $load] eq "ENA"} {
            return "clock gate enables"
        }
    }
    if {[lsearch -glob $loads PIN/*] >= 0} {
        return "output ports"
    }
    set fanout [llength $loads]
    if {$fanout >= 8 && [lanes_reached $loads] >= 3} {
        return "broadcast to lanes"
    }
    if {$fanout <= 1} { return "fanout 1" }
    if {$fanout <= 4} { return "fanout 2 to 4" }
    if {$fanout <= 16} { return "fanout 5 to 16" }
    if {$fanout <= 64} { return "fanout 17 to 64" }
    return "fanout 65 or more"
}

estimate_parasitics -placement
set by_unit [dict create]
set by_class [dict create]
set by_slack [dict create]
set trees [dict create]
foreach inst $added_repeaters {
    lassign [root_of $inst] kind driver net
    set cause $new_repeater($inst)
    if {$kind eq "cell"} {
        set unit [unit_of [$driver getInst]]
        set root [$net getName]
    } else {
        set unit [expr {$kind eq "port" ? "ports" : "unnamed"}]
        set root $driver
    }
    if {![dict exists $trees $root]} {
        dict set trees $root [list $kind $driver $net [net_class $kind $driver $net]]
    }
    set class [lindex [dict get $trees $root] 3]
    dict incr by_unit "$unit\t$cause"
    dict incr by_class "$class\t$cause"
    dict lappend tree_members $root $inst
}

# Slack at each tree's root driver, in the placed design
dict for {root tree} $trees {
    lassign $tree kind driver net class
    set slack [expr {1e30}]
    if {$kind eq "cell"} {
        set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$pin ne ""} {
            set value [get_property $pin slack_max]
            if {$value ne "" && $value ne "INF"} {
                set slack $value
            }
        }
    }
    if {$slack < 0.05 * $period} {
        set band "under 5% of the period"
    } elseif {$slack < 0.2 * $period} {
        set band "5 to 20% of the period"
    } else {
        set band "over 20% of the period"
    }
    foreach inst [dict get $tree_members $root] {
        dict incr by_slack "$band\t$new_repeater($inst)"
    }
}

# LIMITS WITHOUT THE REPAIR BUFFERS
# The buffers that placement and design repair added are taken out, and each root net is judged
# as it stood: within its slew and load limits, within them once its driver takes the strongest
# drive of its kind, or beyond them. Inverters stay, since some feed logic of both polarities.
proc violating_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    return $pins
}
proc nets_of_pins {pins} {
    set nets [dict create]
    foreach pin [dict keys $pins] {
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            set object [get_ports -quiet $pin]
        }
        if {$object eq ""} {
            error "cell growth: violation on $pin, which names no pin or port"
        }
        # Taking a buffer out can leave its driver's output pin without a net (a carry output, for
        # one). Such a pin is counted on its own and named in the report.
        set net [get_nets -quiet -of_objects $object]
        if {$net eq "NULL"} {
            dict set ::detached_pins $pin 1
        } elseif {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
    return $nets
}

set judged [dict create]
set detached_pins [dict create]
set removable {}
dict for {root tree} $trees {
    lassign $tree kind driver net class
    if {$kind ne "cell"} continue
    set members [dict get $tree_members $root]
    set buffers {}
    foreach inst $members {
        if {[string match BUF* [[$inst getMaster] getName]] && $new_repeater($inst) ni {"port buffers" "scan enable tree"}} {
            lappend buffers $inst
        }
    }
    if {[llength $buffers] != [llength $members]} continue
    set pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
    dict set judged $root [list $pin [llength $buffers] $new_repeater([lindex $buffers 0])]
    lappend removable {*}[lmap inst $buffers {$inst getName}]
}
set before_removal [dict size [nets_of_pins [violating_pins]]]
if {[llength $removable]} {
    remove_buffers [get_cells $removable]
}
estimate_parasitics -placement
set unbuffered [nets_of_pins [violating_pins]]

# The drivers of the nets beyond their limits take their strongest twin: same function and flavour.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
proc strongest_twin {master} {
    global db dont_use_patterns
    if {![regexp {^(.*?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> function drive - flavour]} {
        return ""
    }
    set best ""
    set best_drive $drive
    foreach library [$db getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            if {![regexp "^[string map {. \\.} $function]x(\\d+)f?_ASAP7_75t_${flavour}\$" $name -> other]} continue
            set banned 0
            foreach pattern $dont_use_patterns {
                if {[string match $pattern $name]} {
                    set banned 1
                }
            }
            if {!$banned && $other > $best_drive} {
                set best $name
                set best_drive $other
            }
        }
    }
    return $best
}
set sized [dict create]
proc net_at {pin} {
    get_full_name [get_nets -of_objects [get_pins $pin]]
}
dict for {root record} $judged {
    lassign $record pin count cause
    if {![dict exists $unbuffered [net_at $pin]]} continue
    set cell [get_cells [file dirname $pin]]
    set twin [strongest_twin [get_property $cell ref_name]]
    if {$twin ne ""} {
        replace_cell $cell $twin
        dict set sized $root 1
    }
}
estimate_parasitics -placement
set after_sizing [nets_of_pins [violating_pins]]

set verdicts [dict create]
dict for {root record} $judged {
    lassign $record pin count cause
    set name [net_at $pin]
    if {![dict exists $unbuffered $name]} {
        set verdict "within limits unbuffered"
    } elseif {[dict exists $sized $root] && ![dict exists $after_sizing $name]} {
        set verdict "within limits with a stronger driver"
    } else {
        set verdict "beyond limits"
    }
    dict incr verdicts "$verdict\t$cause\tnets" 1
    dict incr verdicts "$verdict\t$cause\tbuffers" $count
}

# REPORT
proc table {channel title rows} {
    puts $channel "\n$title"
    foreach row [lsort -dictionary -index 0 $rows] {
        puts $channel [format "  %-44s %7d" {*}$row]
    }
}

# Counts keyed by "row<tab>cause", one column a cause
proc pivot {channel title counts} {
    set rows {}
    set causes {}
    dict for {key count} $counts {
        lassign [split $key \t] row cause
        if {$row ni $rows} { lappend rows $row }
        if {$cause ni $causes} { lappend causes $cause }
    }
    set causes [lsort $causes]
    puts $channel "\n$title"
    puts $channel "  [format %-44s {}] [join [lmap cause $causes {format %13s [string range $cause 0 12]}] { }] [format %8s total]"
    foreach row [lsort -dictionary $rows] {
        set total 0
        set cells {}
        foreach cause $causes {
            set count [expr {[dict exists $counts "$row\t$cause"] ? [dict get $counts "$row\t$cause"] : 0}]
            incr total $count
            lappend cells [format %13d $count]
        }
        puts $channel "  [format %-44s $row] [join $cells { }] [format %8d $total]"
    }
}
set report [open [expr {[info exists ::env(GROWTH_REPORT)] ? $::env(GROWTH_REPORT) : "$results/place_growth.rpt"}] w]
set added_count [tcl::mathop::+ 0 {*}[lmap {cause insts} $added {llength $insts}]]
set removed_count [tcl::mathop::+ 0 {*}[dict values $removed]]
puts $report "reference_logic_cells $reference_logic"
puts $report "placed_logic_cells $placed_logic"
puts $report [format "growth %.3f" [expr {double($placed_logic) / $reference_logic}]]
puts $report "added $added_count"
puts $report "removed $removed_count"
table $report "added by cause" [lmap {cause insts} $added {list $cause [llength $insts]}]
table $report "removed by kind" [lmap {kind count} $removed {list $kind $count}]
table $report "resized in place" [lmap {kind count} $resized {list $kind $count}]
pivot $report "added buffers and inverters by unit of the root driver" $by_unit
pivot $report "added buffers and inverters by class of the root net" $by_class
pivot $report "added buffers and inverters by setup slack at the root driver" $by_slack
puts $report "\nroot nets beyond limits: $before_removal as placed, [dict size $unbuffered] without the repair buffers, [dict size $after_sizing] once their drivers take the strongest twin ([dict size $sized] sized)"
set verdict_rows [dict create]
dict for {key count} $verdicts {
    lassign [split $key \t] verdict cause kind
    dict incr verdict_rows "$verdict, $kind\t$cause" $count
}
pivot $report "repair buffers of trees without inverters, judged without them" $verdict_rows
puts $report "\noutput pins left without a net once the repair buffers are out: [dict size $detached_pins] ([join [lrange [dict keys $detached_pins] 0 4] {, }])"
close $report
puts "cell growth: $reference_logic synthesized and $placed_logic placed logic cells, $added_count added, $removed_count removed"
