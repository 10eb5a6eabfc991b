#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION = 0.62
# Placement repair adds buffers on top of the synthesized area that sized the
# core, so the placed figure may lie above the target by this much.
UTILIZATION_BELOW = 0.01
UTILIZATION_ABOVE = 0.08
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
HALO_UM = 40.0
SCAN_CHAINS = 16
SCAN_BALANCE = 0.10
SIGNAL_LAYERS = "Metal1-Metal5"
LOCKUP_CELL = "sg13g2_dllrq_1"
REQUIRED_SETTINGS = ["core_utilization", "aspect_ratio", "core_margin_x", "core_margin_y", "macro_halo",
                     "macro_gap", "west_column", "delay_face_space", "scan_chains", "scan_balance",
                     "signal_layers", "clock_layers"]

# Release 2.0's four-channel arrangement. Its core was derived at the same
# utilization with the spare cells counted in, and the placed figure counts
# them too, so the window stays where it is and the spares get a check of
# their own.
FOUR_CHANNEL = "four_channel"
FOUR_CHANNEL_COUNT = 4
FOUR_CHANNEL_SETTINGS = ["macro_arrangement", "site_width", "row_height", "delay_column_space", "spare_share"]
SPARE_SHARE = 0.01
SPARE_SHARE_TOLERANCE = 0.005
SPARE_PREFIX = "spare_"

SIDES = [
    (re.compile(r"^(mod_.*|clk_mod|rst_mod_n)$"), "west"),
    (re.compile(r"^(bb_.*|clk_bb|rst_bb_n)$"), "east"),
    (re.compile(r"^(scan_.*|clk_scan)$"), "south"),
]
CAPTURE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
DELAY = "RM_IHPSG13_2P_256x16_c2_bm_bist"
FIFO = "RM_IHPSG13_2P_256x32_c2_bm_bist"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None:
                    site = words[1]
                elif words[0] == "SIZE" and name is None and site is not None:
                    masters["site:" + site] = {"size": (float(words[1]), float(words[3])), "block": False,
                                               "outputs": set(), "pins": set()}
                    site = None
                elif words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "block": False, "outputs": set(), "pins": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"].add(pin)
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(handle, end):
    text = []
    for line in handle:
        if line.startswith("END " + end):
            break
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), words[2],
                                       int(words[7]), int(words[9]), float(words[11])))
            elif words[0] == "COMPONENTS":
                for statement in statements(handle, "COMPONENTS"):
                    parts = statement.split()
                    name, master = unescape(parts[1]), parts[2]
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
                    design["components"][name] = {
                        "master": master,
                        "place": (float(place.group(2)), float(place.group(3))) if place else None,
                        "orient": place.group(4) if place else None,
                        "halo": tuple(float(value) for value in halo.groups()) if halo else None,
                    }
            elif words[0] == "PINS":
                for statement in statements(handle, "PINS"):
                    name = unescape(statement.split()[1])
                    if re.search(r"\+ USE (POWER|GROUND)", statement):
                        continue
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
                    design["pins"][name] = (float(place.group(2)), float(place.group(3))) if place else None
            elif words[0] == "NETS":
                for statement in statements(handle, "NETS"):
                    name = unescape(statement.split()[1])
                    body = statement.split("+")[0]
                    design["nets"][name] = [(unescape(inst), pin) for inst, pin in
                                            re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    return design


# Files are read in the order given, and a later file replaces the values
# that it sets, as the flow's settings source their release's own.
def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def required_settings(arrangement):
    return REQUIRED_SETTINGS + (FOUR_CHANNEL_SETTINGS if arrangement == FOUR_CHANNEL else [])


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, figure):
        print(f"{'pass' if passed else 'MISS'}  {name:<26} {figure}")
        if not passed:
            self.misses += 1


def check_outline(design, masters, settings, arrangement, report):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    aspect = width / height
    report.item("aspect", width > height and abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                f"{width:.1f} x {height:.1f} um, {aspect:.3f}:1 (target {ASPECT}:1, long side east-west)")

    margin_x = float(settings["core_margin_x"]) * dbu
    margin_y = float(settings["core_margin_y"]) * dbu
    core = (x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    area = 0.0
    spare_area = 0.0
    cell_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            report.item("masters", False, f"no LEF for {component['master']}")
            return
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        size = master["size"][0] * master["size"][1]
        area += size
        if master["block"]:
            continue
        if name.startswith(SPARE_PREFIX):
            spare_area += size
        else:
            cell_area += size
    utilization = area / core_area
    low, high = UTILIZATION - UTILIZATION_BELOW, UTILIZATION + UTILIZATION_ABOVE
    spares = f" with {100 * SPARE_SHARE:.0f}% spares" if arrangement == FOUR_CHANNEL else ""
    report.item("utilization", low <= utilization <= high,
                f"{100 * utilization:.1f}% of {core_area:.0f} um2 (target {100 * UTILIZATION:.0f}%{spares}, "
                f"placed {100 * low:.0f} to {100 * high:.0f}%)")

    # The share is taken of the other standard cells, repair buffers
    # included, so it reads a little below the share that sized the core.
    if arrangement == FOUR_CHANNEL:
        share = spare_area / cell_area if cell_area else 0.0
        report.item("spare share", abs(share - SPARE_SHARE) <= SPARE_SHARE_TOLERANCE,
                    f"{spare_area:.0f} um2, {100 * share:.2f}% of the other standard cells "
                    f"(target {100 * SPARE_SHARE:.0f}%, {100 * (SPARE_SHARE - SPARE_SHARE_TOLERANCE):.1f} to "
                    f"{100 * (SPARE_SHARE + SPARE_SHARE_TOLERANCE):.1f}%)")
    return core


def channel_index(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def check_macros(design, masters, settings, channels, arrangement, core, report):
    dbu = design["dbu"]
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["block"]}
    expected_count = 2 * channels + 2
    report.item("macro count", len(macros) == expected_count, f"{len(macros)} macros (expected {expected_count})")

    halo = HALO_UM * dbu
    short = [name for name, component in macros.items()
             if component["halo"] is None or min(component["halo"]) < halo]
    report.item("macro halos", not short, f"{len(macros) - len(short)} of {len(macros)} with {HALO_UM:.0f} um"
                + (f"; short: {', '.join(short[:3])}" if short else ""))

    boxes = {}
    for name, component in macros.items():
        width, height = masters[component["master"]]["size"]
        x, y = component["place"]
        boxes[name] = (x, y, x + width * dbu, y + height * dbu)

    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component["place"] is None:
            continue
        width, height = masters[component["master"]]["size"]
        x, y = component["place"]
        cx, cy = x + width * dbu / 2, y + height * dbu / 2
        if any(box[0] - halo < cx < box[2] + halo and box[1] - halo < cy < box[3] + halo for box in boxes.values()):
            intruders += 1
    report.item("macro keep-out", intruders == 0, f"{intruders} cells inside a halo")

    # Macros lie inside the core and keep the gap between each other.
    gap = float(settings["macro_gap"]) * dbu
    crowded = []
    names = sorted(boxes)
    for index, name in enumerate(names):
        x0, y0, x1, y1 = boxes[name]
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            crowded.append(f"{name} outside the core")
        for other in names[index + 1:]:
            ox0, oy0, ox1, oy1 = boxes[other]
            if x0 - gap < ox1 - 1 and ox0 < x1 + gap - 1 and y0 - gap < oy1 - 1 and oy0 < y1 + gap - 1:
                crowded.append(f"{name} and {other} closer than the gap")
    report.item("macro spacing", not crowded, f"inside the core, {gap / dbu:.0f} um apart"
                + (f"; {'; '.join(crowded[:2])}" if crowded else ""))

    if arrangement == FOUR_CHANNEL:
        check_capture_rows(design, macros, boxes, settings, core, report)
        check_fifo_halves(design, macros, boxes, settings, core, report)
    else:
        check_rows(design, macros, boxes, settings, channels, core, report)
    check_delay_column(design, macros, boxes, settings, channels, arrangement, core, report)


def check_rows(design, macros, boxes, settings, channels, core, report):
    dbu = design["dbu"]
    core_x0, core_y0, core_x1, core_y1 = core
    middle_y = (core_y0 + core_y1) / 2
    north_count = channels // 2
    faults = []

    # North row R0 flush with the core top, south row MX flush with its bottom,
    # channels west to east with the FIFO half at the east end.
    rows = {"north": [], "south": []}
    lone = []
    for name, component in macros.items():
        if component["master"] not in (CAPTURE, FIFO):
            continue
        x0, y0, x1, y1 = boxes[name]
        if abs(y1 - core_y1) < 1:
            rows["north"].append(name)
        elif abs(y0 - core_y0) < 1:
            rows["south"].append(name)
        elif component["master"] == CAPTURE:
            lone.append(name)
    for row, orientation in (("north", "N"), ("south", "FS")):
        ordered = sorted(rows[row], key=lambda name: boxes[name][0])
        captures = [channel_index(name) for name in ordered if macros[name]["master"] == CAPTURE]
        fifos = [name for name in ordered if macros[name]["master"] == FIFO]
        wanted = list(range(north_count)) if row == "north" else list(range(channels - 1, channels - 1 - north_count, -1))
        if captures != wanted:
            faults.append(f"{row} row holds captures {captures}, expected {wanted}")
        half = "low" if row == "north" else "high"
        if len(fifos) != 1 or ordered[-1] != fifos[0] or half not in fifos[0]:
            faults.append(f"{row} row does not end with the FIFO {half} half")
        if ordered and abs(boxes[ordered[-1]][2] - core_x1) > 1:
            faults.append(f"{row} row is not flush with the east edge")
        for name in ordered:
            if macros[name]["orient"] != orientation:
                faults.append(f"{name} {macros[name]['orient']} (expected {orientation})")
    report.item("macro rows", not faults, "north row R0, south row MX, FIFO halves at the east end"
                + (f"; {'; '.join(faults[:3])}" if faults else ""))

    # With an odd count the middle channel's capture SRAM stands alone at
    # mid-height, R0, east of the interface column and west of the middle.
    faults = []
    expected = [north_count] if channels % 2 else []
    found = sorted(channel_index(name) for name in lone)
    if found != expected:
        faults.append(f"captures off the rows {found}, expected {expected}")
    west_column = float(settings["west_column"]) * dbu
    for name in lone:
        x0, y0, x1, y1 = boxes[name]
        if macros[name]["orient"] != "N":
            faults.append(f"{name} {macros[name]['orient']} (expected N)")
        if abs((y0 + y1) / 2 - middle_y) > 3.78 * dbu:
            faults.append(f"{name} not at mid-height")
        if x0 - HALO_UM * dbu < core_x0 + west_column - 1 or x1 > (core_x0 + core_x1) / 2:
            faults.append(f"{name} not in the west-middle column")
    report.item("middle capture", not faults,
                (f"channel {expected[0]} at mid-height, R0" if expected else "none at an even count")
                + (f"; {'; '.join(faults[:3])}" if faults else ""))


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def fifo_half(name):
    if re.search(r"high|upper|_hi\b", name, re.I):
        return "high"
    if re.search(r"low|lower|_lo\b", name, re.I):
        return "low"
    return None


def check_capture_rows(design, macros, boxes, settings, core, report):
    dbu = design["dbu"]
    core_x0, core_y0, core_x1, core_y1 = core
    gap = float(settings["macro_gap"]) * dbu
    faults = []

    # Two rows of two capture SRAMs, both starting at the same place east of
    # the interface column: channels 0 and 1 R0 on the north edge, channels 3
    # and 2 MX on the south edge.
    start = core_x0 / dbu + float(settings["west_column"]) + float(settings["macro_halo"])
    start = snap_up(start, float(settings["site_width"])) * dbu
    rows = {"north": [], "south": []}
    for name, component in macros.items():
        if component["master"] != CAPTURE:
            continue
        x0, y0, x1, y1 = boxes[name]
        if abs(y1 - core_y1) < 1:
            rows["north"].append(name)
        elif abs(y0 - core_y0) < 1:
            rows["south"].append(name)
        else:
            faults.append(f"{name} on neither edge")
    for row, orientation, wanted in (("north", "N", [0, 1]), ("south", "FS", [3, 2])):
        ordered = sorted(rows[row], key=lambda name: boxes[name][0])
        captures = [channel_index(name) for name in ordered]
        if captures != wanted:
            faults.append(f"{row} row holds captures {captures}, expected {wanted}")
        if ordered and abs(boxes[ordered[0]][0] - start) > 1:
            faults.append(f"{row} row starts at {boxes[ordered[0]][0] / dbu:.2f} um, expected {start / dbu:.2f}")
        for west, east in zip(ordered, ordered[1:]):
            if abs(boxes[east][0] - boxes[west][2] - gap) > 1:
                faults.append(f"{west} and {east} {(boxes[east][0] - boxes[west][2]) / dbu:.2f} um apart, "
                              f"expected {gap / dbu:.0f}")
        for name in ordered:
            if macros[name]["orient"] != orientation:
                faults.append(f"{name} {macros[name]['orient']} (expected {orientation})")
    report.item("capture rows", not faults, "channels 0 and 1 north R0, 3 and 2 south MX, from the west column"
                + (f"; {'; '.join(faults[:3])}" if faults else ""))


def check_fifo_halves(design, macros, boxes, settings, core, report):
    dbu = design["dbu"]
    core_x0, core_y0, core_x1, core_y1 = core
    middle_y = (core_y0 + core_y1) / 2
    site = float(settings["site_width"]) * dbu
    row_height = float(settings["row_height"]) * dbu
    face_gap = (float(settings["delay_face_space"]) + 2 * float(settings["macro_halo"])) * dbu
    faults = []

    halves = {}
    for name, component in macros.items():
        if component["master"] != FIFO:
            continue
        half = fifo_half(name)
        if half is None or half in halves:
            faults.append(f"{name} is not one of the two FIFO halves")
        else:
            halves[half] = name
    if sorted(halves) != ["high", "low"]:
        faults.append(f"FIFO halves found: {', '.join(sorted(halves)) or 'none'}, expected low and high")

    # Each half snaps down to the site, so it may stand short of the edge by
    # less than one site.
    for half, name in sorted(halves.items()):
        short = core_x1 - boxes[name][2]
        if not -1 < short < site:
            faults.append(f"FIFO {half} half {name} not flush with the east edge, {short / dbu:.2f} um short")
    if "low" in halves:
        name = halves["low"]
        if macros[name]["orient"] != "N":
            faults.append(f"{name} {macros[name]['orient']} (expected N)")
        if boxes[name][1] < middle_y:
            faults.append(f"FIFO low half {name} not north of the middle")
    if "high" in halves:
        name = halves["high"]
        if macros[name]["orient"] != "FS":
            faults.append(f"{name} {macros[name]['orient']} (expected FS)")
        if boxes[name][3] > middle_y:
            faults.append(f"FIFO high half {name} not south of the middle")

    # The pin edges face each other about the middle, each snapped away
    # from it to a row.
    if len(halves) == 2:
        low_edge, high_edge = boxes[halves["low"]][1], boxes[halves["high"]][3]
        space = low_edge - high_edge
        if not face_gap - 1 < space < face_gap + 2 * row_height:
            faults.append(f"pin edges {space / dbu:.2f} um apart, expected {face_gap / dbu:.0f}")
        if abs((low_edge + high_edge) / 2 - middle_y) > row_height:
            faults.append("pin edges not about the middle")
    report.item("FIFO halves", not faults, "flush with the east edge, low half north R0, high half south MX, "
                "face to face" + (f"; {'; '.join(faults[:3])}" if faults else ""))


def check_delay_column(design, macros, boxes, settings, channels, arrangement, core, report):
    dbu = design["dbu"]
    core_x0, core_y0, core_x1, core_y1 = core
    gap = float(settings["macro_gap"]) * dbu
    face_gap = (float(settings["delay_face_space"]) + 2 * HALO_UM) * dbu
    faults = []
    column = sorted((name for name, component in macros.items() if component["master"] == DELAY),
                    key=lambda name: -boxes[name][1])
    order = [channel_index(name) for name in column]
    if order != list(range(channels)):
        faults.append(f"channels {order} from the top, expected 0 to {channels - 1}")
    if len({boxes[name][0] for name in column}) != 1:
        faults.append("not one column")

    # Face-to-face pairs: even channels R0 facing south, odd channels MX
    # facing north, pin edges apart by the face space and halos, backs 40 um.
    for index, (upper, lower) in enumerate(zip(column, column[1:])):
        expected = gap if index % 2 else face_gap
        if abs(boxes[upper][1] - boxes[lower][3] - expected) > 1:
            faults.append(f"{upper} and {lower} {(boxes[upper][1] - boxes[lower][3]) / dbu:.0f} um apart, "
                          f"expected {expected / dbu:.0f}")
    for index, name in enumerate(column):
        expected = "FS" if index % 2 else "N"
        if macros[name]["orient"] != expected:
            faults.append(f"{name} {macros[name]['orient']} (expected {expected})")

    # Centred in height, east of the middle and west of the FIFO column. In
    # the four-channel arrangement the column keeps its space to the FIFO
    # halves instead, to within the site that both snap to.
    fifo_x0 = min((boxes[name][0] for name, component in macros.items() if component["master"] == FIFO),
                  default=core_x1)
    if column:
        top, bottom = boxes[column[0]][3], boxes[column[-1]][1]
        if abs((top + bottom) / 2 - (core_y0 + core_y1) / 2) > 3.78 * dbu:
            faults.append("not centred in height")
        x0, x1 = boxes[column[0]][0], boxes[column[0]][2]
        if arrangement == FOUR_CHANNEL:
            space = float(settings["delay_column_space"]) * dbu
            if abs(fifo_x0 - x1 - space) >= float(settings["site_width"]) * dbu:
                faults.append(f"{(fifo_x0 - x1) / dbu:.2f} um west of the FIFO halves, expected {space / dbu:.0f}")
        elif x0 < (core_x0 + core_x1) / 2 or x1 + gap > fifo_x0 + 1:
            faults.append("not in the east-middle column")
    report.item("delay-line column", not faults, f"{len(column)} delay lines, channel 0 at the top, "
                "face-to-face pairs" + (f"; {'; '.join(faults[:3])}" if faults else ""))


def channel_of(name):
    match = re.match(r"mod_(code1|code2|dither|level)\[(\d+)\]$", name)
    if not match:
        return None
    per_channel = {"code1": 32, "code2": 24, "dither": 8, "level": 8}[match.group(1)]
    return int(match.group(2)) // per_channel


def check_pins(design, channels, arrangement, report):
    x0, y0, x1, y1 = design["die"]
    misplaced = []
    sides = {}
    for name, place in design["pins"].items():
        if place is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = place
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        sides[name] = side
        expected = next((want for pattern, want in SIDES if pattern.match(name)), None)
        if expected is None:
            misplaced.append(f"{name} has no side")
        elif side != expected:
            misplaced.append(f"{name} on {side}")
    report.item("pin sides", not misplaced, f"{len(design['pins'])} pins"
                + (f"; {', '.join(misplaced[:4])}" if misplaced else ""))

    west = [place[1] for name, place in design["pins"].items() if sides.get(name) == "west"]
    clock = design["pins"].get("clk_mod")
    if arrangement == FOUR_CHANNEL:
        reset = design["pins"].get("rst_mod_n")
        beside = reset is not None and len(west) > 1 and reset[1] == sorted(west)[1]
        report.item("clk_mod entry", clock is not None and clock[1] == min(west) and beside,
                    "southern end of the west edge, rst_mod_n beside it")
    else:
        report.item("clk_mod entry", clock is not None and clock[1] == min(west),
                    "southern end of the west edge")

    east = [place[1] for name, place in design["pins"].items() if sides.get(name) == "east"]
    clock = design["pins"].get("clk_bb")
    middle = (y0 + y1) / 2
    report.item("clk_bb entry", clock is not None and abs(clock[1] - middle) < 0.05 * (y1 - y0),
                "middle of the east edge")

    spans = {}
    for name, place in design["pins"].items():
        channel = channel_of(name)
        if channel is not None:
            low, high = spans.get(channel, (place[1], place[1]))
            spans[channel] = (min(low, place[1]), max(high, place[1]))
    ordered = all(spans[channel][0] > spans[channel + 1][1] for channel in range(len(spans) - 1))
    report.item("channel order", len(spans) == channels and ordered, f"{len(spans)} channels north to south")


def check_chains(design, masters, report):
    loads = {}
    drivers = {}
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = masters[design["components"][inst]["master"]]
            if pin in master["outputs"]:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def domain(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 64:
            return "unknown"
        inst = driver[0]
        master = design["components"][inst]["master"]
        if "clk_mod_mux" in inst:
            return "clk_mod"
        if "clk_bb_mux" in inst:
            return "clk_bb"
        if master == "sg13g2_slgcp_1":
            return domain(net_of.get((inst, "CLK")), depth + 1)
        if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            return domain(net_of.get((inst, "A")), depth + 1)
        return "unknown"

    # Loads of a net, through the buffers, inverters and delay cells that
    # repair put on it, each with the count of inversions on the way.
    repeaters = {"sg13g2_buf_": ("X", 0), "sg13g2_inv_": ("Y", 1), "sg13g2_dlygate": ("X", 0)}

    def reached(net, depth=0, inversions=0):
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                found.append((inst, pin, inversions))
                continue
            master = design["components"][inst]["master"]
            if (inst, pin) == drivers.get(net):
                continue
            kind = next((value for prefix, value in repeaters.items() if master.startswith(prefix)), None)
            if kind is not None and pin == "A" and depth < 64:
                output, inverts = kind
                found.extend(reached(net_of.get((inst, output)), depth + 1, inversions + inverts))
            else:
                found.append((inst, pin, inversions))
        return found

    lengths = []
    faults = []
    inverting = []
    chained = set()
    for chain in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        end = ("PIN", f"scan_out[{chain}]")
        flops = []
        previous_domain = None
        through_lockup = False
        inversions = 0
        while net is not None:
            loads = reached(net)
            ends = [count for inst, pin, count in loads if (inst, pin) == end]
            if ends:
                inversions += ends[0]
                break
            step = [(inst, pin, count) for inst, pin, count in loads
                    if inst != "PIN" and (pin == "SCD" or design["components"][inst]["master"] == LOCKUP_CELL)]
            if len(step) != 1:
                faults.append(f"chain {chain} breaks after {len(flops)} flops")
                net = None
                break
            inst, pin, count = step[0]
            inversions += count
            if design["components"][inst]["master"] == LOCKUP_CELL:
                through_lockup = True
            else:
                clock = domain(net_of.get((inst, "CLK")))
                if previous_domain is not None and clock != previous_domain and not through_lockup:
                    faults.append(f"chain {chain} changes from {previous_domain} to {clock} without a lockup latch")
                previous_domain = clock
                through_lockup = False
                flops.append(inst)
            net = net_of.get((inst, "Q"))
        if net is None:
            if not any(fault.startswith(f"chain {chain} ") for fault in faults):
                faults.append(f"chain {chain} does not reach {end[1]}")
            continue
        lengths.append(len(flops))
        chained.update(flops)
        if inversions % 2:
            inverting.append(chain)
        last = flops[-1] if flops else ""
        if "sync" in last.lower():
            following = [inst for inst, pin, count in reached(net) if pin == "D" and "sync" in inst.lower()]
            if following:
                faults.append(f"chain {chain} ends on the synchronizer stage {last}")

    # Every scan flop must be in a chain but the spare flops, which stay out
    # so that a metal-only change can take one without breaking a chain. A
    # broken chain already names its own fault, and its flops are not
    # counted again.
    spares = 0
    left_out = []
    for name, component in sorted(design["components"].items()):
        if name in chained or "SCD" not in masters.get(component["master"], {}).get("pins", ()):
            continue
        if name.startswith(SPARE_PREFIX):
            spares += 1
        else:
            left_out.append(name)
    if left_out and len(lengths) == SCAN_CHAINS:
        faults.append(f"{len(left_out)} scan flops in no chain: {', '.join(left_out[:3])}")
    report.item("scan chains", not faults and len(lengths) == SCAN_CHAINS,
                f"{len(lengths)} of {SCAN_CHAINS} traced, inverting: {inverting or 'none'}"
                + (f", {spares} spare flops outside" if spares else "")
                + (f"; {'; '.join(faults[:3])}" if faults else ""))
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.item("scan balance", spread <= SCAN_BALANCE,
                    f"{min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}% "
                    f"(limit {100 * SCAN_BALANCE:.0f}%)")


def check_settings(settings, arrangement, report):
    required = required_settings(arrangement)
    missing = [name for name in required if name not in settings]
    report.item("settings present", not missing, f"{len(required) - len(missing)} of {len(required)}"
                + (f"; missing {', '.join(missing)}" if missing else ""))
    checks = [
        ("core_utilization", lambda value: abs(float(value) - UTILIZATION) < 1e-9, f"{UTILIZATION}"),
        ("aspect_ratio", lambda value: abs(float(value) - ASPECT) < 1e-9, f"{ASPECT}"),
        ("macro_halo", lambda value: float(value) >= HALO_UM, f">= {HALO_UM:.0f}"),
        ("scan_chains", lambda value: int(value) == SCAN_CHAINS, f"{SCAN_CHAINS}"),
        ("scan_balance", lambda value: float(value) <= SCAN_BALANCE, f"<= {SCAN_BALANCE}"),
        ("signal_layers", lambda value: value == SIGNAL_LAYERS, SIGNAL_LAYERS),
        ("clock_layers", lambda value: layer_range_inside(value, SIGNAL_LAYERS), f"within {SIGNAL_LAYERS}"),
    ]
    if arrangement == FOUR_CHANNEL:
        checks += [
            ("spare_share", lambda value: abs(float(value) - SPARE_SHARE) < 1e-9, f"{SPARE_SHARE}"),
            ("delay_column_space", lambda value: float(value) >= 2 * HALO_UM, f">= {2 * HALO_UM:.0f}"),
        ]
    for name, test, target in checks:
        value = settings.get(name)
        try:
            passed = value is not None and test(value)
        except ValueError:
            passed = False
        report.item(f"setting {name}", passed, f"{value} (target {target})")


def layer_range_inside(value, outer):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    low, high = value.split("-")
    outer_low, outer_high = outer.split("-")
    return order.index(outer_low) <= order.index(low) <= order.index(high) <= order.index(outer_high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="settings file, repeated for a release's own, which replace the earlier values")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--channels", type=int, required=True)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)
    report = Report()

    # Settings from before the four-channel arrangement name none, and their
    # rows are release 1.0's.
    arrangement = settings.get("macro_arrangement", "rows")
    if arrangement not in ("rows", FOUR_CHANNEL):
        report.item("macro arrangement", False, f"{arrangement} is not one of rows and {FOUR_CHANNEL}")
        print(f"FLOORPLAN CHECK FAILED: {report.misses} misses")
        return 1
    if arrangement == FOUR_CHANNEL:
        report.item("macro arrangement", arguments.channels == FOUR_CHANNEL_COUNT,
                    f"{arrangement} at {arguments.channels} channels (needs {FOUR_CHANNEL_COUNT})")

    check_settings(settings, arrangement, report)
    if any(name not in settings for name in required_settings(arrangement)):
        print(f"FLOORPLAN CHECK FAILED: {report.misses} misses")
        return 1
    core = check_outline(design, masters, settings, arrangement, report)
    if core is not None:
        check_macros(design, masters, settings, arguments.channels, arrangement, core, report)
    check_pins(design, arguments.channels, arrangement, report)
    check_chains(design, masters, report)

    if report.misses:
        print(f"FLOORPLAN CHECK FAILED: {report.misses} misses")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
