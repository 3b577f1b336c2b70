#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK_DIR:-$root/build/verif/full_sweeps}
cases=${CASE_DIR:-tests/cases}
design_file=${DESIGN_FILE:-design.json}
threads=${THREADS:-4}
mkdir -p "$work"
cd "$root"

# KIT CELLS
# Verilator cannot read the kit's UDP models, so the two kit cells that the RTL instantiates are
# written here from their Liberty functions.
cat > "$work/kit_cells.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (output logic QN, input logic CLK, input logic D, input logic RESETN, input logic SETN);
  logic state;
  always_ff @(posedge CLK or negedge SETN or negedge RESETN)
    if (!SETN) state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else state <= D;
  assign QN = ~state;
endmodule
EOF

# BENCH
# Built as the sign-off command builds it, from the files that the design file names.
read -r top timescale period < <(python3 -c '
import json
import sys
design = json.load(open(sys.argv[1]))
print(design["bench"]["top"], design["bench"].get("timescale", "1ns/1ps"), design["clocks"][0]["period_ns"])' "$design_file")
mapfile -t sources < <(python3 -c '
import json
import sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$design_file")
mapfile -t includes < <(python3 -c '
import json
import os
import sys
design = json.load(open(sys.argv[1]))
files = design["files"] + design["bench"]["files"]
folders = design["inc"] + design["bench"]["inc"] + sorted({os.path.dirname(f) or "." for f in files})
print("\n".join("-I" + folder for folder in folders))' "$design_file")
verilator --binary --timing -j "$threads" --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" --Mdir "$work/obj" -o bench "${includes[@]}" \
  "$work/kit_cells.sv" tb/models/*.sv "${sources[@]}" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "full_sweeps: FAIL build"; exit 1; }

# RUNS
# Every value of every SWEEP and SAMPLE block, so the runs are far longer than in CI.
status=0
for test in reset_core run_stop; do
  log=$work/$test.log
  result=0
  "$work/obj/bench" +verilator+seed+1 +test=$test +case=$cases/$test.txt +stride=1 +limit_us=20000 \
    +period_ns="$period" > "$log" 2>&1 || result=$?
  grep -E "block at|well-framed" "$log" || true
  if [ $result -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "full_sweeps: pass $test"
  else
    grep -m 1 -E "BENCH FAIL|%Error" "$log" || tail -n 3 "$log"
    echo "full_sweeps: FAIL $test"
    status=1
  fi
done
exit $status
