#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh    Lockstep simulation of both role select forms
# ------------------------------------------------------------------

# The role select of the RTL freeze (commit 39a902a) is taken from git
# as the reference. LINK may name another rtm_role_link.sv.
set -u -o pipefail
cd "$(dirname "$0")/../.."

fail() { echo "role_chain: FAIL $*"; exit 1; }

command -v verilator > /dev/null || fail "verilator not found"
git cat-file -e 39a902a 2> /dev/null || fail "frozen commit 39a902a not in this checkout"

work=build/role_chain
rm -rf "$work"
mkdir -p "$work"
git show 39a902a:rtl/rtm_role_select.sv | sed 's/^module rtm_role_select/module rtm_role_select_old/' > "$work/frozen.sv"
[[ -s $work/frozen.sv ]] || fail "no frozen role select"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir "$work/obj" \
  --top-module role_chain_tb tests/role_chain/role_chain_tb.sv "$work/frozen.sv" \
  "${LINK:-rtl/rtm_role_link.sv}" rtl/rtm_role_select.sv rtl/rtm_clock_gate.sv tests/role_chain/icg.v \
  > "$work/build.log" 2>&1 || fail "verilator build, see $work/build.log"

"$work/obj/Vrole_chain_tb" | tee "$work/sim.log" | grep "^role_chain:"
grep -q "^role_chain: PASS" "$work/sim.log" || fail "see $work/sim.log"
