"""Draw a placed DEF with its cells coloured by the unit that they belong to."""
import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from check_outline import KIT_LEF, read_masters  # noqa: E402

# UNITS
# Synthesis flattens the logic, so only registers and the flow's own cells
# keep a unit's name. The first pattern that matches gives the colour.
UNITS = [
    ("release 1.3 ECO", r"(eco_cell_|patch_eco)", 0x000000),
    ("clock tree", r"(clkbuf|clkload|bank_clock_driver|far_clock_buffer|clk_root|ring_clk_root)", 0xE41A1C),
    ("scan_enable tree", r"scan_enable_", 0xF781BF),
    ("tenant records", r"u_tenant_state\.", 0x4DAF4A),
    ("queue bank group", r"u_queue_bank_group\.", 0xFF7F00),
    ("VF bank group", r"u_vf_bank_group\.", 0x377EB8),
    ("selection output", r"u_select_output\.", 0x984EA3),
    ("slot sequencer", r"u_slot_sequencer\.", 0xFFD92F),
    ("ring and resets", r"u_(ring_node|ring_bridge|ring_reset|core_reset)\.", 0xA65628),
]
OTHER = ("other logic", 0xD0D0D0)


def save_picture(layout, legend, png, width, die):
    """Draw layer n of the layout in the colour of legend entry n: (label, colour, frame only)."""
    path = pathlib.Path(png).with_suffix(".oas")
    layout.write(str(path))
    view = lay.LayoutView()
    view.load_layout(str(path), True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for number, (label, colour, frame) in enumerate(legend):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.name = label
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if frame else 0
        properties.width = 2 if frame else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 20
    view.save_image(png, width, height)
    path.unlink()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    lefs = sorted(path for path in KIT_LEF.glob("*.lef") if "_tech_" not in path.name)
    masters = read_masters(lefs)
    text = pathlib.Path(arguments.def_file).read_text()
    micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 1.0 / micron
    top = layout.create_cell("units")
    layers = [layout.layer(index, 0) for index in range(len(UNITS) + 2)]
    top.shapes(layers[-1]).insert(db.Box(*die))
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    drawn = 0
    for match in pattern.finditer(components):
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master not in masters or master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = masters[master][0] * micron, masters[master][1] * micron
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        index = next((number for number, (_, regex, _) in enumerate(UNITS) if re.match(regex, name)), len(UNITS))
        box = db.Box(int(x), int(y), int(x) + int(width), int(y) + int(height))
        # An ECO cell is drawn 1 um larger on each side, or it would be lost among its neighbours.
        if index == 0:
            box = box.enlarged(micron, micron)
        top.shapes(layers[index]).insert(box)
        drawn += 1
    if not drawn:
        raise SystemExit(f"unit_image: no placed cell read from {arguments.def_file}")

    legend = [(label, colour, False) for label, _, colour in UNITS] + [(OTHER[0], OTHER[1], False), ("outline", 0x000000, True)]
    save_picture(layout, legend, arguments.png, arguments.width, die)
    print(f"unit_image: {drawn} cells drawn to {arguments.png}")


if __name__ == "__main__":
    main()
