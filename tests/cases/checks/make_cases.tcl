#!/usr/bin/env tclsh
set out_dir [lindex $argv 0]
file mkdir $out_dir

# GEOMETRY
set die_w 126.0
set die_h 84.0
set notch_x 75.6
set notch_y 42.0
set margin 1.08
set site_w 0.054
set row_h 0.27

proc dbu {value} {
    return [expr {round($value * 1000)}]
}

proc l_outline {width height corner_x corner_y} {
    return [list 0 0 $width 0 $width $corner_y $corner_x $corner_y $corner_x $height 0 $height]
}

proc base_rows {} {
    global margin site_w row_h die_w notch_x notch_y
    set rows {}
    set full_sites [expr {int(($die_w - 2 * $margin) / $site_w)}]
    set arm_sites [expr {int(round(($notch_x - 2 * $margin) / $site_w))}]
    for {set k 0} {$k < 302} {incr k} {
        set y [expr {$margin + $k * $row_h}]
        set sites [expr {$y + $row_h <= $notch_y - $margin + 1e-6 ? $full_sites : $arm_sites}]
        lappend rows [list $margin $y $sites [expr {$k % 2 ? "FS" : "N"}]]
    }
    return $rows
}

# BASE DESIGN
set ram7 fakeram7_64x256
set regfile fakeregfile_64x64

# name master x y orientation (DEF names: N is R0, FN is MY, FS is MX)
set macros [list \
    [list ram7_a $ram7 1.62 1.35 FN] \
    [list ram7_b $ram7 40.0 1.35 N] \
    [list regfile_0 $regfile 1.62 52.0 FN] \
    [list regfile_1 $regfile 15.0 52.0 N] \
    [list regfile_2 $regfile 23.36 52.0 FN] \
    [list regfile_3 $regfile 36.8 52.0 N] \
    [list regfile_4 $regfile 45.16 52.0 FN] \
    [list regfile_5 $regfile 58.6 52.0 N] \
    [list regfile_6 $regfile 85.0 6.0 N] \
    [list regfile_7 $regfile 93.36 6.0 FN]]

# Cells sit on rows in the free south-east corner, one row each.
set cell_x 110.052
set cell_masters [list \
    clock_buffer BUFx4_ASAP7_75t_R \
    enable_buffer BUFx2_ASAP7_75t_R \
    sample_buffer BUFx2_ASAP7_75t_R \
    decision_gate AND2x2_ASAP7_75t_R \
    reset_sync_0 DFFHQNx1_ASAP7_75t_R \
    reset_sync_1 DFFHQNx1_ASAP7_75t_R \
    ring_sync_0 DFFHQNx1_ASAP7_75t_R \
    ring_sync_1 DFFHQNx1_ASAP7_75t_R \
    tap_0 TAPCELL_ASAP7_75t_R \
    tap_1 TAPCELL_ASAP7_75t_R]
for {set i 0} {$i < 9} {incr i} {
    lappend cell_masters chain_$i SDFHx1_ASAP7_75t_R
}
set cells {}
set row 34
foreach {name master} $cell_masters {
    set y [expr {$margin + $row * $row_h}]
    lappend cells [list $name $master $cell_x $y [expr {$row % 2 ? "FS" : "N"}]]
    incr row
}

# name direction x y layer
set pins [list \
    [list clk INPUT 0 20.0 M4] \
    [list rst_n INPUT 0 21.0 M4] \
    [list test_mode INPUT 0 22.0 M4] \
    [list scan_en INPUT 0 23.0 M4] \
    [list smp_valid INPUT 0 44.0 M4] \
    [list smp_ready OUTPUT 0 45.0 M4] \
    [list chn_valid INPUT 0 46.0 M4] \
    [list dec_valid OUTPUT 100.0 0 M5] \
    [list dec_ready INPUT 101.0 0 M5] \
    [list ring_clk INPUT 20.0 $die_h M5] \
    [list ring_rst_n INPUT 21.0 $die_h M5] \
    [list ring_in_valid INPUT 22.0 $die_h M5] \
    [list ring_out_valid OUTPUT 23.0 $die_h M5]]
for {set i 0} {$i < 9} {incr i} {
    lappend pins [list scan_in\[$i\] INPUT 0 [expr {24.0 + $i}] M4]
    lappend pins [list scan_out\[$i\] OUTPUT 0 [expr {33.0 + $i}] M4]
}

# net -> list of {instance pin}; PIN for a port of the same name
set nets [dict create]
proc connect {net args} {
    global nets
    foreach term $args {
        dict lappend nets $net $term
    }
}
connect clk {PIN clk} {clock_buffer A}
connect clock_leaf {clock_buffer Y} {reset_sync_0 CLK} {reset_sync_1 CLK}
connect ring_clk {PIN ring_clk} {chain_8 CLK} {ring_sync_0 CLK} {ring_sync_1 CLK}
foreach macro $macros {
    set name [lindex $macro 0]
    if {[lindex $macro 1] eq $ram7} {
        connect clock_leaf [list $name clk]
    } else {
        connect clock_leaf [list $name wclk] [list $name rclk]
    }
}
connect scan_en {PIN scan_en} {enable_buffer A}
connect shift_enable {enable_buffer Y}
connect smp_valid {PIN smp_valid} {sample_buffer A}
connect sample_valid {sample_buffer Y} {chain_0 D}
connect rst_n {PIN rst_n} {reset_sync_0 D}
connect reset_stage {reset_sync_0 QN} {reset_sync_1 D}
connect reset_state {reset_sync_1 QN} {decision_gate B}
connect ring_rst_n {PIN ring_rst_n} {ring_sync_0 D}
connect ring_reset_stage {ring_sync_0 QN} {ring_sync_1 D}
connect ring_reset_state {ring_sync_1 QN}
connect dec_valid {decision_gate Y} {PIN dec_valid}
connect ring_in_valid {PIN ring_in_valid} {chain_8 D}
connect test_mode {PIN test_mode}
connect smp_ready {PIN smp_ready}
connect chn_valid {PIN chn_valid}
connect dec_ready {PIN dec_ready}
for {set i 0} {$i < 9} {incr i} {
    if {$i < 8} {
        connect clock_leaf [list chain_$i CLK]
    }
    connect shift_enable [list chain_$i SE]
    connect scan_in\[$i\] [list PIN scan_in\[$i\]] [list chain_$i SI]
    connect chain_q_$i [list chain_$i QN] [list PIN scan_out\[$i\]]
    if {$i > 0 && $i < 8} {
        connect chain_q_[expr {$i - 1}] [list chain_$i D]
    }
}
connect chain_q_1 {decision_gate A}
connect chain_q_8 {PIN ring_out_valid}

# Wires: {segment LAYER x1 y1 x2 y2}, {via NAME LOWER_LAYER x y} or
# {patch LAYER x y dx1 dy1 dx2 dy2}, a rectangle around a point
set clock_buffer_y [expr {$margin + 34 * $row_h + 0.135}]
set clock_buffer_x [expr {$cell_x + 0.1}]
proc via_stack {x y from to} {
    set names {M1 VIA12 M2 VIA23 M3 VIA34 M4 VIA45 M5 VIA56 M6 VIA67 M7 VIA78 M8}
    set wire {}
    for {set level $from} {$level < $to} {incr level} {
        lappend wire [list via [lindex $names [expr {2 * $level - 1}]] M$level $x $y]
    }
    return $wire
}
proc clock_trunk {layer} {
    global clock_buffer_x clock_buffer_y
    set wire [list [list segment M4 0 20.0 0.5 20.0]]
    set level [string range $layer 1 end]
    set wire [concat $wire [via_stack 0.5 20.0 4 $level]]
    lappend wire [list segment $layer 0.5 20.0 $clock_buffer_x 20.0]
    lappend wire [list segment M5 $clock_buffer_x 20.0 $clock_buffer_x $clock_buffer_y]
    set wire [concat $wire [via_stack $clock_buffer_x 20.0 5 $level]]
    set wire [concat $wire [via_stack $clock_buffer_x $clock_buffer_y 1 5]]
    lappend wire [list segment M1 $clock_buffer_x $clock_buffer_y [expr {$clock_buffer_x + 0.05}] $clock_buffer_y]
    return $wire
}
set routes [dict create clk [clock_trunk M6]]

set rows [base_rows]
set outline [l_outline $die_w $die_h $notch_x $notch_y]
set halo 1.0
set extra_rows {}

# DEF WRITER
proc write_case {name} {
    global out_dir outline rows extra_rows macros cells pins nets routes halo
    set file [open [file join $out_dir $name.def] w]
    puts $file "# Case $name, written by tests/cases/checks/make_cases.tcl"
    puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN iht ;"
    puts $file "UNITS DISTANCE MICRONS 1000 ;"
    set points {}
    foreach {x y} $outline {
        append points " ( [dbu $x] [dbu $y] )"
    }
    puts $file "DIEAREA$points ;"
    set index 0
    foreach row [concat $rows $extra_rows] {
        lassign $row x y sites orient
        puts $file "ROW ROW_$index asap7sc7p5t [dbu $x] [dbu $y] $orient DO $sites BY 1 STEP 54 0 ;"
        incr index
    }
    puts $file "COMPONENTS [expr {[llength $macros] + [llength $cells]}] ;"
    foreach macro $macros {
        lassign $macro instance master x y orient
        set line "- $instance $master + PLACED ( [dbu $x] [dbu $y] ) $orient"
        if {$halo > 0} {
            set h [dbu $halo]
            append line " + HALO $h $h $h $h"
        }
        puts $file "$line ;"
    }
    foreach cell $cells {
        lassign $cell instance master x y orient
        puts $file "- $instance $master + PLACED ( [dbu $x] [dbu $y] ) $orient ;"
    }
    puts $file "END COMPONENTS"
    set pin_nets [dict create]
    dict for {net terms} $nets {
        foreach term $terms {
            if {[lindex $term 0] eq "PIN"} {
                dict set pin_nets [lindex $term 1] $net
            }
        }
    }
    puts $file "PINS [llength $pins] ;"
    foreach pin $pins {
        lassign $pin pin_name direction x y layer
        puts $file "- $pin_name + NET [dict get $pin_nets $pin_name] + DIRECTION $direction + USE SIGNAL"
        puts $file "  + PORT + LAYER $layer ( -12 -12 ) ( 12 12 ) + PLACED ( [dbu $x] [dbu $y] ) N ;"
    }
    puts $file "END PINS"
    puts $file "NETS [dict size $nets] ;"
    dict for {net terms} $nets {
        set line "- $net"
        foreach term $terms {
            append line " ( [lindex $term 0] [lindex $term 1] )"
        }
        if {[dict exists $routes $net]} {
            set keyword "+ ROUTED"
            foreach item [dict get $routes $net] {
                if {[lindex $item 0] eq "segment"} {
                    lassign $item - layer x1 y1 x2 y2
                    append line "\n  $keyword $layer ( [dbu $x1] [dbu $y1] ) ( [dbu $x2] [dbu $y2] )"
                } elseif {[lindex $item 0] eq "patch"} {
                    lassign $item - layer x y dx1 dy1 dx2 dy2
                    append line "\n  $keyword $layer ( [dbu $x] [dbu $y] ) RECT ( [dbu $dx1] [dbu $dy1] [dbu $dx2] [dbu $dy2] )"
                } else {
                    lassign $item - via layer x y
                    append line "\n  $keyword $layer ( [dbu $x] [dbu $y] ) $via"
                }
                set keyword NEW
            }
        }
        puts $file "$line ;"
    }
    puts $file "END NETS\nEND DESIGN"
    close $file
}

proc replace_item {list_name name index value} {
    upvar #0 $list_name items
    set position [lsearch -index 0 $items $name]
    lset items $position $index $value
}

proc with_case {name body} {
    set saved {}
    foreach variable {outline rows extra_rows macros cells pins nets routes halo} {
        global $variable
        dict set saved $variable [set $variable]
    }
    uplevel #0 $body
    write_case $name
    dict for {variable value} $saved {
        set ::$variable $value
    }
}

# CASES
# Every case but the two good ones carries one fault in the base design.
write_case good

with_case good_rectangular {
    set outline [list 0 0 $die_w 0 $die_w $die_h 0 $die_h]
}

with_case utilization_low {
    set macros [lsearch -all -inline -not -index 0 $macros ram7_b]
    dict set nets clock_leaf [lsearch -all -inline -not -index 0 [dict get $nets clock_leaf] ram7_b]
}
with_case outline_notch_narrow {
    set outline [l_outline $die_w $die_h 80.0 $notch_y]
}
with_case notch_cell {
    lappend cells [list stray_buffer BUFx2_ASAP7_75t_R 100.008 60.21 N]
}
with_case notch_row {
    lappend extra_rows [list $margin 60.21 1800 N]
}
with_case notch_pin {
    replace_item pins ring_out_valid 2 100.0
    replace_item pins ring_out_valid 3 $notch_y
}
with_case pin_side {
    replace_item pins dec_valid 2 0
    replace_item pins dec_valid 3 50.0
    replace_item pins dec_valid 4 M4
}
with_case macro_mx {
    replace_item macros regfile_6 4 FS
}
with_case macro_channel {
    replace_item macros regfile_1 2 12.0
}
with_case macro_notch {
    replace_item macros regfile_7 3 50.0
}
with_case halo_cell {
    lappend cells [list stray_buffer BUFx2_ASAP7_75t_R 84.24 10.26 N]
}
with_case no_halo {
    set halo 0
}
with_case wire_m8 {
    dict lappend routes clk [list via VIA78 M7 60.0 20.0] [list segment M8 60.0 20.0 70.0 20.0]
}
with_case pin_m8 {
    replace_item pins chn_valid 4 M8
}
with_case flop_not_scan {
    replace_item cells chain_3 1 DFFHQNx1_ASAP7_75t_R
    foreach net {shift_enable scan_in\[3\]} {
        dict set nets $net [lsearch -all -inline -not [dict get $nets $net] {chain_3 S?}]
    }
}
with_case chain_broken {
    dict set nets scan_in\[5\] {{PIN scan_in[5]}}
    dict set nets chain_q_4 [concat [dict get $nets chain_q_4] {{chain_5 SI}}]
}
with_case chain_clock {
    dict set nets ring_clk [lsearch -all -inline -not [dict get $nets ring_clk] {chain_8 CLK}]
    dict lappend nets clock_leaf {chain_8 CLK}
}
with_case unstitched {
    for {set i 0} {$i < 9} {incr i} {
        dict set nets scan_in\[$i\] [list [list PIN scan_in\[$i\]]]
        dict set nets chain_q_$i [lsearch -all -inline -not [dict get $nets chain_q_$i] [list PIN scan_out\[$i\]]]
        dict set nets scan_out_tie_$i [list [list PIN scan_out\[$i\]]]
        dict set nets chain_si_$i [list [list chain_$i SI]]
    }
}
with_case clock_trunk_m3 {
    dict set routes clk [clock_trunk M3]
}
with_case unrouted {
    set routes [dict create]
}
with_case clock_patch {
    dict lappend routes clk [list patch M5 $clock_buffer_x 20.0 -0.012 -0.03 0.012 0.03]
}
with_case clock_patch_m3 {
    dict lappend routes clk [list patch M3 60.0 20.0 -0.01 -0.03 0.01 0.03]
}
with_case clock_port_early {
    dict set nets clock_leaf [lsearch -all -inline -not [dict get $nets clock_leaf] {chain_0 CLK}]
    dict lappend nets clk {chain_0 CLK}
}
with_case clock_sram_early {
    dict set nets clock_leaf [lsearch -all -inline -not [dict get $nets clock_leaf] {ram7_a clk}]
    dict lappend nets clk {ram7_a clk}
}

# GUIDES
# Global route guides for the clock check, as the router writes them: a net's name, then its boxes
# in database units with their layer between parentheses.
proc gcell_stack {x y from to} {
    set boxes {}
    set x0 [expr {$x - 0.285}]
    set y0 [expr {$y - 0.285}]
    for {set level $from} {$level <= $to} {incr level} {
        lappend boxes [list $x0 $y0 [expr {$x0 + 0.57}] [expr {$y0 + 0.57}] M$level]
    }
    return $boxes
}
set guides [dict create]
dict set guides clk [concat [gcell_stack 0.285 20.0 4 6] \
    [list [list 0.0 19.715 $clock_buffer_x 20.285 M6]] \
    [gcell_stack $clock_buffer_x 20.0 5 6] \
    [list [list [expr {$clock_buffer_x - 0.285}] $clock_buffer_y [expr {$clock_buffer_x + 0.285}] 20.285 M5]] \
    [gcell_stack $clock_buffer_x $clock_buffer_y 1 5]]
dict set guides clock_leaf [list [list 100.0 5.0 112.0 12.0 M2] [list 100.0 5.0 112.0 12.0 M3]]

proc write_guides {name {extra_lines {}}} {
    global out_dir guides
    set file [open [file join $out_dir $name.guide] w]
    dict for {net boxes} $guides {
        puts $file $net
        puts $file "("
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 layer
            puts $file "[dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] $layer"
        }
        if {$net eq "clk"} {
            foreach line $extra_lines {
                puts $file $line
            }
        }
        puts $file ")"
    }
    close $file
}
write_guides good
write_guides guide_m4 [list "[dbu 10.0] [dbu 19.715] [dbu 60.0] [dbu 20.285] M4"]
write_guides guide_m8 [list "[dbu 10.0] [dbu 19.715] [dbu 60.0] [dbu 20.285] M8"]
write_guides guide_unparsed [list "[dbu 10.0] [dbu 19.715] [dbu 60.0] M6"]
set guides [dict remove $guides clk]
write_guides guide_missing
