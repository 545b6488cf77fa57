# prc_top constraints, in ps and fF

# Sign-off names the mode in SIGNOFF_MODE. The flow reads this file without it
# and gets the flow mode: functional clocks with scan_en and test_mode left
# free, so that repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "prc_top.sdc: no mode '$mode' (func, shift or flow)"
}

# clocks
if {$mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name apb_clk -period 10000 [get_ports apb_clk]
} else {
  create_clock -name core_clk -period 904.2 [get_ports core_clk]
  create_clock -name apb_clk -period 5000 [get_ports apb_clk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so their arcs get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# mode
# scan_en and test_mode are static within a mode: both 0 in functional
# operation and both 1 while the tester shifts the chains.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# crossings
# core_clk and apb_clk meet only in the commit and status handshakes of the
# register block: a four-phase request and acknowledge through two-stage
# synchronizers, with the data held stable from before the request until the
# acknowledge. Each crossing is bounded to 900 ps and has no hold check.
set_max_delay 900 -from [get_clocks core_clk] -to [get_clocks apb_clk] -ignore_clock_latency
set_max_delay 900 -from [get_clocks apb_clk] -to [get_clocks core_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# resets
# core_rst_n and apb_rst_n are asserted asynchronously and released through
# their two-stage reset synchronizers, whose flops are the only loads. The
# release is bounded to 900 ps there, and assertion needs no hold check.
set core_reset_sync [get_fanout -from [get_ports core_rst_n] -endpoints_only -flat]
set apb_reset_sync [get_fanout -from [get_ports apb_rst_n] -endpoints_only -flat]
set_max_delay 900 -from [get_ports core_rst_n] -to $core_reset_sync -ignore_clock_latency
set_max_delay 900 -from [get_ports apb_rst_n] -to $apb_reset_sync -ignore_clock_latency
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_sync

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

set beam_inputs [get_ports beam_*]
set meas_inputs [get_ports {meas_valid meas_data*}]
set meas_outputs [get_ports meas_ready]
set antenna_outputs [get_ports ant_*]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports scan_out*]

# The last chain holds the apb_clk flops (scan_stitch.tcl), so its two
# ports are timed on apb_clk in every mode.
set apb_scan_inputs [get_ports {scan_in[18]}]
set apb_scan_outputs [get_ports {scan_out[18]}]
set core_scan_inputs {}
foreach port $scan_inputs {
  if {[get_full_name $port] ne {scan_in[18]}} {
    lappend core_scan_inputs $port
  }
}
set core_scan_outputs {}
foreach port $scan_outputs {
  if {[get_full_name $port] ne {scan_out[18]}} {
    lappend core_scan_outputs $port
  }
}

if {$mode eq "shift"} {
  # tester timing while shifting
  foreach {outside inputs outputs} [list \
      $core_outside [concat $beam_inputs $meas_inputs $core_scan_inputs] \
        [concat $meas_outputs $antenna_outputs $core_scan_outputs] \
      $apb_outside [concat $apb_inputs $apb_scan_inputs] [concat $apb_outputs $apb_scan_outputs]] {
    set_input_delay {*}$outside -max 3000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 3000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
} else {
  # beam symbols from the layer mapper
  set_input_delay {*}$core_outside -max 405 $beam_inputs
  set_input_delay {*}$core_outside -min 0 $beam_inputs

  # uplink measurements, and ready back over the same distance
  set_input_delay {*}$core_outside -max 495 $meas_inputs
  set_input_delay {*}$core_outside -min 0 $meas_inputs
  set_output_delay {*}$core_outside -max 495 $meas_outputs
  set_output_delay {*}$core_outside -min 0 $meas_outputs

  # antenna samples to the fronthaul packers
  set_output_delay {*}$core_outside -max 360 $antenna_outputs
  set_output_delay {*}$core_outside -min 0 $antenna_outputs

  # register bus
  set_input_delay {*}$apb_outside -max 2500 $apb_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_inputs
  set_output_delay {*}$apb_outside -max 2500 $apb_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_outputs

  # Scan ports carry nothing while scan_en is low, but they are still timed
  # on core_clk. The tester holds them in functional mode, so they get a
  # short budget of 100 ps each way: the chains start and end in slices
  # across the die from the east edge.
  # In functional mode scan_en and test_mode are held by case analysis.
  if {$mode eq "func"} {
    set held {}
    foreach port $core_scan_inputs {
      if {[get_full_name $port] ni {scan_en test_mode}} {
        lappend held $port
      }
    }
    set core_scan_inputs $held
  }
  set_input_delay {*}$core_outside -max 100 $core_scan_inputs
  set_input_delay {*}$core_outside -min 0 $core_scan_inputs
  set_output_delay {*}$core_outside -max 100 $core_scan_outputs
  set_output_delay {*}$core_outside -min 0 $core_scan_outputs
  set_input_delay {*}$apb_outside -max 100 $apb_scan_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_scan_inputs
  set_output_delay {*}$apb_outside -max 100 $apb_scan_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_scan_outputs

  # The flow mode leaves scan_en and test_mode free, so that the shift paths
  # get hold repair. Their setup at 904 ps is no mode's: the functional mode
  # holds them at 0 and the shift mode times them at 100 MHz. Repair chased
  # them for 640 ps into the apb_clk flops, under the crossing bound, and
  # 150 ps into the far slices, so here they keep only their hold check.
  if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
  }
}
