# Posterior read and write latency by register stages
source flow/ldpc_dec/setup.tcl
set read_limit 6
set write_limit 5
set report_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]

proc fail {message} {
    puts "check-latency-timing FAIL: $message"
    exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    fail "no database to check"
}
file mkdir $report_dir
puts "reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Stop on a cell that has no slow-corner view, since STA would leave it untimed
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    dict set masters [$master getName] 1
}
foreach master [dict keys $masters] {
    if {![llength [get_lib_cells -quiet */$master]]} {
        fail "$master has no slow-corner timing view"
    }
}

# Registers and their data pins
# The scan pins are left out, because scan_en is 0 in the functional mode.
# Clock gates end a walk, since their output is a clock.
set register_insts [dict create]
set data_pins [dict create]
foreach cell [all_registers -cells] {
    dict set register_insts [sta::sta_to_db_inst $cell] $cell
}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] in {SI SE}} continue
    dict set data_pins [sta::sta_to_db_pin $pin] $pin
}
set gates [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gates $inst 1
    }
}

# Find the bounding registers by name
proc insts_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name [$inst getName]]] && [dict exists $::register_insts $inst]} {
            lappend found $inst
        }
    }
    return $found
}
set address_registers [insts_matching {^u_ctrl\.rd_addr(_q)?\[\d+\]}]
set lane_inputs [insts_matching {^g_lane\[\d+\]\.u_lane\.post_reg\[\d+\]}]
set lane_outputs [insts_matching {^g_lane\[\d+\]\.u_lane\.post_out(_reg)?\[\d+\]}]
set bank_macros [insts_matching {^g_bank\[\d+\]\.u_bank\.u_ram_(lo|hi)\.u_macro$}]
set lane_input_pins {}
foreach inst $lane_inputs {
    foreach iterm [$inst getITerms] {
        if {[dict exists $data_pins $iterm]} {
            lappend lane_input_pins $iterm
        }
    }
}
set bank_write_pins {}
foreach inst $bank_macros {
    foreach iterm [$inst getITerms] {
        if {[string match wdata_in* [[$iterm getMTerm] getName]]} {
            lappend bank_write_pins $iterm
        }
    }
}
puts "read path: [llength $address_registers] address registers, [llength $lane_input_pins] lane input pins"
puts "write path: [llength $lane_outputs] lane output registers, [llength $bank_write_pins] bank write data pins"
if {![llength $address_registers] || ![llength $lane_input_pins] || ![llength $lane_outputs] || ![llength $bank_write_pins]} {
    fail "a bounding register set is empty"
}

# Count register stages from the start registers to the target pins
# The walk goes through logic and counts one stage at every flop or macro
# data pin, so a macro read or write is one stage. Each target records the
# first stage that reaches it, and the walk ends at the limit.
proc count_stages {starts targets limit} {
    set start_set [dict create]
    foreach inst $starts {
        dict set start_set $inst 1
    }
    set target_set [dict create]
    foreach iterm $targets {
        dict set target_set $iterm 1
    }
    set stage [dict create]
    set reached [dict create]
    set visited [dict create]
    set frontier $starts
    for {set step 1} {$step <= $limit && [llength $frontier] && [dict size $reached] < [dict size $target_set]} {incr step} {
        set nets {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        set frontier {}
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm getIoType] ne "INPUT"} continue
                    if {[dict exists $target_set $iterm]} {
                        if {![dict exists $reached $iterm]} {
                            dict set reached $iterm $step
                        }
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[dict exists $::register_insts $inst]} {
                        if {[dict exists $::data_pins $iterm] && ![dict exists $start_set $inst] && ![dict exists $stage $inst]} {
                            dict set stage $inst $step
                            lappend frontier $inst
                        }
                        continue
                    }
                    if {[dict exists $visited $inst] || [dict exists $::gates $inst]} continue
                    dict set visited $inst 1
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    foreach inst $starts {
        dict set stage $inst 0
    }
    return [list $stage $reached]
}

# Trace back from the targets to the registers that bound each stage
# Only registers whose first stage is one less than the stage they feed
# are kept, so side paths into the pipeline are left out.
proc registers_on_path {stage reached} {
    set on_path [dict create]
    set work {}
    dict for {iterm step} $reached {
        lappend work [list [$iterm getNet] [expr {$step - 1}]]
    }
    set seen [dict create]
    for {set next 0} {$next < [llength $work]} {incr next} {
        lassign [lindex $work $next] net wanted
        if {$net eq "NULL" || [dict exists $seen $net,$wanted]} continue
        dict set seen $net,$wanted 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $::register_insts $inst]} {
                if {![dict exists $stage $inst] || [dict get $stage $inst] != $wanted} continue
                dict set on_path $inst $wanted
                if {$wanted == 0} continue
                foreach input [$inst getITerms] {
                    if {[dict exists $::data_pins $input]} {
                        lappend work [list [$input getNet] [expr {$wanted - 1}]]
                    }
                }
                continue
            }
            if {[dict exists $::gates $inst]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend work [list [$input getNet] $wanted]
                }
            }
        }
    }
    return $on_path
}

# Names of a register group, with bit and lane indices folded
proc group_names {insts} {
    set groups [dict create]
    foreach inst $insts {
        dict incr groups [regsub -all {\[\d+\]} [plain_name [$inst getName]] {[*]}]
    }
    set names {}
    dict for {name count} $groups {
        lappend names "$name ($count)"
    }
    return [join [lsort $names] ", "]
}

proc sta_pins {iterms} {
    return [lmap iterm $iterms {dict get $::data_pins $iterm}]
}

proc sta_cells {insts} {
    return [lmap inst $insts {dict get $::register_insts $inst}]
}

# Detect the clock tree
# Buffers or inverters between clk and the registers mean that the tree is
# built, and the constraints then propagate the clock.
set tree_cells 0
set nets [list [[$block findBTerm clk] getNet]]
set visited [dict create]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || [dict exists $register_insts $inst] || [dict exists $visited $inst]} continue
            dict set visited $inst 1
            if {![dict exists $gates $inst]} {
                incr tree_cells
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}
puts "clock tree: $tree_cells buffers and inverters"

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
    write_spef $report_dir/latency_timing.spef
    read_spef $report_dir/latency_timing.spef
    set parasitics "extracted from the routed wires of $routed nets"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "parasitics $parasitics"
set ::clock_tree_built [expr {$tree_cells > 0}]
read_constraints constraints/ldpc_dec_func.sdc
puts "constraints read [clock format [clock seconds] -format %T]"

# Count and time both paths
set channel [open $report_dir/latency_timing.txt w]
set paths_file $report_dir/latency_timing_paths.txt
close [open $paths_file w]
puts $channel "Posterior latency by register stages on $::env(CHECK_DB)"
puts $channel "parasitics $parasitics, clock [expr {$tree_cells ? "propagated through $tree_cells tree cells" : "ideal"}], slow corner"
set failures {}
foreach {path starts targets limit unit pattern} [list \
        read $address_registers $lane_input_pins $read_limit lane {^g_lane\[(\d+)\]} \
        write $lane_outputs $bank_write_pins $write_limit bank {^g_bank\[(\d+)\]}] {
    set letter [expr {$path eq "read" ? "R" : "W"}]
    puts "counting the $path path stages [clock format [clock seconds] -format %T]"
    lassign [count_stages $starts $targets [expr {$limit + 3}]] stage reached

    # Take the deepest target of every lane or bank
    # A target that the walk does not reach counts one stage beyond its end.
    set beyond [expr {$limit + 4}]
    set by_unit [dict create]
    set missing 0
    foreach iterm $targets {
        regexp $pattern [plain_name [[$iterm getInst] getName]] -> index
        if {[dict exists $reached $iterm]} {
            set step [dict get $reached $iterm]
        } else {
            set step $beyond
            incr missing
        }
        if {![dict exists $by_unit $index] || $step > [dict get $by_unit $index]} {
            dict set by_unit $index $step
        }
    }
    set deepest [tcl::mathfunc::max {*}[dict values $by_unit]]
    puts $channel ""
    puts $channel [format "%s path: %s = %s, limit %d, over %d %ss" [string totitle $path] $letter \
        [expr {$missing ? "more than [expr {$beyond - 1}]" : $deepest}] $limit [dict size $by_unit] $unit]
    if {$missing} {
        lappend failures "$missing $path path targets are not reached within [expr {$beyond - 1}] stages"
    } elseif {$deepest > $limit} {
        lappend failures "$letter = $deepest over the limit of $limit"
    }
    set histogram [dict create]
    dict for {index step} $by_unit {
        dict lappend histogram $step $index
    }
    foreach step [lsort -integer [dict keys $histogram]] {
        set units [lsort -integer [dict get $histogram $step]]
        puts $channel [format "    %s %s at %d %s (%s)" $letter \
            [expr {$step == $beyond ? "not reached" : "= $step"}] [llength $units] \
            [expr {[llength $units] == 1 ? $unit : "${unit}s"}] \
            [expr {[llength $units] > 8 ? "[join [lrange $units 0 7] {, }], ..." : [join $units {, }]}]]
    }
    if {$missing} continue

    # Name the registers of every stage and time each stage at the slow corner
    # A stage holds the registers on the path at that depth and the targets
    # that it reaches, and it is timed from the stage before it.
    set on_path [registers_on_path $stage $reached]
    set levels [dict create]
    set ends [dict create]
    dict for {inst step} $on_path {
        dict lappend levels $step $inst
        foreach iterm [$inst getITerms] {
            if {$step > 0 && [dict exists $data_pins $iterm]} {
                dict lappend ends $step $iterm
            }
        }
    }
    set target_levels [dict create]
    dict for {iterm step} $reached {
        dict lappend ends $step $iterm
        dict lappend target_levels $step [$iterm getInst]
    }
    puts $channel [format "    stage 0  %s" [group_names [dict get $levels 0]]]
    for {set step 1} {$step <= $deepest} {incr step} {
        set names {}
        if {[dict exists $levels $step]} {
            lappend names [group_names [dict get $levels $step]]
        }
        if {[dict exists $target_levels $step]} {
            lappend names "[group_names [lsort -unique [dict get $target_levels $step]]] data pins"
        }
        set names [join $names ", "]
        if {![dict exists $levels [expr {$step - 1}]] || ![dict exists $ends $step]} {
            puts $channel [format "    stage %d  %s, no registers to time" $step $names]
            lappend failures "$path path stage $step has no registers to time"
            continue
        }
        set path_ends [find_timing_paths -from [sta_cells [dict get $levels [expr {$step - 1}]]] \
            -to [sta_pins [dict get $ends $step]] -path_delay max -group_path_count 1]
        if {![llength $path_ends]} {
            puts $channel [format "    stage %d  %s, no timed path" $step $names]
            lappend failures "$path path stage $step has no timed path"
            continue
        }
        set worst [lindex $path_ends 0]
        set slack [get_property $worst slack]
        if {![string is double -strict $slack]} {
            lappend failures "$path path stage $step slack unreadable"
            continue
        }
        set start [get_property $worst startpoint]
        set end [get_property $worst endpoint]
        puts $channel [format "    stage %d  %s, worst setup slack %.1f ps" $step $names $slack]
        puts $channel [format "             worst path %s -> %s" [plain_name [get_full_name $start]] [plain_name [get_full_name $end]]]
        set paths [open $paths_file a]
        puts $paths "== $path path, stage $step"
        close $paths
        report_checks -from $start -to $end -path_delay max -format full_clock_expanded -digits 1 >> $paths_file
    }
}
puts $channel ""
puts $channel "R counts from the address register edge to the lane input register edge, W from the lane output register edge to the macro write edge."
close $channel
puts [exec cat $report_dir/latency_timing.txt]

if {[llength $failures]} {
    fail [join $failures "; "]
}
puts "check-latency-timing PASS: R and W within $read_limit and $write_limit"
