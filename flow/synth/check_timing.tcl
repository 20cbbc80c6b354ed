# ============================================================================
# check_timing.tcl : SDC check and unplaced timing of a netlist
# ============================================================================

set level     $::env(LEVEL)
set out       $::env(OUT)
set mode      $::env(MODE)
set synth_dir [file dirname [file normalize [info script]]]
set root      [file dirname [file dirname $synth_dir]]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Standard cells come first, so that the session's units are ps and fF.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# The top is timed flat, with the partitions' own netlists in place of the
# hardened blocks, so that paths across the boundaries show up early.
set netlists [list $out/1_synth.v]
if {$level eq "msix_top"} {
    set build [file dirname $out]
    lappend netlists $build/msix_bank/1_synth.v $build/msix_frontend/1_synth.v
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $level

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every object query of the SDC is recorded, so that one that finds nothing
# fails the check.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sdc_check_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [sdc_check_COMMAND {*}$args]
        set patterns {}
        set skip 0
        foreach arg $args {
            if {$skip} {
                set skip 0
            } elseif {$arg in {-filter -of_objects}} {
                set skip 1
            } elseif {![string match -* $arg]} {
                lappend patterns {*}$arg
            }
        }
        foreach pattern $patterns {
            if {![llength [sdc_check_COMMAND -quiet $pattern]]} {
                lappend ::unmatched "COMMAND $pattern"
            }
        }
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
set sdc $root/constraints/$level/$mode.sdc
if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
}
read_sdc $sdc

# A second reading, as after the clock tree, puts the port budgets against
# the mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
    read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
puts $setup_report

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode the gated registers look unclocked here (sign-off times them).
# They are checked again with scan_en released as a plain clk input, which
# changes nothing else about the clocks.
set gated_report ""
if {$mode eq "shift" && [regexp {unconstrained endpoints} $setup_report]} {
    regexp {There are (\d+) unconstrained endpoints} $setup_report -> gated_count
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock clk [get_ports scan_en]
    sta::redirect_string_begin
    check_setup -verbose
    set setup_report [sta::redirect_string_end]
    puts "With scan_en released:\n$setup_report"
    set gated_report "$gated_count endpoints behind clock gates are clocked only with scan_en released"
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
group_path -name input    -from [all_inputs]
group_path -name output   -to   [all_outputs]
group_path -name register -from [all_registers] -to [all_registers]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failures {}
foreach query $unmatched {
    lappend failures "query matches nothing: $query"
}
if {[string trim $setup_report] ne ""} {
    lappend failures "check_setup reports problems"
}
foreach failure $failures {
    puts "FAIL $level $mode: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS $level $mode: no unmatched query, check_setup clean, no unconstrained endpoint"
if {$gated_report ne ""} {
    puts "NOTE $level $mode: $gated_report"
}
