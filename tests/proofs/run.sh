#!/bin/sh
# ============================================================================
# run.sh : survivor proofs and their control runs
# ============================================================================

set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/proofs}
mkdir -p "$out"
failed=0

# expect NAME TASK STATUS
expect() {
  status=$(cut -d' ' -f1 "$out/$1_$2/status" 2>/dev/null)
  printf '%-14s %-8s %-6s (expected %s)\n' "$1" "$2" "${status:-NONE}" "$3"
  [ "$status" = "$3" ] || failed=1
}

cd "$here"
for proof in word_bit slice_carry divider_start read_address phase_start; do
  sby -f --prefix "$out/$proof" $proof.sby > "$out/$proof.log" 2>&1
done

expect word_bit      proof   PASS
expect word_bit      control FAIL
expect slice_carry   proof   PASS
expect slice_carry   control FAIL
expect slice_carry   reach   FAIL
expect divider_start proof   PASS
expect divider_start control FAIL
expect read_address  proof   PASS
expect read_address  control FAIL
expect phase_start   proof   PASS
expect phase_start   control FAIL

exit $failed
