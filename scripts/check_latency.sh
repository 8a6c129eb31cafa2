#!/usr/bin/env bash
# Result latency check

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=${1:-}
work=$root/build/checks/latency
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Find the tools and the kit's clock-gate model
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || { echo "check-latency: $tool not found"; exit 1; }
done
test -f "$kit_cells" || { echo "check-latency: kit model $kit_cells not found"; exit 1; }

# Copy and patch the RTL for a planted fault
source_root=$root
if [ -n "$patch_file" ]; then
  work=$root/build/checks/latency_fault
  rm -rf "$work"
  mkdir -p "$work/copy"
  cp -r "$root/rtl" "$work/copy/"
  echo "check-latency: applying $(head -1 "$patch_file")"
  patch -p1 -s -d "$work/copy" < "$patch_file" || { echo "check-latency: the patch does not apply"; exit 1; }
  source_root=$work/copy
fi
mkdir -p "$work"

# List the sources from the design description
mapfile -t sources < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  "$root/designs/transit_engine.json")
test ${#sources[@]} -gt 0 || { echo "check-latency: no RTL files in designs/transit_engine.json"; exit 1; }
files=()
for source in "${sources[@]}"; do
  files+=("$source_root/$source")
done

# Compile the top with the macro and clock-gate models
echo "check-latency: compiling ${#files[@]} RTL files"
if ! iverilog -g2012 -s latency_tb -o "$work/latency.vvp" "${files[@]}" \
    "$source_root/rtl/sim/fakeregfile_128x64.sv" "$kit_cells" "$root/tests/latency_tb.sv" \
    > "$work/compile.log" 2>&1; then
  grep -v -e "constant selects in always_" -e "ifnone with an edge-sensitive path" "$work/compile.log" | tail -20
  echo "check-latency: FAIL, compile error"
  exit 1
fi

# Simulate with a time-out
echo "check-latency: simulating"
status=0
timeout 120 vvp -n "$work/latency.vvp" > "$work/simulate.log" 2>&1 || status=$?
cat "$work/simulate.log"
if [ $status -ne 0 ] || ! grep -q "^LATENCY PASS" "$work/simulate.log"; then
  echo "check-latency: FAIL (exit status $status)"
  exit 1
fi
echo "check-latency: PASS"
