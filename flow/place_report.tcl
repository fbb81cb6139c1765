# ==============================================================================
# place_report.tcl : setup at the slow corner and cells of the placed design
# ==============================================================================

# The database, the report folder and a prefix for the report files
set odb_file   $::env(JDE_ODB)
set report_dir $::env(JDE_REPORTS)
set prefix     $report_dir/$::env(JDE_TAG)
set platform   $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Slow corner
# ------------------------------------------------------------------------------

foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $odb_file

# The functional constraints as sign-off reads them: scan_en held at 0 and
# the clocks ideal, since no tree is built yet.
unset -nocomplain ::env(JDE_SCAN_FREE)
read_sdc $::env(JDE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -digits 1
check_setup -verbose > ${prefix}_check_setup.txt

report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 \
    -format json > ${prefix}_paths.json
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 > ${prefix}_paths.txt

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# One line a placed instance: name, master and area in um2; fill, taps and
# macros are marked by their class.
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set cells [open ${prefix}_cells.tsv w]
puts $cells "name\tmaster\tclass\tarea_um2"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    puts $cells [format "%s\t%s\t%s\t%.4f" [$inst getName] [$master getName] [$master getType] $area]
}
close $cells

set core [$block getCoreArea]
puts [format "core_area_um2 %.1f" [expr {[$core dx] * [$core dy] / $dbu / $dbu}]]
report_design_area
