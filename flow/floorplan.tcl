source flow/load.tcl
read_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tag [regsub {VT$} [lindex $::env(VT_LIST) 0] {}]

# CORE SIZE
# The outline was fixed at RTL freeze: the core that 54% starting
# utilization gave on the scan netlist of that time, 1.6 times as wide as it
# is tall, in whole rows and sites. The margin to the die is 2 um rounded up
# to whole rows and sites (2.16 um), so that the kit's tracks stay in step
# with the rows. The utilization on the netlist at hand is reported below.
set core_width 188.784
set core_height 117.990
set row_height 0.270
set site_width 0.054
set margin 2.160

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set summary [open $reports/floorplan.txt w]
puts $summary [format "cell area      %10.1f um2" $cell_area]
puts $summary [format "macro area     %10.1f um2" $macro_area]
puts $summary [format "core           %10.3f x %.3f um (%.1f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $summary [format "die            %10.3f x %.3f um" $die_width $die_height]
puts $summary [format "utilization    %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $summary [format "aspect         %10.3f" [expr {$core_width / $core_height}]]

# MACROS
# Positions are fractions of the core width, taken from the data flow. The
# coefficient macros stand upright along the north edge, macro k above MAC
# slice k with its read data at the foot of the west pin edge, and macro 5
# above the output stage. The capture macros stand on the south edge, the
# observation pair in the west under the obs pins and the pair-capture
# four in the east under the output stage. Those are mirrored top to
# bottom, so that their read data faces the training engine above them.
set coefficient_x {0.09 0.23 0.37 0.51 0.65 0.84}
set capture_x {0.50 0.625 0.75 0.875 0.04 0.17}

proc macro_index {inst} {
    regexp {(\d+)$} [$inst getName] -> index
    return $index
}

proc snap {value pitch} {
    return [expr {floor($value / $pitch) * $pitch}]
}

set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set index [macro_index $inst]
    switch -glob [$master getName] {
        fakeregfile_64x64 {
            set x [expr {$core_x0 + [lindex $coefficient_x $index] * $core_width}]
            set y [expr {$core_y0 + [snap [expr {$core_height - $height}] $row_height]}]
            set orient R0
        }
        fakeregfile_128x64 {
            set x [expr {$core_x0 + [lindex $capture_x $index] * $core_width}]
            set y $core_y0
            set orient MX
        }
        default {
            error "no place planned for macro [$inst getName] ([$master getName])"
        }
    }
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    lappend macros $inst
    puts $summary [format "macro %-28s %-20s %8.3f %8.3f %s" [$inst getName] [$master getName] $x $y $orient]
}
close $summary

# HALOS AND CHANNELS
# Rows are cut 1.08 um (four rows) around every macro. In front of each
# west pin edge a soft blockage keeps global placement out of a 2.7 um
# channel, so that the 200 pins can escape on M4 and their hold buffers
# find room next to them.
set halo 1.080
set channel 2.7
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round(($halo + $channel) * $dbu)}]
    set x1 [expr {[$box xMin] - round($halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
}

# TAPS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_$tag \
    -endcap_master TAPCELL_ASAP7_75t_$tag \
    -halo_width_x $halo \
    -halo_width_y $halo

# PINS
# Every pin sits on a routing track of its layer: M4 on the east and west
# edges, M5 on the north and south edges. Buses keep their bit order.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return $names
}

# Spreads the pins evenly over the part of an edge from start to stop (um).
proc place_edge_pins {names edge start stop} {
    global die_width die_height
    if {$edge in {west east}} {
        set layer M4
        set offset 0.012
        set pitch 0.048
        set size {0.048 0.024}
    } else {
        set layer M5
        set offset 0.012
        set pitch 0.048
        set size {0.024 0.048}
    }
    set count [llength $names]
    set step [expr {($stop - $start) / double($count)}]
    set position [expr {$start + $step / 2.0}]
    foreach name $names {
        set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        switch $edge {
            west { set location [list 0.024 $track] }
            east { set location [list [expr {$die_width - 0.024}] $track] }
            south { set location [list $track 0.024] }
            north { set location [list $track [expr {$die_height - 0.024}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Each PLL clock pin sits at the edge point nearest its domain's registers,
# with its reset beside it: clk_tx on the north edge above the MAC slices,
# clk_trn on the south edge below the training engine, between the
# observation pins and the pair-capture macros. The clock controllers stand
# at these pins.
place_edge_pins [port_names {s_axis_tvalid s_axis_tdata*}] west [expr {0.30 * $die_height}] [expr {0.75 * $die_height}]
place_edge_pins [port_names {m_axis_tvalid m_axis_tdata*}] east [expr {0.30 * $die_height}] [expr {0.75 * $die_height}]
place_edge_pins [port_names {obs_tvalid obs_tuser obs_tdata*}] south [expr {0.05 * $die_width}] [expr {0.38 * $die_width}]
place_edge_pins [port_names {clk_trn rst_trn_n}] south [expr {0.405 * $die_width}] [expr {0.435 * $die_width}]
place_edge_pins [port_names {rst_fab_n clk_fab ahb_*}] south [expr {0.55 * $die_width}] [expr {0.95 * $die_width}]
place_edge_pins [port_names {test_si* test_mode test_se test_tx_trigger test_trn_trigger}] north [expr {0.05 * $die_width}] [expr {0.40 * $die_width}]
place_edge_pins [port_names {rst_tx_n clk_shift}] north [expr {0.44 * $die_width}] [expr {0.50 * $die_width}]
place_edge_pins [port_names {clk_tx}] north [expr {0.545 * $die_width}] [expr {0.565 * $die_width}]
place_edge_pins [port_names {test_so*}] north [expr {0.60 * $die_width}] [expr {0.85 * $die_width}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a planned edge: $unplaced"
}

write_stage floorplan
