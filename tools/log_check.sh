#!/bin/bash
# Stage log check

set -euo pipefail

# Fail on a constraint that matches nothing, which the timer only warns of
if grep -E "STA-[0-9]+\].*(not found|does nothing|is dropped)" "$1"; then
    echo "log_check: $1 names objects that are not in the design" >&2
    exit 1
fi
