#!/usr/bin/env bash
# usage, from the project root, with NETSIM_CELLS and NETSIM_MACROS set:
#   tests/netsim_run.sh compile DIRECTORY BENCH
#   tests/netsim_run.sh pass DIRECTORY BENCH RUN [PLUSARG...]
#   tests/netsim_run.sh fault DIRECTORY BENCH CASE
#   tests/netsim_run.sh trace DIRECTORY - CASE
set -u
mode=$1
directory=$2
bench=$3
shift 3
timeout=${NETSIM_TIMEOUT:-1200}
summary=$(sed 's/_tb$//; s/_/-/g' <<<"$bench")

# every item that a planted case names must be reported in the log
expect_items() {
  local case=$1 log=$2 result=0
  for item in $(sed -n 's/^set expected_failures {\(.*\)}$/\1/p' "$case"); do
    if grep -q "^FAIL \(chain \)\?$item:" "$log"; then
      echo "planted fault caught: $item"
    else
      echo "FAIL: the planted fault at $item was not reported"
      result=1
    fi
  done
  return $result
}

if [ "$mode" = compile ]; then
  log=$directory/$bench.compile.log
  echo "iverilog tests/$bench.v > $log"
  for file in tests/$bench.v $NETSIM_CELLS $NETSIM_MACROS $directory/safflower_its.v; do
    [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
  done
  if ! iverilog -g2012 -DITS_PLAIN_MACROS -o "$directory/$bench.vvp" -s "$bench" -I "$directory" tests/$bench.v $NETSIM_CELLS \
      $NETSIM_MACROS "$directory/safflower_its.v" > "$log" 2>&1; then
    grep -v 'sorry: ifnone' "$log" | tail -30
    echo "FAIL: $bench does not compile, see $log"
    exit 1
  fi
  exit 0
fi

if [ "$mode" = trace ]; then
  case=$1
  log=$directory/netlist.log
  grep '^FAIL' "$log"
  grep -q '^FAIL' "$log" || { echo "FAIL: $case was not caught by the chain trace"; exit 1; }
  expect_items "$case" "$log"
  exit $?
fi

# the plusargs of a case come from its own file
if [ "$mode" = fault ]; then
  case=$1
  [ -f "$case" ] || { echo "FAIL: $case is missing"; exit 1; }
  run=$(basename "$case" .tcl)
  read -r -a plusargs <<<"$(sed -n 's/^set plusargs {\(.*\)}$/\1/p' "$case")"
else
  run=$1
  shift
  plusargs=("$@")
fi
log=$directory/$run.log
echo "vvp $bench ${plusargs[*]} > $log"
start=$(date +%s)
timeout "$timeout" vvp -n "$directory/$bench.vvp" "${plusargs[@]}" > "$log" 2>&1
status=$?
sed -n '/^chain  \|^output  /,$p' "$log" | grep -v '^FATAL\|^ *Time:\|\$finish called'
echo "$run: $(( $(date +%s) - start )) s, exit $status"

if [ "$mode" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q "^$summary: PASS" "$log" || grep -q '^FAIL' "$log"; then
    echo "FAIL: $run, see $log"
    exit 1
  fi
  exit 0
fi

# a planted case must fail the run through the testbench itself, not through a crash or the time limit
result=0
if [ "$status" -eq 0 ] || [ "$status" -eq 124 ] || ! grep -q "^$summary: FAIL" "$log"; then
  echo "FAIL: $case was not caught by the testbench (exit $status)"
  result=1
fi
expect_items "$case" "$log" || result=1
exit $result
