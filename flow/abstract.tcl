# Block abstract and mode constraints

source $::env(FLOW_DIR)/load.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set ::clock_tree_built 1
load_design $build/7_droute.def
read_spef $build/7_droute.spef

# Abstract of the routed block
write_abstract_lef $views/tarazona_usba.lef
puts "abstract: wrote $views/tarazona_usba.lef"

# Constraints of each mode, written flat with the port budgets resolved against the tree
foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    write_sdc $views/tarazona_usba_$mode.sdc
    puts "abstract: wrote $views/tarazona_usba_$mode.sdc"
}
exit
