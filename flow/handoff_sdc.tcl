# Hand-off constraints of one mode

set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count 8
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(HANDOFF)/ppmd_ss_100C_1v60.spef

# Write the mode's constraints with the port budgets resolved. The project's SDC counts them from
# this layout's mean clock arrival with a helper of the sign-off installation, which the chip's
# tools do not have.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
write_sdc -no_timestamp $::env(OUTPUT)
puts "handoff: [file tail $::env(SDC)] written with resolved budgets to $::env(OUTPUT)"
