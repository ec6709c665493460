#!/bin/sh
# Run Murphi models with rumur, as they are or with each rule switch off.
#   check.sh BUILD_DIR MODEL.m...               every model must pass
#   check.sh --switches BUILD_DIR MODEL.m...    every switch must fail its check

set -u

mode=models
if [ "${1:-}" = "--switches" ]; then
  mode=switches
  shift
fi
build=$1
shift

# one thread for the switches, so that each counterexample is the same
# shortest trace on every run
threads=4
[ $mode = switches ] && threads=1
# a switch run, on one thread, may search longer
limit=${MODEL_TIME_LIMIT:-300}
[ $mode = switches ] && limit=${MODEL_TIME_LIMIT:-900}
failures=0

if ! command -v rumur > /dev/null; then
  echo "model: FAIL, rumur is not installed"
  exit 1
fi
mkdir -p "$build" || exit 1

# build and run one model, leaving its log in $build/$name.log
run() {
  name=$1
  source=$2
  if ! rumur --threads $threads --deadlock-detection stuttering \
      --output "$build/$name.c" "$source" > "$build/$name.gen.log" 2>&1; then
    result="FAIL, rumur did not translate it (see $build/$name.gen.log)"
    return 1
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
      > "$build/$name.cc.log" 2>&1; then
    result="FAIL, the verifier did not compile (see $build/$name.cc.log)"
    return 1
  fi
  start=$(date +%s)
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  if [ $code -eq 124 ]; then
    result="FAIL, still running after $limit s"
    return 1
  fi
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' "$build/$name.log")
  if [ -z "$states" ]; then
    result="FAIL, no state count in $build/$name.log (exit $code)"
    return 1
  fi
  found=$(awk '/error trace for the error:/ { getline; getline; print; exit }
               /liveness property "/ { print; exit }' "$build/$name.log" \
          | sed 's/^[[:space:]]*//')
  return 0
}

for model in "$@"; do
  base=$(basename "$model" .m)

  if [ $mode = models ]; then
    if run "$base" "$model"; then
      if [ $code -eq 0 ] && [ -z "$found" ] && grep -q "No error found" "$build/$base.log"; then
        result="PASS, $states in $seconds s"
      else
        result="FAIL, ${found:-see $build/$base.log} (exit $code)"
        failures=$((failures + 1))
      fi
    else
      failures=$((failures + 1))
    fi
    echo "$base: $result"
    continue
  fi

  switches=$(sed -n 's/^  \([A-Z_][A-Z_]*\): true; *-- .*/\1/p' "$model")
  if [ -z "$switches" ]; then
    echo "$base: FAIL, no rule switches found"
    failures=$((failures + 1))
    continue
  fi
  for switch in $switches; do
    name=$base-$switch
    expected=$(sed -n "s/^  $switch: true; *-- \(.*\)/\1/p" "$model")
    sed "s/^  $switch: true;/  $switch: false;/" "$model" > "$build/$name.m"
    if [ "$(diff "$model" "$build/$name.m" | grep -c '^>')" -ne 1 ]; then
      echo "$name: FAIL, switch not turned off"
      failures=$((failures + 1))
      continue
    fi
    if run "$name" "$build/$name.m"; then
      case "$found" in
        "$expected"|*": $expected"|*"\"$expected\" violated"*)
          result="counterexample as expected ($expected), $states in $seconds s" ;;
        "")
          result="FAIL, no counterexample (exit $code)"
          failures=$((failures + 1)) ;;
        *)
          result="FAIL, wrong counterexample ($found)"
          failures=$((failures + 1)) ;;
      esac
    else
      failures=$((failures + 1))
    fi
    echo "$name: $result"
  done
done

[ $failures -eq 0 ]
