# ldpc_dec abstract against the flat block
source scripts/abstract_ports.tcl
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(DROPIN_DIR)
set name $::env(DROPIN_VIEW)
set tolerance $::env(DROPIN_TOLERANCE_PS)

# Read the late and early views and time them with the block's constraints
foreach side {max min} {
    set path $views_dir/${name}_$side.lib
    if {![file exists $path]} {
        error "no view $path"
    }
    read_liberty -$side $path
}
write_abstract_wrapper ${name}_max $work_dir/${name}_wrapper.v
time_abstract $work_dir/${name}_wrapper.v $views_dir/$name.sdc

# Compare every port with the flat block
set differences [slack_differences [read_port_report $views_dir/${name}_ports.txt] [port_slacks]]
set failures {}
set worst 0.0
dict for {port pair} $differences {
    foreach difference $pair side {setup hold} {
        set worst [expr {max($worst, abs($difference))}]
        if {abs($difference) > $tolerance} {
            lappend failures [format "%s %s %+.1f ps" $port $side $difference]
        }
    }
}
puts [format "%s: %d ports, abstract within %.2f ps of the flat block" $name [dict size $differences] $worst]
if {[llength $failures]} {
    puts "FAIL $name: [llength $failures] port checks differ by more than $tolerance ps, first [join [lrange $failures 0 3] {, }]"
    exit 1
}
puts "pass $name: every port within $tolerance ps"
