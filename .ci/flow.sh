#!/usr/bin/env bash
# Flow part of CI: ldpc_dec through global placement
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
database=build/ldpc_dec/4_gpl.odb

# Reuse the build folder when it is there; stages rerun only where inputs changed
mkdir -p build/ldpc_dec

# Run synthesis, floorplan, power grid and global placement
# The stages stop on an SDC name that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply.
echo "flow: building $database"
make --no-print-directory THREADS="$threads" gpl

# Hold the constraints and taps to the specification's limits
echo "flow: signoff early check of $database"
signoff run signoff/ldpc_dec.toml --early "$database"

# Hold the placed design to the floorplan and scan targets
echo "flow: floorplan and scan check of $database"
make --no-print-directory THREADS="$threads" CHECK_DB="$database" check-floorplan

echo "flow: passed"
