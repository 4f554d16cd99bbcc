#!/usr/bin/env bash
# Packer mutant proofs
set -uo pipefail

work=build/prove-packer
limit_s=${PROVE_LIMIT_S:-900}
mkdir -p $work

# ABC can hang on a dumb terminal or a long TMPDIR
export TMPDIR=/tmp
[ "${TERM:-dumb}" = dumb ] && export TERM=xterm

# Write the packer with one line enable's nomination stuck at 1
enable_line=$(grep -n "nominate && current == 1'(b)" rtl/slice/wab_slice_packer.sv | head -1 | cut -d: -f1)

mutate() {
  local buffer=$1 slot=$2
  [ -n "$enable_line" ] || return 1
  sed "${enable_line}s/(nominate && current == 1'(b)/(((b == $buffer \&\& slot == $slot) || nominate) \&\& current == 1'(b)/" \
    rtl/slice/wab_slice_packer.sv > $work/gate.sv
  [ "$(diff rtl/slice/wab_slice_packer.sv $work/gate.sv | grep -c '^>')" -eq 1 ]
}

# Build the miter of one mutant and run ABC's sequential proof on it
# A case passes when ABC's answer is the expected one. Undecided never passes.
prove() {
  local name=$1 buffer=$2 slot=$3 expect=$4
  local dir=$work/$name
  rm -rf $dir
  mkdir -p $dir
  echo "prove-packer: $name: buffer $buffer line $slot, nomination stuck at 1 in its enable, expecting $expect"

  if ! mutate $buffer $slot; then
    echo "prove-packer: $name: FAIL, the line enable was not found"
    return 1
  fi
  cp $work/gate.sv $dir/
  if ! yosys -q -l $dir/yosys.log -s scripts/prove_packer.ys > /dev/null 2>&1; then
    tail -5 $dir/yosys.log
    echo "prove-packer: $name: FAIL, the miter was not built"
    return 1
  fi
  mv $work/miter.il $work/miter.ywj $work/miter.aig $dir/

  # Prove, with the last stage's time limit raised from 60 s
  local start=$SECONDS
  timeout $limit_s yosys-abc -c "read_aiger $dir/miter.aig; print_stats; dprove -v -T 600; write_cex -a $dir/trace.aiw" \
    > $dir/abc.log 2>&1
  local seconds=$((SECONDS - start))
  grep -E "i/o =|^Networks are|was asserted in frame" $dir/abc.log | sed -e "s/\x1b\[[0-9;]*m//g" -e "s/^/prove-packer: $name: /"

  local answer=undecided
  grep -q "^Networks are equivalent" $dir/abc.log && answer=equal
  grep -q "^Networks are NOT EQUIVALENT" $dir/abc.log && answer=differ

  # Replay a counterexample on the word-level miter
  if [ $answer = differ ]; then
    yosys-witness aiw2yw $dir/trace.aiw $dir/miter.ywj $dir/trace.yw > $dir/witness.log 2>&1 \
      && yosys -q -l $dir/replay.log -p "read_rtlil $dir/miter.il; sim -r $dir/trace.yw -scope miter -vcd $dir/trace.vcd" \
        > /dev/null 2>&1 \
      && python3 scripts/prove_packer_trace.py $dir/trace.vcd | sed "s/^/prove-packer: $name: /" \
      || { echo "prove-packer: $name: the counterexample did not replay"; answer=unreplayed; }
  fi

  if [ $answer = $expect ]; then
    echo "prove-packer: $name: PASS, $answer after $seconds s"
  else
    echo "prove-packer: $name: FAIL, $answer after $seconds s (see $dir/abc.log)"
    return 1
  fi
}

# The survivor, then a mutant that changes pg_data on every full page
failed=0
prove survivor-105 1 5 equal || failed=$((failed + 1))
prove line-0 0 0 differ || failed=$((failed + 1))
echo "prove-packer: $failed cases failed"
[ $failed -eq 0 ]
