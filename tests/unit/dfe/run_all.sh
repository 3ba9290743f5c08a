#!/bin/sh
cd "$(dirname "$0")/../../.." || exit 1
status=0
run() {
  python3 tests/unit/dfe/run_dfe.py "$@" > "build/dfe/log_$(echo "$@" | tr ' -' '_').txt" 2>&1 || status=1
  tail -n 1 "build/dfe/log_$(echo "$@" | tr ' -' '_').txt"
}
mkdir -p build/dfe
run --seed 1
run --seed 2
run --seed 3 --taps 6
run --seed 4 --taps 10
run --seed 5 --ready 100 --no-idle
run --seed 6 --ready 30 --no-idle
run --seed 7 --simulator icarus
run --seed 8 --train --no-idle --ready 100
exit $status
