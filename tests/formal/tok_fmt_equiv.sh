#!/usr/bin/env bash
# Proves the token formatter equal to its frozen RTL, register by register, in Yosys.
# Usage: tests/formal/tok_fmt_equiv.sh BUILD_FOLDER [REFERENCE_COMMIT] [REVISED_COMMIT]
# Without a revised commit the module of the working tree is proved.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=$(realpath -m "${1:-build/tok_fmt_equiv}")
reference=${2:-f9a7644}
mkdir -p "$out"
export TMPDIR=/tmp
revised=${TOK_FMT_FILE:-rtl/lzd_tok_fmt.sv}
if [ -n "${3:-}" ]; then
  git show "$3:rtl/lzd_tok_fmt.sv" > "$out/revised.sv"
  revised=$out/revised.sv
fi

# REFERENCE
# The frozen module is renamed so that both can be read together.
git show "$reference:rtl/lzd_tok_fmt.sv" | sed 's/^module lzd_tok_fmt$/module lzd_tok_fmt_gold/' > "$out/gold.sv"
grep -q '^module lzd_tok_fmt_gold$' "$out/gold.sv"

# PROOF
# Assertions are removed, since they drive no output. Memories are mapped to registers without
# widening, so that the word registers of both sides pair up by name.
cat > "$out/equiv.ys" <<YOSYS
read_slang rtl/lzd_pkg.sv $out/gold.sv $revised --top lzd_tok_fmt_gold --top lzd_tok_fmt
proc
chformal -remove
memory_collect
memory_map
opt_clean
equiv_make lzd_tok_fmt_gold lzd_tok_fmt equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
YOSYS
if yosys -q -l "$out/equiv.log" -s "$out/equiv.ys" > /dev/null 2>&1; then
  grep -E "Found [0-9]+ \\\$equiv cells" "$out/equiv.log" | tail -1
  echo "EQUIV PASS lzd_tok_fmt against $reference"
else
  grep -E "unproven|Found [0-9]+ \\\$equiv cells|ERROR" "$out/equiv.log" | head -20
  echo "EQUIV FAIL lzd_tok_fmt against $reference"
  exit 1
fi
