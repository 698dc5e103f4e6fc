#!/bin/bash
# Routed ECO: make the threshold swaps and hold delay cells on the routed
# database and route the changed nets
# A detailed route that stops on a pin without access point (DRT-1231) has
# noted that pin's net in 8_eco_reroute.txt; the next attempt routes that
# net again as well. The attempts stop when one passes, when one fails for
# another reason, or when an attempt notes no net that was not noted before.
set -o pipefail
threads=${1:?threads}
reroute=$BUILD_DIR/8_eco_reroute.txt
rm -f "$reroute"
for attempt in 1 2 3 4; do
    before=$(sort -u "$reroute" 2>/dev/null | wc -l)
    echo "eco route: attempt $attempt, $before nets to route again after pin access errors"
    if openroad -no_init -exit -threads "$threads" flow/ldpc_dec/eco_route.tcl; then
        exit 0
    fi
    after=$(sort -u "$reroute" 2>/dev/null | wc -l)
    if [ "$after" -le "$before" ]; then
        echo "eco route: attempt $attempt failed without a new net to route again"
        exit 1
    fi
done
echo "eco route: no attempt passed"
exit 1
