#!/usr/bin/env bash
# ============================================================================
# route_fix.sh : repair of the router's violations left on the ECO's
#                database, from 8_eco to 8_fix
# ============================================================================

# The ECO's last reroute, or the route where no round rerouted, says how
# many violations it left and where. With none, 8_eco passes on unchanged.
# Otherwise the nets of each violation lose their wires, the layer above a
# violation against a macro is obstructed over the macro beside it, the
# nets are rerouted as in an ECO round (flow/eco.tcl, round "fix"), the
# obstructions are taken out, and every mode is checked on the new
# extraction. Violations that the reroute leaves stand in sign-off's
# routing check.
set -eu -o pipefail
build=$BUILD_DIR
openroad="openroad -no_init -exit"
rounds=${ECO_ROUNDS:-3}
modes="func shift capture capture_adp"
lock=${ROUTE_LOCK:-$build/../.route.lock}

rm -f "$build"/eco_rfix_*.txt "$build"/reports/eco_rfix* "$build"/reports/route_fix.txt \
      "$build"/route_fix_windows.txt "$build"/8_fix*.odb "$build"/8_fix*.spef

# ---- Violations left ----
# Each routed round writes eco_rN_route.txt; eco.sh deletes the reports of
# every round that it runs before it runs them.
drc=$build/reports/route_drc.rpt
count_file=$build/reports/route_drc.txt
for round in $(seq "$rounds" -1 1); do
  if [ -f "$build/reports/eco_r${round}_route.txt" ]; then
    drc=$build/reports/eco_r${round}_drc.rpt
    count_file=$build/reports/eco_r${round}_route.txt
    break
  fi
done
for input in "$drc" "$count_file"; do
  [ -f "$input" ] || { echo "route_fix: no $input"; exit 1; }
done
count=$(awk '$1 == "drc_violations" { print $2 }' "$count_file")
case "$count" in
  ''|*[!0-9]*) echo "route_fix: no violation count in $count_file"; exit 1 ;;
esac
report=$build/reports/route_fix.txt
printf '%-22s %s\n' source "$(basename "$drc")" > "$report"
printf '%-22s %d\n' violations_before "$count" >> "$report"

if [ "$count" -eq 0 ]; then
  printf '%-22s %s\n' repair none >> "$report"
  cp "$build/8_eco.odb" "$build/8_fix.odb"
  cp "$build/8_eco.spef" "$build/8_fix.spef"
  echo "route_fix: no violation left, 8_eco passes on unchanged"
  exit 0
fi

# ---- Obstruct and reroute ----
FIX_STEP=obstruct FIX_IN=8_eco.odb FIX_OUT=8_fix_1.odb FIX_REPORT=${drc#"$build"/} FIX_COUNT=$count \
  $openroad flow/route_fix.tcl 2>&1 | tee "$build/logs/8_fix_obstruct.log"

# A pin left without an access point names its nets for one more try, as
# in eco.sh.
extra=$build/eco_rfix_extra.txt
: > "$extra"
for attempt in 1 2 3; do
  if flock "$lock" env ECO_STEP=route ECO_ROUND=fix ECO_EXTRA="$extra" ECO_IN=8_fix_1.odb ECO_OUT=8_fix_2.odb \
       $openroad flow/eco.tcl 2>&1 | tee "$build/logs/8_fix_route.log"; then
    break
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
          "$build/logs/8_fix_route.log" | head -1)
  if [ -z "$pin" ] || [ "$attempt" -eq 3 ]; then
    echo "route_fix: routing failed"
    exit 1
  fi
  echo "route_fix: $pin had no access point, its nets are rerouted too"
  echo "$pin" >> "$build/eco_rfix_access_pins.txt"
  ECO_STEP=pin_nets ECO_ROUND=fix ECO_PIN="$pin" ECO_EXTRA=$extra \
    ECO_IN=8_fix_1.odb ECO_OUT=8_fix_1.odb $openroad flow/eco.tcl
done

FIX_STEP=clear FIX_IN=8_fix_2.odb FIX_OUT=8_fix.odb \
  $openroad flow/route_fix.tcl 2>&1 | tee "$build/logs/8_fix_clear.log"
cp "$build/8_fix_2.spef" "$build/8_fix.spef"
after=$(awk '$1 == "drc_violations" { print $2 }' "$build/reports/eco_rfix_route.txt")
printf '%-22s %s\n' windows "$(wc -l < "$build/route_fix_windows.txt")" >> "$report"
printf '%-22s %s\n' rerouted_nets "$(awk '$1 == "rerouted_nets" { print $2 }' "$build/reports/eco_rfix_route.txt")" >> "$report"
printf '%-22s %s\n' violations_after "$after" >> "$report"

# ---- Check in every mode ----
for mode in $modes; do
  env ECO_STEP=check ECO_ROUND=fix ECO_MODE=$mode ECO_SPEF=8_fix.spef ECO_IN=8_fix.odb ECO_OUT=8_fix.odb \
    $openroad flow/eco.tcl 2>&1 | tee "$build/logs/8_fix_check_$mode.log"
done
misses=$(cat "$build"/eco_rfix_misses_*.txt | grep -c . || true)
printf '%-22s %s\n' misses "$misses" >> "$report"
cat "$report"
