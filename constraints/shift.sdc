# Denim-SCI scan shift mode

# Times in ps, capacitance in fF
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set shift_period 10000

# Core clock from the tester
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock from the tester
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan shift on, held at the scan flops' SE pins. OpenSTA passes no clock
# edge through a clock gate whose SE is held at 1, so a case on the scan_en
# port would leave every register behind a gate without a clock. The gates'
# SE pins stay free and pass the clock.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]

# A fanout limit makes repair build buffer trees rather than long chains
set_max_fanout 24 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# The tester drives and strobes every port at 100 MHz. 4,000 ps outside the
# block each way (40% of the period, for the tester's skew and the package)
# leaves 6,000 ps inside for a port buffer and the first or last flop of a
# chain, so the budget holds with a chain's port in any corner of the block.
set tester_budget 4000

proc set_port_budget {clock budget patterns} {
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  set_input_delay -max $budget {*}$clock $inputs
  set_input_delay -min 0 {*}$clock $inputs
  set_output_delay -max $budget {*}$clock $outputs
  set_output_delay -min 0 {*}$clock $outputs
}

# Scan chains and enable, south edge
set_port_budget $core_clock $tester_budget {scan_in* scan_out* scan_en}

# Core ports
set_port_budget $core_clock $tester_budget {ibc_* src_* ref_* rec_* lvl_* cdf_*}

# Register ring, south edge
set_port_budget $ring_clock $tester_budget {ring_in_* ring_out_*}

# Reset inputs, each timed from its own clock
set_input_delay 0 {*}$core_clock [get_ports rst_n]
set_input_delay 0 {*}$ring_clock [get_ports ring_rst_n]

# Resets are asynchronous and enter only through their synchronizers, so the
# wire is bounded to one core period
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Reset hold is covered by the synchronizer stages
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock crossings
set sync_inputs [get_pins -of_objects [get_cells {u_regs.*_sync.stage1_q*}] -filter "direction == input && name == D"]
set holding_bank [get_cells {u_regs.hold_*}]

# The functional crossings stay in the netlist in this mode. Each
# synchronizer input is bounded as in the functional mode.
set_max_delay 889 -ignore_clock_latency -to $sync_inputs

# Synchronizer input hold is covered by the two stages
set_false_path -hold -to $sync_inputs

# The holding bank is frozen while the core samples it, as in the functional
# mode
set_max_delay 889 -ignore_clock_latency -from $holding_bank -to [get_clocks clk]

# Holding bank hold is covered by the pending handshake
set_false_path -hold -from $holding_bank -to [get_clocks clk]
