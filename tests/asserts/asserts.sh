#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# asserts.sh
# Runs the assertion bench and judges the assertions it prints
# ----------------------------------------------------------------------------

set -euo pipefail

mode=$1
bench=$2
work=$3
shift 3

[[ -x $bench ]] || { echo "asserts: missing bench $bench"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Verilator stops at the first failed assertion unless the limit is raised,
# and every message is wanted here.
run_bench() {
  local log=$1
  shift
  local status=0
  timeout 120 "$bench" +verilator+rand+reset+2 +verilator+error+limit+100000 "$@" > "$log" 2>&1 || status=$?
  if (( status == 124 )); then
    echo "asserts: $(basename "$log" .log) timed out"
    return 1
  fi
  return 0
}

# Last bench verdict line, which must name the run
bench_passed() {
  local log=$1 name=$2
  [[ $(grep -E "^ASSERTS (PASS|FAIL)" "$log" | tail -n 1) == "ASSERTS PASS $name" ]]
}

failed=0

case $mode in

  # --------------------------------------------------------------------------
  # Random start
  # --------------------------------------------------------------------------

  random)
    seeds=$1
    shift
    for seed in $seeds; do
      log=$work/seed_$seed.log
      run_bench "$log" +test=random_start "+verilator+seed+$seed" "$@" || { failed=1; continue; }
      count=$(grep -c "Assertion failed" "$log" || true)
      if (( count > 0 )); then
        echo "asserts: random start seed $seed printed $count assertion messages, the first:"
        grep -m 1 "Assertion failed" "$log"
        failed=1
      elif ! bench_passed "$log" random_start; then
        echo "asserts: random start seed $seed did not pass its run"
        grep -E "^ASSERTS" "$log" | tail -5
        failed=1
      else
        echo "asserts: random start seed $seed passes, $(grep -m 1 '^ASSERTS reset after' "$log" | cut -d' ' -f2-)"
      fi
    done
    ;;

  # --------------------------------------------------------------------------
  # Planted violations
  # --------------------------------------------------------------------------

  planted)
    cases=$1
    [[ -f $cases ]] || { echo "asserts: missing case file $cases"; exit 1; }
    total=0
    while read -r name scope message; do
      [[ -z $name || $name == \#* ]] && continue
      [[ -n $scope && -n $message ]] || { echo "asserts: unreadable case line '$name $scope'"; exit 1; }
      total=$((total + 1))
      log=$work/$name.log
      run_bench "$log" "+test=$name" +verilator+seed+1 || { failed=1; continue; }
      # Verilator adds the name of an unnamed block, such as a loop, to the scope
      expected="Assertion failed in trk_asserts_tb\.${scope//./\\.}(\.unnamedblk[0-9]+)?: $message\$"
      hits=$(grep -cE "$expected" "$log" || true)
      others=$(grep "Assertion failed" "$log" | grep -vE "$expected" || true)
      if ! bench_passed "$log" "$name"; then
        echo "asserts: $name did not complete its run"
        grep -E "^ASSERTS" "$log" | tail -5
        failed=1
      elif (( hits == 0 )); then
        echo "asserts: $name was not caught"
        failed=1
      elif [[ -n $others ]]; then
        echo "asserts: $name also printed another assertion:"
        echo "$others" | head -3
        failed=1
      else
        echo "asserts: $name caught by $scope, $hits message(s): $message"
      fi
    done < "$cases"
    (( total > 0 )) || { echo "asserts: no cases in $cases"; exit 1; }
    ;;

  *)
    echo "asserts: unknown mode $mode"
    exit 1
    ;;
esac

if (( failed )); then
  echo "asserts: $mode FAIL"
  exit 1
fi
echo "asserts: $mode PASS"
