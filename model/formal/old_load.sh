#!/bin/bash
# Proof that old_load of the drain issue stuck at a value changes nothing that a bank or the return mux reads
#
# usage: model/formal/old_load.sh [VALUE] [FOLDER]
# VALUE 1 is the mutant that no bench run catches, and the proof must pass. VALUE 0 must fail.
set -euo pipefail

value=${1:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
folder=$(realpath -m "${2:-$root/build/model/old_load_$value}")
source=$root/rtl/wsb_drain_issue.v

# Every bit of the old data takes the same path through registers and muxes, so four bits stand
# for all 256 and keep the proof to about a minute.
bits=4

for line in "    old_load <= online_next;" "  input  wire [255:0] mc_drn_old," "    .WIDTH(266)"; do
  if ! grep -qF "$line" "$source"; then
    echo "old_load: '$line' is no longer in $source, so the proof does not fit it"
    exit 1
  fi
done

rm -rf "$folder"
mkdir -p "$folder"
narrow=(-e "s/\[255:0\]/[$((bits - 1)):0]/g" -e "s/\.WIDTH(266)/.WIDTH($((bits + 10)))/")
sed "${narrow[@]}" -e "s/^module wsb_drain_issue (/module drain_issue_written (/" "$source" > "$folder/drain_issue_written.v"
sed "${narrow[@]}" -e "s/^module wsb_drain_issue (/module drain_issue_stuck (/" \
  -e "s/    old_load <= online_next;/    old_load <= 1'b$value;/" "$source" > "$folder/drain_issue_stuck.v"

cat > "$folder/old_load.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read -formal icg.v
read -formal -DSYNTHESIS wsb_sync.v wsb_reset_ctrl.v wsb_phase_skid.v wsb_clock_gate.v
read -formal -DSYNTHESIS drain_issue_written.v drain_issue_stuck.v
read -formal old_load_miter.sv
chparam -set OLD_BITS $bits old_load_miter
prep -top old_load_miter

[files]
$root/model/formal/icg.v
$root/model/formal/old_load_miter.sv
$root/rtl/wsb_sync.v
$root/rtl/wsb_reset_ctrl.v
$root/rtl/wsb_phase_skid.v
$root/rtl/wsb_clock_gate.v
$folder/drain_issue_written.v
$folder/drain_issue_stuck.v
SBY

cd "$folder"
timeout 900 sby -f old_load.sby > old_load.log 2>&1 || true
tail -n 4 old_load.log
if grep -q "DONE (PASS" old_load.log; then
  echo "old_load: PASS, stuck at $value it changes nothing that a bank or the return mux reads"
else
  echo "old_load: FAIL, stuck at $value (see $folder/old_load.log)"
  exit 1
fi
