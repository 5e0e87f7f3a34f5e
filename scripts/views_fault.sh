#!/usr/bin/env bash
# The views check must reject a copy of the views with a fault in each
# usage: views_fault.sh VIEWS GDS
set -u
views=$1
gds=$2
design=register_cache
work=$(dirname "$views")/views_fault
scripts=$(cd "$(dirname "$0")" && pwd)
status=0

for file in "$views/logs/facts.txt" "$views/$design".{v,lef,gds} "$views/${design}_SS.lib"; do
  if [ ! -f "$file" ]; then
    echo "views_fault: missing $file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
for file in "$views/$design"*; do
  ln -s "$(realpath "$file")" "$work/$(basename "$file")"
done
replace() {
  rm -f "$work/$1"
  cat > "$work/$1"
}

# GDS: another stream in place of the stage's
printf 'not a stream' | replace $design.gds

# Netlists: one logic cell dropped, and the physical one without its filler and taps
awk '!done && /^ +AND2x2_ASAP7_75t_R / { skip = 1; done = 1 } !skip { print } skip && /\);/ { skip = 0 }' \
  "$views/$design.v" | replace $design.v
cat "$views/$design.v" | replace ${design}_physical.v

# LEF: hresp without its pin
awk '/^  PIN hresp$/ { skip = 1 } !skip { print } /^  END hresp$/ { skip = 0 }' "$views/$design.lef" \
  | replace $design.lef

# Pin order: the first two east pins swapped
awk '$1 == "east" && !held { held = $0; next } { print } held && $1 == "east" && !done { print held; done = 1 }' \
  "$views/${design}_pins.txt" | replace ${design}_pins.txt

# SDC: shift mode with scan_en held low
sed 's/^set_case_analysis 1 \[get_ports {scan_en}\]/set_case_analysis 0 [get_ports {scan_en}]/' \
  "$views/${design}_shift.sdc" | replace ${design}_shift.sdc

# Liberty: the fast view with the slow corner's delays, and the slow one without hresp
sed "s/^library (${design}_SS)/library (${design}_FF)/" "$views/${design}_SS.lib" | replace ${design}_FF.lib
awk '/^    pin\("hresp"\)/ { skip = 1 } !skip { print } skip && /^    }$/ { skip = 0 }' "$views/${design}_SS.lib" \
  | replace ${design}_SS.lib

# SPEF: cut off halfway
spef=$views/${design}_TT.spef
head -c $(($(stat -c %s "$spef") / 2)) "$spef" | replace ${design}_TT.spef

python3 "$scripts/check_views.py" "$work" "$views/logs/facts.txt" "$gds" > "$work/check.log"
if [ $? -eq 0 ]; then
  echo "views_fault: check_views.py passed the faulty views"
  status=1
fi
for item in gds netlist netlist_physical lef pins sdc_shift liberty_SS liberty_corners spef_TT; do
  if ! grep -q "^FAIL $item " "$work/check.log"; then
    echo "views_fault: $item was not rejected, see $work/check.log"
    status=1
  fi
done
for item in sdc_func spef_SS spef_FF; do
  if ! grep -q "^PASS $item " "$work/check.log"; then
    echo "views_fault: $item failed on an unchanged view, see $work/check.log"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "views_fault: every faulty view was rejected"
fi
exit $status
