#!/usr/bin/env bash
# Tool check and installs for CI
set -eu

# check the installed tools
for tool in make python3 verilator iverilog yosys openroad sta signoff; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# install numpy for the model when the interpreter lacks it
if ! python3 -c "import numpy" 2>/dev/null; then
    python3 -m pip install --quiet numpy
fi
python3 -c "import numpy; print('numpy', numpy.__version__)"
