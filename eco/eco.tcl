# Hold and transition ECO

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco.tcl

# Per-net layers of the planned hops
if {![info exists ::env(ECO_LAYER_HOOK)] || ![file exists $::env(ECO_LAYER_HOOK)]} {
    error "eco: ECO_LAYER_HOOK must name the file with the per-net layer command of the planned hops"
}
source $::env(ECO_LAYER_HOOK)
set base $::env(ECO_BASE)
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
set ::clock_tree_built 1
set started [clock seconds]
set step_started $started

# Print the time a step took
proc step_done {name} {
    set now [clock seconds]
    puts "eco: $name took [expr {$now - $::step_started}] s"
    set ::step_started $now
}

# Report slack at both corners under a heading
proc report_slack {stage} {
    puts "eco: $stage"
    report_tns
    report_wns
    foreach corner {slow fast} {
        puts "eco: $stage, setup and hold at the $corner corner"
        report_checks -path_delay max -scenes $corner -format slack_only
        report_checks -path_delay min -scenes $corner -format slack_only
    }
}

# Time a routed round in the open timer that sign-off runs
# The place-and-route tool's timer reads the far end of long resistive nets low. On run cx's ECO it read
# RESET_B of a tracker queue register at 0.84 ns, behind a 0.53 pF branch that sign-off and the open timer
# read at 1.35 ns, so no round repaired it. The rounds' change lists therefore come from the open timer.
proc time_routed {stem stage tag} {
    puts "eco: $stage"
    set ::env(ECO_TIME_STEM) $stem
    set ::env(ECO_TIME_TAG) $tag
    exec {*}$::env(EXTRACT_COMMAND) $::env(ECO_DIR)/time_routed.tcl >@ stdout 2>@ stderr
}

# Read the routed base with the ECO constraints and its extracted wires of each corner
load_design $base/7_droute.def
foreach corner {slow fast} {
    read_spef -corner $corner $base/7_droute_$corner.spef
}
set_routing_layers -signal $::env(ROUTING_LAYERS)
set_routing_reserves
puts "eco: [eco_find_srams] SRAMs"
step_done "reading the base"

time_routed $base/7_droute "base under the ECO constraints" base
step_done "timing the base"

# Masters of the kit's flip-flops, latches and clock gates
set sequential_pattern {^sg13g2_(s?df|dl[hl]|s?lgcp)}

# Count the flip-flops, latches and clock gates
proc count_sequential {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::sequential_pattern [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

# Freeze the clock tree
# Its cells and nets are set dont_touch, and so are the registers and SRAMs it clocks, because resizing a sink
# changes its clock pin and with it the routed clock net.
lassign [clock_network] tree_cells tree_nets tree_sinks
set block [ord::get_db_block]
set frozen_cells {}
foreach name [concat [dict keys $tree_cells] [dict keys $tree_sinks]] {
    lappend frozen_cells [sta::find_instance $name]
}
set frozen_nets {}
foreach name [dict keys $tree_nets] {
    lappend frozen_nets [sta::find_net $name]
}
set_dont_touch $frozen_cells
set_dont_touch $frozen_nets

# Lock the tree and its sinks in place, because repair makes room for its buffers by shifting neighbours
proc lock_tree {status} {
    set block [ord::get_db_block]
    foreach name [concat [dict keys $::tree_cells] [dict keys $::tree_sinks]] {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} { $inst setPlacementStatus $status }
    }
}
lock_tree LOCKED
set sequential_before [count_sequential]

# Keep the placed tie cells, which repair would otherwise split or merge
set_dont_touch [get_cells tie_*]
set_dont_touch [get_nets tie_*]
puts "eco: clock tree of [dict size $tree_cells] cells and [dict size $tree_nets] nets into\
    [dict size $tree_sinks] sinks kept as built; $sequential_before flip-flops, latches and clock gates"

# Count the clock pins among the violations of a limits report
proc clock_pins_over {file} {
    set block [ord::get_db_block]
    set in [open $file]
    set count 0
    foreach line [split [read $in] \n] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name pin]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $::tree_nets [[$iterm getNet] getName]]} {
            incr count
        }
    }
    close $in
    return $count
}

# The tightened limit covers the clock nets too, which the frozen tree must already meet
foreach corner {slow fast} {
    puts "eco: [clock_pins_over $reports/eco_slew_base_$corner.rpt] clock pins over the limits at the $corner corner"
}
step_done "freezing the clock tree"

# Fail on an added register or latch, or on any change to the clock tree
proc check_frozen {stage} {
    set block [ord::get_db_block]
    set faults {}
    set sequential [count_sequential]
    if {$sequential != $::sequential_before} {
        lappend faults "$sequential flip-flops, latches and clock gates against $::sequential_before in the base"
    }
    lassign [clock_network] cells nets sinks
    foreach {kind before now} [list cells $::tree_cells $cells nets $::tree_nets $nets sinks $::tree_sinks $sinks] {
        dict for {name value} $before {
            if {![dict exists $now $name]} {
                lappend faults "clock tree $kind: $name is gone"
            } elseif {[dict get $now $name] ne $value} {
                lappend faults "clock tree $kind: $name changed from [dict get $before $name] to [dict get $now $name]"
            }
        }
        dict for {name value} $now {
            if {![dict exists $before $name]} { lappend faults "clock tree $kind: $name is new" }
        }
    }
    if {[llength $faults] > 0} {
        foreach fault [lrange $faults 0 19] { puts "eco: $stage: $fault" }
        error "eco: $stage: [llength $faults] changes to registers or the clock tree"
    }
    puts "eco: $stage: no register added and the clock tree unchanged"
}

# Route the changed nets
# The router can stop on a pin that has no access point (DRT-1231) on a net that was never touched. The wires
# of the nets it names are then dropped as well and the route is run again.
proc route_changed {report} {
    if {![catch {route_eco $report 2} violations]} {
        return $violations
    }
    if {![string match *DRT-1231* $violations]} { error $violations }
    puts "eco: $violations"
    set block [ord::get_db_block]
    set dropped 0
    foreach word [regexp -all -inline {[^\s,;:'"]+} $violations] {
        set net [$block findNet $word]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [dict exists $::tree_nets $word]} continue
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
    puts "eco: wires of $dropped more nets dropped after DRT-1231"
    return [route_eco $report 2]
}

# Drop the wires of every net whose pins changed or moved since the last snapshot, or lost a removed cell
proc drop_changed_wires {} {
    set dropped 0
    set nets [eco_changed_nets]
    foreach net $nets {
        if {[dict exists $::tree_nets [$net getName]]} {
            error "eco: the clock net [$net getName] has a changed cell"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    puts "eco: wires of $dropped nets dropped around [llength [eco_changed_insts]] changed cells"
    return $nets
}

# Plan the hops over the SRAMs on the top layers
# Metal1 to Metal4 are blocked over the SRAMs, so a net whose straight line from driver to load runs over them
# for ECO_HOP_LENGTH (150 um) or more can go straight only on Metal5 and TopMetal1. Every crossing of a bank or
# capture row is longer than that. Left to all layers, the router took the hop from load_slew758 to
# load_slew746 of the ECO on run aj round the rows, 2.48 mm of wire against 0.45 mm straight, and its load
# read 1.41 ns at sign-off.
proc plan_hops {nets} {
    set hops [eco_hop_nets $nets $::env(ECO_HOP_LENGTH)]
    route_hops_on $::env(ECO_HOP_LAYERS) $hops
    puts "eco: [llength $hops] of [llength $nets] rerouted nets planned on $::env(ECO_HOP_LAYERS)"
}

# Repair, legalize, route and extract once
# Nets that repair changes are estimated from their global routes, so the global router is started first.
# Hold gets buffers only where it misses the margin, which keeps the coupling padding of the repair off.
proc repair_round {round slew} {
    eco_snapshot
    global_route -start_incremental

    # Repair slew with the static ports switching
    # The timer takes a port under case analysis as a constant and checks no slew behind it, while sign-off
    # does, and the scan-enable tree's leaves read up to 1.19 ns there. The case analysis is lifted for
    # this repair alone.
    if {$slew} {
        set held [lift_case_analysis $::env(TREE_STATIC_PORTS)]
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
        restore_case_analysis $held
        step_done "$round round, slew and capacitance repair"
    }

    # Mend the setup that the slew buffers took, as on the reset tree ahead of the bank gates' enables
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_remap
    step_done "$round round, setup repair"
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_pin_swap -skip_remap
    step_done "$round round, hold repair"
    report_slack "$round round, repaired on global routes"
    check_frozen "$round round, after repair"
    if {[llength [eco_changed_insts]] == 0} {
        global_route -end_incremental
        puts "eco: $round round, nothing to change"
        return
    }

    eco_write_changes $::build/eco_changes_$round.tsv
    eco_legalize
    lock_tree LOCKED
    connect_supplies
    plan_hops [drop_changed_wires]
    global_route -end_incremental -congestion_report_file $::reports/eco_congestion_$round.rpt
    step_done "$round round, legalization and global routing"

    set violations [route_changed $::reports/eco_drc_$round.rpt]
    puts "eco: $round round, $violations routing violations left"
    step_done "$round round, detailed routing"

    write_def $::build/eco_$round.def
    extract_corners $::build/eco_$round.def $::build/eco_$round
    time_routed $::build/eco_$round "$round round, routed and extracted" $round
    set ::routed_round $round
    step_done "$round round, extraction and timing"
}

# Apply the change list written from the last round's extracted timing, then legalize, route and extract
# A sizing round changes masters alone and routes only the resized cells' nets.
proc change_round {round sizing} {
    set nets_file $::build/eco_nets_$round.tsv
    set changes $::build/eco_changes_$round.tsv
    set last $::routed_round
    set over [eco_pins_over [list slow $::reports/eco_slew_${last}_slow.rpt fast $::reports/eco_slew_${last}_fast.rpt]]
    if {[dict size $over] == 0} {
        puts "eco: $round round, no pin over a limit"
        return 0
    }
    eco_write_nets $over $nets_file
    set command [list $::env(PYTHON) -B $::env(FLOW_DIR)/changes.py --nets $nets_file --geometry $::base/geometry.json \
        --liberty $::env(PLATFORM_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        --margin $::env(ECO_SLEW_MARGIN) --out $changes]
    if {$sizing} { lappend command --sizing-only }
    exec {*}$command >@ stdout 2>@ stderr
    step_done "$round round, change list"
    set in [open $changes]
    set count [expr {[llength [split [string trim [read $in]] \n]] - 1}]
    close $in
    if {$count == 0} {
        puts "eco: $round round, nothing to change"
        return 0
    }

    eco_snapshot
    global_route -start_incremental
    eco_apply_changes $changes
    if {$sizing} {
        foreach inst [eco_changed_insts] {
            set name [$inst getName]
            if {![info exists ::eco_inst($name)] || [lindex $::eco_inst($name) 0] eq [[$inst getMaster] getName]} {
                error "eco: $round round: $name is new or moved in a sizing round"
            }
        }
    }
    check_frozen "$round round, after the change list"
    eco_legalize
    lock_tree LOCKED
    connect_supplies
    plan_hops [drop_changed_wires]
    global_route -end_incremental -congestion_report_file $::reports/eco_congestion_$round.rpt
    step_done "$round round, legalization and global routing"

    set violations [route_changed $::reports/eco_drc_$round.rpt]
    puts "eco: $round round, $violations routing violations left"
    step_done "$round round, detailed routing"

    write_def $::build/eco_$round.def
    extract_corners $::build/eco_$round.def $::build/eco_$round
    time_routed $::build/eco_$round "$round round, routed and extracted" $round
    set ::routed_round $round
    step_done "$round round, extraction and timing"
    return 1
}

# Repair once, then converge on change lists
# The first round repairs on global routes and plans the hops over the SRAMs. The next two apply buffers and
# sizes to the nets still over the limit on their extracted wires, since a net that detours round the SRAM
# rows can need both. Setup is then repaired once more on the extracted wires, because the first round's
# slew buffers on the reset tree ahead of the bank gates' enables came out 0.23 ns slower routed than on
# their global routes (run cy). The last rounds only size the drivers of nets still over the limit. They
# repeat, three at most, because the detailed router's repair of shorts among the hops on Metal5 and
# TopMetal1 reroutes neighbouring nets: on run cz a 433 um hop over the east shelf that no round changed
# came back at 1,149 um and 1.34 ns.
remove_fillers
eco_snapshot
array set base_inst [array get eco_inst]
repair_round first 1
change_round second 0
change_round third 0
repair_round setup 0
foreach round {fourth fifth sixth} {
    if {![change_round $round 1]} break
}

# Antennas
# Rerouted nets can break the ratios again, so diodes go in and the router runs again, two rounds at most.
set round 0
while {[check_antennas -report_file $reports/eco_antennas_$round.rpt] > 0 && $round < 2} {
    incr round
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    connect_supplies
    route_changed $reports/eco_drc_antennas_$round.rpt
}
set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
puts "eco: $antenna_nets nets over the antenna ratio after $round repair rounds"
step_done "antennas"

# List the cells added, resized or moved, and those removed
set touched [open $build/eco_touched.tsv w]
puts $touched "instance\tchange\tmaster\tx_um\ty_um"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set kept [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set kept $name 1
    if {![info exists base_inst($name)]} {
        set change added
    } elseif {[lindex $base_inst($name) 0] ne $master} {
        set change resized
    } elseif {$base_inst($name) ne [list $master {*}[$inst getLocation] [$inst getOrient]]} {
        set change moved
    } else {
        continue
    }
    lassign [$inst getLocation] x y
    puts $touched [format "%s\t%s\t%s\t%.3f\t%.3f" $name $change $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name [array names base_inst] {
    if {![dict exists $kept $name]} {
        puts $touched [format "%s\tremoved\t%s\t\t" $name [lindex $base_inst($name) 0]]
    }
}
close $touched
puts "eco: wrote $build/eco_touched.tsv"

# Fill the rows with plain fillers, as the base does
lock_tree PLACED
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose
check_frozen "after routing and fill"

# Check the routed layout afresh
drt::check_drc -output_file $reports/eco_check_drc.rpt
set in [open $reports/eco_check_drc.rpt]
set markers [regexp -all -line {^violation type} [read $in]]
close $in
puts "eco: $markers DRC markers"
step_done "fill and checks"

# Write the layout before extraction, which loses the router's patches
write_def $build/eco.def
write_db $build/eco.odb
write_verilog -remove_cells $::env(FILL_CELLS) $build/eco.v
puts "eco: wrote $build/eco.def, $build/eco.odb and $build/eco.v"

# Timing on extracted wires
extract_corners $build/eco.def $build/eco
time_routed $build/eco "ECO, extracted" eco
step_done "extraction and timing"

# Reports
report_design_area > $reports/eco_area.rpt
report_cell_usage > $reports/eco_cells.rpt
puts "eco: done in [expr {[clock seconds] - $started}] s"

# Fail on any marker or antenna left. The layout, netlist, parasitics and reports stay for a look.
if {$markers > 0 || $antenna_nets > 0} {
    error "eco: $markers DRC markers and $antenna_nets antenna nets, see $reports/eco_check_drc.rpt"
}
exit
