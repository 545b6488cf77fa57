# Slice scan output links on the routed start: the top's part of each
# link at both corners, from the flow's extraction, for the place stage.
# The session writes no database, since extraction changes the wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_DIR)/eco_procs.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_WORK)/scan_out_start.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set figures [prc::eco::scan_out_figures]
prc::eco::report_scan_out $figures start
set out [open $::env(ECO_WORK)/scan_out_start.txt.part w]
dict for {name corners} $figures {
  dict for {corner entry} $corners {
    puts $out [list $name $corner [format %.2f [lindex $entry 0]]]
  }
}
close $out
file rename -force $::env(ECO_WORK)/scan_out_start.txt.part $::env(ECO_WORK)/scan_out_start.txt
