# Register classes of the plan, by register name
# Sourced by the clone stage and by the load check, so that both count the
# same registers as datapath. The table follows the register-class table of
# the specification (sweetpea-ceq design plan, section Register classes), and
# the load check compares the two. Each unit lists its registers by the base
# name they carry in the netlist, where a register that drives a unit output
# takes the top-level net's name.
# - datapath: a register that holds a sample, a sum, a scaled or interpolated
#   estimate, a difference, a product, a weight or a data word. The load
#   limit binds it, and the clone stage copies it when it is over the limit.
# - select: a control register that the plan also has the layout copy: bank
#   and buffer selects, pass descriptor copies and the stream input's store
#   and reference fields. They take the core reset, so that a copy starts
#   from its source's state.
# - control: state, counters, flags, settings and addresses. Over the limit
#   they get the repair stage's buffer trees.
# Every register of the memory test, in the controller and in the collars
# inside the SRAM wrappers, is listed as datapath, so that the limit binds it
# and the clone stage copies it.
# The spare flops of the ECO clusters (spare_*) belong to no unit and no class.
#
# Reads rtl/ceq.sv and the unit files, so it runs from the project's root.

set register_classes {
  u_stream_in {
    datapath {word ref_data}
    select {store_address store_buffer store_odd ref_bank ref_position ref_first}
    control {close_delay close_hop close_last closing group group_close in_ready marker_error
      phase place position receiving ref_valid row_base store_valid subcarrier symbol taken}
  }
  u_rs_accumulator {
    datapath {fetch_data add_data add_sum_i add_sum_q}
    select {fetch_select_copy0 fetch_select_copy1}
    control {fetch_valid fetch_bank fetch_position add_bank add_position accumulator_write}
  }
  u_estimate_builder {
    datapath {total difference_i difference_q third_i third_q estimate_i estimate_q
      builder_write_data}
    select {select_copy0 select_copy1}
    control {busy build_done mode step slot subcarrier builder_bank builder_address builder_read
      builder_write}
  }
  u_history {
    datapath {bank_estimate
      select_copy data_copy test_select test_read test_mismatch test_enable test_write
      test_address expect_low expect_high expect_macro_low expect_macro_high expect_capture_low
      expect_capture_high read_macro read_capture upper}
    select {read_e0_copy0 read_e0_copy1}
    control {enable}
  }
  u_delay_buffer {
    datapath {capture y_data
      select_copy data_copy test_select test_read test_mismatch test_enable test_write
      test_address expect_low expect_high expect_macro_low expect_macro_high expect_capture_low
      expect_capture_high read_macro read_capture test_mask_low test_mask_high}
    select {pick_copy0 pick_copy1}
    control {valid_e0 valid_e1 buffer_e0 odd_e0 word_held held_address}
  }
  u_pass_control {
    datapath {row bank_weight}
    select {pass_bank pass_newer_copy0 pass_newer_copy1}
    control {build_bank build_running build_start drain group_bank group_buffer group_first
      issue_address issue_buffer issue_clear issue_index issue_last issue_odd issue_read
      issue_stream issue_subcarrier issue_valid last_first last_older oldest own_last
      own_pending pass_first pass_last pass_older phase place previous_first previous_older
      previous_pending queue_buffer row_base segment_start symbol walk weight_row_index}
  }
  u_time_interpolator {
    datapath {bank_weight_copy0 bank_weight_copy1 h_i_copy0 h_i_copy1 h_i_copy2 h_i_copy3
      h_q_copy0 h_q_copy1 h_q_copy2 h_q_copy3 product_i product_q}
    select {}
    control {}
  }
  u_equalizer {
    datapath {y_i_copy0 y_i_copy1 y_q_copy0 y_q_copy1 product_ii product_iq product_qi
      product_qq square_i square_q numerator_i numerator_q denominator}
    select {}
    control {valid_e2 valid_e3 valid_e4}
  }
  u_combiner {
    datapath {capture result_data
      select_copy data_copy test_select test_read test_mismatch test_enable test_write
      test_address expect_low expect_high expect_macro_low expect_macro_high expect_capture_low
      expect_capture_high read_macro read_capture}
    select {old_select_copy0 old_select_copy1 old_select_copy2 old_select_copy3}
    control {valid clear stream last index result_last}
  }
  u_stream_out {
    datapath {out_data}
    select {}
    control {out_valid out_last}
  }
  u_regfile {
    datapath {row_value staging response_data}
    select {}
    control {settings next_mode next_groups irq_status irq_enable marker_errors acknowledge
      response_error axi_active start_pending start_delay}
  }
  u_mbist {
    datapath {test_bus test_busy test_done test_macro_fail test_failure_valid test_failure_macro
      test_failure_element test_failure_address issuing element operation address drain
      bus_element trace}
    select {}
    control {}
  }
  u_axi_slave {
    datapath {request_data s_axi_rdata}
    select {}
    control {request request_write request_address core_active irq s_axi_awready s_axi_wready
      s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rresp}
  }
  u_reset_sync_core {
    datapath {}
    select {}
    control {stage}
  }
  u_reset_sync_axi {
    datapath {}
    select {}
    control {stage}
  }
  u_reset_delay_core {
    datapath {}
    select {}
    control {stage}
  }
}

# Unit of each top-level net that a unit output drives
# Flattening names a register after the net it drives, so a unit's output
# register carries the top-level net's name rather than the unit's.
proc output_ports {module} {
  set ports {}
  set file [open rtl/$module.sv]
  foreach line [split [read $file] "\n"] {
    set line [regsub {//.*$} $line ""]
    if {[regexp {^\s*output\s} $line]} {
      lappend ports [lindex [regexp -all -inline {\w+} $line] end]
    }
  }
  close $file
  return $ports
}
set unit_of_net {}
set file [open rtl/ceq.sv]
set instance ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(ceq_\w+)\s+(?:#\(.*\)\s*)?(u_\w+)\s*\($} $line -> module instance]} {
    set outputs [output_ports $module]
  } elseif {$instance ne "" && [regexp {^\s*\);} $line]} {
    set instance ""
  } elseif {$instance ne "" && [regexp {^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$} $line -> port expression]} {
    if {$port ni $outputs} continue
    foreach net [regexp -all -inline {[A-Za-z_]\w*} $expression] {
      dict set unit_of_net $net $instance
    }
  }
}
close $file

# Unit and base name of a register, with any clone suffix removed
proc register_origin {name} {
  set name [regsub {_clone\d+$} $name ""]
  set name [regsub {\$.*$} $name ""]
  set parts [split $name .]
  if {[llength $parts] > 1 && [string match u_* [lindex $parts 0]]} {
    set unit [lindex $parts 0]
    set base [lindex $parts end]
  } else {
    set base [lindex $parts 0]
    set unit [expr {[dict exists $::unit_of_net [regsub {\\?\[.*$} $base ""]] \
      ? [dict get $::unit_of_net [regsub {\\?\[.*$} $base ""]] : "top"}]
  }
  return [list $unit [regsub {\\?\[.*$} $base ""]]
}
# Class of a register: datapath, select, control, spare, or "" for a
# register that the table does not name
proc register_class {name} {
  lassign [register_origin $name] unit base
  if {$unit eq "top" && [string match spare_* $base]} {
    return spare
  }
  if {![dict exists $::register_classes $unit]} {
    return ""
  }
  foreach class {datapath select control} {
    if {$base in [dict get $::register_classes $unit $class]} {
      return $class
    }
  }
  return ""
}
proc is_datapath {name} {
  return [expr {[register_class $name] eq "datapath"}]
}
proc is_select {name} {
  return [expr {[register_class $name] eq "select"}]
}
