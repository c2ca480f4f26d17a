# ============================================================================
# kauri_qm_shift.sdc : scan shift mode constraints
# ============================================================================
# Times are in ps and capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The fake SRAMs have a typical view only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every input, the clock included, is driven by the portal's buffer in the
# block's own timing. The timing views for the top are written with
# block_view set and leave the drivers out, because the top drives the ports
# with its own cells and a driver here would enter every arc of the model.
if {![info exists ::block_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# West command ports
# ----------------------------------------------------------------------------

set command_inputs  [get_ports {cmd*_valid cmd*_data[*]}]
set command_outputs [get_ports cmd*_ready]

set_input_delay  {*}$outside -max 500 $command_inputs
set_input_delay  {*}$outside -min   0 $command_inputs
set_output_delay {*}$outside -max 450 $command_outputs
set_output_delay {*}$outside -min   0 $command_outputs

# ----------------------------------------------------------------------------
# East channel and response ports
# ----------------------------------------------------------------------------

set result_inputs  [get_ports {chan*_ready rsp_ready}]
set result_outputs [get_ports {chan*_valid chan*_data[*] rsp_valid rsp_data[*]}]

set_input_delay  {*}$outside -max 390 $result_inputs
set_input_delay  {*}$outside -min   0 $result_inputs
set_output_delay {*}$outside -max 555 $result_outputs
set_output_delay {*}$outside -min   0 $result_outputs

# ----------------------------------------------------------------------------
# North reset and scan ports
# ----------------------------------------------------------------------------

# These have no budget of their own, so they take that of the command ports.
# scan_en is not held in this mode, so it is timed to every SE pin and clock
# gate test enable, the settle time of a change before a shift or capture edge.
set north_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set north_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 500 $north_inputs
set_input_delay  {*}$outside -min   0 $north_inputs
set_output_delay {*}$outside -max 450 $north_outputs
set_output_delay {*}$outside -min   0 $north_outputs
