# ---------------------------------------------------------------------------
# unit_cells.tcl
# gatesyn cell counts of one level by unit
# ---------------------------------------------------------------------------

# gatesyn tools/unit_cells.tcl LEVEL OUT_DIR FLAT_NETLIST SOURCES..
set unit_level   [lindex $argv 0]
set unit_dir     [lindex $argv 1]
set flat_netlist [lindex $argv 2]
set unit_sources [lrange $argv 3 end]

# The units may add up to at most this far from the flat netlist, in percent.
# No logic is shared across a kept border, which puts the tracker's units
# about 9% above its flat netlist.
set max_difference_pct 10.0

# ---- Units ----------------------------------------------------------------

# Each unit takes the cells whose instance path matches its pattern, of the
# kind given (all, flops or logic), and the first unit that matches wins.
# The WCB's own module holds the entry registers, the per-counter entry
# write, the tag compare of the update ports, the writeback read and the
# forward adders. Its flops are counted as storage and the rest as entry
# update.
set units {
    bce_bank {
        {"Lookup arbiter and input registers"   {^u_(arbiter|input)/}                 all}
        {"WCB storage"                          {^u_wcb/[^/]+$}                       flops}
        {"WCB entry update and writeback read"  {^u_wcb/[^/]+$}                       logic}
        {"WCB merge of the four update ports"   {^u_wcb/u_(merge|alloc)/}             all}
        {"WCB forward to the four lookups"      {^u_wcb/g_lookup\[[0-3]\]\.u_port/}   all}
        {"WCB register clock gates"             {^u_wcb/g_entry\[[0-9]+\]\.u_(tag|idle)_gate/} all}
        {"Age order"                            {^u_wcb/u_age/}                       all}
        {"Fill and writeback control"           {^u_(fill|clear)/}                    all}
        {"Vote"                                 {^u_vote/}                            all}
        {"Ring node with status"                {^u_(ring|status|cfg_xfer)/}          all}
        {"Array clock gates"                    {^g_array\[[0-3]\]\.u_sram/}          all}
        {"Bank level"                           {^[^/]+$}                             all}
    }
    bce_tracker {
        {"Per-block state"                      {^u_(blocks|branches|resolve)/}       all}
        {"Record and payload write"             {^u_record/}                          all}
        {"Checkpoints"                          {^u_checkpoint/}                      all}
        {"Flush and squash select"              {^u_flush/}                           all}
        {"Retire queue and training source"     {^u_retire/}                          all}
        {"Counts"                               {^u_count/}                           all}
        {"Priority and throttle"                {^u_priority/}                        all}
        {"Ring node"                            {^u_ring/}                            all}
        {"Array clock gates"                    {^u_payload[01]/}                     all}
        {"Tracker level"                        {^[^/]+$}                             all}
    }
    dunnart_bce {
        {"History and hash"                     {^u_hash/}                            all}
        {"Fan-out and result collection"        {^u_(input|result|train|ready)/}      all}
        {"East registers"                       {^u_east/}                            all}
        {"Ring node"                            {^u_ring/}                            all}
        {"Resets"                               {^u_reset/}                           all}
        {"Top level"                            {^[^/]+$}                             all}
    }
}
if {![dict exists $units $unit_level]} {
    error "no units for level $unit_level"
}

# ---- Synthesis with the hierarchy kept ------------------------------------

# Every module is built where it stands, with the ports of its text, so that
# no logic moves between units. The rest is the flat synthesis script.
set_keep_hierarchy -all -in_place
set argv [list $unit_level $unit_dir/$unit_level {*}$unit_sources]
source tools/synth.tcl

# ---- Count by unit --------------------------------------------------------

foreach unit [dict get $units $unit_level] {
    set name [lindex $unit 0]
    set unit_cells($name) 0
    set unit_flops($name) 0
}
set unassigned {}
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
        incr macros
        continue
    }
    set path [get_property $cell full_name]
    set flop [regexp {^(DFF|SDF)} $master]
    set owner ""
    foreach unit [dict get $units $unit_level] {
        lassign $unit name pattern kind
        if {$kind eq "flops" && !$flop} {
            continue
        }
        if {$kind eq "logic" && $flop} {
            continue
        }
        if {[regexp $pattern $path]} {
            set owner $name
            break
        }
    }
    if {$owner eq ""} {
        lappend unassigned $path
        continue
    }
    incr unit_cells($owner)
    incr unit_flops($owner) $flop
}

# ---- Flat netlist ---------------------------------------------------------

# Standard cells of the level's own synthesized netlist, counted from its text
set flat_cells 0
if {[file readable $flat_netlist]} {
    set netlist [open $flat_netlist]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s+\S+_ASAP7_75t_(R|L|SL)\s} $line]} {
            incr flat_cells
        }
    }
    close $netlist
}

# ---- Report ---------------------------------------------------------------

set failures {}
set report [open $unit_dir/$unit_level.txt w]
puts $report "Cells by unit, $unit_level, hierarchy kept"
puts $report ""
puts $report [format "%-38s %8s %8s %7s" Unit Cells Flops Share]
set total 0
foreach unit [dict get $units $unit_level] {
    set total [expr {$total + $unit_cells([lindex $unit 0])}]
}
foreach unit [dict get $units $unit_level] {
    set name [lindex $unit 0]
    puts $report [format "%-38s %8d %8d %6.1f%%" $name $unit_cells($name) $unit_flops($name) \
        [expr {100.0 * $unit_cells($name) / max($total, 1)}]]
    if {$unit_cells($name) == 0} {
        lappend failures "unit \"$name\" has no cells"
    }
}
puts $report [format "%-38s %8d" "Units total" $total]
puts $report [format "%-38s %8d" "Unassigned" [llength $unassigned]]
puts $report [format "%-38s %8d" "Macros and partitions" $macros]
puts $report ""

if {$flat_cells == 0} {
    lappend failures "no standard cells read from $flat_netlist"
    set difference_pct 0.0
} else {
    set difference_pct [expr {100.0 * ($total - $flat_cells) / $flat_cells}]
    puts $report [format "%-38s %8d" "Flat synthesis" $flat_cells]
    puts $report [format "%-38s %8d %+7.2f%%" "Difference" [expr {$total - $flat_cells}] $difference_pct]
    if {abs($difference_pct) > $max_difference_pct} {
        lappend failures [format "units %d against flat %d, %+.2f%% (limit %.1f%%)" \
            $total $flat_cells $difference_pct $max_difference_pct]
    }
}
foreach path [lrange $unassigned 0 9] {
    lappend failures "unassigned cell $path"
}
close $report

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s unit_cells.%s %d cells in units, %d flat, %+.2f%%" \
    $verdict $unit_level $total $flat_cells $difference_pct]
foreach failure $failures {
    puts "FAIL unit_cells.$unit_level $failure"
}
if {[llength $failures]} {
    exit 1
}
