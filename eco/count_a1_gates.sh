#!/bin/sh
# ============================================================================
# count_a1_gates.sh : gates added by each stepping A1 change
# ============================================================================

set -eu
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/eco_count
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
budget=30

# ============================================================================
# Netlists of both steppings, hierarchy kept
# ============================================================================

# The ECO places its gates on the flow's A0 synthesis, and the gate list
# names some of its nets, so the count and the proofs read the flow's
# netlists of both steppings (make synth a1-synth).
results=$root/build/flow/results/ihp-sg13g2/deming_lpm
rm -rf "$work"
mkdir -p "$work/a0" "$work/a1"
for tree in a0 a1; do
  variant=base
  [ "$tree" = a1 ] && variant=a1
  netlist=$results/$variant/1_2_yosys.v
  [ -f "$netlist" ] || { echo "missing $netlist: run make synth a1-synth first"; exit 1; }
  cat > "$work/$tree/read.ys" <<YS
read_liberty -lib $lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
hierarchy -top deming_lpm
tee -q -o $work/$tree/stat.json stat -json
write_verilog -noattr $work/$tree/netlist.v
YS
  yosys -q -l "$work/$tree/read.log" "$work/$tree/read.ys" > /dev/null
done

# ============================================================================
# A1 gates placed on the A0 netlist
# ============================================================================

# A metal-only change keeps every A0 gate, so the count is taken from the
# A0 netlist with the new gates wired onto its nets. The A1 synthesis
# restructures the touched modules and is printed for reference only.
python3 "$root/eco/a1_netlist.py" place "$work/a0/netlist.v" "$work/eco.v" "$work/counts.json"

# ============================================================================
# Proof of each changed module against the A1 synthesis
# ============================================================================

# Registers are matched by name and cut, so each proof is combinational.
for instance in u_walk1 u_walk2 u_walk3 u_walk4 u_walk5 u_walk6 u_cmd_core u_apb_if; do
  mkdir -p "$work/proof/$instance"
  python3 "$root/eco/a1_netlist.py" cut "$work/a1/netlist.v" ".$instance" gold "$work/proof/$instance/gold.v"
  python3 "$root/eco/a1_netlist.py" cut "$work/eco.v" ".$instance" gate "$work/proof/$instance/gate.v"
  cat > "$work/proof/$instance/proof.ys" <<YS
read_liberty -ignore_miss_func $lib
read_verilog $work/proof/$instance/gold.v $work/proof/$instance/gate.v
hierarchy -check
flatten gold gate
opt_clean
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
sat -verify -prove-asserts miter
YS
  if yosys -q -l "$work/proof/$instance/proof.log" "$work/proof/$instance/proof.ys" > /dev/null 2>&1; then
    echo "$instance" >> "$work/proved.txt"
  fi
done

# ============================================================================
# Report
# ============================================================================

python3 - "$work" "$budget" <<'PY'
import json
import os
import sys

work, budget = sys.argv[1], int(sys.argv[2])
counts = json.load(open(f"{work}/counts.json"))
proved = []
if os.path.exists(f"{work}/proved.txt"):
    proved = open(f"{work}/proved.txt").read().split()

def cells(tree):
    modules = json.load(open(f"{work}/{tree}/stat.json"))["modules"]
    return {name.rsplit(".", 1)[-1]: data["num_cells"] for name, data in modules.items()}

a0 = cells("a0")
a1 = cells("a1")
failed = False

print(f"{'change':<8}{'instance':<12}{'gates':>6}{'flops':>6}{'resynth':>9}  proof")
for change in (1, 2, 3):
    gates = 0
    flops = 0
    for instance, (number, added, added_flops) in counts.items():
        if number != change:
            continue
        gates += added
        flops += added_flops
        status = "equivalent" if instance in proved else "FAILED"
        failed |= instance not in proved
        print(f"{change:<8}{instance:<12}{added:>6}{added_flops:>6}{a1[instance] - a0[instance]:>9}  {status}")
    verdict = "within" if gates + flops <= budget else "OVER"
    failed |= gates + flops > budget
    print(f"{change:<8}{'total':<12}{gates:>6}{flops:>6}{'':>9}  {verdict} budget {budget}")
sys.exit(1 if failed else 0)
PY
