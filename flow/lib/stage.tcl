# Stage helpers

proc set_routing_rc {} {
    source $::platform_dir/setRC.tcl
    # The platform gives the supply layers no resistance, which stops drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
}

proc open_stage {name} {
    puts "reading $name.odb"
    read_db $::build_dir/$name.odb
    set_routing_rc
}

proc save_stage {name} {
    set path $::build_dir/$name.odb
    write_db $path.part
    file rename -force $path.part $path
    puts "wrote $name.odb"
}

# Read an SDC and stop on any warning, so a name that matches nothing is an error.
proc read_constraints {path} {
    utl::teeStringBegin
    set failed [catch {source $path} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "$path: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "$path: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    puts "read [file tail $path] without warnings"
}

# Instances of one master whose names match a pattern, with the captured fields.
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set fields [regexp -inline -- $pattern [plain_name [$inst getName]]]
        if {![llength $fields]} continue
        lappend found [list $inst {*}[lrange $fields 1 end]]
    }
    return [lsort -index 1 $found]
}

# An instance name without the escapes that the netlist reader keeps
proc plain_name {name} {
    return [string map {\\\[ \[ \\\] \]} $name]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
