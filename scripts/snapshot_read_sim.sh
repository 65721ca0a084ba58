#!/bin/bash
set -uo pipefail

rtl_dir=${RTL_DIR:-rtl}
seed=${SEED:-1}
trials=${TRIALS:-200}
work=build/snapshot_read
mkdir -p $work

if ! command -v verilator > /dev/null; then
  echo "FAIL  snapshot reads: verilator is not installed"
  exit 1
fi

files=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/tiv_top.json'))['files']))"); do
  if [ ! -f $rtl_dir/${file#rtl/} ]; then
    echo "FAIL  snapshot reads: $rtl_dir/${file#rtl/} is missing"
    exit 1
  fi
  files+=($rtl_dir/${file#rtl/})
done

# the clock-gate wrapper's cell, renamed from the kit's RVT model
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
if ! sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $models/asap7sc7p5t_SEQ_RVT_TT_220101.v > $work/cells.v; then
  echo "FAIL  snapshot reads: no cell models under $models"
  exit 1
fi

rm -rf $work/obj
if ! timeout 900 verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ps/1ps --top-module snapshot_read_tb --build-jobs 3 -Mdir $work/obj \
    "${files[@]}" tb/snapshot_read_tb.sv $work/cells.v > $work/build.log 2>&1; then
  grep -E '%Error' $work/build.log | head -20
  echo "FAIL  snapshot reads: the bench does not build"
  exit 1
fi

timeout 600 $work/obj/Vsnapshot_read_tb +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed +trials=$trials \
  2>&1 | tee $work/run.log
status=${PIPESTATUS[0]}

if ! grep -q '^PASS  snapshot reads:' $work/run.log; then
  grep -q '^FAIL  snapshot reads:' $work/run.log || echo "FAIL  snapshot reads: the run stopped with status $status"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL  snapshot reads: the run ended with status $status"
  exit 1
fi
