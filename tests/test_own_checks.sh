#!/usr/bin/env bash
# ------------------------------------------------------------------
# test_own_checks.sh    Own checks must fail on bad inputs
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

tile_db=build/rtm_tile/6_final.odb
tile_spef=build/rtm_tile/6_final.spef
work=build/checks/test
failures=0

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

# Every case needs the routed tile. Without it nothing is tested, and
# that is a failure too.
for file in "$tile_db" "$tile_spef"; do
  if [[ ! -s $file ]]; then
    echo "test_own_checks: $file not found. The routed tile is needed, so nothing was tested."
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work"

# ------------------------------------------------------------------
# Harness
# ------------------------------------------------------------------

# Runs a command that must fail with a message matching the pattern.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log rc=0
  "$@" > "$log" 2>&1 || rc=$?
  if [[ $rc == 0 ]]; then
    echo "FAIL $name: passed on a bad input, see $log"
    failures=$((failures + 1))
  elif ! grep -q -E "$pattern" "$log"; then
    echo "FAIL $name: exit $rc without '$pattern', see $log"
    failures=$((failures + 1))
  else
    echo "ok   $name: exit $rc, $(grep -m 1 -E "$pattern" "$log")"
  fi
}

# ------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------

expect_failure flat_missing_spef "SPEF of rtm_tile .* is missing" \
  make --no-print-directory flat-timing LEVEL=tile FLAT_OUT=$work/flat_missing_spef \
    FLAT_TILE_SPEF_SS=$work/deleted.spef

# A SPEF cut short ends inside a net, which the reader must not take
# as a complete layout.
head -c $(( $(stat -c %s "$tile_spef") / 2 )) "$tile_spef" > $work/truncated.spef
expect_failure flat_truncated_spef "error: func_SS" \
  make --no-print-directory flat-timing LEVEL=tile FLAT_OUT=$work/flat_truncated_spef \
    FLAT_TILE_SPEF_SS=$work/truncated.spef

# The top's database may stand in for any file here, since the run must
# stop at the missing top SPEF.
expect_failure flat_no_top_spef "SPEF of rtm_top .* is missing" \
  make --no-print-directory flat-timing LEVEL=top FLAT_OUT=$work/flat_no_top_spef \
    FLAT_TOP_DB=$tile_db FLAT_TOP_SPEF_SS=$work/none.spef

for name in flat_missing_spef flat_truncated_spef flat_no_top_spef; do
  if ! grep -q -E '^result +FAIL$' $work/$name/summary.txt 2> /dev/null; then
    echo "FAIL $name: summary does not read FAIL"
    failures=$((failures + 1))
  fi
done

# ------------------------------------------------------------------
# Target figures
# ------------------------------------------------------------------

expect_failure targets_missing_db "database .* not found" \
  make --no-print-directory check-targets LEVEL=tile DB=$work/none.odb CHECK_OUT=$work/targets_missing_db

# Every second logic cell goes to SLVT in a copy of the routed tile.
cat > $work/swap_slvt.tcl <<'EOF'
read_db $::env(SWAP_DB)
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} [$master getName] -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [incr count] % 2} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $::env(SWAP_OUT)
EOF
if ! SWAP_DB=$tile_db SWAP_OUT=$work/tile_slvt.odb openroad -exit -no_init -threads 4 \
    $work/swap_slvt.tcl > $work/swap_slvt.log 2>&1; then
  echo "FAIL targets_slvt: the SLVT copy could not be written, see $work/swap_slvt.log"
  failures=$((failures + 1))
else
  expect_failure targets_slvt "target_slvt_pct .* FAIL" \
    make --no-print-directory check-targets LEVEL=tile DB=$work/tile_slvt.odb CHECK_OUT=$work/targets_slvt
fi

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

if [[ $failures -gt 0 ]]; then
  echo "test_own_checks: $failures cases did not fail as they should"
  exit 1
fi
echo "test_own_checks: every bad input failed as expected"
