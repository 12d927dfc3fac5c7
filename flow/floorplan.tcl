source flow/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design iht

# AREA
# The core is sized from the synthesized cells as they will stand after the scan swap, grown by
# their growth through placement, at 63% utilization over the L with the macros. Placement added
# 14.5% of cell area at seven lanes with the wide-net trees (port buffers, design and timing
# repair, the scan enable and wide-net trees, taps), so the rule takes 15%; the clock tree and hold
# repair come on top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set grown_area [expr {1.15 * $cell_area}]
set core_target [expr {($grown_area + $macro_area) / 0.63}]
puts [format "area: cells %.0f um2 (%.0f grown), macros %.0f um2, core target %.0f um2" \
    $cell_area $grown_area $macro_area $core_target]

# OUTLINE
# The outline is fixed at RTL freeze. It was sized then as a 3:2 box, wider than tall, less its
# north-east corner of 40% of the width and half the height, grown on the site and row grid until
# the core's L (one margin inside the die on every edge, the notch's included) met the target
# above: 40128 um2 for a target of 39936 um2 at six lanes with the exact rank 2 estimates.
set margin 2.16
proc core_l {width height notch_x notch_y} {
    global margin
    expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}
}

# RULE
# The outline that the rule gives for this netlist is printed and not used. One step of growth is
# two rows high and fifteen sites wide, the least on which the box, the notch and its half height
# all stay on the site and row grid.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
if {abs(15 * $site_width - 3 * $row_height) > 1e-6} {
    error "outline: a step of 2 rows and 15 sites is not 3:2 for sites of $site_width x $row_height um"
}
set steps 0
set rule_l 0.0
while {$rule_l < $core_target} {
    incr steps
    set rule_width [expr {15 * $steps * $site_width}]
    set rule_height [expr {2 * $steps * $row_height}]
    set rule_notch_x [expr {9 * $steps * $site_width}]
    set rule_notch_y [expr {$steps * $row_height}]
    set rule_l [core_l $rule_width $rule_height $rule_notch_x $rule_notch_y]
}
puts [format "outline: the rule gives %.3f x %.3f um (%.0f um2), notch from x %.3f and y %.3f um, L %.0f um2" \
    $rule_width $rule_height [expr {$rule_width * $rule_height}] $rule_notch_x $rule_notch_y $rule_l]

# FIXED OUTLINE
set width 281.070
set height 187.380
set notch_x 168.642
set notch_y 93.690
set core_l [core_l $width $height $notch_x $notch_y]
if {$core_l < $core_target} {
    puts [format "outline: the core's L of %.0f um2 is below the target of %.0f um2" $core_l $core_target]
}
set die [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set core [list $margin $margin  [expr {$width - $margin}] $margin \
    [expr {$width - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$height - $margin}]  $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "outline: box %.3f x %.3f um, notch from x %.3f and y %.3f um" $width $height $notch_x $notch_y]

# MACROS
# All signal pins of these macros are on their west edge (M4): R0 faces them west, MY east.
# Facing pins share a channel; backs abut in pairs or keep a halo from the core edge. Macros stand
# on a 2.16 um grid in y, a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so that
# every pin lies on a track.
set grid 2.16
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
proc size_of {master} {
    global dbu
    set cell [[ord::get_db] findMaster $master]
    list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}
proc grid_down {value} {
    global grid
    expr {floor($value / $grid + 1e-9) * $grid}
}
proc grid_up {value} {
    global grid
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# Each macro keeps a halo free of standard cells. The tap step cuts the rows by the same width.
set halo 2.16
proc place_fixed {name x y orientation} {
    global halo dbu
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    set width [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $width $width $width $width
}
set channel 10.8
set core_left [expr {$margin + $halo}]
set core_bottom [expr {$margin + $halo}]
set core_top [expr {$height - $margin - $halo}]

# RE buffer: two rows of four in the west column, pairs facing each other across a channel
lassign [size_of fakeram_256x64] re_width re_height
set re_pitch [grid_up $re_height]
set re_columns [list \
    [list $core_left MY] \
    [list [expr {$core_left + $re_width + $channel}] R0] \
    [list [expr {$core_left + 2 * $re_width + $channel}] MY] \
    [list [expr {$core_left + 3 * $re_width + 2 * $channel}] R0]]
set re_bottom [grid_down [expr {$core_top - $re_pitch - $re_height}]]
set re_rows [list $re_bottom [expr {$re_bottom + $re_pitch}]]
set re_macros [macros_of fakeram_256x64]
if {[llength $re_macros] != 8} {
    error "floorplan: the RE buffer has [llength $re_macros] macros, the west column holds 8"
}
set index 0
foreach name $re_macros {
    lassign [lindex $re_columns [expr {$index % 4}]] x orientation
    place_fixed $name $x [lindex $re_rows [expr {$index / 4}]] $orientation
    incr index
}
set west_column_end [expr {$core_left + 4 * $re_width + 2 * $channel + $halo}]

# channel buffer: south-west corner, the two facing each other
lassign [size_of fakeram7_64x256] channel_width channel_height
set channel_macros [macros_of fakeram7_64x256]
place_fixed [lindex $channel_macros 0] $core_left $core_bottom MY
place_fixed [lindex $channel_macros 1] [expr {$core_left + $channel_width + $channel}] $core_bottom R0
if {$core_bottom + $channel_height + 2 * $halo + $channel > $re_bottom} {
    error "floorplan: the west arm is too short for the channel buffer below the RE buffer"
}

# survivor store: two stacks back to back against the notch's west edge, between the lane groups.
# The first half of the macros face the lower lanes (west), the rest the hub and the upper lanes.
# Both stacks stay in the south band, so that the east-facing pins have core in front of them and
# not the notch.
lassign [size_of fakeregfile_64x64] survivor_width survivor_height
set survivor_pitch [grid_up $survivor_height]
set survivor_east [expr {$notch_x - $margin - $halo}]
set survivor_macros [macros_of fakeregfile_64x64]
set stack [expr {([llength $survivor_macros] + 1) / 2}]
set stack_top [expr {$core_bottom + ($stack - 1) * $survivor_pitch + $survivor_height + $halo}]
if {$stack_top > $notch_y - $margin - $channel} {
    error [format "floorplan: a stack of %d survivor macros reaches y %.2f um, above the south band" $stack $stack_top]
}
set index 0
foreach name $survivor_macros {
    set y [expr {$core_bottom + ($index % $stack) * $survivor_pitch}]
    if {$index < $stack} {
        place_fixed $name [expr {$survivor_east - 2 * $survivor_width}] $y R0
    } else {
        place_fixed $name [expr {$survivor_east - $survivor_width}] $y MY
    }
    incr index
}
puts [format "macros: %d RE buffer, %d channel buffer, %d survivor store in stacks of %d" \
    [llength $re_macros] [llength $channel_macros] [llength $survivor_macros] $stack]

# PINS
# Streams, the core clock and test on the west edge, decisions on the south edge below the hub, the
# ring on the north edge of the west arm above the matched filter. The notch and the east edge have
# none.
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}
set_io_pin_constraint -pin_names [port_names {clk rst_n test_mode scan_en scan_in* scan_out* smp_* chn_*}] \
    -region left:*
set_io_pin_constraint -pin_names [port_names dec_*] \
    -region bottom:[expr {$survivor_east - 10}]-[expr {$survivor_east + 30}]
set_io_pin_constraint -pin_names [port_names ring_*] \
    -region top:[expr {$west_column_end + 5}]-[expr {$notch_x - 10}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5

# SCAN FLOPS
# The swap rebuilds the flops, so the constraints are read after it.
source flow/scan_swap.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock $::clock_trunk_layers

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# POWER GRID
source flow/pdn.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def
