#!/usr/bin/env python3
import argparse
import gzip
import os
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
UNITS = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


# SPEF
def read_spef(path):
    """Total capacitance (fF), its coupled part, and summed resistance (ohm) per net."""
    names = {}
    nets = {}
    cap_unit = res_unit = 1.0
    section = None
    net = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2]] / 1e-15
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * UNITS[words[2]]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                net = nets[name] = {"cap": float(words[2]) * cap_unit, "coupled": 0.0, "res": 0.0}
                section = None
            elif key in ("*CAP", "*RES", "*CONN"):
                section = key
            elif key == "*END":
                section = net = None
            elif key == "*PORTS":
                section = None
            elif section == "names" and len(words) == 2:
                names[key] = words[1]
            elif section == "*CAP" and len(words) == 4:
                net["coupled"] += float(words[3]) * cap_unit
            elif section == "*RES":
                net["res"] += float(words[3]) * res_unit
    return nets


# LENGTHS
def read_lengths(path):
    """Length per routing layer (um) and via count per net from report_wire_length."""
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        for line in report:
            words = line.split()
            if len(words) != len(header):
                continue
            row = dict(zip(header, words))
            lengths[row["net"].replace("\\", "")] = {
                "total": float(row["total_wl"]),
                "vias": int(row["#vias"]),
                **{layer: float(row[layer + "_wl"]) for layer in LAYERS},
            }
    return lengths


def read_types(path):
    types = {}
    with open(path) as table:
        table.readline()
        for line in table:
            name, kind, pins = line.rstrip("\n").rsplit(",", 2)
            types[name.replace("\\", "")] = (kind, int(pins))
    return types


# FIT
def nonnegative_fit(matrix, target):
    """Least squares with every coefficient at least zero (active set)."""
    free = list(range(matrix.shape[1]))
    while True:
        solution = numpy.zeros(matrix.shape[1])
        if free:
            solution[free] = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)[0]
        negative = [index for index in free if solution[index] < 0]
        if not negative:
            return solution
        free.remove(min(negative, key=lambda index: solution[index]))


def layer_columns(rows, key):
    return [layer for layer in LAYERS if sum(row[key][layer] for row in rows) > 1.0]


def fit(rows, key, quantity, with_vias):
    """Per-layer coefficients of quantity against the lengths under key."""
    layers = layer_columns(rows, key)
    columns = [[row[key][layer] for layer in layers] for row in rows]
    if with_vias:
        columns = [column + [row[key]["vias"]] for column, row in zip(columns, rows)]
    matrix = numpy.array(columns)
    target = numpy.array([row[quantity] for row in rows])
    solution = nonnegative_fit(matrix, target)
    model = matrix @ solution
    error = numpy.sqrt(numpy.mean((model - target) ** 2))
    figures = dict(zip(layers + (["via"] if with_vias else []), solution))
    return figures, error, float(target.sum()), float(model.sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="folders written by rc_regression.tcl")
    parser.add_argument("--source", required=True, help="run named in the generated file")
    parser.add_argument("--output", required=True, help="generated Tcl")
    parser.add_argument("--report", required=True, help="per-layer figures")
    parser.add_argument("--shortest", type=float, default=20.0,
                        help="global length (um) under which a net is left out of the fit")
    arguments = parser.parse_args()

    rows = []
    for folder in arguments.runs:
        types = read_types(os.path.join(folder, "nets_extract.csv"))
        extracted = read_spef(os.path.join(folder, "extracted.spef"))
        estimated = read_spef(os.path.join(folder, "estimated_before_ss.spef"))
        detailed = read_lengths(os.path.join(folder, "length_detailed.txt"))
        global_routes = read_lengths(os.path.join(folder, "length_global.txt"))
        for name, (kind, pins) in types.items():
            if name not in extracted or name not in estimated or name not in detailed or name not in global_routes:
                continue
            if detailed[name]["total"] <= 0 or global_routes[name]["total"] <= 0:
                continue
            rows.append({
                "folder": os.path.basename(folder.rstrip("/")),
                "net": name,
                "clock": kind == "CLOCK",
                "pins": pins,
                "cap": extracted[name]["cap"],
                "coupled": extracted[name]["coupled"],
                "res": extracted[name]["res"],
                "estimate_cap": estimated[name]["cap"],
                "estimate_res": estimated[name]["res"],
                "detailed": detailed[name],
                "global": global_routes[name],
            })
    if not rows:
        sys.exit("no net has both an extraction and an estimate")

    # PER-NET TABLE
    with open(arguments.report, "w") as report:
        def line(text=""):
            print(text)
            report.write(text + "\n")

        for folder in sorted({row["folder"] for row in rows}):
            for label, clock in (("signal", False), ("clock", True)):
                group = [row for row in rows if row["folder"] == folder and row["clock"] == clock]
                if not group:
                    continue
                total = lambda key: sum(row[key] for row in group)
                length = lambda key, layer: sum(row[key][layer] for row in group)
                line(f"{folder} {label}: {len(group)} nets")
                line(f"  capacitance fF   extracted {total('cap'):10.1f} (coupled {total('coupled'):9.1f})"
                     f"   estimated {total('estimate_cap'):10.1f}   ratio {total('cap') / total('estimate_cap'):.3f}")
                line(f"  resistance kohm  extracted {total('res') / 1e3:10.1f}"
                     f"                     estimated {total('estimate_res') / 1e3:10.1f}"
                     f"   ratio {total('res') / total('estimate_res'):.3f}")
                line(f"  length um        detailed {length('detailed', 'total'):10.1f}"
                     f"   global {length('global', 'total'):10.1f}"
                     f"   vias detailed {length('detailed', 'vias'):8.0f} global {length('global', 'vias'):8.0f}")
                line("  layer   detailed um   global um   detailed/global")
                for layer in LAYERS:
                    routed = length("detailed", layer)
                    guided = length("global", layer)
                    if routed + guided > 0:
                        line(f"  {layer:5s} {routed:13.1f} {guided:11.1f}   "
                             + (f"{routed / guided:.3f}" if guided > 0 else "n/a"))

        # REGRESSION
        fits = {}
        line("")
        line("fit                      layer     value        (setRC.tcl)")
        for label, clock in (("signal", False), ("clock", True)):
            group = [row for row in rows if row["clock"] == clock and row["global"]["total"] >= arguments.shortest]
            for key in ("detailed", "global"):
                capacitance, cap_error, cap_target, _ = fit(group, key, "cap", False)
                resistance, res_error, res_target, _ = fit(group, key, "res", True)
                fits[label, key] = (capacitance, resistance)
                line(f"{label} on {key} lengths, {len(group)} nets, rms error {cap_error:.2f} fF, {res_error:.1f} ohm")
                for layer, value in capacitance.items():
                    line(f"  capacitance fF/um     {layer:5s} {value:8.4f}")
                for layer, value in resistance.items():
                    line(f"  resistance ohm/um     {layer:5s} {value:8.2f}" if layer != "via"
                         else f"  resistance ohm/via    {layer:5s} {value:8.2f}")
            routed = sum(row["detailed"]["total"] for row in group)
            line(f"{label} per routed um: {sum(row['cap'] for row in group) / routed:.4f} fF/um,"
                 f" {sum(row['res'] for row in group) / routed:.2f} ohm/um")

    # GENERATED TCL
    # The global-route estimate puts one value per layer on the global
    # segments, so the values written are the signal nets' fit against global
    # lengths, which carries the detours and the coupling. Clock nets route
    # on their own layers and weigh little in that fit, so the clock wire RC
    # for the placement estimate is their own total per routed micron.
    capacitance, resistance = fits["signal", "global"]
    clocks = [row for row in rows if row["clock"]]
    clock_length = sum(row["detailed"]["total"] for row in clocks)
    runs = " ".join(os.path.basename(folder.rstrip("/")) for folder in arguments.runs)
    with open(arguments.output, "w") as tcl:
        tcl.write(f"# Generated by scripts/rc_fit.py from run {arguments.source} ({runs}); do not edit.\n")
        tcl.write("# LAYERS\n")
        for layer in LAYERS:
            if layer not in capacitance or layer not in resistance:
                continue
            # A zero would make OpenROAD fall back to the LEF value unnoticed.
            if resistance[layer] <= 0 or capacitance[layer] <= 0:
                raise SystemExit(f"rc_fit: the fit gives {layer} no resistance or capacitance")
            tcl.write(f"set_layer_rc -layer {layer} -resistance {resistance[layer] / 1e3:.5e}"
                      f" -capacitance {capacitance[layer]:.5e}\n")
        if resistance.get("via", 0) > 0:
            tcl.write("\n# VIAS\n")
            for via in ("V1", "V2", "V3", "V4", "V5", "V6"):
                tcl.write(f"set_layer_rc -via {via} -resistance {resistance['via'] / 1e3:.5e}\n")
        tcl.write("\n# PLACEMENT ESTIMATE\n")
        signal = [row for row in rows if not row["clock"]]
        signal_length = sum(row["global"]["total"] for row in signal)
        tcl.write(f"set_wire_rc -signal -resistance {sum(row['res'] for row in signal) / signal_length / 1e3:.5e}"
                  f" -capacitance {sum(row['cap'] for row in signal) / signal_length:.5e}\n")
        tcl.write(f"set_wire_rc -clock -resistance {sum(row['res'] for row in clocks) / clock_length / 1e3:.5e}"
                  f" -capacitance {sum(row['cap'] for row in clocks) / clock_length:.5e}\n")


if __name__ == "__main__":
    main()
