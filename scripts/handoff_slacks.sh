#!/usr/bin/env bash
# usage: scripts/handoff_slacks.sh BUILD [reva|revb|revc|fast|revd], for example build_rel12 reva or build/fast fast
set -euo pipefail
folder=${1:?usage: $0 BUILD [reva|revb|revc|fast|revd]}/handoff/${2:-reva}

# first match of a pattern, or a failure that names the figure and the file
figure() {
  local value
  value=$(sed -nE "s/$2/${4:-\\1}/p" "$folder/$1" | head -n 1)
  [ -n "$value" ] || { echo "handoff_slacks: no $3 in $folder/$1" >&2; return 1; }
  echo "$value"
}

number='(-?[0-9.]+)'
range="($number to $number ps)"
echo "mode corner | gpu_clk arrival | gpu_clk insertion | cfg_clk arrival | cfg_clk insertion | clock-to-output | input setup, hold | worst setup slack"
for mode in func shift; do
  port=$([ $mode = func ] && echo 'store_data clock-to-output' || echo 'scan_out clock-to-output')
  input=$([ $mode = func ] && echo frag_valid || echo scan_in)
  for corner in SS TT FF; do
    gpu=$(figure reports/views.rpt "^$mode $corner view session: mean register arrival gpu_clk: $number ps\$" "$mode $corner gpu_clk arrival")
    cfg=$(figure reports/views.rpt "^$mode $corner view session: mean register arrival cfg_clk: $number ps\$" "$mode $corner cfg_clk arrival")
    gpu_insertion=$(figure reports/views.rpt "^$mode $corner: gpu_clk insertion $range, .*" "$mode $corner gpu_clk insertion")
    cfg_insertion=$(figure reports/views.rpt "^$mode $corner: .*cfg_clk insertion $range\$" "$mode $corner cfg_clk insertion")
    output=$(figure reports/views.rpt "^$mode $corner: $port $range, $input setup $number ps and hold $number ps\$" "$mode $corner $port" '\1 | \4 ps, \5 ps')
    slack=$(figure reports/views.rpt "^$mode $corner view session: worst slack max $number\$" "$mode $corner worst setup slack")
    echo "$mode $corner | $gpu ps | $gpu_insertion | $cfg ps | $cfg_insertion | $output | $(printf '%+.1f' "$slack") ps"
  done
done
reference=$(figure shift.sdc '^# gpu_clk port delays count from (.*), within ([0-9.]+ ps) of the mean.*' 'shift reference register' '\1, \2')
echo "shift.sdc gpu_clk reference: $reference of the mean register arrival"
