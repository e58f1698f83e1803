#!/bin/bash
# Probe: survivors 90 and 91 of the mutant draw with seed 2
# Usage: runs/probes/mutant_shadows/run.sh [WORK]
#
# Each survivor's register is built beside the design's and compared with it
# at every read, on the engine with free inputs. The clock gates are modelled
# as clock enables (enable, reset or test enable), and the MAU lanes' limbs
# and the memories' read data are cut to free values. The proof must pass,
# and each negative control, a shadow made wrong on purpose, must fail.
set -e
probe=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$probe/../../../rtl" && pwd)
work=$(mkdir -p "${1:-build/mutant-shadows}" && cd "${1:-build/mutant-shadows}" && pwd)
sources="modinv_pkg.sv modinv_clock_gate.sv modinv_sram_64x64.sv modinv_booth_encoder.sv modinv_booth_rows.sv
  modinv_csa_tree.sv modinv_mau_lane.sv modinv_mau.sv modinv_batch_unit.sv modinv_result_stage.sv
  modinv_sequencer.sv modinv_engine.sv"

# copy the engine and add the shadows
rm -rf "$work/src"
mkdir -p "$work/src"
for file in $sources; do
  cp "$rtl/$file" "$work/src/"
done
cp "$probe/formal_top.sv" "$probe/boxes.v" "$work/src/"
patch -s -d "$work/src" -p1 < "$probe/shadows.patch"
echo "probe: engine copied from $rtl with the shadows of mutants 90 and 91"

# write one task for the proof and one for each negative control
write_task() {
  local name=$1 defines=$2
  {
    printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n'
    printf 'read_verilog -sv -lib boxes.v\n'
    printf 'read_slang %s --top formal_top --single-unit --ignore-timing --unroll-limit 100000 %s formal_top.sv\n' \
      "$defines" "$(echo $sources)"
    printf 'hierarchy -top formal_top\ncutpoint -blackbox\n'
    printf 'cutpoint w:u_engine.u_mau.first_limb w:u_engine.u_mau.second_limb\n'
    printf 'prep -top formal_top\nflatten\nopt_clean\n\n[files]\nboxes.v\nformal_top.sv\n'
    for file in $sources; do
      printf '%s\n' "$file"
    done
  } > "$work/src/$name.sby"
}

# run a task and compare its result with the expected one
status=0
run_task() {
  local name=$1 expected=$2 result
  (cd "$work/src" && timeout 3600 sby -f "$name.sby" > "$work/$name.log" 2>&1) || true
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$name.log" | tail -n 1)
  if [ "$result" = "$expected" ]; then
    echo "pass $name: ${result}, as expected"
  else
    echo "FAIL $name: ${result:-no result}, expected $expected (log $work/$name.log)"
    status=1
  fi
}

write_task proof ""
write_task negative_90 "-D NEGATIVE_90"
write_task negative_91 "-D NEGATIVE_91"
run_task proof PASS
grep -h "Proved output\|Elapsed clock" "$work/proof.log" | sed 's/^SBY [0-9:]* //' || true
run_task negative_90 FAIL
run_task negative_91 FAIL
grep -h "summary:.*failed assertion" "$work/negative_90.log" "$work/negative_91.log" | sed 's/^SBY [0-9:]* //' || true
exit $status
