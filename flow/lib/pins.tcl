# Pin table

# Read the pin table into rows sorted by edge and order
# A malformed line stops the flow, since a pin that is silently dropped would
# move every pin after it.
proc read_pin_table {path} {
    set columns {port bits edge layer order position pitch}
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    set rows {}
    set header 0
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        set fields [lmap field [split $line ,] {string trim $field}]
        if {!$header} {
            if {$fields ne $columns} {
                error "$path:$number: the header must read [join $columns ,]"
            }
            set header 1
            continue
        }
        if {[llength $fields] != [llength $columns]} {
            error "$path:$number: [llength $fields] fields, [llength $columns] expected"
        }
        set row [dict create source $number]
        foreach column $columns field $fields {
            dict set row $column $field
        }
        dict with row {
            if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $port]} {
                error "$path:$number: bad port name '$port'"
            }
            if {$edge ni {west south}} {
                error "$path:$number: edge '$edge' is not west or south"
            }
            if {![string is integer -strict $order] || $order < 1} {
                error "$path:$number: order '$order' is not a positive integer"
            }
            if {![string is double -strict $position]} {
                error "$path:$number: position '$position' is not a number"
            }
            if {$bits eq ""} {
                if {$pitch ne ""} {
                    error "$path:$number: a pitch is given for the single pin $port"
                }
            } else {
                if {![regexp {^(\d+):(\d+)$} $bits -> first last]} {
                    error "$path:$number: bits '$bits' must read first:last"
                }
                if {![string is double -strict $pitch] || $pitch == 0} {
                    error "$path:$number: bus $port needs a pitch other than zero"
                }
            }
        }
        lappend rows $row
    }
    if {!$header} {
        error "$path: no header line"
    }

    # Check that each edge counts its ports 1, 2, 3 and so on
    set sorted {}
    foreach edge {west south} {
        set edge_rows {}
        foreach row $rows {
            if {[dict get $row edge] eq $edge} {
                lappend edge_rows $row
            }
        }
        set edge_rows [lsort -command {apply {{a b} {
            expr {[dict get $a order] - [dict get $b order]}
        }}} $edge_rows]
        set expected 1
        foreach row $edge_rows {
            if {[dict get $row order] != $expected} {
                error "$path:[dict get $row source]: [dict get $row port] has order [dict get $row order] on the $edge edge, $expected expected"
            }
            incr expected
        }
        lappend sorted {*}$edge_rows
    }
    return $sorted
}

# Expand the rows into one entry a pin: name, edge, layer and position in um
proc pin_table_bits {rows} {
    set pins {}
    foreach row $rows {
        dict with row {
            if {$bits eq ""} {
                lappend pins [list $port $edge $layer $position]
                continue
            }
            regexp {^(\d+):(\d+)$} $bits -> first last
            set step [expr {$first > $last ? -1 : 1}]
            set index 0
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend pins [list "$port\[$bit\]" $edge $layer [expr {$position + $index * $pitch}]]
                incr index
            }
        }
    }
    return $pins
}
