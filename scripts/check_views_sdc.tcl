# SETTINGS
# HANDOFF_DIR holds the views and MODE (func or shift) names the integration SDC. FLOW_TIMING holds
# the flow's own timing of the final database in that mode, written by flow/handoff_timing.tcl: the
# worst slack of each check and its hundred worst paths. The views, timed here with the grade, must
# give each of those endpoints and each worst slack the flow's figure, less at most below_ps or plus
# at most above_ps, and the median difference of each check must stay within median_ps. The bounds
# and their reasons are in the integration notes (Constraints). The paths and worst slacks of
# FLOW_TIMING take a gate's inputs that carry one signal one by one, as the views' timer does, and
# its joint slack file holds the worst slacks in the layout tool's joint reading, with which the flow
# closes. FLOW_SLACK, the flow's final slack report, is optional: its figures, rounded to 0.1 ps, must
# be those of the joint slack file. PATHS_REPORT names the path comparison to write.
set below_ps 2.5
set above_ps 15.0
set median_ps 0.5
set path_count 100
set rounding_ps 0.05
foreach variable {HANDOFF_DIR MODE FLOW_TIMING PATHS_REPORT FLOW_HOME} {
    if {![info exists ::env($variable)]} {
        puts "check_views_sdc: $variable is not set"
        exit 2
    }
}
set handoff $::env(HANDOFF_DIR)
set mode $::env(MODE)
set checks {setup_ss {max ss} hold_ss {min ss} hold_ff {min ff}}
source flow/handoff_setup.tcl
set problems {}

# PATH REPORTS
# report_checks with full_clock_expanded, input pins and three digits, read into a dict a path. Every
# line must be understood, so that a changed format fails rather than drops figures.
proc read_paths {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set paths {}
    set unparsed {}
    set path {}
    set section none
    set number {-?\d+\.\d+}
    foreach line $lines {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            if {$section ne "none"} {
                lappend unparsed "a path ends before its slack: $line"
            }
            set path [dict create startpoint $name launch {} capture {}]
            set section header
        } elseif {$section eq "header" && [regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set path endpoint $name
        } elseif {$section eq "header" && [regexp {^Path Group: (.+)$} $line -> group]} {
            dict set path group $group
        } elseif {$section eq "header" && [regexp {^Path Type: (max|min)$} $line -> type]} {
            dict set path type $type
        } elseif {$section eq "header" && [regexp {^Corner: (\S+)$} $line -> corner]} {
            dict set path corner $corner
        } elseif {$section eq "header" && [regexp {^\s+\(.*\)$} $line]} {
            continue
        } elseif {$section eq "header" && [regexp {^\s*Delay\s+Time\s+Description$} $line]} {
            set section launch
        } elseif {[regexp {^-*$} [string trim $line]]} {
            continue
        } elseif {$section in {launch capture} && [regexp "^\\s*($number)\\s+($number)\\s+(?:(\[\\^v\])\\s+)?(\\S.*)$" \
                $line -> increment time edge text]} {
            dict lappend path $section [list $increment $time $edge [string trim $text]]
        } elseif {$section eq "launch" && [regexp "^\\s*($number)\\s+data arrival time$" $line -> value]} {
            dict set path arrival $value
            set section capture
        } elseif {$section eq "capture" && [regexp "^\\s*($number)\\s+data required time$" $line -> value]} {
            dict set path required $value
            set section summary
        } elseif {$section eq "summary" && [regexp "^\\s*$number\\s+data (arrival|required) time$" $line]} {
            continue
        } elseif {$section eq "summary" && [regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> value]} {
            dict set path slack $value
            set complete 1
            foreach key {endpoint group type corner arrival required} {
                if {![dict exists $path $key]} {
                    lappend unparsed "path from [dict get $path startpoint] lacks its $key"
                    set complete 0
                }
            }
            if {$complete} {
                dict set path pin [endpoint_pin $path]
                lappend paths $path
            }
            set section none
        } else {
            lappend unparsed $line
        }
    }
    if {$section ne "none"} {
        lappend unparsed "the report ends inside a path"
    }
    return [list $paths $unparsed]
}

# The endpoint is the last pin of the arrival section: a cell pin, or a port marked (out).
proc endpoint_pin {path} {
    set text [lindex [dict get $path launch] end 3]
    regsub { \(\S+\)$} $text {} pin
    return $pin
}

proc instance_of {text} {
    if {[regexp {^(\S+)/[^/\s]+(\s|$)} $text -> instance]} {
        return $instance
    }
    return ""
}

proc share_of {shares name} {
    return [expr {[dict exists $shares $name] ? [dict get $shares $name] : 0.0}]
}

# STAGES
# Each line of a path as {part kind text increment sign}. The part is the launch clock, the data, the
# capture clock or the terms of the check. The kind of a pin line is a cell arc, a wire into an
# input pin, or a port's driving cell with the port's net. The sign gives the line's share in the
# slack.
proc stages {path} {
    set startpoint [dict get $path startpoint]
    set late [expr {[dict get $path type] eq "max"}]
    set result {}
    foreach section {launch capture} {
        set lines [dict get $path $section]
        set sign [expr {($section eq "launch") == $late ? -1 : 1}]
        set part $section
        set previous ""
        for {set index 0} {$index < [llength $lines]} {incr index} {
            lassign [lindex $lines $index] increment time edge text
            set next [lindex $lines [expr {$index + 1}]]
            if {[regexp {^clock \S+ \((rise|fall) edge\)$|^clock source latency$} $text]} {
                set kind edge
            } elseif {$text in {"input external delay" "output external delay" max_delay min_delay}} {
                set kind external
                if {$section eq "launch"} {
                    set part data
                }
            } elseif {$text eq "clock uncertainty"} {
                set kind uncertainty
            } elseif {$text eq "clock reconvergence pessimism"} {
                set kind crpr
            } elseif {[regexp {^library (setup|hold) time$} $text]} {
                set kind check
            } elseif {$edge eq ""} {
                set kind unknown
            } elseif {[string match "* (in)" $text]} {
                set kind port
            } elseif {$previous eq "port" && [instance_of [lindex $next 3]] eq [instance_of $text] && [lindex $next 2] ne ""} {
                # The timers split a port's net delay differently between its driving cell and the
                # wire, so the wire after a port counts with the port.
                set kind port
            } elseif {[string match "* (out)" $text] || [lindex $next 2] eq ""} {
                set kind wire
            } else {
                set kind [expr {[instance_of [lindex $next 3]] eq [instance_of $text] ? "wire" : "cell"}]
            }
            set where [expr {$kind in {edge external uncertainty crpr check} ? "terms" : $part}]
            lappend result [list $where $kind $text $increment $sign]
            set previous $kind
            # The launch clock ends at the startpoint's clock pin, after which the data path starts.
            if {$part eq "launch" && $edge ne "" && [string first "$startpoint/" $text] == 0} {
                set part data
            }
        }
    }
    return $result
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count == 0} {
        return 0.0
    }
    return [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] :
        ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc outside {difference} {
    global below_ps above_ps
    return [expr {![string is double -strict $difference] || $difference < -$below_ps || $difference > $above_ps}]
}

# FLOW FIGURES
set prefix $::env(FLOW_TIMING)/flow_$mode
set flow_worst [dict create]
if {[catch {open ${prefix}_slack.rpt} channel]} {
    puts "check_views_sdc: FAIL the flow's timing ${prefix}_slack.rpt cannot be read"
    exit 1
}
foreach line [split [read $channel] \n] {
    if {[regexp {^(setup_ss|hold_ss|hold_ff)_wns_ps\s+(-?[0-9.]+)$} $line -> key value]} {
        dict set flow_worst $key $value
    } elseif {[string trim $line] ne ""} {
        lappend problems "[file tail ${prefix}_slack.rpt]: unparsed line '$line'"
    }
}
close $channel
set flow_paths [dict create]
dict for {check setting} $checks {
    if {![dict exists $flow_worst $check]} {
        lappend problems "[file tail ${prefix}_slack.rpt] lacks ${check}_wns_ps"
    }
    set file ${prefix}_$check.rpt
    if {[catch {read_paths $file} result]} {
        lappend problems "[file tail $file] cannot be read: $result"
        continue
    }
    lassign $result paths unparsed
    foreach line [lrange $unparsed 0 4] {
        lappend problems "[file tail $file]: unparsed line '$line'"
    }
    set kept {}
    set seen {}
    foreach path $paths {
        set key [list [dict get $path pin] [dict get $path group]]
        if {$key ni $seen && [llength $kept] < $path_count} {
            lappend seen $key
            lappend kept $path
        }
    }
    if {[llength $kept] < $path_count} {
        lappend problems "[file tail $file] holds [llength $kept] paths, not $path_count"
    }
    dict set flow_paths $check $kept
}
if {[info exists ::env(FLOW_SLACK)]} {
    set joint [dict create]
    if {[catch {open ${prefix}_joint_slack.rpt} channel]} {
        lappend problems "the flow's joint timing [file tail ${prefix}_joint_slack.rpt] cannot be read"
    } else {
        foreach line [split [read $channel] \n] {
            if {[regexp {^(setup_ss|hold_ss|hold_ff)_wns_ps\s+(-?[0-9.]+)$} $line -> key value]} {
                dict set joint $key $value
            } elseif {[string trim $line] ne ""} {
                lappend problems "[file tail ${prefix}_joint_slack.rpt]: unparsed line '$line'"
            }
        }
        close $channel
    }
    if {[catch {open $::env(FLOW_SLACK)} channel]} {
        lappend problems "$::env(FLOW_SLACK) cannot be read"
    } else {
        set rounded [dict create]
        foreach line [split [read $channel] \n] {
            if {[regexp {^(setup_ss|hold_ss|hold_ff)_wns_ps\s+(\S+)} $line -> key value]} {
                dict set rounded $key $value
            }
        }
        close $channel
        dict for {check setting} $checks {
            if {![dict exists $rounded $check]} {
                lappend problems "[file tail $::env(FLOW_SLACK)] lacks ${check}_wns_ps"
            } elseif {![dict exists $joint $check]} {
                lappend problems "[file tail ${prefix}_joint_slack.rpt] lacks ${check}_wns_ps"
            } elseif {abs([dict get $rounded $check] - [dict get $joint $check]) > $rounding_ps + 0.001} {
                lappend problems "$check is [dict get $joint $check] ps in the flow's hand-off timing in the joint\
                    reading and [dict get $rounded $check] ps in [file tail $::env(FLOW_SLACK)]"
            }
        }
    }
}
if {[llength $problems]} {
    puts "check_views_sdc: FAIL iht_$mode.sdc: the flow's figures are incomplete"
    foreach problem $problems {
        puts "    $problem"
    }
    exit 1
}

# VIEWS
# The flow times SS and FF in one session, so the grade adds up both corners' derates, and so does
# this session. Each corner gets the SPEF of its own.
read_libraries {SS FF}
read_verilog $handoff/iht.v
link_design iht
read_spef -corner ss $handoff/iht.spef
read_spef -corner ff $handoff/iht.spef
read_sdc $handoff/iht_$mode.sdc
source $handoff/iht_grade.tcl

proc worst_slack {corner side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# The worst slacks come first, so that the messages of the first timing update stay out of the path
# reports.
set views_worst [dict create]
dict for {check setting} $checks {
    dict set views_worst $check [worst_slack {*}[lreverse $setting]]
}

# COMPARISON
# The views' worst path to each of the flow's endpoints in the same path group. Where both timers
# take the same pins, the difference is split by part and kind of stage.
file mkdir $handoff/work
set columns {launch data capture check crpr cell wire port}
set rows {}
set summary_rows {}
set details {}
dict for {check setting} $checks {
    lassign $setting side corner
    set objects {}
    foreach path [dict get $flow_paths $check] {
        set pin [dict get $path pin]
        if {[string match "* (out)" [lindex [dict get $path launch] end 3]]} {
            lappend objects {*}[get_ports $pin]
        } else {
            lappend objects {*}[get_pins $pin]
        }
    }
    set file $handoff/work/views_${mode}_$check.rpt
    report_checks -to $objects -path_delay $side -scenes $corner -group_path_count [llength $objects] \
        -endpoint_path_count 1 -format full_clock_expanded -fields input_pin -digits 3 > $file
    lassign [read_paths $file] paths unparsed
    foreach line [lrange $unparsed 0 4] {
        lappend problems "[file tail $file]: unparsed line '$line'"
    }
    set found [dict create]
    foreach path $paths {
        dict set found [list [dict get $path pin] [dict get $path group]] $path
    }

    set differences {}
    set highest {0.0 ""}
    set lowest {0.0 ""}
    set largest_stage {0.0 ""}
    set same 0
    set rank 0
    foreach path [dict get $flow_paths $check] {
        incr rank
        set pin [dict get $path pin]
        set key [list $pin [dict get $path group]]
        if {![dict exists $found $key]} {
            lappend problems "$check: the views have no path to $pin in group [dict get $path group]"
            continue
        }
        set view [dict get $found $key]
        set difference [expr {[dict get $view slack] - [dict get $path slack]}]
        lappend differences $difference
        if {$difference > [lindex $highest 0]} {
            set highest [list $difference $pin]
        }
        if {$difference < [lindex $lowest 0]} {
            set lowest [list $difference $pin]
        }
        if {[outside $difference]} {
            lappend problems [format "%s: %s is %.3f ps on the views and %.3f ps in the flow" \
                $check $pin [dict get $view slack] [dict get $path slack]]
        }
        set flow_stages [stages $path]
        set view_stages [stages $view]
        set shares [dict create]
        set note ""
        if {[lmap stage $flow_stages {lrange $stage 0 2}] eq [lmap stage $view_stages {lrange $stage 0 2}]} {
            incr same
            foreach flow_stage $flow_stages view_stage $view_stages {
                lassign $flow_stage part kind text increment sign
                set share [expr {$sign * ([lindex $view_stage 3] - $increment)}]
                foreach name [list $part $kind] {
                    dict set shares $name [expr {[share_of $shares $name] + $share}]
                }
                if {abs($share) >= 0.01} {
                    lappend details [format "%-8s %3d %-8s %-11s %-72s %9.3f %9.3f %+7.3f" $check $rank $part $kind \
                        $text $increment [lindex $view_stage 3] $share]
                }
                if {$kind eq "cell" && abs($share) > abs([lindex $largest_stage 0])} {
                    set largest_stage [list $share $text]
                }
            }
        } else {
            set note "  other pins"
        }
        lappend rows [format "%-8s %3d %-60s %-10s %10.3f %10.3f %+7.3f  %s%s" $check $rank $pin \
            [string map {" " _} [dict get $path group]] [dict get $path slack] [dict get $view slack] $difference \
            [join [lmap name $columns {format %+7.3f [share_of $shares $name]}]] $note]
    }

    set worst [dict get $views_worst $check]
    set flow_value [dict get $flow_worst $check]
    if {[outside [expr {$worst - $flow_value}]]} {
        lappend problems [format "%s: the worst slack is %s ps on the views and %.3f ps in the flow" \
            $check $worst $flow_value]
    }
    set middle [median $differences]
    if {abs($middle) > $median_ps} {
        lappend problems [format "%s: the median difference over the %d paths is %+.3f ps" \
            $check [llength $differences] $middle]
    }
    lappend summary_rows [format "    %-8s worst slack flow %8.3f ps, views %8.3f ps; %d paths, %d with the same pins" \
        $check $flow_value $worst [llength $differences] $same]
    lappend summary_rows [format "             views above the flow by %+.3f ps at most (%s), below by %+.3f ps at most (%s), median %+.3f ps" \
        {*}$highest {*}$lowest $middle]
    lappend summary_rows [format "             largest share of one cell arc %+.3f ps (%s)" {*}$largest_stage]
}

# PATH COMPARISON REPORT
set channel [open $::env(PATHS_REPORT) w]
puts $channel "Path comparison of iht_$mode.sdc with iht.v, iht.spef and the grade in OpenSTA against the flow's"
puts $channel "timing of the final database in [file tail $prefix]_*.rpt, written by scripts/check_views_sdc.tcl."
puts $channel "Slack in ps. A difference is the views' slack less the flow's, and where both timers take the same"
puts $channel "pins its shares (by part, then by kind of stage) add up to it."
puts $channel ""
puts $channel [join $summary_rows \n]
puts $channel ""
puts $channel [format "%-8s %3s %-60s %-10s %10s %10s %7s  %s" check rank endpoint group flow views diff \
    [join [lmap name $columns {format %7s $name}]]]
puts $channel [join $rows \n]
puts $channel ""
puts $channel "Stages whose share is 0.01 ps or more (increments of the flow and the views):"
puts $channel [join $details \n]
close $channel

# VERDICT
set summary [format "iht_%s.sdc, iht.v and iht.spef against the flow's timing of final.odb, %d worst paths a check, from %.1f ps below to %.1f ps above, median within %.1f ps" \
    $mode $path_count $below_ps $above_ps $median_ps]
if {[llength $problems]} {
    puts "check_views_sdc: FAIL $summary"
    foreach problem [lrange $problems 0 19] {
        puts "    $problem"
    }
    if {[llength $problems] > 20} {
        puts "    ... [expr {[llength $problems] - 20}] more"
    }
} else {
    puts "check_views_sdc: PASS $summary"
}
puts [join $summary_rows \n]
exit [expr {[llength $problems] > 0}]
