# Hand-off views of the finished top at one corner, in a session of its own, because with several
# corners loaded a timing model takes the slow clock-to-output at every corner.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF)

set libs $::env([string toupper $corner]_LIB_FILES)
if {$corner eq "typ"} {
  lappend libs {*}$::env(HANDOFF_TYP_VIEWS)
}
foreach lib $libs {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) 6_final.odb]

# a mode's constraints as read on the finished layout, with the port budgets' reference register
# written out
if {[info exists ::env(HANDOFF_MODE)]} {
  read_spef [file join $out timc_$corner.spef]
  set ::clock_tree_built 1
  source [file join $::env(TIMC_ROOT) constraints/timc/$::env(HANDOFF_MODE).sdc]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp [file join $out timc_$::env(HANDOFF_MODE).sdc]
  exit
}

# The kit's rules are nominal. The slow corner takes 12% more capacitance and the fast 12% less,
# the spread of the kit's other rule sets, as sign-off does.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef [file join $out timc_$corner.spef]
read_spef [file join $out timc_$corner.spef]

# The model takes every mode's arcs from constraints/timc/model.sdc, which holds no exception
# (an arc that an exception removes is left out of the model), without the input drivers, which
# it would count into every arc, and without source latency.
set ::clock_tree_built 1
source [file join $::env(TIMC_ROOT) constraints/timc/model.sdc]
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name timc_$corner -cell_name timc [file join $out timc_$corner.lib]

# the chip top routes over the block where it has no metal, so the abstract keeps the real shapes
if {$corner eq "typ"} {
  write_abstract_lef [file join $out timc.lef]
}
