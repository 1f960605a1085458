set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# LIBRARIES
define_corners slow fast
foreach corner {slow fast} {
  lassign [dict get $corner_libs $corner] cell_lib sram_corner
  read_liberty -corner $corner $platform/lib/$cell_lib.lib
  foreach cell $sram_cells {
    read_liberty -corner $corner $sram_dir/${cell}_$sram_corner.lib
  }
}

# DESIGN
# A placed database is timed with ideal clocks and placement parasitics, a
# routed one with propagated clocks and extracted parasitics. The port
# budgets count from the mean clock arrival only once the tree is built, so
# the constraints are read after the extraction.
read_db $::env(PATH_ODB)
source $platform/setRC.tcl
if {$::env(PATH_STAGE) eq "placed"} {
  read_sdc $::env(PATH_SDC)
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $::env(PATH_SDC)
  set_propagated_clock [all_clocks]
}

# CLASSES
# Register classes end on data pins, so that the reset pins' recovery
# checks fall in the reset class alone. The SRAM read registers belong to
# the SRAM read class, not to the band path.
set srams [get_cells -filter "ref_name =~ RM_IHPSG13*"]
proc data_pins {patterns {skip {}}} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {$skip ne {} && [string match $skip $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}
set gate_pins {}
foreach gate [get_cells -filter "ref_name =~ sg13g2_slgcp*"] {
  lappend gate_pins [get_pins [get_full_name $gate]/GATE]
}
set classes [list \
  "SRAM read" [list -from $srams] \
  "gate enables" [list -to $gate_pins] \
  "SRAM input" [list -to $srams] \
  "tracker" [list -to [data_pins {u_tracker.*}]] \
  "band path" [list -to [data_pins {u_resampler.* u_fit.* u_history.* u_round.* u_linear.*} *_rdata_q*]] \
  "other pix" [list -to [data_pins {u_input.* u_sched.* u_output.* u_config_cdc.*}]] \
  "apb unit" [list -to [data_pins {u_apb.*}]] \
  "input ports" [list -from [all_inputs]] \
  "output ports" [list -to [all_outputs]] \
  "pix to apb" [list -from [get_clocks pix_clk] -to [get_clocks apb_clk]] \
  "apb to pix" [list -from [get_clocks apb_clk] -to [get_clocks pix_clk]] \
  "pix_rst_n" [list -from [get_ports pix_rst_n]] \
  "apb_rst_n" [list -from [get_ports apb_rst_n]] \
  "all" {} \
]

set corners slow
set delays max
if {$::env(PATH_STAGE) ne "placed"} {
  set corners {slow fast}
  set delays {max min}
}
set out [open $::env(PATH_REPORT) w]
puts $out "stage $::env(PATH_STAGE), mode $::env(PATH_MODE), constraints $::env(PATH_SDC)"
foreach delay $delays {
  foreach corner $corners {
    foreach {label selection} $classes {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 20 -endpoint_path_count 1 \
        {*}$selection]
      if {$paths eq {}} {
        puts $out [format "%-5s %-5s %-13s %8s" $delay $corner $label none]
        continue
      }
      set path [lindex $paths 0]
      foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
          set path $other
        }
      }
      puts $out [format "%-5s %-5s %-13s %8.3f  %s -> %s" $delay $corner $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out
