# Imandra-PIF constraints for the func and shift modes (ps, fF)

set pif_mode func
if {[info exists ::env(PIF_MODE)]} {
    set pif_mode $::env(PIF_MODE)
}
if {$pif_mode ni {func shift}} {
    error "PIF_MODE is $pif_mode, expected func or shift"
}

set core_period 888.9
set pclk_period 10000.0
set test_period 10000.0

# Clocks
if {$pif_mode eq "func"} {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name pclk -period $pclk_period [get_ports pclk]
    set core_clock core_clk
    set apb_clock pclk
} else {
    create_clock -name test_clk -period $test_period [get_ports {core_clk pclk}]
    set core_clock test_clk
    set apb_clock test_clk
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode pins
if {$pif_mode eq "func"} {
    # Scan enable is tied low in mission mode, so every clock gate follows its own enable.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Scan enable is high while the chains shift, which opens every clock gate and holds the SRAMs idle.
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds both resets inactive during shift.
    set_case_analysis 1 [get_ports {core_rst_n presetn}]
}

# Neighbouring drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical-only, so their delays carry 10% either way at every corner.
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
if {$apb_clock eq $core_clock} {
    set apb_outside $core_outside
} else {
    set apb_outside [at_mean_arrival $apb_clock]
}

# Mapper, north edge
set map_inputs [get_ports {map_data[*] map_valid[*]}]
set map_outputs [get_ports {map_credit[*] map_active[*]}]
set_input_delay {*}$core_outside -max 400 $map_inputs
set_input_delay {*}$core_outside -min 0 $map_inputs
set_output_delay {*}$core_outside -max 400 $map_outputs
set_output_delay {*}$core_outside -min 0 $map_outputs

# Pulse shaper, south edge
set psh_outputs [get_ports {psh_data[*] psh_sof psh_active[*]}]
set_output_delay {*}$core_outside -max 355 $psh_outputs
set_output_delay {*}$core_outside -min 0 $psh_outputs

# Pass-through, west to east
set rx_inputs [get_ports {rx_data[*] rx_valid}]
set fec_outputs [get_ports {fec_data[*] fec_valid}]
set_input_delay {*}$core_outside -max 480 $rx_inputs
set_input_delay {*}$core_outside -min 0 $rx_inputs
set_output_delay {*}$core_outside -max 480 $fec_outputs
set_output_delay {*}$core_outside -min 0 $fec_outputs

# APB, east edge
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan, south edge
# The chains carry nothing in func, but their ends are still timed there, at the mapper's figure.
if {$pif_mode eq "func"} {
    set scan_budget 400
} else {
    set scan_budget 2000
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets and the APB crossing
# The two clocks are asynchronous, so every path between them is bounded here and none is left to the
# timer's edge alignment. The bound is one core period from the launching clock pin.
if {$pif_mode eq "func"} {
    set resets [get_ports {core_rst_n presetn}]
    # Both resets assert asynchronously and reach only their reset synchronizers, which time the release.
    set_max_delay $core_period -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets

    set request_level [get_cells {u_apb_slave.request$*}]
    set request_sync [get_cells {u_control.u_request_sync.stage1$*}]
    # The request is a level sampled by a two-flop synchronizer, so hold has no meaning here.
    set_max_delay $core_period -ignore_clock_latency -from $request_level -to $request_sync
    set_false_path -hold -from $request_level -to $request_sync

    set core_levels [get_cells {u_control.acknowledge$* core_reset$*}]
    set apb_syncs [get_cells {u_apb_slave.u_acknowledge_sync.stage1$* u_apb_slave.u_core_reset_sync.stage1$*}]
    # Acknowledge and core-in-reset are levels sampled by two-flop synchronizers on pclk.
    set_max_delay $core_period -ignore_clock_latency -from $core_levels -to $apb_syncs
    set_false_path -hold -from $core_levels -to $apb_syncs

    set held_request [get_cells {u_apb_slave.request_*}]
    set request_copy [get_cells {u_control.access_address* u_control.access_write* u_control.access_data* u_control.access_strobe*}]
    # Address, data and strobes change only at a pclk edge that starts an access or is in APB reset,
    # and the core copies them within three core cycles of the request rising, before the next edge.
    set_max_delay $core_period -ignore_clock_latency -from $held_request -to $request_copy
    set_false_path -hold -from $held_request -to $request_copy

    set held_response [get_cells {u_control.response_*}]
    set response_capture [get_cells {u_apb_slave.apb_prdata* u_apb_slave.apb_pslverr*}]
    # Read data and error change only when the core answers an accepted request, never at a core
    # reset, and pclk captures them only on the synchronized acknowledge.
    set_max_delay $core_period -ignore_clock_latency -from $held_response -to $response_capture
    set_false_path -hold -from $held_response -to $response_capture

    set lockups [get_cells -quiet -filter "ref_name =~ DLLx*" *]
    if {[llength $lockups]} {
        set lockup_outputs [get_pins -of_objects $lockups -filter "direction == output"]
        # Lockup latches join chain segments of the two trees. They pass data only while the chains
        # shift on test_clk, so in func their paths are bounded like the other crossings.
        set_max_delay $core_period -ignore_clock_latency -through $lockup_outputs
        set_false_path -hold -through $lockup_outputs
    }
}
