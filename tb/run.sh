#!/usr/bin/env bash
# vdcm_enc testbench runner

set -euo pipefail

usage() {
  cat <<'EOF'
usage: tb/run.sh [-n] [-s SEED] [-p PERIOD_NS] [TEST ...]
  -n  run the last build again without rebuilding
  -s  give every selected run this seed instead of its own
  -p  clk period in ns (default 0.909)
With no TEST, every run is made. RTL_FILES replaces the design sources, RUN_ROOT the folder
the runs start in (the project root by default), VERILATOR_FLAGS adds build options.
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Read options
build=1
seed_override=""
period=0.909
while getopts "ns:p:h" option; do
  case $option in
    n) build=0 ;;
    s) seed_override=$OPTARG ;;
    p) period=$OPTARG ;;
    *) usage; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# List the runs with their plusargs
declare -A plusargs=(
  [workload]="+test=workload"
  [stalls]="+test=stalls +seed=1"
  [narrow]="+test=narrow"
  [edges]="+test=edges"
  [inverse]="+test=inverse"
  [clamp_row0]="+test=clamp_row0"
  [reset_core]="+test=reset_core +seed=3"
  [reset_apb]="+test=reset_apb +seed=4"
  [apb]="+test=apb +seed=5"
  [apb_reset_hold]="+test=apb_reset_hold"
  [start_window]="+test=start_window"
  [geometry]="+test=geometry"
  [random]="+test=random +seed=7"
  [test_mode]="+test=test_mode +seed=8"
)
order="workload stalls narrow edges inverse clamp_row0 reset_core reset_apb apb apb_reset_hold geometry start_window random test_mode"
tests=${*:-$order}
for test in $tests; do
  [[ -n ${plusargs[$test]:-} ]] || { echo "unknown test $test (known: $order)"; exit 2; }
done

out=build/tb
mkdir -p "$out/logs"

if [[ $build == 1 ]]; then
  # Correct the kit RAM model, which ORs written data into the old word
  kit_ram=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram_256x128.v
  [[ -f $kit_ram ]] || { echo "missing $kit_ram"; exit 1; }
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit_ram" > "$out/fakeram_256x128.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v" || { echo "fakeram_256x128 correction did not apply"; exit 1; }

  # Collect the design sources, package first
  if [[ -n ${RTL_FILES:-} ]]; then
    rtl=$RTL_FILES
  else
    [[ -f rtl/vdcm_enc.sv ]] || { echo "rtl/vdcm_enc.sv is missing"; exit 1; }
    rtl="rtl/vdcm_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/vdcm_pkg.sv$' | tr '\n' ' ')"
  fi

  # Build with the options sign-off uses
  echo "building vdcm_enc_tb"
  start=$(date +%s)
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 --timescale 1ns/1ps \
    --x-initial unique --x-assign unique ${VERILATOR_FLAGS:-} \
    --top-module vdcm_enc_tb -Mdir "$out/obj" -o vdcm_enc_tb \
    $rtl tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv "$out/fakeram_256x128.v" \
    tb/vdcm_enc_tb.sv > "$out/logs/build.log" 2>&1 || { tail -30 "$out/logs/build.log"; echo "build failed"; exit 1; }
  echo "built in $(( $(date +%s) - start )) s"
fi

binary=$root/$out/obj/vdcm_enc_tb
[[ -x $binary ]] || { echo "no bench binary, build first"; exit 1; }

# Run each test and judge its log
run_root=${RUN_ROOT:-$root}
failed=0
total_start=$(date +%s.%N)
printf '%-12s %-6s %8s  %s\n' run result seconds figures
for test in $tests; do
  args=${plusargs[$test]}
  if [[ -n $seed_override ]]; then
    args="$(echo "$args" | sed 's/ *+seed=[0-9]*//') +seed=$seed_override"
  fi
  log=$root/$out/logs/$test.log
  start=$(date +%s.%N)
  set +e
  (cd "$run_root" && timeout 120 "$binary" +verilator+seed+1 $args +period_ns=$period) > "$log" 2>&1
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' "$log" | tail -1)
  if [[ $last == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '\$error' -e 'Assertion failed' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
  printf '%-12s %-6s %8.2f  %s\n' "$test" "$result" "$seconds" "$figures"
  [[ $result == PASS ]] || grep -m1 -e 'BENCH FAIL' -e 'rror' "$log" | sed 's/^/    /' || true
done
echo "all runs took $(echo "$(date +%s.%N) - $total_start" | bc) s"
exit $failed
