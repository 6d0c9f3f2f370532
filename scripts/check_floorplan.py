#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py    Floorplan, pin edge and scan checks
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

# Utilization window at placement. The floorplan aims at 62% after
# the clock tree and hold repair, which add 4 to 8 points.
UTIL_LOW_PCT = 52.0
UTIL_HIGH_PCT = 66.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.03
SLVT_MAX_PCT = 25.0
OPERAND_LAYERS = {"M3", "M5"}
SUPPLY_LAYER = "M6"
MAX_ROUTING_LAYER = "M6"

SOUTH = re.compile(r"^(op_\w+|cfg_image_shift|advance|clk|rst_n|scan_en|scan_in)(\[\d+\])?$")
NORTH = re.compile(r"^(res_\w+|scan_out)(\[\d+\])?$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_")
TOP_DESIGN = "rtm_top"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

def read_make_settings(path):
    settings = {}
    pending = ""
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = pending + raw.rstrip("\n")
            pending = ""
            if line.endswith("\\"):
                pending = line[:-1] + " "
                continue
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            match = re.match(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=|\+=)\s*(.*)$", text)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {raw.strip()}")
            name, operator, value = match.groups()
            if operator == "+=" and name in settings:
                settings[name] += " " + value
            else:
                settings[name] = value
    return settings


def read_tcl_settings(path):
    settings = {}
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            text = raw.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"^set\s+(\w+)\s+(.*)$", text)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
            settings[match.group(1)] = match.group(2).strip()
    return settings


def tcl_words(text):
    # Words of one Tcl list level, braced words kept whole.
    words = []
    depth = 0
    word = None
    for char in text:
        if char == "{":
            if depth:
                word += char
            else:
                word = ""
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise CheckError(f"unbalanced braces in {text}")
            if depth:
                word += char
            else:
                words.append(word)
                word = None
        elif char.isspace() and depth == 0:
            if word is not None:
                words.append(word)
            word = None
        else:
            word = char if word is None else word + char
    if depth:
        raise CheckError(f"unbalanced braces in {text}")
    if word is not None:
        words.append(word)
    return words


def tcl_value(text):
    words = tcl_words(text)
    if len(words) != 1:
        raise CheckError(f"not one Tcl word: {text}")
    return words[0]


# ------------------------------------------------------------------
# LEF sizes
# ------------------------------------------------------------------

def read_cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise CheckError("no cell sizes in " + " ".join(lef_paths))
    return sizes


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "SPECIALNETS",
                    "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS"}
HEADER_WORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                "ROW", "TRACKS", "GCELLGRID"}


def def_statements(path):
    # Yields (line number, words) for each statement that ends in ';',
    # and for the END lines of sections.
    words = []
    start = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if start is None:
                    start = number
                if word == ";":
                    yield start, words
                    words, start = [], None
                elif word.endswith(";") and not word.endswith("\\;"):
                    words.append(word[:-1])
                    yield start, words
                    words, start = [], None
                else:
                    words.append(word)
            if words and words[0] == "END":
                yield start, words
                words, start = [], None
    if words:
        raise CheckError(f"{path}:{start}: statement without ';'")


def unescape(name):
    return name.replace("\\", "")


def read_def(path, skipped=SKIPPED_SECTIONS):
    design = {"name": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "dbu": None}
    section = None
    for number, words in def_statements(path):
        where = f"{path}:{number}"
        head = words[0] if words else ""
        if section is None:
            if head in skipped or head in {"COMPONENTS", "PINS", "NETS"}:
                section = head
            elif head == "END" and words[1:] == ["DESIGN"]:
                break
            elif head not in HEADER_WORDS:
                raise CheckError(f"{where}: unparsed line: {' '.join(words[:6])}")
            elif head == "DESIGN":
                design["name"] = words[1]
            elif head == "UNITS":
                design["dbu"] = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), words))
            continue
        if head == "END":
            if words[1:] != [section]:
                raise CheckError(f"{where}: unexpected {' '.join(words)} in {section}")
            section = None
            continue
        if section in skipped or head == section:
            continue
        if head != "-":
            raise CheckError(f"{where}: unparsed line in {section}: {' '.join(words[:6])}")
        if section == "COMPONENTS":
            read_component(design, words, where)
        elif section == "PINS":
            read_pin(design, words, where)
        elif section == "NETS":
            read_net(design, words, where)
    for key in ("die", "dbu"):
        if design[key] is None:
            raise CheckError(f"{path}: no {key.upper()}")
    return design


def read_component(design, words, where):
    match = re.match(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)$", " ".join(words))
    if not match:
        if len(words) >= 3 and "UNPLACED" in words:
            raise CheckError(f"{where}: component {words[1]} is not placed")
        raise CheckError(f"{where}: unparsed component: {' '.join(words[:8])}")
    name, master, status, x, y, orient = match.groups()
    design["components"][name] = {"master": master, "x": int(x), "y": int(y)}


def read_pin(design, words, where):
    name = unescape(words[1])
    pin = {"net": None, "use": "SIGNAL", "direction": None, "layers": set(), "shapes": [], "location": None}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"{where}: unparsed pin {name} at '{words[index]}'")
        key = words[index + 1]
        if key == "NET":
            pin["net"] = words[index + 2]
            index += 3
        elif key in {"DIRECTION", "USE", "SPECIAL"}:
            if key == "USE":
                pin["use"] = words[index + 2]
            elif key == "DIRECTION":
                pin["direction"] = words[index + 2]
            index += 2 if key == "SPECIAL" else 3
        elif key == "PORT":
            index += 2
        elif key == "LAYER":
            layer = words[index + 2]
            numbers = words[index + 3:index + 11]
            if numbers[0] != "(" or numbers[3:5] != [")", "("] or numbers[7] != ")":
                raise CheckError(f"{where}: unparsed shape of pin {name}")
            pin["layers"].add(layer)
            pin["shapes"].append([int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6])])
            index += 11
        elif key in {"PLACED", "FIXED", "COVER"}:
            if words[index + 6] != "N":
                raise CheckError(f"{where}: pin {name} turned {words[index + 6]}")
            x, y = int(words[index + 3]), int(words[index + 4])
            for shape in pin["shapes"][len(pin.get("placed", [])):]:
                pin.setdefault("placed", []).append([shape[0] + x, shape[1] + y, shape[2] + x, shape[3] + y])
            pin["location"] = (x, y)
            index += 7
        else:
            raise CheckError(f"{where}: unparsed pin {name} at '+ {key}'")
    if name in design["pins"]:
        design["pins"][name]["layers"] |= pin["layers"]
        design["pins"][name].setdefault("placed", []).extend(pin.get("placed", []))
    else:
        design["pins"][name] = pin


def read_net(design, words, where):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise CheckError(f"{where}: unparsed net {name} at '{words[index]}'")
        owner, pin = words[index + 1], words[index + 2]
        connections.append(("PIN", unescape(pin)) if owner == "PIN" else (owner, pin))
        index += 4
    design["nets"][name] = connections


# ------------------------------------------------------------------
# Interface port table
# ------------------------------------------------------------------

PORT_SECTION = "Top ports"
EDGE_NAMES = {"N": "north", "S": "south", "E": "east", "W": "west"}
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "inout": "INOUT"}
BORDER = re.compile(r"^=+( +=+)+ *$")


def section_lines(path, title):
    # Lines of the numbered section with this title, up to the next title.
    with open(path, encoding="utf-8") as stream:
        lines = stream.read().splitlines()

    def is_title(index):
        return (index + 1 < len(lines) and re.fullmatch(r"\d+\.\s+\S.*", lines[index].strip())
                and re.fullmatch(r"=+", lines[index + 1].strip()))

    starts = [index for index in range(len(lines)) if is_title(index)
              and re.sub(r"^\d+\.\s+", "", lines[index].strip()) == title]
    if len(starts) != 1:
        raise CheckError(f"{path}: {len(starts)} sections titled '{title}', wanted 1")
    first = starts[0] + 2
    last = next((index for index in range(first, len(lines)) if is_title(index)), len(lines))
    return [(number + 1, lines[number]) for number in range(first, last)]


def table_columns(border):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def split_row(path, number, line, columns):
    # A simple table cell may run past its border only in the last column.
    for (_, end), (start, _) in zip(columns, columns[1:]):
        if line[end:start].strip():
            raise CheckError(f"{path}:{number}: unparsed row, text between columns: {line.strip()}")
    cells = [line[start:next_start].strip() for (start, _), (next_start, _) in zip(columns, columns[1:])]
    cells.append(line[columns[-1][0]:].strip())
    return cells


def first_table(path, lines):
    borders = [index for index, (_, line) in enumerate(lines) if BORDER.match(line)]
    if len(borders) < 3:
        raise CheckError(f"{path}: no port table in section '{PORT_SECTION}'")
    top, middle, bottom = borders[:3]
    columns = table_columns(lines[top][1])
    for index in (middle, bottom):
        if table_columns(lines[index][1]) != columns:
            raise CheckError(f"{path}:{lines[index][0]}: table border does not match the first")
    header = [split_row(path, *lines[index], columns) for index in range(top + 1, middle)]
    if len(header) != 1:
        raise CheckError(f"{path}:{lines[top][0]}: port table header is not one line")
    rows = []
    for number, line in lines[middle + 1:bottom]:
        if not line.strip():
            continue
        cells = split_row(path, number, line, columns)
        if cells[0]:
            rows.append((number, cells))
        elif not rows:
            raise CheckError(f"{path}:{number}: unparsed row, continuation without a row: {line.strip()}")
        else:
            previous = rows[-1][1]
            rows[-1] = (rows[-1][0], [" ".join(filter(None, [old, new])) for old, new in zip(previous, cells)])
    return header[0], rows


def chain_indices(text):
    # "0–3 and 8" or "1, 4-6": bit indices, ranges inclusive
    indices = []
    for item in re.split(r"\s*,\s*|\s+and\s+", text.strip()):
        match = re.fullmatch(r"(\d+)(?:\s*[-\u2013]\s*(\d+))?", item)
        if not match:
            return None
        low = int(match.group(1))
        high = int(match.group(2)) if match.group(2) else low
        if high < low:
            return None
        indices.extend(range(low, high + 1))
    return indices


def top_level_parts(text):
    parts = [""]
    depth = 0
    for char in text:
        depth += {"(": 1, ")": -1}.get(char, 0)
        if char == "," and depth == 0:
            parts.append("")
        else:
            parts[-1] += char
    return [part.strip() for part in parts]


def parse_edge(text, bits):
    # "W", or "N (chains 0–3 and 8), S (chains 4–7)": one edge for each bit
    if text in EDGE_NAMES:
        return [text] * bits
    edges = [None] * bits
    for part in top_level_parts(text):
        match = re.fullmatch(r"([NSEW])\s+\((?:chains|bits)\s+([^()]+)\)", part)
        found = chain_indices(match.group(2)) if match else None
        if found is None:
            return None
        for index in found:
            if index >= bits or edges[index] is not None:
                return None
            edges[index] = match.group(1)
    if None in edges:
        return None
    return edges


def read_port_table(path):
    lines = section_lines(path, PORT_SECTION)
    header, rows = first_table(path, lines)
    wanted = ["Port", "Dir", "Bits", "Edge"]
    if any(name not in header for name in wanted):
        raise CheckError(f"{path}: port table has columns {header}, wanted {wanted} among them")
    column = {name: header.index(name) for name in wanted}
    ports = {}
    pins = {}
    for number, cells in rows:
        where = f"{path}:{number}"
        name = re.fullmatch(r"``([A-Za-z_]\w*)``", cells[column["Port"]])
        direction = cells[column["Dir"]]
        bits = cells[column["Bits"]]
        if not name or direction not in DIRECTIONS or not re.fullmatch(r"[1-9]\d*", bits):
            raise CheckError(f"{where}: unparsed row: {' | '.join(cells[:4])}")
        name, bits = name.group(1), int(bits)
        edges = parse_edge(cells[column["Edge"]], bits)
        if edges is None:
            raise CheckError(f"{where}: unparsed edge of {name}: '{cells[column['Edge']]}'")
        if name in ports:
            raise CheckError(f"{where}: port {name} has two rows")
        ports[name] = {"direction": DIRECTIONS[direction], "edges": edges}
        for index, edge in enumerate(edges):
            pins[name if bits == 1 else f"{name}[{index}]"] = (name, edge)
    if not ports:
        raise CheckError(f"{path}: port table has no rows")
    return ports, pins


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_outline(design, misses):
    dbu = design["dbu"]
    if not design["rows"]:
        raise CheckError("no ROW statements")
    low_x = min(row[1] for row in design["rows"])
    low_y = min(row[2] for row in design["rows"])
    high_y = max(row[2] for row in design["rows"])
    row_words = design["rows"][0][3]
    site_count = int(row_words[row_words.index("DO") + 1])
    step = int(row_words[row_words.index("STEP") + 1])
    high_x = low_x + site_count * step
    row_height = sorted({row[2] for row in design["rows"]})
    pitch = row_height[1] - row_height[0] if len(row_height) > 1 else 0
    core = (low_x, low_y, high_x, high_y + pitch)
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    ratio = width / height
    if abs(ratio - ASPECT) > ASPECT_TOLERANCE:
        misses.append(f"core outline {width:.2f} x {height:.2f} um is {ratio:.3f}:1, not {ASPECT}:1")
    return core, width * height


def check_utilization(design, sizes, core_area, misses):
    area = 0.0
    cells = 0
    slvt = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
        if master.startswith("TAPCELL"):
            continue
        cells += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
    utilization = 100.0 * area / core_area
    if not UTIL_LOW_PCT <= utilization <= UTIL_HIGH_PCT:
        misses.append(f"utilization {utilization:.1f}% outside {UTIL_LOW_PCT:.0f}-{UTIL_HIGH_PCT:.0f}%")
    slvt_pct = 100.0 * slvt / cells if cells else 0.0
    if slvt_pct > SLVT_MAX_PCT:
        misses.append(f"SLVT is {slvt_pct:.1f}% of {cells} cells, over {SLVT_MAX_PCT:.0f}%")
    return utilization, slvt_pct, cells


def check_pins(design, misses):
    low_y, high_y = design["die"][1], design["die"][3]
    signal = 0
    supplies = {"POWER": 0, "GROUND": 0}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in supplies:
            supplies[pin["use"]] += 1
            if pin["layers"] != {SUPPLY_LAYER}:
                misses.append(f"supply pin {name} on {sorted(pin['layers'])}, not {SUPPLY_LAYER}")
            continue
        signal += 1
        if not pin.get("placed"):
            misses.append(f"pin {name} is not placed")
            continue
        bottom = min(shape[1] for shape in pin["placed"])
        top = max(shape[3] for shape in pin["placed"])
        if SOUTH.match(name):
            side, on_edge = "south", bottom == low_y
        elif NORTH.match(name):
            side, on_edge = "north", top == high_y
        else:
            misses.append(f"pin {name} has no assigned side")
            continue
        if not on_edge:
            misses.append(f"pin {name} is not on the {side} edge (y {bottom / design['dbu']:.3f} to {top / design['dbu']:.3f} um)")
        if name.startswith("op_") and not pin["layers"] <= OPERAND_LAYERS:
            misses.append(f"operand pin {name} on {sorted(pin['layers'])}, not M3 or M5")
    for use, count in supplies.items():
        if not count:
            misses.append(f"no {use.lower()} pin")
    return signal


def check_scan(design, chain_count, async_inputs, misses):
    components = design["components"]
    loads = {}
    drivers = {}
    port_nets = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_nets[pin] = net
                continue
            master = components.get(owner, {}).get("master", "")
            if pin in {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}:
                drivers[net] = (owner, master, pin)
            else:
                loads.setdefault(net, []).append((owner, master, pin))
    pins_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner != "PIN":
                pins_of[(owner, pin)] = net

    def next_links(net):
        # Scan inputs and scan_out ports reached through buffers.
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design["nets"].get(current, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            for owner, master, pin in loads.get(current, []):
                if master.startswith("SDFH") and pin == "SI":
                    found.append((owner, "SI"))
                elif PASS_THROUGH.match(master) and pin == "A":
                    output = pins_of.get((owner, "Y"))
                    if output:
                        pending.append(output)
        return found

    def source_port(net):
        for _ in range(64):
            ports = [pin for owner, pin in design["nets"].get(net, []) if owner == "PIN"]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if not driver or not PASS_THROUGH.match(driver[1]):
                return None
            net = pins_of.get((driver[0], "A"))
        return None

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    scan_inputs = sorted(pin for pin in design["pins"] if pin.startswith("scan_in["))
    if len(scan_inputs) != chain_count:
        misses.append(f"{len(scan_inputs)} scan_in pins, {chain_count} chains planned")

    on_chain = {}
    lengths = []
    for scan_in in scan_inputs:
        net = port_nets.get(scan_in)
        flops = []
        end = None
        while net is not None:
            links = next_links(net)
            if len(links) != 1:
                misses.append(f"chain {scan_in} forks or stops after {len(flops)} flops ({len(links)} next)")
                break
            owner, pin = links[0]
            if owner == "PIN":
                end = pin
                break
            if owner in on_chain:
                misses.append(f"{owner} is on chains {on_chain[owner]} and {scan_in}")
                break
            on_chain[owner] = scan_in
            flops.append(owner)
            net = pins_of.get((owner, "QN"))
        lengths.append((scan_in, end, len(flops)))
        if end is None:
            continue
        if end.replace("scan_out", "") != scan_in.replace("scan_in", ""):
            misses.append(f"chain {scan_in} ends on {end}")
        if flops:
            data = pins_of.get((flops[-1], "D"))
            port = source_port(data) if data else None
            if port in async_inputs:
                misses.append(f"chain {scan_in} ends on {flops[-1]}, first stage of a synchroniser on {port}")
    missing = scan_flops - set(on_chain)
    if missing:
        misses.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    if not scan_flops:
        misses.append("no scan flops")
    return lengths, len(scan_flops)


def pin_edges(design, pin):
    # Die edges that the pin's placed shapes touch
    low_x, low_y, high_x, high_y = design["die"]
    shapes = pin["placed"]
    touched = []
    if min(shape[0] for shape in shapes) == low_x:
        touched.append("W")
    if max(shape[2] for shape in shapes) == high_x:
        touched.append("E")
    if min(shape[1] for shape in shapes) == low_y:
        touched.append("S")
    if max(shape[3] for shape in shapes) == high_y:
        touched.append("N")
    return touched


def name_list(names, limit=4):
    names = sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    shown = ", ".join(names[:limit])
    return shown if len(names) <= limit else f"{shown} and {len(names) - limit} more"


def check_port_edges(design, ports, expected, misses):
    # Misses are grouped by port, wanted edge and found edge.
    groups = {}
    counts = {edge: 0 for edge in EDGE_NAMES}
    for name, pin in design["pins"].items():
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        if name not in expected:
            misses.append(f"pin {name} has no row in the port table")
            continue
        port, edge = expected[name]
        if pin["direction"] != ports[port]["direction"]:
            misses.append(f"pin {name} is {pin['direction']}, the port table gives {ports[port]['direction']}")
        if not pin.get("placed"):
            misses.append(f"pin {name} is not placed")
            continue
        touched = pin_edges(design, pin)
        if touched == [edge]:
            counts[edge] += 1
            continue
        found = "/".join(touched) if touched else "none"
        groups.setdefault((port, edge, found), []).append(name)
    for (port, edge, found), names in sorted(groups.items()):
        where = "on no edge" if found == "none" else "on the " + " and ".join(EDGE_NAMES[side] for side in found.split("/")) + " edge"
        misses.append(f"{port}: {len(names)} of {len(ports[port]['edges'])} pins {where}, not the {EDGE_NAMES[edge]} edge ({name_list(names)})")
    absent = [name for name in expected if name not in design["pins"]]
    if absent:
        misses.append(f"no pin in the DEF for {len(absent)} of {len(expected)} pins of the port table ({name_list(absent)})")
    return counts


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def check_tile(arguments):
    for path in [arguments.config, arguments.settings]:
        if path is None:
            raise CheckError("the tile needs --config and --settings")
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    lefs = arguments.lef
    if lefs is None:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lefs = sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    if not lefs:
        raise CheckError("no cell LEF found")

    make_settings = read_make_settings(arguments.config)
    tcl_settings = read_tcl_settings(arguments.settings)
    misses = []

    layer = make_settings.get("MAX_ROUTING_LAYER")
    if layer != MAX_ROUTING_LAYER:
        misses.append(f"MAX_ROUTING_LAYER is {layer}, not {MAX_ROUTING_LAYER}")
    layer = tcl_settings.get("max_routing_layer")
    if layer is None:
        raise CheckError(f"{arguments.settings}: no max_routing_layer")
    if layer != MAX_ROUTING_LAYER:
        misses.append(f"max_routing_layer is {layer}, not {MAX_ROUTING_LAYER}")
    for key in ("scan_chains", "scan_async_inputs"):
        if key not in tcl_settings:
            raise CheckError(f"{arguments.settings}: no {key}")
    chains = tcl_words(tcl_value(tcl_settings["scan_chains"]))
    chain_count = sum(len(tcl_words(pairs)) for pairs in chains[1::2])
    async_inputs = set(tcl_words(tcl_value(tcl_settings["scan_async_inputs"])))

    design = read_def(arguments.def_path)
    sizes = read_cell_sizes(lefs)
    core, core_area = check_outline(design, misses)
    utilization, slvt_pct, cells = check_utilization(design, sizes, core_area, misses)
    signal = check_pins(design, misses)
    lengths, scan_flops = check_scan(design, chain_count, async_inputs, misses)

    report = [f"{cells} cells, utilization {utilization:.1f}%, SLVT {slvt_pct:.1f}%",
              f"{signal} signal pins, {scan_flops} scan flops"]
    report += [f"chain {scan_in} -> {end}: {length} flops" for scan_in, end, length in lengths]
    return report, misses


def check_top(arguments):
    if arguments.interface is None:
        raise CheckError("the top needs --interface")
    if not os.path.isfile(arguments.interface):
        raise CheckError(f"missing file {arguments.interface}")
    ports, expected = read_port_table(arguments.interface)

    # Cells need not be placed yet, so only the pins are read.
    design = read_def(arguments.def_path, SKIPPED_SECTIONS | {"COMPONENTS", "NETS"})
    if design["name"] != TOP_DESIGN:
        raise CheckError(f"{arguments.def_path}: design {design['name']}, not {TOP_DESIGN}")
    misses = []
    counts = check_port_edges(design, ports, expected, misses)

    dbu = design["dbu"]
    width = (design["die"][2] - design["die"][0]) / dbu
    height = (design["die"][3] - design["die"][1]) / dbu
    report = [f"die {width:.2f} x {height:.2f} um, {len(ports)} ports of {len(expected)} pins in the port table",
              "pins on their edges: " + ", ".join(f"{edge} {count}" for edge, count in counts.items())]
    return report, misses


def main():
    parser = argparse.ArgumentParser(description="Check a tile placement or a top floorplan against its targets.")
    parser.add_argument("--level", choices=["tile", "top"], default="tile")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", help="tile: ORFS configuration")
    parser.add_argument("--settings", help="tile: stage settings")
    parser.add_argument("--lef", nargs="*", default=None, help="tile: cell LEFs")
    parser.add_argument("--interface", help="top: interface document with the port table")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.def_path):
            raise CheckError(f"missing file {arguments.def_path}")
        if arguments.level == "tile":
            report, misses = check_tile(arguments)
        else:
            report, misses = check_top(arguments)
    except (CheckError, OSError, ValueError, IndexError, UnicodeDecodeError) as error:
        print(f"check_floorplan: ERROR {error}")
        return 2

    for line in report:
        print(f"check_floorplan: {line}")
    for miss in misses:
        print(f"check_floorplan: MISS {miss}")
    if misses:
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
