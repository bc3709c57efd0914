#!/bin/bash
# Sign-off runs that fit side by side on this machine

# Usage: scripts/signoff_jobs.sh PEAK_GIB RESERVE_GIB CORES_PER_RUN
# Prints how many sign-off runs fit in the memory left after the reserve, each at its measured peak, and in the
# cores, each run taking CORES_PER_RUN of them. At least one run always goes.
set -euo pipefail
peak=$1
reserve=$2
cores_per_run=$3
total_kib=$(awk '/^MemTotal:/ {print $2}' /proc/meminfo)
cores=$(nproc)
by_memory=$(awk -v total="$total_kib" -v peak="$peak" -v reserve="$reserve" \
    'BEGIN { n = int((total / 1048576 - reserve) / peak); print (n < 1 ? 1 : n) }')
by_cores=$(( cores / cores_per_run ))
(( by_cores < 1 )) && by_cores=1
echo $(( by_memory < by_cores ? by_memory : by_cores ))
