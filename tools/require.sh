#!/bin/bash
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad yosys klayout make python3; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit "$missing"
