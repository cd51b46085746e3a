#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

TARGET_UTILIZATION = {"base": 50.0, "reduced": 54.0}
UTILIZATION_TOLERANCE = 2.0
CHANNEL_RANGE = (1.0, 2.0)
ROW_ORDER = ["Q0", "Q1", "Q2", "Q3", "Q4", "Q5", "Q6", "Q7", "V0", "V1",
             "V2", "V3", "Q8", "Q9", "Q10", "Q11", "Q12", "Q13", "Q14", "Q15"]
SIDES = [
    ("north", r"doorbell_.*"),
    ("south", r"(return|select)_.*"),
    ("west", r"(clk|rst_n|ring_clk|ring_rst_n|ring_in_.*|scan_enable|scan_in\[\d+\])"),
    ("east", r"(ring_out_.*|scan_out\[\d+\])"),
]


class Failures(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)


def read_settings(folder):
    settings = {}
    paths = sorted(pathlib.Path(folder).glob("*.tcl"))
    if not paths:
        raise OSError(f"no settings under {folder}")
    for path in paths:
        for line in path.read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def bank_label(macro):
    index = re.findall(r"\[(\d+)\]", macro["name"])
    if not index:
        return None
    kind = {"fakeregfile_128x64": "Q", "fakeregfile_64x64": "V"}.get(macro["master"])
    return f"{kind}{index[-1]}" if kind else None


def edge(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.01 else "inside"


def check_macros(design, settings, failures):
    macros = sorted(design["macros"], key=lambda macro: macro["box"][0])
    labels = [bank_label(macro) for macro in macros]
    failures.check(labels == ROW_ORDER, f"macro row west to east is {labels}, expected {ROW_ORDER}")
    if len(macros) != len(ROW_ORDER):
        return None, None

    core = design["core"]
    channel_area = 0.0
    blockages = design["blockages"]
    for left, right in zip(macros[0::2], macros[1::2]):
        pair = f"{bank_label(left)}/{bank_label(right)}"
        failures.check(left["orient"] == "MY" and right["orient"] == "R0",
                       f"pair {pair} is {left['orient']}/{right['orient']}, expected MY/R0 with pins facing")
        gap = right["box"][0] - left["box"][2]
        failures.check(CHANNEL_RANGE[0] <= gap <= CHANNEL_RANGE[1],
                       f"pair {pair} channel is {gap:.3f} um wide")
        channel = [left["box"][2], left["box"][1], right["box"][0], left["box"][3]]
        covered = any(b[0] <= channel[0] + 0.01 and b[1] <= channel[1] + 0.01 and
                      b[2] >= channel[2] - 0.01 and b[3] >= channel[3] - 0.01 for b in blockages)
        failures.check(covered, f"pair {pair} has no placement keep-out over its channel")
        channel_area += gap * (left["box"][3] - left["box"][1])
    for macro in macros:
        failures.check(abs(macro["box"][1] - core[1]) < 0.1,
                       f"{bank_label(macro)} does not stand on the core's south edge")
    centre = (macros[9]["box"][2], macros[10]["box"][0])
    return channel_area, centre


def check_utilization(design, channel_area, failures):
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in design["macros"])
    free_area = core_area - macro_area - channel_area
    utilization = 100.0 * design["cell_area"] / free_area
    target = TARGET_UTILIZATION[design["revision"]]
    failures.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"utilization is {utilization:.1f}%, target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
    return utilization, 100.0 * design["placed_cell_area"] / free_area


def check_pins(design, settings, centre, failures):
    die = design["die"]
    outline = (float(settings["die_width"]), float(settings[f"{design['revision']}_die_height"]))
    failures.check(abs(die[2] - die[0] - outline[0]) < 1e-3 and abs(die[3] - die[1] - outline[1]) < 1e-3,
                   f"die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, the settings give "
                   f"{outline[0]:.3f} x {outline[1]:.3f}")
    side_limit = die[1] + float(settings["reduced_die_height"]) - float(settings["core_margin"])
    names = set()
    spans = {"north": [], "south": []}
    for pin in design["pins"]:
        if pin["name"] in ("VDD", "VSS"):
            failures.check(pin["layer"] in settings["supply_layers"], f"supply pin {pin['name']} is on {pin['layer']}")
            continue
        names.add(pin["name"])
        expected = [side for side, pattern in SIDES if re.fullmatch(pattern, pin["name"])]
        failures.check(len(expected) == 1, f"pin {pin['name']} has no side in the plan")
        found = edge(pin["box"], die)
        if expected:
            failures.check(found == expected[0], f"pin {pin['name']} is on the {found} edge, expected {expected[0]}")
        if found in ("west", "east"):
            failures.check(pin["box"][3] <= side_limit,
                           f"pin {pin['name']} at y {pin['box'][3]:.2f} is above the reduced cut ({side_limit:.2f})")
            failures.check(pin["layer"] == settings["west_east_pin_layer"], f"pin {pin['name']} is on {pin['layer']}")
        if found in ("north", "south"):
            spans[found].append((pin["box"][0] + pin["box"][2]) / 2.0)
            failures.check(pin["layer"] == settings["north_south_pin_layer"], f"pin {pin['name']} is on {pin['layer']}")
    failures.check(len(names) == 159, f"{len(names)} signal pins placed, expected 159")
    if centre:
        for side, xs in spans.items():
            middle = (min(xs) + max(xs)) / 2.0 if xs else None
            failures.check(middle is not None and centre[0] <= middle <= centre[1],
                           f"{side} pins are not centred on the centre column {centre}")


def check_chains(design, failures):
    chains = design["chains"]
    failures.check(len(chains) == 8, f"{len(chains)} scan chains, expected 8")
    total = 0
    for index, chain in enumerate(chains):
        expected_clock = "ring_clk" if index == 7 else "clk"
        failures.check(chain["scan_out"] == f"scan_out[{index}]",
                       f"chain {index} from {chain['scan_in']} ends at '{chain['scan_out']}'")
        failures.check(list(chain["clocks"]) == [expected_clock],
                       f"chain {index} is clocked by {chain['clocks']}, expected {expected_clock} only")
        failures.check(chain["length"] > 0, f"chain {index} is empty")
        total += chain["length"]
    failures.check(total == design["scan_flops"], f"chains hold {total} of {design['scan_flops']} scan flops")


def check_layers(settings, failures):
    signal = settings["signal_layers"]
    failures.check(signal[-1] == "M7" and int(signal[0][1:]) >= 1, f"signal layers are {signal}, expected within M1 to M7")
    failures.check(settings["supply_layers"] == ["M8", "M9"], f"supply layers are {settings['supply_layers']}")
    failures.check(settings["rail_layer"] == "M1", f"rails are on {settings['rail_layer']}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed revision to the floorplan and scan targets.")
    parser.add_argument("report", help="3_place.json written by flow/floorplan_report.tcl")
    parser.add_argument("--settings", default="flow/settings", help="folder of the flow's settings")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as file:
            design = json.load(file)
        settings = read_settings(arguments.settings)
        failures = Failures()
        check_layers(settings, failures)
        channel_area, centre = check_macros(design, settings, failures)
        utilization = placed = None
        if channel_area is not None:
            utilization, placed = check_utilization(design, channel_area, failures)
        check_pins(design, settings, centre, failures)
        check_chains(design, failures)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"FAIL {arguments.report}: cannot check: {error!r}")
        return 1

    for failure in failures:
        print(f"FAIL {arguments.report}: {failure}")
    if failures:
        return 1
    print(f"PASS {arguments.report}: {design['revision']}, utilization {utilization:.1f}% "
          f"({placed:.1f}% placed), {len(design['macros'])} macros, 159 pins, 8 chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
