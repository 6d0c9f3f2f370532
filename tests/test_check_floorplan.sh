#!/usr/bin/env bash
# ------------------------------------------------------------------
# test_check_floorplan.sh    Floorplan check on good and broken DEFs
# ------------------------------------------------------------------

set -u -o pipefail

cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
good=${1:-build/rtm_tile/3_place.def}
cases=tests/cases/floorplan
work=build/tests/check_floorplan
failed=0

rm -rf "$work"
mkdir -p "$work"

check() {
  "$python" scripts/check_floorplan.py --def "$1" \
    --config flow/tile/config.mk --settings flow/tile/settings.tcl
}

check_top() {
  "$python" scripts/check_floorplan.py --level top --def "$1" --interface "$2"
}

# expect NAME STATUS MESSAGE COMMAND...
expect() {
  local name=$1 status=$2 message=$3
  shift 3
  local output actual
  output=$("$@" 2>&1)
  actual=$?
  if [[ $actual -eq $status ]] && grep -qF -- "$message" <<<"$output"; then
    echo "test_check_floorplan: pass $name"
  else
    echo "test_check_floorplan: FAIL $name (exit $actual, wanted $status and '$message')"
    tail -5 <<<"$output"
    failed=1
  fi
}

# ------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------

if [[ -f $good ]]; then
  expect placed 0 "check_floorplan: PASS" check "$good"

  # res_wave[0] mirrored from the north edge to the south edge
  "$python" - "$good" "$work/pin_south.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
die = [int(n) for n in re.search(r"DIEAREA ([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
low, high = min(die[1::2]), max(die[1::2])
pattern = re.compile(r"(- res_wave\[0\] \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) N)", re.S)
match = pattern.search(text)
if not match:
    sys.exit("no res_wave[0] pin in " + sys.argv[1])
moved = low + high - int(match.group(3))
text = text[:match.start()] + f"{match.group(1)}{match.group(2)} {moved}{match.group(4)}" + text[match.end():]
open(sys.argv[2], "w").write(text)
PYTHON
  expect pin_south 1 "pin res_wave[0] is not on the north edge" check "$work/pin_south.def"

  # a statement that the check does not know
  sed '0,/^DIEAREA/s//FOO BAR ;\nDIEAREA/' "$good" > "$work/unparsed.def"
  expect unparsed 2 "unparsed line: FOO BAR" check "$work/unparsed.def"
else
  echo "test_check_floorplan: FAIL no placed DEF at $good (run make tile-place)"
  failed=1
fi

expect missing 2 "missing file $work/absent.def" check "$work/absent.def"

# ------------------------------------------------------------------
# Top pin edges
# ------------------------------------------------------------------

expect top_pins 0 "check_floorplan: PASS" check_top "$cases/pins.def" "$cases/ports.rst"

# restore placed with the outputs, as the east-edge floorplan had it
expect top_restore_east 1 \
  "MISS restore_in_data: 2 of 2 pins on the east edge, not the west edge" \
  check_top "$cases/pins_restore_east.def" "$cases/ports.rst"

# one chain's edge in the table changed, its pin left on the south edge
sed 's/S (chains 2)/E (chains 2)/' "$cases/ports.rst" > "$work/chain_east.rst"
expect top_chain_edge 1 "MISS scan_in: 1 of 4 pins on the south edge, not the east edge (scan_in[2])" \
  check_top "$cases/pins.def" "$work/chain_east.rst"

# a chain beyond the port's width
sed 's/S (chains 2)/S (chains 4)/' "$cases/ports.rst" > "$work/chain_range.rst"
expect top_chain_range 2 "unparsed edge of scan_in" check_top "$cases/pins.def" "$work/chain_range.rst"

# a pin without a row, and a row without a pin
grep -v '^``wf_out_data``' "$cases/ports.rst" > "$work/no_row.rst"
expect top_no_row 1 "MISS pin wf_out_data[0] has no row in the port table" \
  check_top "$cases/pins.def" "$work/no_row.rst"
sed 's/^``wf_in_data``        in    4 /``wf_in_data``        in    5 /' "$cases/ports.rst" > "$work/no_pin.rst"
expect top_no_pin 1 "MISS no pin in the DEF for 1 of 15 pins of the port table (wf_in_data[4])" \
  check_top "$cases/pins.def" "$work/no_pin.rst"

# a cell that spills into the gap between columns
sed 's/^``clk``               in    1     N   /``clk``               input 1     N   /' "$cases/ports.rst" > "$work/spill.rst"
expect top_spill 2 "unparsed row, text between columns" check_top "$cases/pins.def" "$work/spill.rst"

# a row that is not a port
sed 's/^``clk``   /clock     /' "$cases/ports.rst" > "$work/not_port.rst"
expect top_not_port 2 "unparsed row: clock" check_top "$cases/pins.def" "$work/not_port.rst"

# no port section
sed 's/^1\. Top ports$/1. Ports/' "$cases/ports.rst" > "$work/no_section.rst"
expect top_no_section 2 "0 sections titled 'Top ports'" check_top "$cases/pins.def" "$work/no_section.rst"

expect top_missing 2 "missing file $work/absent.rst" check_top "$cases/pins.def" "$work/absent.rst"

if [[ $failed -ne 0 ]]; then
  exit 1
fi
echo "test_check_floorplan: PASS"
