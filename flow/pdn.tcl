# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 that is the block's supply pins.
# M5 reaches M8 through a stack of vias, so M7 stays free for signals and clock trunks. The stack
# needs a pad on M6, so each M8 pair lies in a gap between M6 pairs: the M8 pitch is two M6
# pitches, each M6 pair takes 0.672 um of its 5.4 um period (VSS first, centred 0.513 um above the
# core's edge), and the 4.2 um M8 pair (VSS first, centred on its offset) is centred in the
# 4.728 um gap that follows, 0.264 um from the M6 stripes on either side. Where an M8 strap
# crossed an M6 stripe of the other net, the stack could not be built: r07 lost 250 of the 536
# VSS stacks that way, and its static drop on VSS was 202%. At 21.6 um the mesh served five lanes
# and three register files; with the fourth, r22 dropped 4.25% on VDD and 4.79% on VSS at the top
# register file of the store's east stack, where two of them share one M8 pair, and the mesh at
# 10.8 um, with twice the M9 pins, took that to 0.98% and 1.16%.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.104
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches on the upper vias keep ASAP7's via spacing: V6 and V7 want 0.08 um, V8 0.114 um.
# Six rows keep the stack's M6 and M7 pads under the deck's 640 nm limit (M6.W.2), where a full
# 1.6 um M8 strap would make them 1.6 um tall.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# Each macro's supply pins are horizontal M4 bars over its whole width. M5 straps cross them and
# climb to the mesh. The straps are over three times the core's width: on 0.12 um straps r07
# dropped 40 mV (5.7%) along a 28 um register file, which then met one M8 strap of each net. The
# grid's halo is half the rows' halo, so the core straps still reach the last rail beside each
# macro.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.408 -spacing 0.672 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6

pdngen
