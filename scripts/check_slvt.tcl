# SLVT share check of ldpc_dec
set slvt_limit_pct 32.0

proc fail {message} {
    puts "check-slvt FAIL: $message"
    exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    fail "no database to check"
}
set report_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
file mkdir $report_dir
puts "reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Find the clock network
# Buffers, inverters and clock gates reached from clk before a flop or macro
# count as clock-tree cells.
set flop_pattern {^(SDF|DFF|DHL|DLL|ASYNC_DFF)}
set clock_cells [dict create]
set port [$block findBTerm clk]
if {$port eq "NULL"} {
    fail "no clk port"
}
set nets [list [$port getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp $flop_pattern [$master getName]] || [dict exists $clock_cells $inst]} continue
            dict set clock_cells $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}
puts "clock network holds [dict size $clock_cells] buffers, inverters and gates"

# Sort every instance by kind and threshold voltage
# Taps, fill and decap cells are physical only, so they are counted apart
# and left out of the share.
set kinds {flops clock buffers logic}
set vts {SLVT LVT RVT}
set counts [dict create]
foreach kind $kinds {
    foreach vt $vts {
        dict set counts $kind $vt 0
    }
}
set physical [dict create taps 0 fill 0 decap 0 other 0]
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    switch -glob -- [$master getType] {
        CORE_WELLTAP {
            dict incr physical taps
            continue
        }
        CORE_SPACER {
            dict incr physical [expr {[string match DECAP* $name] ? "decap" : "fill"}]
            continue
        }
        ENDCAP* -
        CORE_ANTENNACELL {
            dict incr physical other
            continue
        }
    }
    if {[string match *_SL $name]} {
        set vt SLVT
    } elseif {[string match *_L $name]} {
        set vt LVT
    } elseif {[string match *_R $name]} {
        set vt RVT
    } else {
        lappend unknown $name
        continue
    }
    if {[dict exists $clock_cells $inst]} {
        set kind clock
    } elseif {[regexp $flop_pattern $name]} {
        set kind flops
    } elseif {[regexp {^(BUF|INV|HB\d)} $name]} {
        set kind buffers
    } else {
        set kind logic
    }
    dict set counts $kind $vt [expr {[dict get $counts $kind $vt] + 1}]
}

# Write the table and the share
set channel [open $report_dir/slvt.txt w]
puts $channel "SLVT share of $::env(CHECK_DB)"
puts $channel ""
puts $channel [format "%-12s %8s %8s %8s %8s %8s" kind cells SLVT LVT RVT "SLVT %"]
set total 0
set slvt 0
foreach kind $kinds {
    set cells [tcl::mathop::+ {*}[dict values [dict get $counts $kind]]]
    set kind_slvt [dict get $counts $kind SLVT]
    incr total $cells
    incr slvt $kind_slvt
    puts $channel [format "%-12s %8d %8d %8d %8d %8.1f" $kind $cells $kind_slvt \
        [dict get $counts $kind LVT] [dict get $counts $kind RVT] [expr {$cells ? 100.0 * $kind_slvt / $cells : 0.0}]]
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
puts $channel [format "%-12s %8d %8d %8s %8s %8.1f" total $total $slvt "" "" $share]
puts $channel ""
puts $channel "clock: buffers, inverters and clock gates between clk and the registers"
puts $channel [format "not counted: %d taps, %d fill, %d decap, %d other physical cells, %d macros" \
    [dict get $physical taps] [dict get $physical fill] [dict get $physical decap] [dict get $physical other] $macros]
close $channel
puts [exec cat $report_dir/slvt.txt]

# Judge the share
# A cell without a threshold suffix, or a design without cells, cannot be
# judged and fails.
if {[llength $unknown]} {
    fail "[llength $unknown] cells have no threshold suffix, first [lindex $unknown 0]"
}
if {$total == 0} {
    fail "no standard cells found"
}
set summary [format "SLVT %d of %d standard cells (%.2f%%), limit %.0f%%" $slvt $total $share $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
    fail $summary
}
puts "check-slvt PASS: $summary"
