# Scan stage

source $::env(FLOW_DIR)/load.tcl
set build $::env(FLOW_BUILD)
load_design $build/2_pdn.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First placement, for stitching by location
global_placement -density $::env(PLACE_DENSITY)

# List the scan flops of each clock with their places
set scan_masters [lmap pair $::env(SCAN_MAP) { lindex [split $pair :] 1 }]
set flops_file $build/reports/scan_flops.tsv
set out [open $flops_file w]
set listed 0
foreach entry $::env(SCAN_DOMAINS) {
    set clock [lindex [split $entry :] 0]
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        set master [[$inst getMaster] getName]
        if {$master ni $scan_masters} continue
        if {[info exists domain_of($inst)]} {
            error "scan: [$inst getName] is clocked by $domain_of($inst) and $clock"
        }
        set domain_of($inst) $clock

        # A synchronizer's first stage goes into the chain right ahead of its second stage
        set partner -
        if {[regexp -- $::env(SCAN_FIRST_STAGE) [string map {\\ {}} [$inst getName]]]} {
            set loads {}
            foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
                set partner [[[lindex $loads 0] getInst] getName]
            }
        }
        lassign [$inst getLocation] x y
        puts $out [join [list [$inst getName] $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $partner] "\t"]
        incr listed
    }
}
close $out

# Every scan flop must belong to one listed clock
set total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr total }
}
puts "scan: $listed of $total scan flops in the listed clocks"
if {$listed != $total} {
    error "scan: [expr {$total - $listed}] scan flops are clocked by no listed clock"
}

# Order the chains
set chains_file $build/reports/scan_chains.tsv
exec $::env(PYTHON) $::env(FLOW_DIR)/scan_chains.py --flops $flops_file --out $chains_file >@ stdout 2>@ stderr

# Net on an output pin, made if the pin has none
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Stitch: scan_in, then each flop's Q into the next flop's scan data, then scan_out
set db [ord::get_db]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set chains {}
set in [open $chains_file]
while {[gets $in line] >= 0} {
    lassign [split $line "\t"] chain position name
    dict lappend chains $chain $name
}
close $in
dict for {chain names} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "$name.scan_q"]
    }

    # Drive scan_out from the chain's last Q in place of the tie that the RTL left on it
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set drivers [lmap iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    set driver [lindex $drivers 0]
    if {[llength $drivers] == 1 && [[$driver getInst] getMaster] eq $buffer_master} {
        [[$driver getInst] findITerm A] connect $previous
    } else {
        foreach iterm $drivers { $iterm disconnect }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
    }
    puts "scan: chain $chain stitched with [llength $names] flops"
}

# Remove tie cells left driving nothing
set removed 0
foreach inst [$block getInsts] {
    if {![string match {sg13g2_tie*} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        set nets [lmap iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm getNet } else continue }]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        incr removed
    }
}
puts "scan: removed $removed unused tie cells"

# Balanced trees for the resets and the scan enable
source $::env(FLOW_DIR)/buffer_trees.tcl
build_buffer_trees
connect_supplies

write_def $build/3_scan.def
puts "scan: wrote $build/3_scan.def"
exit
