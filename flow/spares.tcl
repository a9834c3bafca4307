source flow/load.tcl
read_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
# Islands of spare gates and one scan flop on a regular grid over the core,
# for fixes in metal alone. Each island stands in one row: its tie cells
# first, then the gates, then the flop. doc/floorplan.rst derives the grid
# and the mix.
set prefix spare_
set columns 6
set rows 5
set flop_tag [regsub {VT$} [lindex $::env(VT_LIST) 0] {}]
set gate_tag R

# Kind, master and the tie of each input pin. Inputs of the AND-like gates
# are tied high, the rest low; the flop's clock, scan enable and data are
# tied low.
set mix [list \
    inv   INVx1_ASAP7_75t_$gate_tag     {A lo} \
    buf   BUFx2_ASAP7_75t_$gate_tag     {A lo} \
    nand2 NAND2xp5_ASAP7_75t_$gate_tag  {A hi B hi} \
    nor2  NOR2xp33_ASAP7_75t_$gate_tag  {A lo B lo} \
    aoi21 AOI21xp5_ASAP7_75t_$gate_tag  {A1 hi A2 hi B lo} \
    oai21 OAI21xp5_ASAP7_75t_$gate_tag  {A1 lo A2 lo B hi} \
    aoi22 AOI22xp5_ASAP7_75t_$gate_tag  {A1 hi A2 hi B1 hi B2 hi} \
    ao22  AO22x1_ASAP7_75t_$gate_tag    {A1 lo A2 lo B1 lo B2 lo} \
    ao21  AO21x1_ASAP7_75t_$gate_tag    {A1 lo A2 lo B lo} \
    xor2  XOR2xp5_ASAP7_75t_$gate_tag   {A lo B lo} \
    dff   SDFHx1_ASAP7_75t_$flop_tag    {CLK lo D lo SI lo SE lo}]
set ties [list lo TIELOx1_ASAP7_75t_$flop_tag L hi TIEHIx1_ASAP7_75t_$flop_tag H]

# Island width in sites.
set site_width 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
}
set island_sites 0
foreach {kind name pins} [concat [list tielo [lindex $ties 1] {} tiehi [lindex $ties 4] {}] $mix] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    incr island_sites [expr {[$master getWidth] / $site_width}]
}
set island_width [expr {$island_sites * $site_width}]

# FREE SPANS
# Each row, less every blockage and every placed instance (macros, taps)
# over it, as spans of whole sites. Rows are already cut around the macros'
# halos, so a span never reaches into one.
proc overlaps {box y0 y1} {
    return [expr {[$box yMin] < $y1 && [$box yMax] > $y0}]
}

set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc free_spans {row} {
    global obstacles
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy0 >= $y1 || $oy1 <= $y0} {
            continue
        }
        set cut {}
        foreach span $spans {
            lassign $span x0 x1
            if {$ox1 <= $x0 || $ox0 >= $x1} {
                lappend cut $span
                continue
            }
            if {$ox0 > $x0} {
                lappend cut [list $x0 $ox0]
            }
            if {$ox1 < $x1} {
                lappend cut [list $ox1 $x1]
            }
        }
        set spans $cut
    }
    return $spans
}

# PLACEMENT
# Each island goes to the free span nearest its grid point, its centre as
# close to the point as whole sites allow.
set core [$block getCoreArea]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
set report [open $reports/spares.txt w]
puts $report [format "%-12s %9s %9s %9s %9s %7s" island grid_x grid_y x y offset]
set islands 0
set spare_insts {}
set spare_nets {}
for {set r 0} {$r < $rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
        set gx [expr {[$core xMin] + ($c + 0.5) * $pitch_x}]
        set gy [expr {[$core yMin] + ($r + 0.5) * $pitch_y}]
        set best {}
        foreach row [$block getRows] {
            set origin_x [lindex [$row getOrigin] 0]
            set row_box [$row getBBox]
            set cy [expr {([$row_box yMin] + [$row_box yMax]) / 2.0}]
            foreach span [free_spans $row] {
                lassign $span x0 x1
                # First and last whole site of the span that can start an island.
                set first [expr {$origin_x + int(ceil(($x0 - $origin_x) / double($site_width))) * $site_width}]
                set last [expr {$origin_x + int(floor(($x1 - $island_width - $origin_x) / double($site_width))) * $site_width}]
                if {$last < $first} {
                    continue
                }
                set want [expr {$origin_x + round(($gx - $island_width / 2.0 - $origin_x) / $site_width) * $site_width}]
                set x [expr {min(max($want, $first), $last)}]
                set cx [expr {$x + $island_width / 2.0}]
                set distance [expr {hypot($cx - $gx, $cy - $gy)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $row $x]
                }
            }
        }
        if {$best eq ""} {
            error "no free span for island r${r}c${c}"
        }
        lassign $best distance row x
        set island ${prefix}r${r}c${c}
        set y [[$row getBBox] yMin]
        set orient [$row getOrient]

        # Tie cells and their nets.
        set nets {}
        set members {}
        foreach {tie name pin} $ties {
            set inst [odb::dbInst_create $block [$db findMaster $name] ${island}_tie$tie]
            lappend members $inst
            set net [odb::dbNet_create $block ${island}_$tie]
            [$inst findITerm $pin] connect $net
            dict set nets $tie $net
        }
        foreach {kind name pins} $mix {
            set inst [odb::dbInst_create $block [$db findMaster $name] ${island}_$kind]
            lappend members $inst
            foreach {pin tie} $pins {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    error "$name has no pin $pin"
                }
                $iterm connect [dict get $nets $tie]
            }
        }

        # Left to right in the order made, fixed and untouchable.
        set left $x
        foreach inst $members {
            $inst setOrient $orient
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr left [[$inst getMaster] getWidth]
        }
        lappend spare_nets {*}[dict values $nets]
        lappend spare_insts {*}$members
        puts $report [format "%-12s %9.3f %9.3f %9.3f %9.3f %7.3f" $island [expr {$gx / $dbu}] [expr {$gy / $dbu}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / $dbu}]]
        incr islands
    }
}
close $report
puts "placed $islands spare islands of $island_sites sites ([expr {$island_width / double($dbu)}] um)"

# Supplies first, since global connection skips do-not-touch cells.
global_connect
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
write_stage spares
