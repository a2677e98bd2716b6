#!/usr/bin/env bash
set -euo pipefail
if [ $# -ne 2 ] || [[ ! "$1" =~ ^(scan|reset)$ ]] || [[ ! "$2" =~ ^rtr_(part|tile)$ ]]; then
  echo "usage: $0 scan|reset rtr_part|rtr_tile" >&2
  exit 2
fi
check=$1
level=$2
part_netlist=${PART_NETLIST:-build/signoff/rtr_part/layout/final.v}
tile_netlist=${TILE_NETLIST:-build/signoff/rtr_tile/layout/final.v}
out=${SIM_OUT:-build/signoff_checks/$check-$level}
mkdir -p "$out"

# NETLISTS
if [ "$level" = rtr_tile ]; then
  netlists=("$tile_netlist" "$part_netlist")
  chains=16
  defines=(-D TILE)
else
  netlists=("$part_netlist")
  chains=4
  defines=()
fi
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || { echo "$check $level: netlist $netlist is missing"; exit 1; }
done

# CELL MODELS
# The kit ships models of its RVT cells only; the LVT and SLVT cells share their function.
# Each primitive and module is kept once.
cells=$out/cells.v
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in R L SL; do
  for file in "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v "$stdcell"/empty.v; do
    sed "s/_ASAP7_75t_R\([^A-Za-z0-9_]\)/_ASAP7_75t_${vt}\1/g" "$file"
  done
done | awk '
  /^[ \t]*(primitive|module)[ \t]/ { name = $2; sub(/[ (;].*/, "", name); skip = (name in seen); seen[name] = 1 }
  !skip { print }
  /^[ \t]*(endprimitive|endmodule)/ { skip = 0 }
' > "$cells"
libraries=(-v "$cells" -v models/fakeregfile_128x64.v -v models/fakeram_256x64.v)
[ "$level" = rtr_tile ] && libraries+=(-v models/fakeram7_256x32.v)

# FLOPS
count() {
  local total=0
  local netlist
  for netlist in "$@"; do
    total=$((total + $(grep -cE "^[[:space:]]*$pattern[[:space:]]" "$netlist" || true)))
  done
  echo $total
}
pattern='SDFH[a-z0-9]*_ASAP7_75t_[A-Z]+'
part_rising=$(count "$part_netlist")
if [ "$level" = rtr_tile ]; then
  rising=$(($(count "$tile_netlist") + 4 * part_rising))
else
  rising=$part_rising
fi
cycles=$((2 * rising / chains + 256))

# RUN
if [ "$check" = scan ]; then
  bench=signoff/scan_shift_tb.sv
  top=scan_shift_tb
  pass="SCAN SHIFT PASS"
  defines+=(-D CHAINS=$chains -D CYCLES=$cycles -D TOP=$level)
else
  bench=signoff/four_state_tb.sv
  top=four_state_tb
  pass="FOUR STATE PASS"
fi
poppy sim --timescale 1ns/1ps -nospecify --threads 1 "${defines[@]}" \
  "${libraries[@]}" "${netlists[@]}" "$bench" --top $top +rising=$rising \
  > "$out/sim.log" 2>&1 || true
grep -E "^(chain|cycle|chains|SCAN|FOUR)" "$out/sim.log" | sed -n 1,40p
grep -q "^$pass" "$out/sim.log"
