#!/bin/sh
# run from the project root
set -e
out=${DRAIN_CHECK_OUT:-build/tb/drain_check}
mkdir -p $out
files=$(python3 -c "import json; d = json.load(open('designs/jvu_top.json')); print(' '.join(d['files'] + d['bench']['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module jvu_tb -j ${JOBS:-2} \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $out -o bench \
  $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $files tb/jvu_drain_check.sv tb/jvu_tx_buffer_check.sv \
  tb/jvu_rx_buffer_check.sv > $out/build.log 2>&1

failed=0
total=0
# the sign-off runs, and the cases for which the sign-off bench has no room
runs="$(python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('designs/jvu_top.json'))['bench']['plusargs']))")"
for plusargs in $runs +test=skew_lead +test=ring_reset +test=core_reset_in_fill; do
  name=$(echo $plusargs | tr -d '+')
  $out/bench +verilator+seed+1 $(echo $plusargs | tr ',' ' ') +period_ns=1.176 > $out/$name.log 2>&1 || true
  if grep -q "BENCH FAIL\|stat_drained high" $out/$name.log || ! grep -q "^BENCH PASS" $out/$name.log; then
    echo "FAIL $name: $(grep -m1 '^ERROR' $out/$name.log)"
    failed=$((failed + 1))
  else
    echo "PASS $name"
  fi
  total=$((total + 1))
done
if [ $total = 0 ] || [ $failed != 0 ]; then
  echo "CHECK FAIL drain-check: $failed of $total bench runs fail"
  exit 1
fi
echo "CHECK PASS drain-check: $total bench runs"
