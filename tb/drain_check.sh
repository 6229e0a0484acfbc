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
# rx_clear_in_fill also runs with ch_hold late into every partition's hold synchronizer
for plusargs in $runs +test=skew_lead +test=ring_reset +test=core_reset_in_fill +test=rx_clear_in_fill \
    +test=rx_clear_in_fill,+hold_delay_ps=160 +test=rx_clear_in_fill,+hold_delay_ps=300; do
  name=$(echo $plusargs | tr -d '+')
  $out/bench +verilator+seed+1 $(echo $plusargs | tr ',' ' ') +period_ns=1.176 > $out/$name.log 2>&1 || true
  # the receive entry check reports from every partition, and in rx_clear_in_fill it judges channel 1's entries
  reports=$(grep -c "u_rx_entry_check: [0-9]* unread entries judged" $out/$name.log || true)
  delays=$(grep -c "u_rx_entry_check: ch_hold reaches u_hold_sync" $out/$name.log || true)
  judged=$(sed -n 's/.*u_channel1\.u_rx_entry_check: \([0-9]*\) unread entries judged.*/\1/p' $out/$name.log)
  if grep -q "BENCH FAIL\|stat_drained high" $out/$name.log || ! grep -q "^BENCH PASS" $out/$name.log; then
    echo "FAIL $name: $(grep -m1 '^ERROR' $out/$name.log)"
    failed=$((failed + 1))
  elif [ "$reports" != 4 ]; then
    echo "FAIL $name: the receive entry check reported from $reports of 4 partitions"
    failed=$((failed + 1))
  elif echo $plusargs | grep -q hold_delay_ps && [ "$delays" != 4 ]; then
    echo "FAIL $name: ch_hold was delayed in $delays of 4 partitions"
    failed=$((failed + 1))
  elif echo $plusargs | grep -q rx_clear_in_fill && [ "${judged:-0}" = 0 ]; then
    echo "FAIL $name: the receive entry check judged no entry of channel 1"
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
