#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_ci.sh    Integration steps with one line of result each
# ------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# step NAME COMMAND...: runs in the background, result in $logs/NAME.status
step() {
  local name=$1
  shift
  ( "$@" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.status" ) &
}

# simulation and sign-off function checks beside the tile flow
step model          python3 -m pytest -q model
step lock           signoff lock
step reset          bash -c 'tests/reset_four_state/run.sh && bash tests/test_reset_four_state.sh'
step role_chain     bash -c 'tests/role_chain/run.sh && bash tests/test_role_chain.sh'
step tile_function  make --no-print-directory ci-tile-function
step top_function   make --no-print-directory ci-top-function
step flow           make --no-print-directory ci-flow
wait

passed=0
failed=0
for status in "$logs"/*.status; do
  name=$(basename "$status" .status)
  if [[ $(cat "$status") == 0 ]]; then
    echo "ci: pass $name"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $name (last lines of $logs/$name.log)"
    tail -25 "$logs/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
for name in model lock reset tile_function top_function flow; do
  [[ -f $logs/$name.status ]] || { echo "ci: FAIL $name (no result)"; failed=$((failed + 1)); }
done

# verdict lines of the sign-off runs
grep -h "^SIGNOFF\|^FAIL\|^OPEN" "$logs"/*.log | sed 's/^/    /'

echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
