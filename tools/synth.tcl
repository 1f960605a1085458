# Words: output folder, SDC file, then the RTL sources in compile order.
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
set parameters {}
if {[info exists env(SOLVE_MULTIPLIERS)] && $env(SOLVE_MULTIPLIERS) ne ""} {
    lappend parameters -parameter SOLVE_MULTIPLIERS=$env(SOLVE_MULTIPLIERS)
}
read_rtl -top wdf {*}$parameters {*}$sources
link_design wdf
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist $out_dir/wdf.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/synth_report.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt

# CELLS PER UNIT
# Buffers, inverters and ties are counted apart because placement and repair
# rebuild most of them.
set counts {}
set areas {}
foreach cell [get_cells *] {
    set name [get_name $cell]
    set unit top
    if {[string first . $name] > 0} { set unit [lindex [split $name .] 0] }
    set master [get_property $cell ref_name]
    set kind logic
    if {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match sg13g2_tie* $master]} {
        set kind buffer
    }
    dict incr counts "$unit $kind"
    if {![dict exists $areas "$unit $kind"]} { dict set areas "$unit $kind" 0.0 }
    dict set areas "$unit $kind" [expr {[dict get $areas "$unit $kind"] + [get_property $cell area]}]
}

proc figure {table key} { expr {[dict exists $table $key] ? [dict get $table $key] : 0} }

set table [open $out_dir/cells_per_unit.txt w]
puts $table [format "%-16s %8s %8s %6s %12s %12s %12s" unit logic buffer macro logic_um2 buffer_um2 macro_um2]
set units [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
foreach unit [concat $units total] {
    set line [list $unit]
    foreach kind {logic buffer macro} { lappend line [figure $counts "$unit $kind"] }
    foreach kind {logic buffer macro} { lappend line [figure $areas "$unit $kind"] }
    if {$unit ne "total"} {
        foreach kind {logic buffer macro} {
            dict incr counts "total $kind" [figure $counts "$unit $kind"]
            dict set areas "total $kind" [expr {[figure $areas "total $kind"] + [figure $areas "$unit $kind"]}]
        }
    }
    puts $table [format "%-16s %8d %8d %6d %12.0f %12.0f %12.0f" {*}$line]
}
close $table
