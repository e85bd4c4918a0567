#!/usr/bin/env bash
#==============================================================================
# decap_cells.sh : decap cell capacitance and leakage per corner
#==============================================================================

set -euo pipefail

run_dir=${1:-build/decap}
csv=${2:--}

: "${PDK_ROOT:?PDK_ROOT must be set}"
kit=$PDK_ROOT/ihp-sg13g2
deck=$(cd "$(dirname "$0")" && pwd)/decap_cell.sp
lef=$kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

cells="sg13g2_decap_4 sg13g2_decap_8"
corners="typ:mos_tt:1.20:25:typ_1p20V_25C slow:mos_ss:1.08:125:slow_1p08V_125C fast:mos_ff:1.32:-40:fast_1p32V_m40C"

fail() {
  echo "decap_cells: $*" >&2
  exit 1
}

for file in "$deck" "$lef" "$kit/libs.tech/ngspice/.spiceinit"; do
  [[ -f $file ]] || fail "$file does not exist"
done
command -v ngspice > /dev/null || fail "ngspice is not on the path"

#------------------------------------------------------------------------------
# Kit figures
#------------------------------------------------------------------------------

# Area of a cell from its LEF SIZE
cell_area() {
  awk -v cell="$1" '
    $1 == "MACRO" { inside = ($2 == cell) }
    inside && $1 == "SIZE" { printf "%.4f", $2 * $4; found = 1; exit }
    END { exit !found }
  ' "$lef"
}

# Leakage of a cell in nW, scaled by the Liberty's leakage_power_unit
liberty_leakage() {
  awk -v cell="$1" '
    /leakage_power_unit/ {
      match($0, /"[0-9.]+[munpf]?W"/)
      unit = substr($0, RSTART + 1, RLENGTH - 2)
      prefix = substr(unit, length(unit) - 1, 1)
      scale = (prefix == "m") ? 1e6 : (prefix == "u") ? 1e3 : (prefix == "n") ? 1 : (prefix == "p") ? 1e-3 : (prefix == "f") ? 1e-6 : 1e9
      scale *= unit + 0
    }
    $0 ~ "^[ \t]*cell[ \t]*\\([ \t]*\"?" cell "\"?[ \t]*\\)" { inside = 1 }
    inside && /cell_leakage_power/ {
      gsub(/[;:]/, " ")
      if (!scale) exit
      printf "%.4f", $2 * scale; found = 1; exit
    }
    END { exit !found }
  ' "$2"
}

#------------------------------------------------------------------------------
# Simulation of every cell at every corner
#------------------------------------------------------------------------------

mkdir -p "$run_dir"
rows="cell,corner,volts,temp_c,cap_ff,leak_na,leak_nw,lib_leak_nw,area_um2,density_ff_um2"

for cell in $cells; do
  area=$(cell_area "$cell") || fail "$cell has no SIZE in $lef"

  for corner in $corners; do
    IFS=: read -r name models volts temp liberty <<< "$corner"
    liberty=$kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$liberty.lib
    [[ -f $liberty ]] || fail "$liberty does not exist"
    lib_leak=$(liberty_leakage "$cell" "$liberty") || fail "no cell_leakage_power or leakage_power_unit for $cell in $liberty"

    work=$run_dir/${cell}_$name
    mkdir -p "$work"
    cp "$kit/libs.tech/ngspice/.spiceinit" "$work"
    sed -e "s/@CELL@/$cell/g" -e "s/@CORNER@/$name/g" -e "s/@MODELS@/$models/g" \
        -e "s/@VOLTS@/$volts/g" -e "s/@TEMP@/$temp/g" "$deck" > "$work/deck.sp"

    (cd "$work" && PDK=ihp-sg13g2 ngspice -b deck.sp > ngspice.log 2>&1) || fail "ngspice failed, see $work/ngspice.log"
    if grep -qiE '^ *error|fatal' "$work/ngspice.log"; then
      fail "ngspice reported an error, see $work/ngspice.log"
    fi

    # Both results must be plain numbers, and the capacitance above zero
    row=$(awk -v cell="$cell" -v name="$name" -v volts="$volts" -v temp="$temp" \
              -v lib_leak="$lib_leak" -v area="$area" '
      $1 == "result" && $3 ~ /^[-+]?[0-9.]+([eE][-+]?[0-9]+)?$/ { value[$2] = $3 }
      END {
        if (!("cap_f" in value) || !("leak_a" in value) || value["cap_f"] <= 0) exit 1
        cap = value["cap_f"] * 1e15
        leak = value["leak_a"] * 1e9
        printf "%s,%s,%.2f,%d,%.3f,%.4f,%.4f,%s,%s,%.3f\n", cell, name, volts, temp, cap, leak, leak * volts, lib_leak, area, cap / area
      }
    ' "$work/ngspice.log") || fail "no capacitance or leakage in $work/ngspice.log"
    rows+=$'\n'$row
  done
done

#------------------------------------------------------------------------------
# Table
#------------------------------------------------------------------------------

if [[ $csv == - ]]; then
  echo "$rows"
else
  echo "$rows" > "$csv"
  column -t -s, <<< "$rows"
fi
