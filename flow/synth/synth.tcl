# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7
# ============================================================================

yosys -import

set level     $::env(LEVEL)
set out       $::env(OUT)
set synth_dir [file dirname [file normalize [info script]]]
set root      [file dirname [file dirname $synth_dir]]
source $synth_dir/settings.tcl

if {$level ni {msix_bank msix_frontend msix_top}} {
    error "LEVEL must be msix_bank, msix_frontend or msix_top, not '$level'"
}
file mkdir $out

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
set cell_libs {}
foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
}
set primary_tag  [string map {VT {}} [lindex $vt_list 0]]
set primary_seq  [lindex [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_${corner}_nldm_2*.lib] 0]

# The clock gate wrapper names ICGx2_ASAP7_75t_R, so RVT's sequential view is
# read for it whatever the list holds.
set seq_rvt [lindex [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_2*.lib] 0]
if {$seq_rvt ni $cell_libs} {
    lappend cell_libs $seq_rvt
}

set all_libs $cell_libs
foreach name $macro_libs {
    lappend all_libs $lib_dir/$name
}
foreach lib $all_libs {
    read_liberty -lib -overwrite $lib
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
# The level's design file wins over the list kept here.
set design_json $root/designs/$level.json
set file_list   $synth_dir/$level.f
set rtl_files {}
set defines   {}
if {[file exists $design_json]} {
    package require json
    set handle [open $design_json]
    set text   [read $handle]
    close $handle
    set design [json::json2dict $text]
    if {[dict exists $design files]} {
        set rtl_files [dict get $design files]
    }
    if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
        set defines [dict get $design defines]
        if {[regexp {"defines"\s*:\s*\{} $text]} {
            set defines [lmap {name value} $defines {string cat $name = $value}]
        }
    }
}
if {![llength $rtl_files]} {
    set handle [open $file_list]
    foreach line [split [read $handle] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line ne ""} {
            lappend rtl_files $line
        }
    }
    close $handle
}

# QUEUE_DEPTH from the environment overrides the design file's depth.
if {[info exists ::env(QUEUE_DEPTH)] && $::env(QUEUE_DEPTH) ne ""} {
    set defines [lsearch -all -inline -not $defines MSIX_QUEUE_DEPTH*]
    lappend defines MSIX_QUEUE_DEPTH=$::env(QUEUE_DEPTH)
}
set slang_args [list --threads 4 --keep-hierarchy --top $level --ignore-assertions]
foreach define $defines {
    lappend slang_args -D $define
}
foreach module $blackboxes($level) {
    lappend slang_args --blackboxed-module $module
}
foreach file $rtl_files {
    lappend slang_args [file join $root $file]
}
read_slang {*}$slang_args
hierarchy -check -top $level

# read_slang hands a generate variable of a black-boxed partition's body to
# its instance as a parameter. The partitions take none, so all are cleared.
foreach module $blackboxes($level) {
    set dump [tee -q -s result.string dump $level/t:$module]
    foreach name [lsort -unique [regexp -all -inline {parameter \\\S+} $dump]] {
        setparam -unset [string range $name 11 end] $level/t:$module
    }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
foreach instance $kept_instances($level) {
    if {[string trim [tee -q -s result.string select -list $level/c:$instance]] eq ""} {
        error "$level has no instance $instance to keep"
    }
    setattr -set keep_hierarchy 1 $level/c:$instance
}

# Flops carry keep through generic synthesis, so that registers which the RTL
# duplicates on purpose (per-destination resets, local copies of a bus) are
# not merged. Unused and constant flops are removed once it is lifted.
synth -top $level -flatten -run :coarse
yosys proc
setattr -set keep 1 t:\$*dff*
synth -top $level -flatten -noabc -extra-map $extra_map -run coarse:
setattr -unset keep t:\$_*DFF*
opt_dff
opt_clean -purge

# A latch in the RTL stops the run, because the scan flow has no latch swap.
select -set latches t:\$_DLATCH*
if {[llength [tee -q -s result.string select -list @latches]]} {
    error "latches in $level: [tee -q -s result.string select -list @latches]"
}

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# Each flop takes the name of the RTL register bit that it drives, so that
# equivalence and scan stitching find it.
splitnets
opt_clean -purge
yosys rename -wire t:\$_*DFF*

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
set flop_args {}
foreach pattern $flop_dont_use {
    lappend flop_args -dont_use $pattern
}
dfflibmap -liberty $primary_seq {*}$flop_args
select -assert-none t:\$_*DFF* t:\$_DLATCH*
select -assert-none t:DFF* t:${flop_cell}_* %d
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------
set constraints_file $out/1_synth.abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load"
close $handle

set abc_args [list -constr $constraints_file -D $abc_period]
if {$abc_script ne ""} {
    lappend abc_args -script $abc_script
}
foreach lib $cell_libs {
    lappend abc_args -liberty $lib
}
foreach pattern $dont_use {
    lappend abc_args -dont_use $pattern
}
abc {*}$abc_args
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties and pass-through wires
# ----------------------------------------------------------------------------
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
# Cells of a kept instance get short public names before flattening, so that
# they keep the instance prefix (u_decide.cell_12) instead of a generated one.
foreach instance $kept_instances($level) {
    set module [string trim [tee -q -s result.string select -list-mod $level/c:$instance %M]]
    yosys cd $module
    set count 0
    foreach cell [split [string trim [tee -q -s result.string select -list c:\$*]] \n] {
        tee -q rename [lindex [split $cell /] end] cell_[incr count]
    }
    yosys cd
    setattr -unset keep_hierarchy $level/c:$instance
}
flatten
opt_clean -purge

tee -o $out/1_synth.check check -mapped
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set stat_args {}
foreach lib $all_libs {
    lappend stat_args -liberty $lib
}
tee -q -o $out/1_synth.yosys_stat stat {*}$stat_args
exec python3 $synth_dir/cell_report.py --netlist $out/1_synth.v --top $level \
    --max-slvt-pct 35 --liberty {*}$all_libs > $out/1_synth.stat
log [exec cat $out/1_synth.stat]
