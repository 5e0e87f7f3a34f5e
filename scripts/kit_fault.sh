#!/usr/bin/env bash
# The kit update's own checks must each reject a faulty input
# usage: kit_fault.sh KIT_FOLDER START_DEF
set -u
kit=$1
def=$2
work=$kit/fault
scripts=$(cd "$(dirname "$0")" && pwd)
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
status=0

rejected() {
  local log=$1
  shift
  for item in "$@"; do
    if ! grep -q "^FAIL $item" "$log"; then
      echo "kit_fault: '$item' was not rejected, see $log"
      status=1
    fi
  done
}

passed() {
  echo "kit_fault: $1 passed a faulty input, see $2"
  status=1
}

for file in "$def" "$kit/kit_rc.tcl" "$kit/kit_rcx.rules" "$platform/lib/NLDM"; do
  if [ ! -e "$file" ]; then
    echo "kit_fault: missing $file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work/platform/lib/NLDM"

# Banned list: a kit whose AOI22 function has a dangling operator
for file in "$platform"/lib/NLDM/*_SS_nldm_*.lib*; do
  ln -s "$file" "$work/platform/lib/NLDM/"
done
ao=$(basename "$platform"/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_*.lib.gz)
rm "$work/platform/lib/NLDM/$ao"
zcat "$platform/lib/NLDM/$ao" \
  | sed 's/function : "(!A1 \* !B1) + (!A1 \* !B2) + (!A2 \* !B1) + (!A2 \* !B2)";/function : "(!A1 * !B1) + + (!A2 * !B2)";/' \
  | gzip > "$work/platform/lib/NLDM/$ao"
if ! zcat "$work/platform/lib/NLDM/$ao" | grep -q '+ + (!A2'; then
  echo "kit_fault: the AOI22 function was not found to break"
  status=1
fi
PLATFORM_DIR="$work/platform" python3 "$scripts/banned_cells.py" --dont-use "$work/dont_use.txt" > "$work/banned_list.log" \
  && passed "banned_cells.py --dont-use" "$work/banned_list.log"
rejected "$work/banned_list.log" "banned_cells .*unparsed function"

# ECO check: one banned instance left
awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
  inside && $1 == "-" && $3 ~ /_ASAP7_75t_(L|R|SL)$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ && !done {
    $3 = "AOI31xp33_ASAP7_75t_SL"; done = 1 }
  { print }' "$def" > "$work/one_banned.def"
python3 "$scripts/banned_cells.py" --max-pct 0 "$work/one_banned.def" > "$work/one_banned.log" \
  && passed "banned_cells.py --max-pct 0" "$work/one_banned.log"
rejected "$work/one_banned.log" "banned_cells 1 of"

# Scaled capacitance: M4 left at the kit's values, and M5 of the RC set-up too
python3 - "$platform/rcx_patterns.rules" "$kit/kit_rcx.rules" "$work/kit_rcx.rules" <<'EOF'
import sys
kit_path, scaled_path, out = sys.argv[1:]
kit = open(kit_path).read().split("\n")
scaled = open(scaled_path).read().split("\n")
table = None
lines = [scaled[0]]
for kit_line, line in zip(kit[1:], scaled[1:]):
    if line.startswith("Metal "):
        table = line.split()[1]
    lines.append(kit_line if table == "4" else line)
open(out, "w").write("\n".join(lines))
EOF
awk '$1 == "set_layer_rc" && $3 == "M5" { $7 = 1.71593E-01 } { print }' "$kit/kit_rc.tcl" > "$work/kit_rc.tcl"
python3 "$scripts/kit_update.py" check "$work/kit_rc.tcl" "$work/kit_rcx.rules" > "$work/capacitance.log" \
  && passed "kit_update.py check" "$work/capacitance.log"
rejected "$work/capacitance.log" "rcx M4 " "rc  M5 " "kit_capacitance"
if grep -q "^FAIL rcx M[1235-7] " "$work/capacitance.log"; then
  echo "kit_fault: kit_update.py check rejected a layer that was scaled right, see $work/capacitance.log"
  status=1
fi

# Change count: every fifteenth cell a site to the east, then a DEF cut short
awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
  inside && $1 == "-" && $3 ~ /_ASAP7_75t_(L|R|SL)$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ && ++cells % 15 == 0 {
    for (i = 4; i <= NF; i++) if ($i == "(") { $(i + 1) += 54; break } ; moved++ }
  { print } END { print moved > "/dev/stderr" }' "$def" > "$work/moved.def" 2> "$work/moved.count"
python3 "$scripts/eco_changes.py" "$def" "$work/moved.def" > "$work/moved.log" \
  && passed "eco_changes.py" "$work/moved.log"
rejected "$work/moved.log" "eco_changes $(cat "$work/moved.count") of"

sed '/^END COMPONENTS/d' "$def" > "$work/cut.def"
python3 "$scripts/eco_changes.py" "$def" "$work/cut.def" > "$work/cut.log" \
  && passed "eco_changes.py" "$work/cut.log"
rejected "$work/cut.log" "eco_changes .*no COMPONENTS section"

if [ $status -eq 0 ]; then
  echo "kit_fault: every check of the kit update rejected its faulty input"
fi
exit $status
