# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
foreach pair $::env(SCAN_MAP) {
    lassign [split $pair :] plain scan
    set twin($plain) [$db findMaster $scan]
}

# Scan enable net of every swapped flop
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# Replace each flop by its scan twin on the same nets; scan data stays open until the chains are stitched
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} {
        if {[string match {*_df*} $master]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set name [$inst getName]
    set copy [odb::dbInst_create $block $twin($master) "${name}.scan_swap"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$copy findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $copy rename $name
    incr swapped
}
puts "floorplan: swapped $swapped flops for scan flops"
if {[llength $kept]} {
    error "floorplan: no scan twin for [llength $kept] registers, first [lindex $kept 0]"
}
