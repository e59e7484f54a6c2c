#!/usr/bin/env bash
# ============================================================================
# eco.sh : rounds of the routed ECO, from 7_route to 8_eco
# ============================================================================

set -eu -o pipefail
build=$BUILD_DIR
openroad="openroad -no_init -exit"
# ECO_ROUNDS, where the Makefile sets it, lowers the number of rounds.
rounds=${ECO_ROUNDS:-3}
modes="func shift capture capture_adp"

run() {
  local log=$1
  shift
  env "$@" $openroad flow/eco.tcl 2>&1 | tee "$build/logs/$log.log"
}

# A route waits for the lock that keeps two blocks from routing at once
# (the Makefile's ROUTE_LOCK): two detailed routes exceed the machine's memory.
lock=${ROUTE_LOCK:-$build/../.route.lock}
run_locked() {
  local log=$1
  shift
  flock "$lock" env "$@" $openroad flow/eco.tcl 2>&1 | tee "$build/logs/$log.log"
}

# ECO_FIRST_ROUND resumes from the saved database and extraction of the
# round before it, whose lists and reports stay.
first=${ECO_FIRST_ROUND:-1}
if [ "$first" -eq 1 ]; then
  odb=7_route.odb
  spef=7_route.spef
  rm -f "$build"/eco_r*_nets.txt "$build"/eco_r*_cells.txt "$build"/eco_r*_misses_*.txt "$build"/eco_r*_added.txt "$build"/reports/eco_r*.txt
else
  odb=8_r$((first - 1)).odb
  spef=8_r$((first - 1)).spef
  for kept in "$odb" "$spef"; do
    [ -f "$build/$kept" ] || { echo "eco: no $kept to resume from"; exit 1; }
  done
  for round in $(seq "$first" $rounds); do
    rm -f "$build"/eco_r${round}_*.txt "$build"/reports/eco_r${round}*
  done
fi

stopped=0
rm -f "$build/reports/eco_stopped.txt"
for round in $(seq "$first" $rounds); do

  # ---- Repairs, one mode a session ----
  # Each test-mode repair is followed by a functional session that takes
  # out what it added on a functional path short of setup margin.
  # From the second round on, a mode is repaired again only where the check
  # of the round before left a miss in it; the database passes through
  # unchanged otherwise. In run R13 the second round's setup repair stopped
  # on segmentation faults in grt::GlobalRouter (addDirtyNet, under pin
  # swaps, cloning, rebuffering and Vt swaps) on a database whose func
  # check had left no miss; its shift repair ran through.
  input=$odb
  step=1
  for mode in $modes; do
    output=8_r${round}_${step}.odb
    misses=$build/eco_r$((round - 1))_misses_${mode}.txt
    if [ "$round" -gt 1 ] && [ ! -f "$misses" ]; then
      echo "eco: no check of $mode in round $((round - 1))"
      exit 1
    fi
    if [ "$round" -gt 1 ] && ! grep -q . "$misses"; then
      echo "eco: round $round leaves $mode alone, since round $((round - 1)) left no miss in it"
      cp "$build/$input" "$build/$output"
    elif [ "$round" -gt 1 ]; then
      # OpenROAD's setup repair stopped on segmentation faults in later
      # rounds (runs R13, R14 and R17), which therefore repair setup by Vt
      # (flow/eco.tcl). A later session that stops all the same leaves the
      # round before as the result, with the misses that its check wrote.
      if ! run 8_eco_r${round}_${mode} ECO_STEP=repair ECO_ROUND=$round ECO_MODE=$mode ECO_SPEF=$spef \
             ECO_IN=$input ECO_OUT=$output; then
        echo "eco: round $round's $mode repair stopped (logs/8_eco_r${round}_${mode}.log); round $((round - 1)) stands" \
          | tee "$build/reports/eco_stopped.txt"
        stopped=1
        break
      fi
      if [ "$mode" != func ]; then
        run 8_eco_r${round}_${mode}_guard ECO_STEP=guard ECO_ROUND=$round ECO_TEST_MODE=$mode ECO_SPEF=$spef \
          ECO_IN=$output ECO_OUT=$output
      fi
    else
      run 8_eco_r${round}_${mode} ECO_STEP=repair ECO_ROUND=$round ECO_MODE=$mode ECO_SPEF=$spef \
        ECO_IN=$input ECO_OUT=$output
      if [ "$mode" != func ]; then
        run 8_eco_r${round}_${mode}_guard ECO_STEP=guard ECO_ROUND=$round ECO_TEST_MODE=$mode ECO_SPEF=$spef \
          ECO_IN=$output ECO_OUT=$output
      fi
    fi
    input=$output
    last=$step
    step=$((step + 1))
  done
  if [ "$stopped" -eq 1 ]; then
    break
  fi

  # ---- Route ----
  # A round that touched no net and changed no cell's outline or place (Vt
  # swaps only) keeps every wire, so its database and extraction pass on
  # without a reroute.
  # A pin left without an access point names its nets for one more try.
  extra=$build/eco_r${round}_extra.txt
  : > "$extra"
  attempts="1 2 3"
  if ! cat "$build/eco_r${round}_nets.txt" "$build/eco_r${round}_cells.txt" 2>/dev/null | grep -q .; then
    echo "eco: round $round touched no net and moved no cell, so nothing is rerouted"
    cp "$build/8_r${round}_${last}.odb" "$build/8_r${round}.odb"
    cp "$build/$spef" "$build/8_r${round}.spef"
    attempts=""
  fi
  for attempt in $attempts; do
    if run_locked 8_eco_r${round}_route ECO_STEP=route ECO_ROUND=$round ECO_EXTRA=$extra \
         ECO_IN=8_r${round}_${last}.odb ECO_OUT=8_r${round}.odb; then
      break
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
            "$build/logs/8_eco_r${round}_route.log" | head -1)
    if [ -z "$pin" ] || [ "$attempt" -eq 3 ]; then
      echo "eco: round $round routing failed"
      exit 1
    fi
    echo "eco: $pin had no access point, its nets are rerouted too"
    echo "$pin" >> "$build/eco_r${round}_access_pins.txt"
    ECO_STEP=pin_nets ECO_ROUND=$round ECO_PIN="$pin" ECO_EXTRA=$extra \
      ECO_IN=8_r${round}_${last}.odb ECO_OUT=8_r${round}_${last}.odb $openroad flow/eco.tcl
  done

  # ---- Check in every mode ----
  for mode in $modes; do
    run 8_eco_r${round}_check_$mode ECO_STEP=check ECO_ROUND=$round ECO_MODE=$mode \
      ECO_SPEF=8_r${round}.spef ECO_IN=8_r${round}.odb ECO_OUT=8_r${round}.odb
  done
  odb=8_r${round}.odb
  spef=8_r${round}.spef
  if ! cat "$build"/eco_r${round}_misses_*.txt | grep -q .; then
    break
  fi
  echo "eco: round $round left misses of the final margins:"
  cat "$build"/eco_r${round}_misses_*.txt
done

cp "$build/$odb" "$build/8_eco.odb"
cp "$build/$spef" "$build/8_eco.spef"
echo "eco: $odb is the ECO's result"
