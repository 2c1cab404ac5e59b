#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(cd "${1:-$root/rtl}" && pwd)
out=$(mkdir -p "${2:-$root/build/checks/xprop}" && cd "${2:-$root/build/checks/xprop}" && pwd)
kit_ram=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram_256x128.v

fail() {
  echo "xprop_reset_sim: FAIL $*"
  exit 1
}

# Check the tools and inputs
for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
[[ -f $kit_ram ]] || fail "missing $kit_ram"

# List the sources in the order of design.json
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json")
sources=""
for file in $files; do
  source=$rtl_dir/${file#rtl/}
  [[ -f $source ]] || fail "missing $source"
  sources+=" $source"
done
echo "xprop_reset_sim: $(echo $sources | wc -w) sources from $rtl_dir"

# Correct the kit RAM model, which ORs written data into the old word, and drop its specify block, which Icarus
# rejects
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/endspecify/d' "$kit_ram" > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v" || fail "the fakeram_256x128 correction did not apply"

# Elaborate with slang and write plain Verilog
# Icarus rejects the unpacked array parameters in quant and dequant, so it simulates yosys' elaboration of the
# RTL (processes only, no optimisation) rather than the sources themselves.
models="$root/tb/models/ICGx1_ASAP7_75t_R.sv $root/tb/models/fakeram7_128x64.sv $out/fakeram_256x128.v"
echo "xprop_reset_sim: elaborating vdcm_enc"
TMPDIR=/tmp yosys -q -l "$out/elaborate.log" -p "read_verilog -lib -sv $models; read_slang --top vdcm_enc $sources; \
  proc; bwmuxmap; opt_clean; write_verilog -noattr $out/vdcm_enc_elaborated.v" > /dev/null 2>&1 \
  || { tail -20 "$out/elaborate.log"; fail "yosys could not elaborate the RTL"; }

# Compile and run
echo "xprop_reset_sim: compiling with Icarus"
iverilog -g2012 -o "$out/xprop_reset.vvp" -s xprop_reset_sim_tb $models "$out/vdcm_enc_elaborated.v" \
  "$root/scripts/xprop_reset_sim_tb.sv" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "iverilog could not compile the elaborated design"; }
(cd "$out" && timeout 300 vvp -n xprop_reset.vvp) 2>&1 | tee "$out/sim.log" || fail "the simulation stopped"

# Judge the log
last=$(grep '^xprop_reset_sim:' "$out/sim.log" | tail -1)
[[ $last == "xprop_reset_sim: PASS" ]] || { [[ $last == *FAIL* ]] || fail "the simulation did not finish"; exit 1; }
