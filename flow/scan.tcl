# ---------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
# ---------------------------------------------------------------------------

# ---- Flop swap ------------------------------------------------------------

# The kit's SDFH flops are the scan twins of DFFHQN (same QN output), but the
# database swaps masters only between cells with the same pins, so each flop is
# rebuilt under its own name.
proc swap_scan_flops {enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $enable_port]
    set swapped 0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ---- Clock domains --------------------------------------------------------

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that feeds it.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# First stage of a synchronizer: its D comes from a flop of the other clock,
# at most through buffers and inverters
proc is_sync_first_stage {flop domain} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        set clock_pin [$driver findITerm CLK]
        return [expr {$clock_pin ne "NULL" && [clock_port_of $clock_pin] ni [list $domain ""]}]
    }
    return 0
}

# ---- Chain order ----------------------------------------------------------

# Flops are split into equal groups from west to east
proc split_by_x {flops count} {
    set located [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[$flop getLocation]}]]
    set size [expr {int(ceil([llength $located] / double($count)))}]
    set groups {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend groups [lrange $located [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    }
    return $groups
}

# A group is walked in bands of band_height, turning at the end of each
# band. Of the four ways to walk it (bands up or down, first band east or
# west) the one with the shortest wires to its scan ports is taken. With
# scan_order from_input, the walk whose first flop lies nearest scan_in is
# taken instead, and the wire to scan_out only breaks a tie.
proc order_group {group band_height from to} {
    set band [expr {int($band_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set from_input [expr {[info exists ::scan_order] && $::scan_order eq "from_input"}]
    set best ""
    foreach upward {1 0} {
        foreach eastward {1 0} {
            set keyed {}
            foreach entry $group {
                lassign $entry flop x y
                set row [expr {$upward ? $y / $band : -($y / $band)}]
                set key [expr {($row % 2 == 0) == $eastward ? $x : -$x}]
                lappend keyed [list $flop $row $key $x $y]
            }
            set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
            set reach [distance $from [lrange [lindex $keyed 0] 3 4]]
            set cost  [expr {$reach + [distance [lrange [lindex $keyed end] 3 4] $to]}]
            set score [expr {$from_input ? $reach : $cost}]
            if {$best eq "" || $score < $best_score || ($score == $best_score && $cost < $best_cost)} {
                set best [lmap entry $keyed {lindex $entry 0}]
                set best_score $score
                set best_cost $cost
            }
        }
    }
    return $best
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain must not end on a synchronizer's first stage, so the last flop
# that is no such stage is moved to the end.
proc move_sync_from_end {chain domain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_sync_first_stage [lindex $chain $index] $domain]} {
            set flop [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $flop]]
        }
    }
    error "scan chain of $domain holds only synchronizer stages"
}

# ---- Stitching ------------------------------------------------------------

proc connect_chain {chain index} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[$flop getName]"]
            $output connect $previous
        }
    }

    # The scan output is tied low in the RTL: its tie cell goes
    set out [$block findBTerm "scan_out\[$index\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
        $out disconnect
        remove_dead_ties $tied
    }
    $out connect $previous
}

# Removes the tie cell that held the port low, with any buffers or
# inverters that synthesis put between them, once nothing reads their nets
proc remove_dead_ties {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            return
        }
    }
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$input ne "NULL"} {
                remove_dead_ties $input
            }
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# chains: clock port, then the scan port indexes of its chains
proc stitch_scan_chains {chains band_height report} {
    set by_domain {}
    foreach flop [scan_flops] {
        set domain [clock_port_of [$flop findITerm CLK]]
        if {![dict exists $chains $domain]} {
            error "scan flop [$flop getName] is clocked from '$domain', which has no chain"
        }
        dict lappend by_domain $domain $flop
    }

    set channel [open $report w]
    puts $channel [format "%-6s %-10s %6s  %-s" chain clock flops "first ... last"]
    dict for {domain indexes} $chains {
        if {![dict exists $by_domain $domain]} {
            error "no scan flops on $domain"
        }
        set groups [split_by_x [dict get $by_domain $domain] [llength $indexes]]
        foreach index $indexes group $groups {
            set chain [order_group $group $band_height \
                [port_location "scan_in\[$index\]"] [port_location "scan_out\[$index\]"]]
            set chain [move_sync_from_end $chain $domain]
            connect_chain $chain $index
            puts $channel [format "%-6d %-10s %6d  %s ... %s" $index $domain [llength $chain] \
                [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        }
    }
    close $channel
}

# ---- Scan port registers --------------------------------------------------

# Moves every cell pin of a net onto a new net and leaves the ports behind
proc split_from_ports {net name} {
    set moved [odb::dbNet_create [ord::get_db_block] $name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $moved
    }
    return $moved
}

proc place_near_port {inst port} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    lassign [port_location $port] x y
    set x [expr {max($x, [$core xMin])}]
    set x [expr {min($x, [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {max($y, [$core yMin])}]
    set y [expr {min($y, [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Each chain gets a plain register of its own clock next to its scan_in and
# its scan_out pin. Chain ends lie up to the far end of the die, and the
# SDFH scan input stays timed with scan_en held low, so without these
# registers functional-mode paths would cross the die to and from the pins.
proc register_scan_ports {port_clocks master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set count  0
    foreach {clock indexes} $port_clocks {
        set clock_net [port_net $clock]
        foreach index $indexes {
            set in_port  "scan_in\[$index\]"
            set out_port "scan_out\[$index\]"

            set in_net [port_net $in_port]
            set loads  [split_from_ports $in_net "scan_in_registered_$index"]
            set flop   [odb::dbInst_create $block $master "scan_in_register_$index"]
            [$flop findITerm D]   connect $in_net
            [$flop findITerm CLK] connect $clock_net
            [$flop findITerm QN]  connect $loads
            place_near_port $flop $in_port

            set out_net [[$block findBTerm $out_port] getNet]
            if {$out_net eq "NULL"} {
                error "$out_port is not connected"
            }
            set chain_end [split_from_ports $out_net "scan_out_unregistered_$index"]
            set flop [odb::dbInst_create $block $master "scan_out_register_$index"]
            [$flop findITerm D]   connect $chain_end
            [$flop findITerm CLK] connect $clock_net
            [$flop findITerm QN]  connect $out_net
            place_near_port $flop $out_port
            incr count 2
        }
    }
    return $count
}
