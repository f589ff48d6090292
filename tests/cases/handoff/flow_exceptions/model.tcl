# CASE_SDC=.. CASE_OUT=.. sta -no_init -exit model.tcl: the case's timing model, written as
# flow/timc/handoff.tcl writes the top's, under the case's extra constraints if CASE_SDC is set
set here [file dirname [info script]]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog [file join $here netlist.v]
link_design model_case
create_clock -name clk -period 7.2727 [get_ports clk]
set_input_delay 1.0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 1.0 -clock clk [all_outputs]
if {[info exists ::env(CASE_SDC)] && $::env(CASE_SDC) ne ""} {
  source $::env(CASE_SDC)
}
set_drive 0 [all_inputs]
write_timing_model -library_name model_case -cell_name model_case $::env(CASE_OUT)
