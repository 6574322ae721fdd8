#!/usr/bin/env bash
# Simulator run: tools/sim_run.sh TOP FILELIST LOG

# Run poppy in four states with specify blocks off, so that the kit's cell
# models simulate without delays. The exit is poppy's own, 1 on $error.
set -uo pipefail
top=$1 filelist=$2 log=$3
command -v poppy > /dev/null || { echo "poppy not found" | tee "$log" >&2; exit 1; }
poppy sim -f "$filelist" --top "$top" --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-4}" -nospecify > "$log" 2>&1
