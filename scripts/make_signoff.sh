#!/usr/bin/env bash
# ------------------------------------------------------------------
# make_signoff.sh    Both levels to GDS, the sign-off command and the
#                    project's own checks, with one line per step
# ------------------------------------------------------------------

# Every step runs, whatever the one before it gave, except that a level
# that did not reach its GDS is not judged. The script fails if any
# step failed; a sign-off verdict of OPEN counts as a pass here, since
# its misses stand in signoff/pending.

set -u -o pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

# step NAME COMMAND...: runs COMMAND with its log in $out/NAME.log
step() {
  local name=$1 rc=0
  shift
  echo "make_signoff: $name: $*"
  "$@" > "$out/$name.log" 2>&1 || rc=$?
  if [[ $rc == 0 ]]; then
    printf '%-16s pass\n' "$name" | tee -a "$summary"
  else
    printf '%-16s FAIL (exit %s, %s)\n' "$name" "$rc" "$out/$name.log" | tee -a "$summary"
    failed=$((failed + 1))
  fi
  return $rc
}

# verdict NAME: the last verdict line of a sign-off log
verdict() {
  grep -h '^SIGNOFF' "$out/$1.log" | tail -1 | sed "s/^/$1: /" | tee -a "$summary" || true
}

tile_ok=0
top_ok=0
step tile_gds  make --no-print-directory tile-final NUM_CORES="$cores" && tile_ok=1
if [[ $tile_ok == 1 ]]; then
  step top_gds make --no-print-directory top-final NUM_CORES="$cores" && top_ok=1
else
  printf '%-16s FAIL (not run: the tile has no GDS)\n' top_gds | tee -a "$summary"
  failed=$((failed + 1))
fi

# sign-off of each level that has its GDS
if [[ $tile_ok == 1 ]]; then
  step tile_signoff signoff run signoff/rtm_tile.toml --out build/signoff/rtm_tile
  verdict tile_signoff
  step tile_targets make --no-print-directory check-targets LEVEL=tile
  step tile_flat    make --no-print-directory flat-timing LEVEL=tile FLAT_OUT=build/checks/flat_timing_tile
  step tile_scan    tests/scan_shift/run.sh --work build/scan_shift_tile build/rtm_tile/6_final.odb
fi
if [[ $top_ok == 1 ]]; then
  # The feed points in signoff/rtm_top.toml are rewritten from the final
  # grid before the sign-off reads them. A FAIL of top_sources_diff means
  # that the committed points were stale: commit the rewritten file.
  cp signoff/rtm_top.toml "$out/rtm_top.toml.before"
  step top_sources make --no-print-directory top-power-sources NUM_CORES="$cores"
  step top_sources_diff diff -u "$out/rtm_top.toml.before" signoff/rtm_top.toml
  step top_signoff signoff run signoff/rtm_top.toml --out build/signoff/rtm_top
  verdict top_signoff
  step top_targets make --no-print-directory check-targets LEVEL=top
  step top_flat    make --no-print-directory flat-timing LEVEL=top FLAT_OUT=build/checks/flat_timing_top
  step top_scan    tests/scan_shift/run.sh --tile build/rtm_tile/6_final.odb \
    --work build/scan_shift_top build/rtm_top/6_final.odb
fi
step reset tests/reset_four_state/run.sh

echo "make_signoff: summary"
cat "$summary"
[[ $failed == 0 ]]
