# Stage checks that stop the flow

# Stop on unconstrained endpoints, unclocked registers and other timing setup faults
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
    set log [utl::teeStringEnd]
    set faults [regexp -all -inline -line {^Warning: .*$} $log]
    if {[llength $faults]} {
        error "timing setup: [join $faults {; }]"
    }
    puts "timing setup is clean: every endpoint constrained, every register clocked"
}

# Stop on a macro that is unplaced, outside the core, off the site grid or overlapping another
proc check_macros_legal {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [dbu $::site_width]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [plain_name [$inst getName]]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % [dbu $::row_height]} {
            lappend faults "$name is off the placement grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
    puts "macros are fixed, inside the core, on the grid and apart ([expr {[llength $boxes] / 2}] checked)"
}

# Stop on an unconnected supply pin and, with grid set, on a grid that does
# not reach the block pins
proc check_supplies {{grid 1}} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, first [lindex $open 0]"
    }
    if {!$grid} {
        puts "every supply pin is connected"
        return
    }
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net]} {
            error "$net grid is not connected throughout"
        }
    }
    puts "every supply pin is connected and both grids reach their pins"
}
