yosys -import

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set top $::env(TOP)

# LIBRARIES
# Run-time copies of the SS Liberty, unzipped for ABC. The first threshold
# voltage in the list gives the flops.
set vt_list $::env(VT_LIST)
set cell_libs {}
foreach vt $vt_list {
    lappend cell_libs {*}[lsort [glob $build/lib/asap7sc7p5t_*_${vt}_SS_*.lib]]
}
set flop_lib [glob $build/lib/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_*.lib]
set tag [regsub {VT$} [lindex $vt_list 0] {}]
set macro_libs [lsort [glob $build/lib/fakeregfile_*.lib]]

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}

# Small drive strengths congest ASAP7 rows, scan and clock-gate cells come
# only from the scan step or the RTL wrappers, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# READ
read_slang --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# KIT CELLS IN WRAPPERS
# Clock gates, clock muxes and synchronizer cells that the wrappers
# instantiate are kept as they are.
select -set kit_cells t:*_ASAP7_75t_*
setattr -set keep 1 @kit_cells
select -clear

# UNIT BOUNDARIES
# Every module that the top instantiates stays a module until the cells are
# counted, so that the count and the mapping follow the units.
set units {}
foreach module [tee -q -s result.string select -list-mod $top/c:* %M] {
    if {![regexp {_ASAP7_75t_|^fakeregfile_} $module]} {
        lappend units $module
    }
}
foreach module $units {
    setattr -mod -set keep_hierarchy 1 $module
}

# GENERIC SYNTHESIS
# The stock full-adder map and the internal ABC pass are left out: ABC maps
# the adders and multipliers itself, which closes timing at this clock.
# The steps of Yosys's synth script, with no FSM re-encoding, and with
# every opt keeping apart equal registers whose start value is free (all of
# them, with init removed above). Registers then keep the encoding, the
# copies and the names that the RTL gives them, and pair up with it in the
# equivalence proof.
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc

# ARRAYS
# The memory script without opt_mem, memory_dff and opt_mem_widen. An array
# stays one register per word, under its own index and with its own bit
# numbers, and a register that addresses an array is not folded into the
# read port, where it would lose its name.
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
opt_clean
memory_share -nowiden
opt_clean
memory_collect
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc

# CONSTANT REGISTERS
# opt_dff without -keepdc removes registers that load a constant. It is run
# until the count stops falling, because each removal can make the next
# register of a shift chain constant, and a chain cut short leaves registers
# that the proof compares with a constant.
set registers -1
while {$registers != [llength [tee -q -s result.string select -list {t:$_*DFF*}]]} {
    set registers [llength [tee -q -s result.string select -list {t:$_*DFF*}]]
    opt_dff
    opt_expr
    opt_clean
}
hierarchy -check
check
chformal -remove
delete {t:$print}

# REGISTER NAMES
# Flops are named after the register bit they hold, so that equivalence
# matches them by name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -keepdc

# COMBINATIONAL MAPPING
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_$tag"
puts $constraints "set_load 3.9"
close $constraints
# ABC trades delay for area down to its target, and its delays leave out
# the wires. The clk_tx datapath is therefore mapped to 450 ps of its
# 814 ps period and the training engine to 650 ps of its 1017 ps. The
# rest keeps the default target.
set delay_targets [dict create dpd_datapath 450 trn_engine 650]
foreach module [concat $units [list $top]] {
    set type [regsub {\$.*} $module {}]
    set delay $::env(ABC_DELAY_PS)
    if {[dict exists $delay_targets $type]} {
        set delay [dict get $delay_targets $type]
    }
    abc {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr -D $delay $module
}
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L

# CELLS BY UNIT
set stat_args [concat $liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]]
tee -q -o $reports/synth_stat_by_unit.txt stat -top $top {*}$stat_args
set file [open $reports/synth_stat_by_unit.txt]
set lines [split [read $file] "\n"]
close $file
set table [open $reports/synth_units.txt w]
puts $table [format "%-40s %8s %10s" "unit (module)" cells area_um2]
set total_cells 0
set total_area 0.0
set module ""
foreach line $lines {
    if {[regexp {^=== (\S+) ===} $line -> module]} {
        continue
    }
    if {$module ne "" && [regexp {^\s+(\d+)\s+([0-9.eE+]+) cells$} $line -> cells area]} {
        set name "$top (top level)"
        regexp {^([^$]+)\$[^.]+\.(.+)$} $module -> type instance
        if {$module ne $top} {
            set name "$instance ($type)"
        }
        puts $table [format "%-40s %8d %10.1f" $name $cells $area]
        incr total_cells $cells
        set total_area [expr {$total_area + $area}]
        set module ""
    }
}
puts $table [format "%-40s %8d %10.1f" total $total_cells $total_area]
close $table

# FLAT NETLIST
setattr -mod -unset keep_hierarchy {*}$units
flatten
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
