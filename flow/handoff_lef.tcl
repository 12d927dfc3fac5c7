set_thread_count 4
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    regsub {\.?0+$} [format %.4f [expr {double($value) / $dbu}]] "" text
    return $text
}

proc rect {box} {
    return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# OUTLINE
# LEF gives a block only a rectangle, so the L is carried by the obstructions: each signal layer
# and the M8 mesh are blocked over the L polygon of the die, and the notch stays open for the RF
# interface block.
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend outline [um $x] [um $y]
}
if {[llength $outline] != 12} {
    error "handoff_lef: the die is not an L ([expr {[llength $outline] / 2}] corners)"
}
set die [$block getDieArea]
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set supply_layer M9

# MACRO
set lines {}
lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" ""
lappend lines "MACRO [$block getName]"
lappend lines "  CLASS BLOCK ;"
lappend lines "  ORIGIN 0 0 ;"
lappend lines "  FOREIGN [$block getName] 0 0 ;"
lappend lines "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

# PINS
# Signal pins keep their shapes and layers from the layout. The supply pins are the M9 straps
# alone: the chip connects there, and the M8 straps below them are part of the obstruction.
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set use [$bterm getSigType]
    set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$use in {POWER GROUND} && $layer ne $supply_layer} {
                continue
            }
            dict lappend shapes $layer [rect $box]
        }
    }
    if {[dict size $shapes] == 0} {
        error "handoff_lef: pin $name has no shape to write"
    }
    lappend lines "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;"
    lappend lines "    PORT"
    dict for {layer rects} $shapes {
        lappend lines "      LAYER $layer ;"
        foreach text $rects {
            lappend lines "        $text"
        }
    }
    lappend lines "    END" "  END $name"
}

# OBSTRUCTIONS
lappend lines "  OBS"
foreach layer $blocked_layers {
    lappend lines "    LAYER $layer ;" "      POLYGON $outline ;"
}
lappend lines "  END" "END [$block getName]" "" "END LIBRARY"

set channel [open $::env(HANDOFF_LEF) w]
puts $channel [join $lines \n]
close $channel
puts "handoff_lef: [llength [$block getBTerms]] pins, outline $outline, $blocked_layers blocked over the L"
