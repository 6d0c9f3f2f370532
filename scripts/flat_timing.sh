#!/usr/bin/env bash
# ------------------------------------------------------------------
# flat_timing.sh    Flat timing sessions of a level and their summary
# ------------------------------------------------------------------

set -Eeuo pipefail

level=${LEVEL:-top}
out=${FLAT_OUT:-build/checks/flat_timing}
timeout_s=${FLAT_TIMEOUT:-3600}
ideal_top=${FLAT_IDEAL_TOP:-0}
sta_bin=${FLAT_STA:-sta}
openroad_bin=${OPENROAD:-openroad}
threads=${FLAT_THREADS:-4}

tile_db=${FLAT_TILE_DB:-build/rtm_tile/6_final.odb}
tile_spef_ss=${FLAT_TILE_SPEF_SS:-build/rtm_tile/6_final.spef}
tile_spef_ff=${FLAT_TILE_SPEF_FF:-$tile_spef_ss}
top_db=${FLAT_TOP_DB:-build/rtm_top/6_final.odb}
top_spef_ss=${FLAT_TOP_SPEF_SS:-build/rtm_top/6_final.spef}
top_spef_ff=${FLAT_TOP_SPEF_FF:-$top_spef_ss}

summary=$out/summary.txt
mkdir -p "$out/logs" "$out/netlist" "$out/sessions"
rm -f "$summary"

# ------------------------------------------------------------------
# Failure
# ------------------------------------------------------------------

# A failure still leaves a summary, so that an old PASS never stands.
fail() {
  echo "flat-timing: error: $*" >&2
  {
    printf '%-40s %s\n' level "$level"
    printf '%-40s %s\n' error "$*"
    printf '%-40s %s\n' result FAIL
  } > "$summary"
  exit 1
}

trap 'fail "stopped at line $LINENO"' ERR

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

case $level in
  tile|top) ;;
  *) fail "LEVEL must be tile or top, not '$level'" ;;
esac
case $ideal_top in
  0|1) ;;
  *) fail "FLAT_IDEAL_TOP must be 0 or 1, not '$ideal_top'" ;;
esac
if [[ $ideal_top == 1 && $level != top ]]; then
  fail "FLAT_IDEAL_TOP applies to LEVEL=top only"
fi

for tool in "$sta_bin" "$openroad_bin" timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} && -d $FLOW_HOME/platforms/asap7 ]] || fail "FLOW_HOME does not hold the ASAP7 platform"

need_file() {
  [[ -s $1 ]] || fail "$2 $1 is missing or empty"
}

# A SPEF must name its design and be newer than the database it
# describes. An older one belongs to an earlier layout.
need_spef() {
  local spef=$1 design=$2 db=$3
  need_file "$spef" "SPEF of $design"
  local header
  header=$(head -c 4000 "$spef")
  [[ $header == *"*DESIGN \"$design\""* ]] || fail "$spef is not a SPEF of $design"
  [[ ! $db -nt $spef ]] || fail "$spef is older than $db"
}

need_file "$tile_db" "tile database"
need_spef "$tile_spef_ss" rtm_tile "$tile_db"
need_spef "$tile_spef_ff" rtm_tile "$tile_db"
if [[ $level == top ]]; then
  need_file "$top_db" "top database"
  if [[ $ideal_top == 0 ]]; then
    need_spef "$top_spef_ss" rtm_top "$top_db"
    need_spef "$top_spef_ff" rtm_top "$top_db"
  fi
fi

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

write_netlist() {
  local db=$1 netlist=$2 module=$3 rc=0
  rm -f "$netlist"
  NETLIST_DB=$db NETLIST_OUT=$netlist timeout "$timeout_s" \
    "$openroad_bin" -exit -no_init -threads "$threads" scripts/write_netlist.tcl \
    > "$out/logs/netlist_$module.log" 2>&1 || rc=$?
  [[ $rc == 0 ]] || fail "netlist of $db failed (exit $rc), see $out/logs/netlist_$module.log"
  grep -q "^module $module " "$netlist" || fail "$netlist holds no module $module"
}

tile_netlist=$out/netlist/rtm_tile.v
write_netlist "$tile_db" "$tile_netlist" rtm_tile
netlists=$tile_netlist
design=rtm_tile
copies=0
if [[ $level == top ]]; then
  top_netlist=$out/netlist/rtm_top.v
  write_netlist "$top_db" "$top_netlist" rtm_top
  netlists="$top_netlist $tile_netlist"
  design=rtm_top
  copies=$(grep -c '^ *rtm_tile ' "$top_netlist" || true)
  [[ $copies -gt 0 ]] || fail "$top_netlist instantiates no rtm_tile"
fi

# ------------------------------------------------------------------
# Sessions, one corner each
# ------------------------------------------------------------------

rm -f "$out"/sessions/*
for mode in func shift; do
  sdc=constraints/$design.$mode.sdc
  need_file "$sdc" "SDC"
  for corner in SS FF; do
    name=${mode}_$corner
    log=$out/logs/$name.log
    if [[ $corner == SS ]]; then
      tile_spef=$tile_spef_ss
      top_spef=$top_spef_ss
    else
      tile_spef=$tile_spef_ff
      top_spef=$top_spef_ff
    fi
    if [[ $level == tile ]]; then
      spef=$tile_spef
      tile_spef=
    elif [[ $ideal_top == 1 ]]; then
      spef=
    else
      spef=$top_spef
    fi

    echo "flat-timing: $design $mode $corner"
    rc=0
    FLAT_DESIGN=$design FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc \
      FLAT_NETLISTS=$netlists FLAT_SPEF=$spef FLAT_TILE_SPEF=$tile_spef \
      FLAT_IDEAL_TOP=$ideal_top FLAT_SECTION=$out/sessions/$name.txt \
      timeout "$timeout_s" "$sta_bin" -no_init -exit -threads "$threads" scripts/flat_timing.tcl \
      > "$log" 2>&1 || rc=$?
    if [[ $rc == 124 ]]; then
      fail "$name timed out after $timeout_s s, see $log"
    elif [[ $rc != 0 ]]; then
      tail -5 "$log" >&2
      fail "$name failed (exit $rc), see $log"
    fi

    # Every SPEF line that OpenSTA could not place is a parasitic lost.
    spef_warnings=$(grep -c -E '^Warning [0-9]+: .*\.spef' "$log" || true)
    if [[ $spef_warnings -gt 0 ]]; then
      grep -m 5 -E '^Warning [0-9]+: .*\.spef' "$log" >&2
      fail "$name: $spef_warnings SPEF lines not matched to the netlist, see $log"
    fi
    grep -q "_complete  *1$" "$out/sessions/$name.txt" || fail "$name wrote no complete section"
  done
done

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

if [[ $level == tile ]]; then
  parasitics="tile $tile_spef_ss (SS), $tile_spef_ff (FF)"
elif [[ $ideal_top == 1 ]]; then
  parasitics="ideal top wires (FLAT_IDEAL_TOP=1), not a sign-off figure"
else
  parasitics="top $top_spef_ss (SS), $top_spef_ff (FF)"
fi

result=PASS
body=$(mktemp)
for name in func_SS func_FF shift_SS shift_FF; do
  section=$out/sessions/$name.txt
  check=setup
  [[ $name == *_FF ]] && check=hold
  key=${name%_*}_$check
  for field in corner tile_copies unclocked_registers wns_ps tns_ps violating_endpoints complete; do
    grep -q "^${key}_$field " "$section" || fail "$section has no ${key}_$field"
  done
  while read -r field value; do
    [[ -n $field && -n $value ]] || fail "$section: unreadable line '$field $value'"
  done < "$section"

  wns=$(awk -v k="${key}_wns_ps" '$1 == k {print $2}' "$section")
  [[ $wns =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || fail "$section: WNS '$wns' is not a number"
  if awk -v w="$wns" 'BEGIN {exit !(w < 0)}'; then
    result=FAIL
  fi
  found=$(awk -v k="${key}_tile_copies" '$1 == k {print $2}' "$section")
  [[ $found == "$copies" ]] || fail "$section: $found tile copies timed, the netlist has $copies"
  grep -v '_complete ' "$section" >> "$body"
done

{
  printf '%-40s %s\n' level "$level"
  printf '%-40s %s\n' design "$design"
  printf '%-40s %s\n' netlists "$netlists"
  printf '%-40s %s\n' parasitics "$parasitics"
  if [[ $level == top ]]; then
    printf '%-40s %s\n' tile_parasitics "$tile_spef_ss (SS), $tile_spef_ff (FF)"
  fi
  if [[ $ideal_top == 1 ]]; then
    printf '%-40s %s\n' signoff_figure no
  fi
  cat "$body"
  printf '%-40s %s\n' result $result
} > "$summary"
rm -f "$body"

cat "$summary"
if [[ $result != PASS ]]; then
  echo "flat-timing: negative slack, see $summary and $out/sessions/*.paths" >&2
  exit 1
fi
