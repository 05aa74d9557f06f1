#!/usr/bin/env bash
# Icarus build of a bench on a design's RTL with the kit's SRAM and clock-gate models
# Usage: checks/icarus_build.sh DESIGN_JSON BENCH TOP OUT.vvp [RTL_FILE=REPLACEMENT ...]
set -uo pipefail

design=${1:?design json}
bench=${2:?bench}
top=${3:?bench top}
out=${4:?output}
shift 4

for tool in iverilog python3; do
    command -v "$tool" > /dev/null || { echo "icarus_build: $tool not found"; exit 1; }
done
[[ -n ${PDK_ROOT:-} ]] || { echo "icarus_build: PDK_ROOT not set"; exit 1; }

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
libraries=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in "$bench" "${models[@]}" "${libraries[@]}"; do
    [[ -f $file ]] || { echo "icarus_build: missing $file"; exit 1; }
done

# RTL in the order of the design's file list, with each replacement swapped in
listing=$(python3 - "$design" "$@" << 'EOF'
import glob, json, os, sys
design = json.load(open(sys.argv[1]))
swap = dict(item.split("=", 1) for item in sys.argv[2:])
files = []
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"icarus_build: no file matches {pattern}")
    files += [path for path in matches if path not in files]
for path in files:
    replacement = swap.get(path, path)
    if not os.path.isfile(replacement):
        sys.exit(f"icarus_build: missing {replacement}")
    print(replacement)
EOF
) || { echo "icarus_build: no RTL list from $design"; exit 1; }
mapfile -t sources <<< "$listing"
[[ -n $listing && ${#sources[@]} -gt 0 ]] || { echo "icarus_build: no RTL read from $design"; exit 1; }
for item in "$@"; do
    for file in "${sources[@]}"; do
        [[ $file == "${item#*=}" ]] && echo "icarus_build: ${item%%=*} replaced by ${item#*=}"
    done
done

# The RTL has no timescale of its own, so the default is set to the bench's. The stdcell models
# go in as libraries, so only the clock-gate cell is elaborated. Icarus ignores their specify
# blocks and prints one "sorry" per edge-sensitive path, which we leave in the log only.
log=${out%.vvp}.compile.log
rm -f "$out"
echo "+timescale+1ns/1ps" > "${out%.vvp}.cmd"
iverilog -g2012 -DFUNCTIONAL -c "${out%.vvp}.cmd" -s "$top" -o "$out" \
    "${sources[@]}" "$bench" "${models[@]}" \
    -l "${libraries[0]}" -l "${libraries[1]}" > "$log" 2>&1
status=$?
grep -v "ifnone with an edge-sensitive path is not supported" "$log" | grep -i "error" | head -10
if [[ $status -ne 0 || ! -s $out ]]; then
    echo "icarus_build: iverilog stopped with status $status ($log)"
    exit 1
fi
echo "icarus_build: $top built from ${#sources[@]} RTL files of $design"
