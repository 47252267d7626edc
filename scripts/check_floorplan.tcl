# ---------------------------------------------------------------------------
# check_floorplan.tcl
# Placed layout against the floorplan and scan targets
# ---------------------------------------------------------------------------

set level        $::env(LEVEL)
set def_file     $::env(DEF)
set settings     [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
set limits_file  signoff/$level.limits.toml
set build_root   [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set platform_dir $::env(PLATFORM_DIR)

source $settings

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}
proc pass {message} {
    puts "ok    $message"
}

# ---- Layout ---------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
    read_lef $platform_dir/lef/$cell.lef
}
foreach cell $partition_cells {
    read_lef $build_root/$cell/views/$cell.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}

set die [$block getDieArea]
lassign $core_margins margin_x margin_y
set core_llx [expr {[$die xMin] + round($margin_x * $dbu)}]
set core_lly [expr {[$die yMin] + round($margin_y * $dbu)}]
set core_urx [expr {[$die xMax] - round($margin_x * $dbu)}]
set core_ury [expr {[$die yMax] - round($margin_y * $dbu)}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set macros [lmap entry [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {lindex $entry 1}]

# ---- Die size -------------------------------------------------------------

if {abs([um [$die dx]] - $die_width) > 0.001 || abs([um [$die dy]] - $die_height) > 0.001} {
    fail "die is [um [$die dx]] x [um [$die dy]] um, settings give $die_width x $die_height"
} else {
    pass [format "die %.3f x %.3f um" $die_width $die_height]
}

# ---- Utilization ----------------------------------------------------------

set area 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {[um [expr {$core_urx - $core_llx}]] * [um [expr {$core_ury - $core_lly}]]}]
set utilization [expr {100.0 * $area / $core_area}]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% outside %.1f..%.1f%%" $utilization $low $high]
} else {
    pass [format "utilization %.1f%% within %.1f..%.1f%%" $utilization $low $high]
}

# ---- Strips and channels --------------------------------------------------

# The top's strips and channels may each be at most max_strip um wide
if {[info exists partition_row]} {
    set before [llength $failures]
    set previous_x [$die xMin]
    foreach name $partition_row {
        set box [[$block findInst $name] getBBox]
        set gap [um [expr {[$box xMin] - $previous_x}]]
        if {$previous_x != [$die xMin] && ($gap > $max_strip || $gap < $channel_width - 0.001)} {
            fail [format "channel west of %s is %.3f um" $name $gap]
        }
        foreach {edge width} [list south [um [expr {[$box yMin] - [$die yMin]}]] north [um [expr {[$die yMax] - [$box yMax]}]]] {
            if {$width > $max_strip} {
                fail [format "%s strip at %s is %.3f um" $edge $name $width]
            }
        }
        set previous_x [$box xMax]
    }
    if {[llength $failures] == $before} {
        pass "strips and channels within $max_strip um"
    }
}

# ---- Macro places and orientation -----------------------------------------

if {[info exists partition_row]} {
    set by_x [lmap inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {$inst getName}]
    if {$by_x ne $partition_row} {
        fail "partitions stand as $by_x from west to east, settings give $partition_row"
    } else {
        pass "partitions from west to east: $by_x"
    }
    foreach inst $macros {
        if {[$inst getOrient] ne "R0"} {
            fail "[$inst getName] is [$inst getOrient], not R0"
        }
    }
} else {
    set before [llength $failures]
    set queue $macros
    foreach {side orientation count} $macro_columns {
        for {set index 0} {$index < $count} {incr index} {
            set inst  [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$inst eq ""} {
                fail "column $side lacks a macro"
                continue
            }
            set box [$inst getBBox]
            set edge_ok [expr {$side eq "west" ? [$box xMin] == $core_llx : [$box xMax] == $core_urx}]
            if {[$inst getOrient] ne $orientation || !$edge_ok} {
                fail "[$inst getName] is [$inst getOrient] at x [um [$box xMin]], settings give $orientation against the $side core edge"
            }
        }
    }
    if {[llength $queue] > 0} {
        fail "macros outside the columns: [lmap inst $queue {$inst getName}]"
    }
    if {[llength $failures] == $before} {
        pass "macros in their columns and orientations"
    }
}

# ---- Keep-outs ------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$cell getName] lies within $macro_halo um of [$macro getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell within $macro_halo um of [llength $macros] macros"
} elseif {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells within the keep-outs"
}

# ---- Pin sides ------------------------------------------------------------

proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}

proc span_of {edge span} {
    if {[llength $span] == 2} {
        return [lmap value $span {expr {round($value * $::dbu)}}]
    }
    set box [[[ord::get_db_block] findInst $span] getBBox]
    if {$edge in {top bottom}} {
        list [$box xMin] [$box xMax]
    } else {
        list [$box yMin] [$box yMax]
    }
}

set misplaced 0
set placed_ports {}
foreach {edge span patterns} $pin_groups {
    lassign [span_of $edge $span] from to
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        dict set placed_ports $name 1
        set box [$bterm getBBox]
        set along [expr {$edge in {top bottom} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        if {[edge_of $bterm] ne $edge || $along < $from || $along > $to} {
            incr misplaced
            if {$misplaced <= 5} {
                fail "pin side: $name lies on the [edge_of $bterm] edge at [um $along] um, settings give $edge [um $from]..[um $to] um"
            }
        }
    }
}
set clock [$block findBTerm $clock_port]
set clock_box [$clock getBBox]
if {[edge_of $clock] ne "top" || abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) > $dbu} {
    incr misplaced
    fail "pin side: $clock_port is not at the middle of the north edge"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne $clock_port
        && ![dict exists $placed_ports [$bterm getName]]} {
        incr misplaced
        fail "pin side: [$bterm getName] belongs to no pin group"
    }
}
if {$misplaced == 0} {
    pass "pins on their edges: [dict size $placed_ports] ports and $clock_port"
} elseif {$misplaced > 5} {
    fail "pin side: [expr {$misplaced - 5}] more misplaced pins"
}

# ---- Routing layers -------------------------------------------------------

set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp {\ntop_layer\s*=\s*"(M[0-9])"} $limits -> top_layer]
    || ![regexp {\ntop_supply_layer\s*=\s*"(M[0-9])"} $limits -> top_supply_layer]} {
    error "no top_layer or top_supply_layer in $limits_file"
}
proc layer_number {name} {
    [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}
set top_level    [layer_number $top_layer]
set supply_level [layer_number $top_supply_layer]

set used_layers [list signal [lindex $routing_layers 1] clock [lindex $clock_layers 1]]
foreach layer [concat {*}$pin_layers] {
    lappend used_layers pin $layer
}
foreach {what layer} $used_layers {
    if {[layer_number $layer] > $top_level} {
        fail "$what layer $layer in the settings lies above $top_layer"
    }
}
set supply_layers [concat $grid_rails $grid_pin_layer]
foreach {layer width spacing pitch offset} $grid_straps {
    lappend supply_layers $layer
}
foreach layer $supply_layers {
    if {[layer_number $layer] > $supply_level} {
        fail "supply layer $layer in the settings lies above $top_supply_layer"
    }
}

set high_shapes 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit  [expr {$supply ? $supply_level : $top_level}]
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    incr high_shapes
                }
            }
        }
    }
    if {$supply} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
                    incr high_shapes
                }
            }
        }
    }
}

# Signal wires, once routed, are read from the DEF's NETS section
set channel [open $def_file]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set end   [string first "\nEND NETS" $text]
if {$start >= 0 && $end > $start} {
    foreach {_ layer} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]+)} [string range $text $start $end]] {
        if {[layer_number $layer] > $top_level} {
            incr high_shapes
        }
    }
}
if {$high_shapes > 0} {
    fail "$high_shapes pin or wire shapes above $top_layer (supplies $top_supply_layer)"
} else {
    pass "no signal above $top_layer, no supply above $top_supply_layer"
}

# ---- Scan chains ----------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A plain register at a scan pin of the top, D to QN, in any drive strength
# that repair gave it
proc is_port_register {inst} {
    expr {[info exists ::scan_port_register] && [string match scan_*_register_* [$inst getName]]
          && [regexp {^DFFHQNx[0-9]+_} [[$inst getMaster] getName]]}
}

# Loads of a net that continue a chain: scan inputs, or buffers, inverters
# and port registers that lead on to them
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[is_port_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            set output [$inst findITerm QN]
            if {[$output getNet] ne "NULL" && [llength [chain_loads [$output getNet]]] > 0} {
                lappend loads [list buffer [$output getNet]]
            }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL" && [llength [chain_loads [$output getNet]]] > 0} {
                lappend loads [list buffer [$output getNet]]
            }
        }
    }
    return $loads
}

# Ports and cell pins that a net reaches forward through buffers and
# inverters, and through the top's scan port registers unless told not to
proc reach {net {through_registers 1}} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            lappend found [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lappend found [$inst getName]/[[$iterm getMTerm] getName]
            set output NULL
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {$through_registers && [is_port_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                set output [[$inst findITerm QN] getNet]
            }
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $found
}

proc is_sync_first_stage {flop domain} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        set clock_pin [$inst findITerm CLK]
        return [expr {$clock_pin ne "NULL" && [clock_source $clock_pin] ni [list $domain ""]}]
    }
    return 0
}

set on_chain {}
set chain_faults 0
set sync_stages 0
proc chain_fault {message} {
    incr ::chain_faults
    if {$::chain_faults <= 10} {
        fail "scan: $message"
    }
}

dict for {domain indexes} $scan_chains {
    foreach index $indexes {
        set in [$block findBTerm "scan_in\[$index\]"]
        set out [$block findBTerm "scan_out\[$index\]"]
        if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} {
            chain_fault "chain $index has no scan_in or scan_out port"
            continue
        }
        set net [$in getNet]
        set length 0
        set last ""
        while 1 {
            set loads [chain_loads $net]
            if {[llength $loads] > 1} {
                chain_fault "chain $index forks at net [$net getName]"
                break
            }
            if {[llength $loads] == 0} {
                break
            }
            lassign [lindex $loads 0] kind object
            if {$kind eq "buffer"} {
                set net $object
                continue
            }
            set flop $object
            if {[dict exists $on_chain [$flop getName]]} {
                chain_fault "[$flop getName] lies on chain $index and chain [dict get $on_chain [$flop getName]]"
                break
            }
            dict set on_chain [$flop getName] $index
            set clock [clock_source [$flop findITerm CLK]]
            if {$clock ne $domain} {
                chain_fault "[$flop getName] on chain $index of $domain is clocked from '$clock'"
            }
            incr length
            set last $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
        set reaches_out [expr {$net ne "NULL" && "scan_out\[$index\]" in [reach $net]}]
        if {!$reaches_out} {
            chain_fault "chain $index does not end at scan_out\[$index\]"
        }
        if {$length == 0} {
            chain_fault "chain $index holds no flops"
        } elseif {[is_sync_first_stage $last $domain]} {
            chain_fault "chain $index ends on synchronizer stage [$last getName]"
        }
        puts [format "      chain %2d %-9s %6d flops" $index $domain $length]
    }
}

set scan_count 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_count
        if {[is_sync_first_stage $inst [clock_source [$inst findITerm CLK]]]} {
            incr sync_stages
        }
        if {![dict exists $on_chain [$inst getName]]} {
            chain_fault "[$inst getName] lies on no chain"
        }
    }
}

# At the top the partitions' chains pass through: scan_in[4p+k] and
# scan_out[4p+k] meet port k of partition p
if {[info exists scan_partitions]} {
    set position 0
    foreach name $scan_partitions {
        set inst [$block findInst $name]
        for {set k 0} {$k < 4} {incr k} {
            set index [expr {4 * $position + $k}]
            set in_net  [[$block findBTerm "scan_in\[$index\]"] getNet]
            set out_net [[$inst findITerm "scan_out\[$k\]"] getNet]
            if {$in_net eq "NULL" || "$name/scan_in\[$k\]" ni [reach $in_net]} {
                chain_fault "port scan_in\[$index\] does not reach $name/scan_in\[$k\]"
            }
            if {$out_net eq "NULL" || "scan_out\[$index\]" ni [reach $out_net]} {
                chain_fault "$name/scan_out\[$k\] does not reach port scan_out\[$index\]"
            }
        }
        incr position
    }
}

# Each chain passes a register of its own clock next to each of its scan
# pins, and that register serves nothing else
if {[info exists scan_port_clocks]} {
    set registers 0
    foreach {domain indexes} $scan_port_clocks {
        foreach index $indexes {
            foreach side {in out} {
                set port "scan_${side}\[$index\]"
                set inst [$block findInst "scan_${side}_register_$index"]
                if {$inst eq "NULL"} {
                    chain_fault "$port has no port register"
                    continue
                }

                # Port and register meet through buffers alone
                if {$side eq "in"} {
                    set net [[$block findBTerm $port] getNet]
                    set expected [list [$inst getName]/D]
                } else {
                    set net [[$inst findITerm QN] getNet]
                    set expected [list $port]
                }
                set reached {}
                if {$net ne "NULL"} {
                    foreach name [reach $net 0] {
                        if {$side eq "in" && $name eq $port} {
                            continue
                        }
                        if {![regexp {^(.*)/(A)$} $name -> buffer] || ![regexp {^(BUF|INV|HB)} [[[$block findInst $buffer] getMaster] getName]]} {
                            lappend reached $name
                        }
                    }
                }
                if {$reached ne $expected} {
                    chain_fault "[$inst getName] does not meet $port alone"
                }
                set clock [clock_source [$inst findITerm CLK]]
                if {$clock ne $domain} {
                    chain_fault "[$inst getName] is clocked from '$clock', its chain from $domain"
                }
                set box [$inst getBBox]
                lassign [list [[[$block findBTerm $port] getBBox] xMin] [[[$block findBTerm $port] getBBox] yMin]] px py
                set gap [um [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]]
                if {$gap > $scan_port_reach} {
                    chain_fault [format "%s lies %.1f um from %s" [$inst getName] $gap $port]
                }
                incr registers
            }
        }
    }
    if {$chain_faults == 0} {
        pass "scan: $registers port registers, each within $scan_port_reach um of its pin"
    }
}

if {$chain_faults == 0} {
    pass "scan: $scan_count flops, each on exactly one chain of its own clock, none ending on one of $sync_stages synchronizer first stages"
} elseif {$chain_faults > 10} {
    fail "scan: [expr {$chain_faults - 10}] more faults"
}

# ---- Verdict --------------------------------------------------------------

if {[llength $failures] > 0} {
    puts "check_floorplan $level: [llength $failures] failed"
    exit 1
}
puts "check_floorplan $level: passed"
