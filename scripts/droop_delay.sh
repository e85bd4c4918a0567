#!/usr/bin/env bash
#==============================================================================
# droop_delay.sh : cell delay against supply droop
#==============================================================================

set -euo pipefail

run_dir=${1:-build/decap}
csv=${2:--}

: "${PDK_ROOT:?PDK_ROOT must be set}"
kit=$PDK_ROOT/ihp-sg13g2
deck=$(cd "$(dirname "$0")" && pwd)/droop_delay.sp

fail() {
  echo "droop_delay: $*" >&2
  exit 1
}

[[ -f $deck ]] || fail "$deck does not exist"
command -v ngspice > /dev/null || fail "ngspice is not on the path"

# The slow corner's 1.08 V, then droops of 1%, 2%, 3% and 5% of 1.2 V
rows="volts,droop_pct,delay_ns,increase_pct"
reference=
for volts in 1.080 1.068 1.056 1.044 1.020; do
  work=$run_dir/droop_$volts
  mkdir -p "$work"
  cp "$kit/libs.tech/ngspice/.spiceinit" "$work"
  half=$(awk -v v="$volts" 'BEGIN { printf "%.4f", v / 2 }')
  sed -e "s/@VOLTS@/$volts/g" -e "s/@HALF@/$half/g" "$deck" > "$work/deck.sp"
  (cd "$work" && PDK=ihp-sg13g2 ngspice -b deck.sp > ngspice.log 2>&1) || fail "ngspice failed, see $work/ngspice.log"

  # Mean of the rising and falling chain delays
  delay=$(awk '
    $1 == "result" && $3 ~ /^[-+]?[0-9.]+([eE][-+]?[0-9]+)?$/ { value[$2] = $3 }
    END {
      if (!("rise_s" in value) || !("fall_s" in value) || value["rise_s"] <= 0 || value["fall_s"] <= 0) exit 1
      printf "%.4f", (value["rise_s"] + value["fall_s"]) / 2 * 1e9
    }
  ' "$work/ngspice.log") || fail "no chain delay in $work/ngspice.log"
  reference=${reference:-$delay}
  rows+=$'\n'$(awk -v v="$volts" -v d="$delay" -v r="$reference" \
    'BEGIN { printf "%s,%.1f,%.4f,%.2f", v, (1.08 - v) / 1.2 * 100, d, (d / r - 1) * 100 }')
done

if [[ $csv == - ]]; then
  echo "$rows"
else
  echo "$rows" > "$csv"
  column -t -s, <<< "$rows"
fi
