#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:?usage: scripts/scan_shift_sim.sh DESIGN.odb|NETLIST.v [OUTPUT_DIR]}
out=$(mkdir -p "${2:-$root/build/checks/scan}" && cd "${2:-$root/build/checks/scan}" && pwd)
design=$(cd "$(dirname "$design")" && pwd)/$(basename "$design")
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
start=$(date +%s)

fail() {
  echo "scan_shift_sim: FAIL $*"
  exit 1
}

# Check the tools and inputs
for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
[[ -f $design ]] || fail "missing $design"
[[ -d $cells/stdcell ]] || fail "missing the kit's cell models in $cells/stdcell"

# Write the netlist from the database
if [[ $design == *.odb ]]; then
  echo "scan_shift_sim: writing the netlist of $design"
  echo "read_db $design; write_verilog $out/netlist.v" > "$out/write_netlist.tcl"
  openroad -exit -no_splash -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist (see $out/write_netlist.log)"
  netlist=$out/netlist.v
else
  netlist=$design
fi
[[ -s $netlist ]] || fail "empty netlist $netlist"

# Trace the chains in the netlist
python3 "$root/scripts/scan_shift_sim.py" trace "$netlist" "$out/chains.json" || fail "chain trace crashed"
longest=$(python3 -c "import json,sys; print(max(c['length'] for c in json.load(open(sys.argv[1]))['chains']))" \
  "$out/chains.json")
cycles=$((longest + 64))

# Map every threshold flavour onto the kit's RVT models, which are the only ones shipped
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist_rvt.v"

# Delay flop outputs by 20 ps so that flops behind a clock gate, whose clock edge comes a delta later, still
# capture the old value of their scan input
sed 's/buf (QN, int_fwire_IQN);/buf #0.02 (QN, int_fwire_IQN);/' \
  "$cells/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_cells.v"
grep -q 'buf #0.02 (QN, int_fwire_IQN);' "$out/seq_cells.v" || fail "the flop output delay did not apply"

# Correct the kit RAM model, which ORs written data into the old word, and drop its specify block, which Icarus
# rejects
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/endspecify/d' "$cells/fakeram_256x128.v" \
  > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v" || fail "the fakeram_256x128 correction did not apply"

# Compile with Icarus
echo "scan_shift_sim: compiling $cycles shift cycles for chains of up to $longest flops"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_sim_tb \
  "$cells"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$out/seq_cells.v" \
  "$cells/stdcell/empty.v" "$out/fakeram_256x128.v" "$root/tb/models/fakeram7_128x64.sv" \
  "$out/netlist_rvt.v" "$root/scripts/scan_shift_sim_tb.sv" > "$out/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$out/compile.log" | tail -20; fail "iverilog could not compile the netlist"; }

# Shift
rm -f "$out/scan_samples.txt"
(cd "$out" && timeout 600 vvp -n scan_shift.vvp +cycles=$cycles) 2>&1 | tee "$out/sim.log" \
  || fail "the simulation stopped"
grep -q '^scan_shift_sim: shift done' "$out/sim.log" || fail "the simulation did not finish"
[[ -s $out/scan_samples.txt ]] || fail "the simulation wrote no samples"

# Judge the samples
echo "scan_shift_sim: $(( $(date +%s) - start )) s to simulate"
python3 "$root/scripts/scan_shift_sim.py" check "$out/chains.json" "$out/scan_samples.txt"
