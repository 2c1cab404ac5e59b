# vdcm_enc scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan mode
# Hold scan_en at 1 because this mode covers only the shift, where every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode at 1 because the tester keeps it asserted through shift, which also disables every SRAM.
set_case_analysis 1 [get_ports test_mode]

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

# Every port at 30% of the 10 ns shift period
set clk_inputs [get_ports {pix_valid pix_data[*] pix_sof pix_eol qp_valid qp_value[*] coef_ready pt_in[*] scan_en
  test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
  scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {pix_ready qp_ready coef_valid coef_data[*] pt_out[*] scan_out[0] scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs
set_input_delay {*}$pclk_outside -max 3000 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 3000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# Clock domain crossings
# Shift never crosses domains because every chain holds flops of one clock. The functional crossings stay bounded
# by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between the unrelated pclk and clk edges means nothing, and the bound above covers the crossing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The clk to pclk crossing keeps the same one period bound in shift.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between the unrelated clk and pclk edges means nothing, and the bound above covers the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
# Give each raw reset its own clock so that check_setup sees a constrained input. The bound below replaces
# the setup check.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
# rst_n and presetn are asynchronous and go only into their two-flop reset synchronisers. One shift
# period bounds the wire to the first stage.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold on an asynchronous reset input means nothing, because the synchroniser takes either value.
set_false_path -hold -from [get_ports {rst_n presetn}]
