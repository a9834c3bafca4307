proc net_names {pattern} {
    global block
    set names {}
    foreach net [$block getNets] {
        if {[string match $pattern [$net getName]]} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Buffers and sink pins of the tree below a net, through buffers only.
proc walk_tree {net} {
    set buffers {}
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend buffers $inst
                        lappend next $output
                    }
                } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    lappend sinks $iterm
                }
            }
        }
        set nets $next
    }
    return [list $buffers $sinks]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {pin_name} {
    return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

proc add_buffer {name input output x y} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    if {$input ne "NULL"} {
        [$buffer findITerm A] connect $input
    }
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc new_clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc move_controller {prefix x y} {
    global block
    foreach inst [$block getInsts] {
        if {[string match $prefix.* [$inst getName]]} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}

# A chain of count delay cells from input_net to the sink pin, replacing any
# chain of the same prefix. The cells stand at the sink's instance.
proc build_pad {prefix input_net sink count} {
    global block delay_master
    if {[$sink getNet] ne "NULL"} {
        $sink disconnect
    }
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    lassign [[$sink getInst] getLocation] x y
    set net $input_net
    for {set index 0} {$index < $count} {incr index} {
        set next [new_clock_net ${prefix}_net_$index]
        set cell [odb::dbInst_create $block $delay_master ${prefix}_$index]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $next
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set net $next
    }
    $sink connect $net
}
