# ==============================================================================
# spare_list_functional.tcl : spare list with one functional flop added
# ==============================================================================

# Copies the spare list of JDE_ODB to JDE_BAD_SPARES with one input register
# of the detector added last, in the first group, so that a check given the
# copy must fail and name that flop.

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts spare_list.tcl]
set cells [spare_list_read $::env(JDE_SPARES)]
read_db $::env(JDE_ODB)

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_detect\.input_data\\?\[} [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "spare_list_functional: no scan flop of u_detect.input_data in $::env(JDE_ODB)"
}
set flop [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] 0]

set listed {}
dict for {name fields} $cells {
    lappend listed [list $name {*}$fields]
}
lappend listed [list [$flop getName] [lindex $listed 0 1] u_detect [[$flop getMaster] getName]]
spare_list_write $::env(JDE_BAD_SPARES) $listed
puts "spare_list_functional: [$flop getName] added to [dict size $cells] listed cells"
