# ============================================================================
# views.tcl: abstract LEF and one corner's Liberty of a partition
# ============================================================================
# Run with one corner in CORNERS. The constraints are read afresh with the
# port driver left out, which write_timing_model would fold into every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set stem [expr {[env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "6_final"}]

read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::sdc_views 1
if {[regexp {^[4-6]} $stem]} { set ::clock_tree_built 1 }
read_sdc $::env(FLOW_SDC)

if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
    read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
    estimate_parasitics -placement
}
if {[regexp {^[4-6]} $stem]} { set_propagated_clock [all_clocks] }

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

# Mean insertion delay of the registers, which the top's tree takes off the
# partition's clock pin. It is rounded to 50 ps, so that repairs inside the
# partition leave the top's tree as it is.
set channel [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_latency.txt w]
puts $channel [format %.2f [expr {round([mean_clock_arrival clk_core] / 0.05) * 0.05}]]
close $channel
