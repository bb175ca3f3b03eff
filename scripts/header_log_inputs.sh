#!/bin/bash
# Fails if any input port reaches the header log's record, configuration or write inputs without a
# register between them. Usage: header_log_inputs.sh RTL_DIR LOG
set -u
rtl_dir=$1
log=$2
files=$(sed "s#^rtl/#$rtl_dir/#" rtl/rxc.f | tr '\n' ' ')
inputs="record_valid record_bit record_has_header record_header cfg_mhr_en write_uncor_status write_data"
targets=$(for name in $inputs; do printf ' w:u_header_log.%s' "$name"; done)
stops=$(printf ':-%s' '$dff' '$adff' '$dffe' '$adffe' '$sdff' '$sdffe' '$sdffce' '$aldff' '$dlatch' '$mem_v2')

yosys -p "read_slang models/fakeregfile_128x64.v models/fakeram7_64x256.v models/ICGx2_ASAP7_75t_L.v $files --top rxc_top; \
  hierarchy -top rxc_top; proc; flatten; opt_clean; \
  select -set targets $targets; \
  tee -o $log.targets select -count @targets; \
  select -set cone i:* %co*$stops; \
  tee -o $log.reached select -list @cone @targets %i" > $log 2>&1 || { echo "header log inputs: synthesis front end failed, see $log"; exit 1; }

# every named input must exist, or the selection proves nothing
count=$(grep -o '^[0-9]* objects' $log.targets | cut -d' ' -f1)
if [ -z "$count" ] || [ "$count" -ne 7 ]; then
  echo "header log inputs: expected 7 input wires, found '${count}'"
  exit 1
fi
[ -f $log.reached ] || { echo "header log inputs: no cone listing in $log.reached"; exit 1; }
reached=$(grep -c '/u_header_log\.' $log.reached)
if [ "$reached" -ne 0 ]; then
  echo "HEADER LOG INPUTS FAIL: $reached input wires reached from ports without a register"
  sed 's#^.*/##' $log.reached
  exit 1
fi
echo "HEADER LOG INPUTS PASS: no input port reaches the $count header log inputs without a register"
