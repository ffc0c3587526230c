#!/bin/bash
# ============================================================================
# prove_mutant.sh  Equivalence of a mutated RTL copy with the design
# ============================================================================
# prove_mutant.sh PATCH OUT_DIR
#
# The patch holds one mutant, and a header of settings lines:
#   # cut:     nets through which the mutant alone reaches the rest
#   # shared:  memory read words that both sides may share (optional)
#   # pins:    that memory's input pins, compared to keep the sharing sound
#
# Part A proves with ABC (PDR, else signal correspondence and dprove) that
# the cut nets are equal from a start of zeros for all inputs, with the rest
# of the design left to drive them.
# Part B proves with Yosys's equivalence passes that, with those nets cut and
# given the same free value on both sides, every output, memory pin and
# remaining named net is equal. The mutant's own logic is then unused, and
# is removed first.
# Together they prove the mutant equal at the ports. Exit 0 only then.
#
# SOURCE_DIR and DESIGN_JSON select another copy of the RTL, such as the
# patched release 1.1 sources under build/eco. The patch still names rtl/.

set -o pipefail
PATCH=$1
OUT=$2
ROOT=$(cd "$(dirname "$0")/.." && pwd)
TIME_LIMIT=${TIME_LIMIT:-3600}
ENGINE_LIMIT=${ENGINE_LIMIT:-600}
SOURCE_DIR=${SOURCE_DIR:-rtl}
DESIGN_JSON=${DESIGN_JSON:-designs/pelmo_cpe.json}

if [ ! -f "$PATCH" ] || [ -z "$OUT" ]; then
  echo "usage: prove_mutant.sh PATCH OUT_DIR"
  exit 2
fi

setting() {
  sed -n "s/^# $1: *//p" "$PATCH" | head -1
}

CUT=$(setting cut)
SHARED=$(setting shared)
PINS=$(setting pins)
if [ -z "$CUT" ]; then
  echo "FAIL $PATCH names no cut"
  exit 1
fi

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------
rm -rf "$OUT"
mkdir -p "$OUT/gate"
[ -d "$ROOT/$SOURCE_DIR" ] || { echo "FAIL no sources in $SOURCE_DIR"; exit 1; }
cp -r "$ROOT/$SOURCE_DIR" "$OUT/gate/rtl"
patch -s -p1 -d "$OUT/gate" < "$PATCH" || { echo "FAIL patch does not apply"; exit 1; }

FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        "$ROOT/$DESIGN_JSON") || { echo "FAIL reading $DESIGN_JSON"; exit 1; }
for file in $FILES; do
  case $file in
    "$SOURCE_DIR"/*) ;;
    *) echo "FAIL $file lies outside $SOURCE_DIR"; exit 1 ;;
  esac
done

for side in gold gate; do
  {
    echo "read_slang --top pelmo_cpe --ignore-timing --ignore-assertions --unroll-limit 100000 \\"
    for file in $FILES; do
      if [ $side = gold ]; then
        echo "  $ROOT/$file \\"
      else
        echo "  $OUT/gate/rtl/${file#"$SOURCE_DIR"/} \\"
      fi
    done
    echo "  $ROOT/scripts/mutant_macros.sv"
    echo "hierarchy -top pelmo_cpe"
    echo "proc"
    echo "flatten"
    echo "memory"
    echo "opt_clean"
    echo "write_json $OUT/$side.json"
  } > "$OUT/$side.ys"
  yosys -q -l "$OUT/$side.log" "$OUT/$side.ys" > /dev/null || { echo "FAIL reading the $side RTL"; exit 1; }
done

# ----------------------------------------------------------------------------
# Part A: the cut nets
# ----------------------------------------------------------------------------
part_a=(--tie w_scan_en=0 --drop-outputs --cut "$CUT" --drive)
if [ -n "$SHARED" ]; then
  part_a+=(--free "$SHARED" --observe "$PINS")
fi
part_b=(--tie w_scan_en=0 --free '.*\.u_ram\.read_word' --cut "$CUT"
        --observe '.*\.u_ram\.(ce_in|we_in|addr_in|wd_in|ren_in|wen_in|raddr_in|waddr_in|wdata_in|wmask_in)')

for part in a b; do
  for side in gold gate; do
    if [ $part = a ]; then options=("${part_a[@]}"); else options=("${part_b[@]}"); fi
    python3 "$ROOT/scripts/mutant_netlist.py" "$OUT/$side.json" "$OUT/${side}_$part.json" \
      "${options[@]}" > "$OUT/${side}_$part.edit.log" || { echo "FAIL netlist edit, part $part"; exit 1; }
  done
done

# Memory words that are not shared stay undriven and become separate free
# inputs on each side.
cat > "$OUT/miter_a.ys" <<EOF
read_json $OUT/gold_a.json
rename pelmo_cpe gold
read_json $OUT/gate_a.json
rename pelmo_cpe gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt -fast
setundef -undriven -anyseq
setundef -init -zero
techmap
opt -fast
dffunmap
abc -g AND
opt_clean
write_aiger -zinit $OUT/miter_a.aig
EOF
yosys -q -l "$OUT/miter_a.log" "$OUT/miter_a.ys" > /dev/null 2>&1 || { echo "FAIL building the miter of part A"; exit 1; }

# PDR settles most cuts within minutes. Where it doesn't, signal
# correspondence followed by ABC's own sequence of engines often does.
verdict=undecided
for engine in "pdr" "&get; &scorr; &put; dprove"; do
  timeout "$ENGINE_LIMIT" yosys-abc -c "read_aiger $OUT/miter_a.aig; print_stats; strash; $engine" \
    > "$OUT/part_a.log" 2>&1
  if grep -q -E "Property proved|Networks are equivalent" "$OUT/part_a.log"; then
    verdict=equal
  elif grep -q -E "was asserted in frame|NOT EQUIVALENT" "$OUT/part_a.log"; then
    verdict=different
  fi
  [ $verdict != undecided ] && break
done
grep "i/o =" "$OUT/part_a.log" | sed 's/\x1b\[[0-9;]*m//g'
case $verdict in
  equal)
    echo "PASS part A: cut nets equal ($engine: $(grep -o -E 'Property proved.*|Networks are equivalent.*' "$OUT/part_a.log" | head -1))" ;;
  different)
    echo "FAIL part A: cut nets differ ($engine: $(grep -o -E 'Output 0 .*asserted in frame [0-9]*' "$OUT/part_a.log" | head -1))"
    exit 1 ;;
  *)
    echo "FAIL part A: undecided, $ENGINE_LIMIT s for each engine"
    exit 1 ;;
esac

# ----------------------------------------------------------------------------
# Part B: everything past the cut
# ----------------------------------------------------------------------------
cat > "$OUT/equiv_b.ys" <<EOF
read_json $OUT/gold_b.json
rename pelmo_cpe gold
read_json $OUT/gate_b.json
rename pelmo_cpe gate
opt_clean -purge
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOF
if timeout "$TIME_LIMIT" yosys -q -l "$OUT/part_b.log" "$OUT/equiv_b.ys" > /dev/null 2>&1; then
  echo "PASS part B: $(grep -o 'Of those cells.*' "$OUT/part_b.log")"
else
  echo "FAIL part B: $(grep -o 'Of those cells.*' "$OUT/part_b.log" || echo 'no result')"
  exit 1
fi
echo "PASS $(basename "$PATCH" .patch) equal at the ports"
