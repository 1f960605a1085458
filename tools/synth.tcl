# Words: [-units] output folder, SDC file, then the RTL sources in compile order.
# With -units the units keep their hierarchy and only the cell counts are
# written, because the flat netlist names its gates without a unit prefix.
set units_only 0
if {[lindex $argv 0] eq "-units"} {
    set units_only 1
    set argv [lrange $argv 1 end]
}
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

set threads 4
if {[info exists env(NUM_CORES)]} { set threads $env(NUM_CORES) }
set_thread_count $threads

# LIBRARIES
# The slow corner comes first because the first library sets the units.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $sram_cells { read_liberty $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib }

# The technology LEF gives the wire estimate. Without it the library's wire
# load model is used, which doubles the area of a block this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach cell $sram_cells { read_lef $kit/sg13g2_sram/lef/$cell.lef }

# CELL CHOICE
# Scan flops are swapped in after the floorplan, delay cells belong to hold
# repair, and the clock gates and latches come only from the wrappers.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their RTL names and polarity so that the sign-off RTL check
# and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
if {$units_only} {
    set_keep_hierarchy {wdf_input wdf_tracker wdf_resampler wdf_sched wdf_fit wdf_history wdf_round wdf_linear wdf_output wdf_apb wdf_config_cdc}
}
set parameters {}
if {[info exists env(SOLVE_MULTIPLIERS)] && $env(SOLVE_MULTIPLIERS) ne ""} {
    lappend parameters -parameter SOLVE_MULTIPLIERS=$env(SOLVE_MULTIPLIERS)
}
read_rtl -top wdf {*}$parameters {*}$sources
link_design wdf
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
if {$units_only} {
    synthesize
    report_cell_usage > $out_dir/cell_usage_by_unit.txt
    set usage [open $out_dir/cell_usage_by_unit.txt]
    set table [open $out_dir/cells_per_unit.txt w]
    puts $table [format "%-16s %8s %8s %6s %12s %12s" unit cells buffers macros cell_um2 macro_um2]
    set module {}
    foreach line [split [read $usage] \n] {
        if {[regexp {^=== (.+) ===$} $line -> module]} {
            set cells 0; set buffers 0; set macros 0; set area 0.0; set macro_area 0.0
        } elseif {[regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count part master]} {
            if {[string match RM_* $master]} {
                incr macros $count
                set macro_area [expr {$macro_area + $part}]
            } elseif {$master ne "cells"} {
                incr cells $count
                set area [expr {$area + $part}]
                if {[regexp {^sg13g2_(buf|inv|tie)} $master]} { incr buffers $count }
            }
        } elseif {[string match "*Chip area for*" $line]} {
            if {$module eq "design hierarchy"} { set module total }
            puts $table [format "%-16s %8d %8d %6d %12.0f %12.0f" $module $cells $buffers $macros $area $macro_area]
        }
    }
    close $usage
    close $table
    exit 0
}

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist $out_dir/wdf.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/synth_report.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt

# AREA
# Buffers, inverters and ties are counted apart because placement and repair
# rebuild most of them, and the outline is sized from the rest.
set counts {cells 0 buffers 0 macros 0}
set areas {cells 0.0 buffers 0.0 macros 0.0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set kind cells
    if {[get_property $cell is_macro]} {
        set kind macros
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match sg13g2_tie* $master]} {
        set kind buffers
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [get_property $cell area]}]
}
set summary [open $out_dir/area.txt w]
foreach kind {cells buffers macros} {
    puts $summary [format "%-8s %8d %12.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
close $summary
