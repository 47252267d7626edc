# ---------------------------------------------------------------------------
# pin_summary.tcl
# Pins of a routed DEF by edge and layer
# ---------------------------------------------------------------------------

# Usage: tclsh scripts/pin_summary.tcl LEVEL.def

set def_file [lindex $argv 0]

# The header and the pins come before the components and nets, so the
# file is read only up to the end of the pins
set channel [open $def_file]
set pin_text ""
set in_pins 0
while {[gets $channel line] >= 0} {
    regexp {^DESIGN (\S+)} $line -> design
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
    regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_llx die_lly die_urx die_ury
    if {[string match "PINS *" $line]} {
        set in_pins 1
    } elseif {[string match "END PINS*" $line]} {
        set in_pins 2
        break
    } elseif {$in_pins} {
        append pin_text "\n" $line
    }
}
close $channel
if {![info exists dbu] || ![info exists die_urx] || $in_pins != 2} {
    error "$def_file: no units, die area or pins"
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# ---- Pin records ----------------------------------------------------------

# A record runs from its '- NAME' line to the ';' that ends it
set signal_pins {}
set supply_pins {}
foreach record [regexp -all -inline {\n\s*- [^;]*;} $pin_text] {
    regexp -- {- (\S+)} $record -> name
    set use SIGNAL
    regexp {\+ USE (\w+)} $record -> use
    set shapes [regexp -all -inline {LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record]
    if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $record -> x y]} {
        error "$def_file: pin $name is not placed"
    }
    if {$use in {POWER GROUND}} {
        foreach {all layer llx lly urx ury} $shapes {
            lappend supply_pins [list $name $layer [expr {$x + $llx}] [expr {$y + $lly}] [expr {$x + $urx}] [expr {$y + $ury}]]
        }
        continue
    }
    if {[llength $shapes] != 6} {
        error "$def_file: pin $name has [expr {[llength $shapes] / 6}] shapes"
    }
    set layer [lindex $shapes 1]

    set gaps [dict create \
        west  [expr {$x - $die_llx}] \
        east  [expr {$die_urx - $x}] \
        south [expr {$y - $die_lly}] \
        north [expr {$die_ury - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set along [expr {$edge in {north south} ? $x - $die_llx : $y - $die_lly}]

    # Bus bits fold into one group per edge
    regsub {\[\d+\]$} $name {} group
    dict lappend signal_pins [list $edge $group] [list $along $layer]
}

# ---- Report ---------------------------------------------------------------

puts "design   $design"
puts "die_um   [microns [expr {$die_urx - $die_llx}]] x [microns [expr {$die_ury - $die_lly}]]"
puts ""
puts [format "%-6s %-16s %5s %-16s %10s %10s" edge group bits layers from_um to_um]
set totals {}
foreach key [lsort -index 0 [lsort -index 1 [dict keys $signal_pins]]] {
    lassign $key edge group
    set pins [lsort -integer -index 0 [dict get $signal_pins $key]]
    set layers {}
    foreach pin $pins {
        dict incr layers [lindex $pin 1]
        dict incr totals "$edge [lindex $pin 1]"
    }
    set layer_text [join [lmap {layer count} [lsort -stride 2 $layers] {string cat $layer " " $count}] ", "]
    puts [format "%-6s %-16s %5d %-16s %10s %10s" $edge $group [llength $pins] $layer_text \
        [microns [lindex $pins 0 0]] [microns [lindex $pins end 0]]]
}

puts ""
puts [format "%-6s %-6s %5s" edge layer pins]
foreach key [lsort [dict keys $totals]] {
    puts [format "%-6s %-6s %5d" {*}$key [dict get $totals $key]]
}

# Straps run the length of the shape's longer side
puts ""
puts [format "%-6s %-6s %-10s %6s %10s %10s %10s %10s" supply layer direction shapes width_um length_um first_um pitch_um]
set straps {}
foreach pin $supply_pins {
    lassign $pin name layer llx lly urx ury
    set width  [expr {$urx - $llx}]
    set height [expr {$ury - $lly}]
    if {$height >= $width} {
        dict lappend straps [list $name $layer vertical $width $height] $llx
    } else {
        dict lappend straps [list $name $layer horizontal $height $width] $lly
    }
}
dict for {key starts} $straps {
    lassign $key name layer direction width length
    set starts [lsort -integer $starts]
    set steps  [lsort -unique -integer [lmap first [lrange $starts 0 end-1] next [lrange $starts 1 end] {expr {$next - $first}}]]
    if {[llength $steps] == 0} {
        set pitch -
    } elseif {[llength $steps] == 1} {
        set pitch [microns [lindex $steps 0]]
    } else {
        set pitch "[microns [lindex $steps 0]]..[microns [lindex $steps end]]"
    }
    puts [format "%-6s %-6s %-10s %6d %10s %10s %10s %10s" $name $layer $direction [llength $starts] \
        [microns $width] [microns $length] [microns [lindex $starts 0]] $pitch]
}
