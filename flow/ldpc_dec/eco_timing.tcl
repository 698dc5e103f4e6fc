# ldpc_dec ECO timing report

# Write setup and hold by corner, then the slew and capacitance misses
# scan_en is released for the electrical count, because sign-off counts the
# scan-enable tree in both modes.
proc report_eco_timing {report} {
    set channel [open $report w]
    foreach corner $::flow_corners {
        puts $channel [format "%-5s setup worst slack %7.1f ps, TNS %8.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
        puts $channel [format "%-5s hold  worst slack %7.1f ps, TNS %8.1f ps" $corner \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts $channel "setup failing endpoints [sta::endpoint_violation_count max]"
    puts $channel "hold failing endpoints [sta::endpoint_violation_count min]"
    unset_case_analysis [get_ports scan_en]
    puts $channel "slew violations [sta::max_slew_violation_count]"
    puts $channel "capacitance violations [sta::max_capacitance_violation_count]"
    close $channel
    puts [exec cat $report]
    report_check_types -max_slew -max_capacitance -violators -max_count 20 >> $report
    set_case_analysis 0 [get_ports scan_en]
    foreach corner $::flow_corners {
        report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {fanout cap slew} \
            -digits 1 >> $report
        report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $report
    }
}
