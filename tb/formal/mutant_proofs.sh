#!/bin/bash
# Mutant equivalence proofs
# Run from the project's root: tb/formal/mutant_proofs.sh [OUT], by default into build/mutant_proofs.
set -u

root=$(pwd)
out=$(realpath -m "${1:-build/mutant_proofs}")
limit=${PROOF_SECONDS:-1200}
failures=0
mkdir -p "$out"

# Copy an RTL file with its module renamed and exactly one line changed
mutate() {
  local source=$1 module=$2 from=$3 to=$4 target=$5
  sed -e "s/^module $module /module ${module}_mutant /" -e "s/$from/$to/" "$root/$source" > "$target"
  if [ "$(diff "$root/$source" "$target" | grep -c '^>')" -ne 2 ]; then
    echo "mutant proofs: the mutation of $source no longer applies"
    exit 1
  fi
}

# Write a job: name, mode, engine, options, extra script line, top with its parameters, then the files
write_job() {
  local name=$1 mode=$2 engine=$3 options=$4 extra=$5 top=$6
  shift 6
  {
    printf '[options]\nmode %s\n%s\n\n[engines]\n%s\n\n[script]\n' "$mode" "$options" "$engine"
    printf 'read_slang --top %s' "$top"
    for file in "$@"; do
      printf ' %s' "$(basename "$file")"
    done
    printf '\nprep -top %s\n%s\n\n[files]\n' "${top%% *}" "$extra"
    printf '%s\n' "$@"
  } > "$out/$name.sby"
}

# Compare a job's answer with the expected one
judge() {
  local name=$1 expect=$2 status=$3 seconds=$4 log=$5
  if [ "${status:-NONE}" = "$expect" ]; then
    echo "mutant proofs: $name $status in $seconds s, as expected"
  else
    echo "mutant proofs: $name ended ${status:-without an answer} after $seconds s, expected $expect; see $log"
    failures=$((failures + 1))
  fi
}

# Run a job from a start of zeros, as sign-off's own mutant proofs start; expect PASS for a proof and FAIL
# for a case that must fail
run_job() {
  local name=$1 expect=$2 top=$3 mode=$4 engine=$5 options=$6
  shift 6
  local start status=
  write_job "$name" "$mode" "$engine" "$options" "zinit -all" "$top" "$@"
  echo "mutant proofs: $name, expecting $expect"
  start=$(date +%s)
  timeout "$limit" sby -f "$out/$name.sby" > "$out/$name.log" 2>&1

  # A counterexample counts once the engine has reported it, because this sby release stops with an
  # AssertionError when it converts abc's trace of the quad count's miter.
  if grep -q "DONE (PASS, rc=0)" "$out/$name.log"; then
    status=PASS
  elif grep -q "was asserted in frame" "$out/$name.log" && grep -q "returned FAIL" "$out/$name.log"; then
    status=FAIL
  fi
  judge "$name" "$expect" "$status" $(( $(date +%s) - start )) "$out/$name.log"
}

# Prove a miter from any start state with abc's dprove, on the model that sby builds for its abc engines
run_dprove() {
  local name=$1 top=$2 options=$3
  shift 3
  local start status=
  write_job "$name" bmc "abc bmc3" "$(printf '%s\ndepth 1' "$options")" "" "$top" "$@"
  echo "mutant proofs: $name, expecting PASS from any start state"
  start=$(date +%s)
  timeout "$limit" sby -f "$out/$name.sby" > "$out/$name.log" 2>&1
  # Run abc in the output folder, where dprove leaves an undecided miter
  if [ -f "$out/$name/model/design_aiger.aig" ]; then
    (cd "$out" && timeout "$limit" yosys-abc -c "read_aiger $name/model/design_aiger.aig; fold; strash; dprove -v -T 900") \
      > "$out/$name.dprove.log" 2>&1
    grep -q "^Networks are equivalent" "$out/$name.dprove.log" && status=PASS
  fi
  judge "$name" PASS "$status" $(( $(date +%s) - start )) "$out/$name.dprove.log"
}

# Mutant 5: stage 3 of the pipelined quad count of group g loses its reset
for group in 0 1 2; do
  mutate rtl/top/perf_counters.sv perf_counters \
    "^          moved_quads\[s\]\[g\] <= 3'd0;" \
    "          if (!(s == TRANSPORT_STAGES - 1 \&\& g == $group)) moved_quads[s][g] <= 3'd0;" \
    "$out/perf_counters_mutant_$group.sv"
  run_job quad_count_reset_g$group PASS quad_count_reset_miter prove "abc pdr" "" \
    "$root/rtl/top/perf_counters.sv" "$root/rtl/top/reset_pipe.sv" "$out/perf_counters_mutant_$group.sv" \
    "$root/tb/formal/quad_count_reset_miter.sv"
done
for group in 0 1 2; do
  run_dprove quad_count_reset_any_start_g$group quad_count_reset_miter "" \
    "$root/rtl/top/perf_counters.sv" "$root/rtl/top/reset_pipe.sv" "$out/perf_counters_mutant_$group.sv" \
    "$root/tb/formal/quad_count_reset_miter.sv"
done
run_job quad_count_short_reset FAIL "quad_count_reset_miter -G MIN_PULSE=1" bmc "abc bmc3" "depth 24" \
  "$root/rtl/top/perf_counters.sv" "$root/rtl/top/reset_pipe.sv" "$out/perf_counters_mutant_0.sv" \
  "$root/tb/formal/quad_count_reset_miter.sv"

# Mutant 11: bit 2 of the core reset count stuck at 0 in the command guard
mutate rtl/top/reg_block.sv reg_block \
  "^  assign core_reset_recent = core_reset_count != 4'd0;" \
  "  assign core_reset_recent = {core_reset_count[3], 1'b0, core_reset_count[1:0]} != 4'd0;" \
  "$out/reg_block_mutant.sv"
guard_files=("$root/tb/formal/clock_gate_cell.sv" "$root/rtl/common/clock_gate.sv" "$root/rtl/top/reset_pipe.sv"
             "$root/rtl/top/bin_engine.sv" "$root/rtl/top/reg_block.sv" "$out/reg_block_mutant.sv"
             "$root/tb/formal/command_guard_miter.sv")
run_job command_guard PASS command_guard_miter prove "abc pdr" "multiclock on" "${guard_files[@]}"
run_dprove command_guard_any_start command_guard_miter "multiclock on" "${guard_files[@]}"
run_job command_guard_short_reset FAIL "command_guard_miter -G MIN_PULSE=1" bmc "abc bmc3" \
  "$(printf 'multiclock on\ndepth 110')" "${guard_files[@]}"

if [ "$failures" -ne 0 ]; then
  echo "mutant proofs: FAIL, $failures jobs without the expected answer"
  exit 1
fi
echo "mutant proofs: PASS"
