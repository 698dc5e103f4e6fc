# Clock tree check of ldpc_dec
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set report_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
set label "check-clock-tree $corner $mode"
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

proc fail {message} {
    puts "$::label FAIL: $message"
    exit 1
}

if {$corner ni {SS TT FF}} {
    fail "unknown corner $corner"
}
# Targets of the clock tree, from the specification's clocking section
# Mean insertion delay, skew across the flops, distance of a port register
# from the flops' mean, and clock pin slew, in ps, for each corner.
set targets {
    SS {insertion 520 skew 130 port 40 slew 75}
    TT {insertion 420 skew 110 port 40 slew 54}
    FF {insertion 360 skew 100 port 40 slew 50}
}
set target [dict get $targets $corner]

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    fail "no database to check"
}
set sdc_file constraints/ldpc_dec_$mode.sdc
if {![file exists $sdc_file]} {
    fail "no constraints for mode $mode"
}
file mkdir $report_dir
set report_file $report_dir/clock_tree_${corner}_$mode.txt
puts "reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Trace the clock network from the clk port
# Buffers and inverters are tree cells, clock gates pass the clock on, and
# a flop or macro ends the trace.
set flop_pattern {^(SDF|DFF|DHL|DLL|ASYNC_DFF)}
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clk port or net"
}
set tree_cells [dict create]
set gates [dict create]
set sink_count 0
set root_sinks 0
set dummy_loads 0
set nets [list [$port getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || [regexp $flop_pattern $master]} {
                incr sink_count
                if {$net eq [$port getNet]} {
                    incr root_sinks
                }
                continue
            }
            if {[dict exists $tree_cells $inst] || [dict exists $gates $inst]} continue
            if {[string match ICG* $master]} {
                dict set gates $inst 1
            } else {
                dict set tree_cells $inst 1
            }
            set driving 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                    set driving 1
                }
            }
            if {!$driving} {
                incr dummy_loads
            }
        }
    }
    set nets $next
}
puts "clock network: [dict size $tree_cells] buffers and inverters ($dummy_loads of them dummy loads), [dict size $gates] clock gates, $sink_count clock pins ($root_sinks on the port net)"
if {[dict size $tree_cells] == 0} {
    fail "no clock tree: clk reaches $sink_count clock pins through no buffer ($root_sinks directly from the port net)"
}

# Read this corner's timing views
# Only the Vt flavours that the design uses are read. The SRAM macros have
# one typical view, which serves every corner. Taps and fill need none.
set masters [dict create]
set flavours [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    if {![regexp {_(SL|L|R)$} [$master getName] -> suffix]} {
        fail "[$master getName] has no threshold suffix"
    }
    dict set masters [$master getName] 1
    dict set flavours [dict get {SL SLVT L LVT R RVT} $suffix] 1
}
set lib_dir $platform_dir/lib/NLDM
foreach vt [dict keys $flavours] {
    # The kit holds two SIMPLE RVT views; the dates are those the flow reads
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        if {[llength $files] != 1} {
            fail "expected one $group $vt $corner library, found [llength $files]"
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}
puts "read the $corner views of [join [dict keys $flavours] {, }] and the macros"

# Stop on a cell that has no timing view, since STA would leave it untimed
foreach master [dict keys $masters] {
    if {![llength [get_lib_cells -quiet */$master]]} {
        fail "$master has no $corner timing view"
    }
}

# Read the constraints with the tree built
# set_max_transition is wrapped while the SDC is read, so that a clock-path
# slew limit, which STA does not report back, is recorded here.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend ::clock_slew_limits $word
                break
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_constraints $sdc_file
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# Judge only the slew limit in the shift mode
# With scan_en held at 1 no rising edge passes a clock gate in STA, so the
# functional mode alone measures insertion delay and skew.
if {$mode ne "func" && ![llength $clock_slew_limits]} {
    set channel [open $report_file w]
    puts $channel "Clock tree of $::env(CHECK_DB), corner $corner, mode $mode"
    puts $channel "the SDC sets no clock-path slew limit, so nothing is measured in this mode"
    close $channel
    puts [exec cat $report_file]
    puts "$label PASS: no clock-path slew limit in this mode"
    exit 0
}

# Load the parasitics that the database allows
# A routed database is extracted, a globally routed one is estimated from
# its routes and a placed one from its placement, unless SPEF_FILE names one.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
set_routing_rc
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "read from $::env(SPEF_FILE)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $report_dir/clock_tree_$corner.spef
    read_spef $report_dir/clock_tree_$corner.spef
    set parasitics "extracted from the routed wires of $routed nets"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "parasitics $parasitics"

# Sort the clock pins into flops and macros
set flop_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    lappend flop_pins $pin
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach lib_pin [get_lib_pins */[$master getName]/*] {
        if {[get_property $lib_pin is_clock]} {
            lappend macro_pins [get_pins [$inst getName]/[get_property $lib_pin name]]
        }
    }
}

# Find the registers on port paths
# An input reaches a register's data pin through logic, or a register drives
# an output through logic. The clock, inputs held by case analysis and the
# scan pins of the flops are left out.
set data_pins [dict create]
set register_insts [dict create]
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SE"} continue
    dict set data_pins [sta::sta_to_db_pin $pin] 1
}
foreach cell [all_registers -cells] {
    dict set register_insts [sta::sta_to_db_inst $cell] 1
}
proc registers_beside {nets direction} {
    set found [dict create]
    set visited [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$direction eq "forward" ? [$iterm getIoType] ne "INPUT" : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $::register_insts $inst]} {
                    if {$direction eq "backward" || [dict exists $::data_pins $iterm]} {
                        dict set found $inst 1
                    }
                    continue
                }
                if {[dict exists $visited $inst] || [dict exists $::gates $inst]} continue
                dict set visited $inst 1
                foreach other [$inst getITerms] {
                    set wanted [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$wanted && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getName] eq "clk"} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs [$bterm getNet]
    } elseif {[sta::pin_case_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] eq "X"} {
        lappend inputs [$bterm getNet]
    }
}
set port_registers [dict merge [registers_beside $inputs forward] [registers_beside $outputs backward]]
set port_pins {}
foreach pin $flop_pins {
    if {[dict exists $port_registers [sta::sta_to_db_inst [$pin instance]]]} {
        lappend port_pins $pin
    }
}
puts "clock pins: [llength $flop_pins] flops, [llength $macro_pins] macro pins, [llength $port_pins] registers on port paths"

# Measure the clock arrival at every clock pin
# The insertion delay of a pin is taken midway between its early and late
# arrival, since the SDC derates both. Only the functional mode judges them.
set unclocked {}
set arrivals [dict create]
foreach pin [concat $flop_pins $macro_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![llength [get_property $pin clocks]] || ![string is double -strict $early] || ![string is double -strict $late]
            || abs($late) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict set arrivals $pin [list [expr {($early + $late) / 2.0}] $early $late]
}
proc summary {name pins} {
    set delays {}
    set earliest ""
    set latest ""
    foreach pin $pins {
        if {![dict exists $::arrivals $pin]} continue
        lassign [dict get $::arrivals $pin] delay early late
        lappend delays $delay
        if {$earliest eq "" || $early < [lindex $earliest 1]} {
            set earliest [list [get_full_name $pin] $early]
        }
        if {$latest eq "" || $late > [lindex $latest 1]} {
            set latest [list [get_full_name $pin] $late]
        }
    }
    if {![llength $delays]} {
        return [list [format "%-16s %7d  no clocked pins" $name 0] {}]
    }
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set line [format "%-16s %7d %8.1f %8.1f %8.1f %8.1f" $name [llength $delays] $low $mean $high [expr {$high - $low}]]
    append line [format "\n    earliest %s (early arrival %.1f)\n    latest   %s (late arrival %.1f)" \
        [plain_name [lindex $earliest 0]] [lindex $earliest 1] [plain_name [lindex $latest 0]] [lindex $latest 1]]
    return [list $line $mean]
}

# Measure the clock slew
# The flops' clock pins are held to the target. Where the SDC limits the
# clock-path slew, every pin of the tree is held to that limit too.
set slew_lines {}
set slew_over 0
set target_misses {}
set tree_pins [list [get_ports clk]]
foreach inst [concat [dict keys $tree_cells] [dict keys $gates]] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin is_clock]} {
            lappend tree_pins $pin
        }
    }
}
set checks [list "flop clock pins" $flop_pins [dict get $target slew]]
if {[llength $clock_slew_limits]} {
    lappend checks "clock-path pins" [concat $tree_pins $flop_pins $macro_pins] [tcl::mathfunc::min {*}$clock_slew_limits]
} else {
    lappend slew_lines "the SDC sets no clock-path slew limit"
}
foreach {name pins slew_limit} $checks {
    set worst ""
    set unmeasured 0
    set over 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            incr unmeasured
            continue
        }
        if {$worst eq "" || $slew > [lindex $worst 1]} {
            set worst [list [get_full_name $pin] $slew]
        }
        if {$slew > $slew_limit} {
            incr over
        }
    }
    lappend slew_lines [format "%s: slew limit %.1f ps, %d pins measured, %d over, worst %.1f ps at %s" \
        $name $slew_limit [expr {[llength $pins] - $unmeasured}] $over [lindex $worst 1] [plain_name [lindex $worst 0]]]
    if {$unmeasured} {
        lappend slew_lines "$unmeasured $name have no slew"
    }
    incr slew_over [expr {$over + $unmeasured}]
}

# Write the report
set channel [open $report_file w]
puts $channel "Clock tree of $::env(CHECK_DB), corner $corner, mode $mode"
puts $channel "parasitics $parasitics"
puts $channel "[dict size $tree_cells] buffers and inverters ($dummy_loads of them dummy loads), [dict size $gates] clock gates"
puts $channel ""
if {$mode eq "func"} {
    puts $channel [format "%-16s %7s %8s %8s %8s %8s   (ps)" group pins min mean max skew]
    lassign [summary flops $flop_pins] line flop_mean
    puts $channel $line
    lassign [summary macros $macro_pins] line
    puts $channel $line
    lassign [summary "port registers" $port_pins] line
    puts $channel $line
    if {$flop_mean ne "" && [llength $port_pins]} {
        set spread 0
        foreach pin $port_pins {
            if {[dict exists $arrivals $pin]} {
                set spread [expr {max($spread, abs([lindex [dict get $arrivals $pin] 0] - $flop_mean))}]
            }
        }
        puts $channel [format "port registers lie within %.1f ps of the flops' mean insertion delay" $spread]
        set deviations {}
        foreach pin $port_pins {
            if {[dict exists $arrivals $pin]} {
                set delay [lindex [dict get $arrivals $pin] 0]
                lappend deviations [list [plain_name [get_full_name $pin]] $delay [expr {$delay - $flop_mean}]]
            }
        }
        puts $channel "port registers farthest from the mean (insertion delay, distance):"
        foreach item [lrange [lsort -real -decreasing -index 2 [lmap item $deviations {
                lreplace $item 2 2 [expr {abs([lindex $item 2])}]}]] 0 11] {
            puts $channel [format "    %-50s %7.1f %7.1f" {*}$item]
        }
        set flop_delays [lmap pin $flop_pins {expr {[dict exists $arrivals $pin] ? [lindex [dict get $arrivals $pin] 0] : [continue]}}]
        set flop_skew [expr {[tcl::mathfunc::max {*}$flop_delays] - [tcl::mathfunc::min {*}$flop_delays]}]
        foreach {name value} [list insertion $flop_mean skew $flop_skew port $spread] {
            set limit [dict get $target $name]
            puts $channel [format "target %-9s %6.1f ps, at most %.0f: %s" $name $value $limit \
                [expr {$value <= $limit ? "met" : "MISSED"}]]
            if {$value > $limit} {
                lappend target_misses [format "%s %.1f ps over %.0f" $name $value $limit]
            }
        }
    }
    puts $channel ""
}
foreach line $slew_lines {
    puts $channel $line
}
if {$mode eq "func" && [llength $unclocked]} {
    puts $channel ""
    puts $channel "[llength $unclocked] unclocked clock pins:"
    foreach name [lrange $unclocked 0 19] {
        puts $channel "    [plain_name $name]"
    }
}
close $channel
puts [exec cat $report_file]

# Judge the tree
if {[llength $flop_pins] == 0 || [llength $macro_pins] == 0} {
    fail "no flop or macro clock pins found"
}
if {$mode eq "func" && [llength $unclocked]} {
    fail "[llength $unclocked] register or macro clock pins are unclocked, first [plain_name [lindex $unclocked 0]]"
}
if {$slew_over} {
    fail "$slew_over clock pins over the slew limit or unmeasured"
}
if {[llength $target_misses]} {
    fail "targets missed: [join $target_misses {, }]"
}
puts "$label PASS: [dict size $arrivals] clock pins clocked through [dict size $tree_cells] tree cells"
