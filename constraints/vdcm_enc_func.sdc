# vdcm_enc functional mode

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mission mode
# Hold scan_en and test_mode at 0 because the tester drives them only in test, where both clocks run at the 10 ns
# shift period; the shift mode times the scan paths. The SI hold checks do not depend on SE, so the flow still
# repairs hold on every shift path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros come with a typical view only, so they take twice the cell derate at every corner,
# and their setup and hold checks are raised by the same 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean register clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Pixel input
set pix_inputs [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set_input_delay {*}$clk_outside -max 365 $pix_inputs
set_input_delay {*}$clk_outside -min 0 $pix_inputs
set_output_delay {*}$clk_outside -max 365 [get_ports pix_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports pix_ready]

# QP input
set qp_inputs [get_ports {qp_valid qp_value[*]}]
set_input_delay {*}$clk_outside -max 455 $qp_inputs
set_input_delay {*}$clk_outside -min 0 $qp_inputs
set_output_delay {*}$clk_outside -max 455 [get_ports qp_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports qp_ready]

# Coefficient output
set coef_outputs [get_ports {coef_valid coef_data[*]}]
set_output_delay {*}$clk_outside -max 365 $coef_outputs
set_output_delay {*}$clk_outside -min 0 $coef_outputs
set_input_delay {*}$clk_outside -max 365 [get_ports coef_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports coef_ready]

# Pass-through bus
set_input_delay {*}$clk_outside -max 500 [get_ports {pt_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$clk_outside -max 500 [get_ports {pt_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {pt_out[*]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Test ports at 30% of their clock period
set clk_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 273 $clk_test_inputs
set_input_delay {*}$clk_outside -min 0 $clk_test_inputs
set_output_delay {*}$clk_outside -max 273 $clk_test_outputs
set_output_delay {*}$clk_outside -min 0 $clk_test_outputs
# Chain 15 holds the pclk flops.
set_input_delay {*}$pclk_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# Clock domain crossings
# The APB shadow copy is held stable while its request crosses two clk synchroniser stages, so one clk period bounds
# every pclk to clk path with margin.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between the unrelated pclk and clk edges means nothing, and the bound above covers the crossing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the status levels are each synchronised into pclk on their own. One clk period keeps their
# wires short.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between the unrelated clk and pclk edges means nothing, and the bound above covers the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# Give each raw reset its own clock so that check_setup sees a constrained input. The bound below replaces
# the setup check.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
# rst_n and presetn are asynchronous and go only into their two-flop reset synchronisers. One clk period
# bounds the wire to the first stage.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold on an asynchronous reset input means nothing, because the synchroniser takes either value.
set_false_path -hold -from [get_ports {rst_n presetn}]
