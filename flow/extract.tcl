# Parasitics of a routed ppmd at the slow and fast corners

source flow/load.tcl
load_design $::env(INPUT)
file mkdir $::env(PARASITICS)

# Extract as sign-off does: the kit's rules, with the via resistances that they leave out. The
# extraction reorders the wires, which the router then rejects as non-orthogonal (DRT-1010), so it
# runs in a session of its own that writes no database.
set tech [ord::get_db_tech]
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner rules} {ss_100C_1v60 max ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(PARASITICS)/$corner.spef
}
