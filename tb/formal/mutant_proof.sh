#!/bin/sh
# Usage: tb/formal/mutant_proof.sh EDIT.sed [OUT], with RESET_EDGES (16) the shortest rst_n pulse allowed
set -e
edit=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
name=$(basename "$1" .sed)
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${2:-$root/build/mutant_scratch/formal/$name}
mkdir -p "$out"
out=$(cd "$out" && pwd -P)
sed -f "$edit" "$root/rtl/pfu.sv" > "$out/pfu_mutant.sv"
if cmp -s "$root/rtl/pfu.sv" "$out/pfu_mutant.sv"; then
  echo "$edit changes nothing in rtl/pfu.sv" >&2
  exit 1
fi

# Submodules are cut, and their inputs compared like outputs
cut="--blackboxed-module pfu_port --blackboxed-module pfu_allocator --blackboxed-module pfu_crossbar"
cut="$cut --blackboxed-module pfu_axi_slave --blackboxed-module pfu_csr --blackboxed-module pfu_mbist"
parts="pfu_sync.sv pfu_reset_sync.sv pfu_clock_gate.sv pfu_sram_2p_64x64.sv pfu_sram_1p_64x21.sv pfu_ingress_buffer.sv"
parts="$parts pfu_route_table.sv pfu_ingress.sv pfu_egress.sv pfu_port.sv pfu_allocator.sv pfu_crossbar.sv"
parts="$parts pfu_axi_slave.sv pfu_csr.sv pfu_mbist.sv"
boxes_gold=""
boxes_gate=""
for module in pfu_port pfu_allocator pfu_crossbar pfu_axi_slave pfu_csr pfu_mbist; do
  boxes_gold="$boxes_gold pfu/t:$module"
  boxes_gate="$boxes_gate pfu_mutant/t:$module"
done
models="ICGx1_ASAP7_75t_L.sv fakeregfile_64x64.sv fakeram7_64x21.sv"

cat > "$out/$name.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top pfu $cut $models $parts pfu.sv
hierarchy -top pfu
proc
flatten
expose -evert $boxes_gold
rename pfu gold
design -stash gold
read_slang --top pfu_mutant $cut $models $parts pfu_mutant.sv
hierarchy -top pfu_mutant
proc
flatten
expose -evert $boxes_gate
rename pfu_mutant gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter
read_verilog -sv -formal reset_proof.sv
hierarchy -top reset_proof -chparam LOW_EDGES ${RESET_EDGES:-16}
proc
flatten
setundef -undriven -anyseq
prep -top reset_proof

[files]
SBY
for file in $models; do echo "$root/tb/models/$file" >> "$out/$name.sby"; done
for file in $parts pfu.sv; do echo "$root/rtl/$file" >> "$out/$name.sby"; done
echo "$out/pfu_mutant.sv" >> "$out/$name.sby"
echo "$root/tb/formal/reset_proof.sv" >> "$out/$name.sby"

cd "$out"
sby -f "$name.sby"
