# Lane-marking detector constraints

# Mode: func, shift, or the layout's own merged mode
set lmd_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set lmd_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set lmd_mode $::SIGNOFF_MODE
}

# Revision B, and B1 on it, keep the clock and budgets, with a larger hold
# margin and faster edges for the aging guard band. Revision C, the 160 MHz
# grade, keeps B's margins, and so do C1, D and E on it.
set lmd_revision A
if {[info exists ::env(LMD_REVISION)]} {
    set lmd_revision $::env(LMD_REVISION)
}
if {[info exists ::LMD_REVISION]} {
    set lmd_revision $::LMD_REVISION
}
if {$lmd_revision in {B B1 C E}} {
    set lmd_hold_margin 0.06
    set lmd_max_slew 0.8
} else {
    set lmd_hold_margin 0.04
    set lmd_max_slew 1.2
}

# Core clock. The bound on the asynchronous inputs stays under one period.
set lmd_async_bound 7.0
if {$lmd_mode eq "shift"} {
    set lmd_period 40.0
} elseif {$lmd_revision in {C E}} {
    set lmd_period 6.25
    set lmd_async_bound 6.0
} else {
    set lmd_period 7.407
}
create_clock -name core_clk -period $lmd_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold $lmd_hold_margin [get_clocks core_clk]

# Hold the test controls per mode. The layout's own mode leaves them free so
# that shift paths are repaired for hold along with the functional ones.
if {$lmd_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]    ;# scan shift is off in functional mode
    set_case_analysis 0 [get_ports test_mode]  ;# reset synchronizers are in use in functional mode
} elseif {$lmd_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]    ;# every flop shifts in shift mode
    set_case_analysis 1 [get_ports test_mode]  ;# the tester drives reset directly in shift mode
    set_case_analysis 1 [get_ports rst_n]      ;# reset is held inactive while shifting
}

# Drive and load at every port. The timing views leave the driver out,
# since the view writer would count it into every arc.
if {![info exists ::env(LMD_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Slew and fanout limits
set_max_transition $lmd_max_slew [current_design]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Pixel stream
set_input_delay {*}$outside -max 3.0 [get_ports {pix_valid pix_sof pix_eol pix_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {pix_valid pix_sof pix_eol pix_data[*]}]

# Point port
set_input_delay {*}$outside -max 4.81 [get_ports pt_ready]
set_input_delay {*}$outside -min 0.0 [get_ports pt_ready]
set_output_delay {*}$outside -max 4.81 [get_ports {pt_valid pt_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {pt_valid pt_data[*]}]

# Scan ports take 40% of the period each way
set lmd_scan_budget [expr {0.4 * $lmd_period}]
set_input_delay {*}$outside -max $lmd_scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $lmd_scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset and test inputs are asynchronous to the clock. The reset is released
# through a synchronizer, so its assertion only needs a bound, and the test
# controls are static in each mode.
if {$lmd_mode ne "shift"} {
    set_max_delay $lmd_async_bound -ignore_clock_latency -from [get_ports rst_n]  ;# reset assertion is asynchronous, bounded to one period
    set_false_path -hold -from [get_ports rst_n]                      ;# reset release is taken through the synchronizer
}
if {$lmd_mode eq "flow"} {
    set_max_delay $lmd_async_bound -ignore_clock_latency -from [get_ports {scan_en test_mode}]  ;# static test controls, bounded for the layout
    set_false_path -hold -from [get_ports {scan_en test_mode}]                      ;# static test controls have no hold requirement
}

# Revision E's 512-deep single-port macros take up to 6.73 ns from clock to
# read data at the slow corner, more than the period, so each is read in two
# cycles. Its capture registers load only in the second cycle after a read,
# and the macro is not accessed in the cycle between, which the
# configuration, row-setup and threshold units assert and the formal proofs
# of revision E show.
if {$lmd_revision eq "E"} {
    foreach {lmd_master lmd_capture} {
        RM_IHPSG13_1P_512x32_c2_bm_bist *entry_q*
        RM_IHPSG13_1P_512x64_c2_bm_bist *stored_word*
    } {
        set lmd_macro [get_cells -hierarchical -filter "ref_name == $lmd_master"]
        set lmd_read_data [get_pins -of_objects $lmd_macro -filter "direction == output"]
        set lmd_capture [get_cells -hierarchical $lmd_capture]
        set_multicycle_path 2 -setup -from $lmd_macro -through $lmd_read_data -to $lmd_capture  ;# two-cycle macro read, captured in the second cycle
        set_multicycle_path 1 -hold -from $lmd_macro -through $lmd_read_data -to $lmd_capture   ;# hold stays at the launch edge of the two-cycle read
    }
}
