#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$1" && pwd)
out=$2
jobs=${3:-4}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# rtl and bench files as the design description lists them
mapfile -t files < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[1] + "/design.json"))
for f in d["files"] + d["bench"]["files"]:
    print(sys.argv[1] + "/" + f)
' "$root")

# same simulator options as the sign-off bench, one thread
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module pothole_mcs_tb -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -I"$root/tb" -I"$root/rtl" -I"$root" \
  "$root"/tb/models/*.sv "${files[@]}" > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1
echo "built $out/obj/bench"
