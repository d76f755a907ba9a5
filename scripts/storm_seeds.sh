#!/usr/bin/env bash
set -euo pipefail

out=$1
jobs=${2:-4}
scripts/bench_build.sh . "$out/sim" "$jobs"

seeds=()
for seed in $(seq 1 16); do seeds+=(--plusargs "+test=storm +seed=$seed"); done

status=0
for period in 1.1765 1; do
  python3 scripts/bench_runs.py --bench "$out/sim/obj/bench" --period "$period" --out "$out/runs_$period" \
    --jobs "$jobs" --show '^(ERROR|NOTE age burst)' "${seeds[@]}" | tee "$out/seeds_$period.txt" || status=1
done
exit $status
