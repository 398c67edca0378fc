# Scan flip-flops: every flop becomes its scan twin, with the scan enable on SCE; flow/scan_stitch.tcl links the chains
set results $::env(RESULTS)
read_db $results/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin $::env(SCAN_TWINS)
set scan_enable [[$block findBTerm scan_en] getNet]

# The swap keeps the name and every connection, so the database gets a new instance of the scan master.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

# Sequential cells without a twin would break a chain; clock gates aside
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getName]
    if {![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdf* $kind] && ![string match *lgcp* $kind]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
puts "scan flops: $swapped swapped, [llength $left] sequential cells left plain"
if {[llength $left]} {
    puts "left plain: [lrange $left 0 19]"
}

write_def $results/3_scan.def
write_db $results/3_scan.odb
