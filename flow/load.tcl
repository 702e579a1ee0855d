# Libraries and wire values

set_thread_count $::env(THREADS)
set libs $::env(PLATFORM_LIBS)
set sram_masters [list $::env(BANK_MASTER) $::env(CAPTURE_MASTER)]

# Technology and cell views
read_lef $libs/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $libs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $libs/sg13g2_sram/lef/$master.lef
}

# Slow and fast corners, SRAM views included
define_corners slow fast
read_liberty -corner slow $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $libs/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $libs/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $libs/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Tie every cell's and SRAM's supply pins to VDD and VSS
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Routing capacity reserves of the global router
proc set_routing_reserves {} {
    foreach adjustment $::env(GROUTE_ADJUSTMENTS) {
        lassign [split $adjustment :] layers share
        set_global_routing_layer_adjustment $layers $share
    }
}

# Read a stage's design and its constraints
proc load_design {def} {
    read_def $def
    read_constraints
    apply_tool_settings
}

# Repair settings that the place-and-route command set gives, if any
proc apply_tool_settings {} {
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        source $::env(PNR_SETTINGS)
    }
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
