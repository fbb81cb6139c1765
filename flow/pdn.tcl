# ==============================================================================
# pdn.tcl : power grid from M1 rails to the chip grid on M9
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The chip grid on M8 and M9 joins the block's straps; its pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# M8 and M9 have a high sheet resistance at sign-off, and the banks draw
# 3 mW each in a small area, so the M8 and M9 straps are as wide as the rules allow
# (2 um) and three times as dense as at first; at 1.6 um on a 21.6 um pitch
# the drop reached 5.7% at the first lane's histogram bank (run record
# "Static drop at the bank row"). Their pitch is the level's.
set top_pitch   $::env(PDN_TOP_PITCH_UM)
set top_spacing [format %.3f [expr {$top_pitch / 2 - 2.0}]]

# Layer   width   spacing   pitch   offset
add_pdn_stripe -grid core -layer M1 -width 0.018                -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018                -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 5.4  -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing $top_spacing -pitch $top_pitch -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing $top_spacing -pitch $top_pitch -offset 2.000

# The default via arrays from M6 up break the cut spacing of the rule deck, so
# the cuts are pitched apart by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

# The banks carry their supplies on horizontal M4 bars, which the M5 straps
# cross.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -orient {R0 MY}
add_pdn_connect -grid banks -layers {M4 M5}

# Each bank feeds its bars from the one or two M5 straps of each rail that
# cross it at the core pitch of 5.4 um, and at 3.35 mW a bank of the fast
# grade dropped 2.68% of VDD, 13 mV of it between the grid and the bank.
# Where the level sets PDN_BANK_M5_PITCH_UM, the bank grid adds M5 straps on
# that pitch over the inside of each bank, clear of the pin edge, tied to M6.
if {[info exists ::env(PDN_BANK_M5_PITCH_UM)]} {
    add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 \
        -pitch $::env(PDN_BANK_M5_PITCH_UM) -offset 1.200
    add_pdn_connect -grid banks -layers {M5 M6}
}
