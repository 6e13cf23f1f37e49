#!/usr/bin/env python3
"""Compute the Shrimp-UPE outlines and placements and write them for the flow."""

import argparse
import io
import json
import math
import os
import re
import sys

UTILIZATION = 0.53
PARTITIONS = 8
ROWS = 4
COLUMNS = 2
RAMS_PER_PARTITION = 6
# Horizontal channels carry the east column's pilot buses and the west column's
# links, the channels between the columns and beside the strip carry every
# link to the strip, so those are at the limit of 10 um after snapping.
CHANNEL = 8.0
COLUMN_CHANNEL = 9.5
WEST_MARGIN = 4.0
STRIP_FRACTION = 0.12
# The keep-out is taller and narrower than the strip, so that a corridor beside
# it joins the top's logic north and south of it.
KEEPOUT_FRACTION = 0.06
KEEPOUT_HEIGHT_FRACTION = 0.6
TOP_MARGIN = 1.08
PARTITION_MARGIN = 1.08
PAIR_CHANNEL = 10.0
# The link slices beside the east column's partitions take a band this wide
# along the partition edge, and the corridor beside the keep-out takes the rest.
SLICE_BAND = 6.0
ROW_SLICE_X = 320.0
# A 20 um box held 191 um2 of row slices in about 160 um2 of channel, and the
# global route then ran out of tracks there; 60 um keeps them near 40%.
ROW_SLICE_WIDTH = 60.0
WRITE_BACK_HALF_HEIGHT = 8.0
# share of the corridor and the east row channels open to the global placer, in percent
CORRIDOR_PLACE_DENSITY = 35
CHANNEL_PLACE_DENSITY = 35
CORNER_BOX = 8.0

# top M7 straps, as in flow/shrimp_upe/pdn.tcl: a VDD and VSS pair every pitch
M7_PITCH = 20.0
M7_OFFSET = 2.0
M7_PAIR = 0.544 + 0.352 + 0.544
PAIR_GAP = 2.0

# Origins snap to common multiples of the track pitches (x: M1 to M7, y: M4 to M6),
# so the partitions' pins stay on the top's tracks.
ROW_HEIGHT = 0.27
X_GRID = 0.576
Y_GRID = 0.048
# A partition's y origin is also a multiple of the M6 pitch (0.064 um). Off it,
# each of the partition's M6 wires took two of the top's M6 tracks in detailed
# routing against one in the global route's count.
ORIGIN_Y_GRID = 0.192


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "down":
        steps = math.floor(steps + 1e-6)
    elif mode == "up":
        steps = math.ceil(steps - 1e-6)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


def lef_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % macro, text, re.S)
    if not match:
        raise RuntimeError("no SIZE for %s in %s" % (macro, path))
    return float(match.group(1)), float(match.group(2))


def liberty_area(path, cell):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\).*?\barea\s*:\s*([\d.]+)" % cell, text, re.S)
    if not match:
        raise RuntimeError("no area for %s in %s" % (cell, path))
    return float(match.group(1))


def synthesized_cell_area(stat_path, module, macros):
    """Standard-cell area of a module from the yosys stat report, macros taken out."""
    with open(stat_path) as handle:
        text = handle.read()
    blocks = re.split(r"\n=== ", text)
    block = next((b for b in blocks if b.startswith(module + " ===") or b.startswith("\\" + module)), None)
    if block is None:
        block = text
    area = re.search(r"Chip area for (?:top )?module '?\\?%s'?:\s*([\d.]+)" % module, block)
    if area is None:
        raise RuntimeError("no chip area for %s in %s" % (module, stat_path))
    total = float(area.group(1))
    for name, cell_area in macros.items():
        count = 0
        for line in block.splitlines():
            fields = line.split()
            if fields and fields[-1] == name:
                count = int(fields[0])
        total -= count * cell_area
    if total <= 0:
        raise RuntimeError("no standard-cell area left for %s in %s" % (module, stat_path))
    return total


def top_outline(flat_area):
    core_area = flat_area / UTILIZATION
    margin = TOP_MARGIN
    height = (6 * margin + math.sqrt(36 * margin ** 2 - 8 * (4 * margin ** 2 - core_area))) / 4
    height = snap(height, 2 * ROW_HEIGHT, "up")
    width = 2 * height
    return width, height


def build(arguments):
    platform = arguments.platform
    ram_lef = os.path.join(platform, "lef", "fakeram_256x64.lef")
    regfile_lef = os.path.join(platform, "lef", "fakeregfile_128x64.lef")
    ram_lib = os.path.join(platform, "lib", "NLDM", "fakeram_256x64.lib")
    regfile_lib = os.path.join(platform, "lib", "NLDM", "fakeregfile_128x64.lib")
    ram_width, ram_height = lef_size(ram_lef, "fakeram_256x64")
    regfile_width, regfile_height = lef_size(regfile_lef, "fakeregfile_128x64")

    # areas
    liberty_macros = {"fakeram_256x64": liberty_area(ram_lib, "fakeram_256x64"),
                      "fakeregfile_128x64": liberty_area(regfile_lib, "fakeregfile_128x64")}
    carrier_cells = synthesized_cell_area(arguments.carrier_stat, "upe_carrier", liberty_macros)
    top_cells = synthesized_cell_area(arguments.top_stat, "shrimp_upe", liberty_macros)
    macro_area = PARTITIONS * RAMS_PER_PARTITION * ram_width * ram_height + regfile_width * regfile_height
    flat_area = PARTITIONS * carrier_cells + top_cells + macro_area

    # top outline
    width, height = top_outline(flat_area)
    if arguments.outline:
        width, height = arguments.outline
    core = [TOP_MARGIN, TOP_MARGIN, width - TOP_MARGIN, height - TOP_MARGIN]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # east strip and keep-out
    strip_west = snap(width * (1 - STRIP_FRACTION), X_GRID, "nearest")
    keepout_south = snap(height * (1 - KEEPOUT_HEIGHT_FRACTION) / 2, Y_GRID)
    keepout_north = snap(height * (1 + KEEPOUT_HEIGHT_FRACTION) / 2, Y_GRID)
    keepout_width = KEEPOUT_FRACTION * width * height / (keepout_north - keepout_south)
    keepout = [snap(width - keepout_width, X_GRID, "nearest"), keepout_south, width, keepout_north]

    # partition grid
    column_west = snap(core[0] + WEST_MARGIN, X_GRID, "up")
    partition_width = snap((strip_west - COLUMN_CHANNEL - column_west - (COLUMNS - 1) * COLUMN_CHANNEL)
                           / COLUMNS, X_GRID, "down")
    partition_height = snap((core[3] - core[1] - (ROWS - 1) * CHANNEL) / ROWS, Y_GRID, "down")
    slots = []
    for index in range(PARTITIONS):
        column, row = divmod(index, ROWS)
        x = snap(column_west + column * (partition_width + COLUMN_CHANNEL), X_GRID, "up")
        y = snap(core[3] - (row + 1) * partition_height - row * CHANNEL, ORIGIN_Y_GRID, "down")
        slots.append({"instance": "u_carrier%d" % index, "x": x, "y": y, "orient": "R0",
                      "row": row, "column": column})
    channels_x = [slots[ROWS]["x"] - slots[0]["x"] - partition_width]
    channels_y = [slots[row]["y"] - slots[row + 1]["y"] - partition_height for row in range(ROWS - 1)]

    # reorder buffer RAM in T_N, pins facing west, centred on the last M7 pair that fits
    pairs = math.floor((core[2] - 2.0 - regfile_width / 2 - M7_PAIR / 2 - core[0] - M7_OFFSET) / M7_PITCH)
    strap_centre = core[0] + M7_OFFSET + pairs * M7_PITCH + M7_PAIR / 2
    regfile = {"pattern": "*u_reorder*", "master": "fakeregfile_128x64",
               "x": snap(strap_centre - regfile_width / 2, X_GRID, "nearest"),
               "y": snap(core[3] - regfile_height - 4.0, Y_GRID, "down"), "orient": "R0"}

    # top pins
    row_span = [(slots[row]["y"], slots[row]["y"] + partition_height) for row in range(ROWS)]
    channel_centre = [(slots[row]["y"] + slots[row + 1]["y"] + partition_height) / 2
                      for row in range(ROWS - 1)]
    # an east-column pilot bus enters through a horizontal channel beside its row
    pilot_channel = [0, 1, 1, 2]
    top_pins = []
    for carrier in range(PARTITIONS):
        column, row = divmod(carrier, ROWS)
        if column == 0:
            low, high = row_span[row][0] + 2, row_span[row][1] - 2
        else:
            centre = channel_centre[pilot_channel[row]]
            low, high = centre - 9, centre + 9
        ports = ["pilot_valid[%d]" % carrier, "pilot_ready[%d]" % carrier,
                 "pilot_data[%d:%d]" % (65 * carrier + 64, 65 * carrier)]
        top_pins.append({"ports": ports, "edge": "left", "from": round(low, 3), "to": round(high, 3)})
    strip_span = (strip_west + 2, core[2] - 2)
    top_pins.append({"ports": ["result_*", "gain_*"], "edge": "top",
                     "from": round(strip_span[0], 3), "to": round(strip_span[1], 3)})
    # rst_n gates the result and gain ports, so it enters below T_S, from where
    # the corridor beside the keep-out leads north; from the centre of the south
    # edge that path was about 470 um and missed its bound by 197 ps at placement
    top_pins.append({"ports": ["reg_*", "rst_n"], "edge": "bottom",
                     "from": round(strip_span[0], 3), "to": round(strip_span[1], 3)})
    # the clock enters below the channel between the columns
    centre_channel = slots[0]["x"] + partition_width + channels_x[0] / 2
    top_pins.append({"ports": ["clk", "scan_en", "test_mode"], "edge": "bottom",
                     "from": round(centre_channel - 6, 3), "to": round(centre_channel + 6, 3)})
    top_pins.append({"ports": ["scan_in[*]", "scan_out[*]"], "edge": "bottom",
                     "from": round(column_west, 3), "to": round(strip_west - CHANNEL, 3)})

    # placement regions of the top's registers, found by instance name; the
    # link slices' clusters are moved into theirs, T_N and T_S are left to the
    # timing-driven placer and only measured
    corridor_west = slots[ROWS]["x"] + partition_width
    corridor_east = keepout[0] - TOP_MARGIN
    strip_logic_west = snap(corridor_west + SLICE_BAND, X_GRID, "up")
    regions = [
        {"name": "T_N", "box": [strip_logic_west, keepout[3] + ROW_HEIGHT, core[2], core[3]],
         "patterns": [r"^u_(arbiter|finalizer|reorder|gain_out|port_reset)\."], "move": False},
        {"name": "T_S", "box": [strip_logic_west, core[1], core[2], keepout[1] - ROW_HEIGHT],
         "patterns": [r"^u_(regs|core_reset|reg_reset)\."], "move": False},
        {"name": "corridor", "box": [strip_logic_west, keepout[1], corridor_east, keepout[3]],
         "patterns": [r"^g_readout\[\d\]\.g_detour\.u_far\.", r"^g_link\[\d\]\.u_(ctx|cfg|ret)_corr\."],
         "move": True},
        # The write-back slice's registers were split between T_N and T_S, and
        # its gated clock net ran 160 um from one buffer (133 ps of clock slew at
        # TT in run q3). It now sits halfway along the keep-out, about 80 um
        # from the finalizer and from the register port.
        {"name": "write_back", "box": [strip_logic_west, (keepout[1] + keepout[3]) / 2 - WRITE_BACK_HALF_HEIGHT,
                                       corridor_east, (keepout[1] + keepout[3]) / 2 + WRITE_BACK_HALF_HEIGHT],
         "patterns": [r"^u_wb_slice\."], "move": True},
    ]
    # The row slices of carriers 2 and 3 take different channels, since their
    # links in one channel overflowed the global route east of the slices.
    row_channel = [0, 0, 1, 2]
    for carrier, slot in enumerate(slots):
        east = slot["x"] + partition_width
        if slot["column"] == 0:
            band = [east, slots[ROWS]["x"]]
        else:
            band = [east, strip_logic_west]
        regions.append({"name": "part_%d" % carrier,
                        "box": [band[0], slot["y"], band[1], slot["y"] + partition_height],
                        "patterns": [r"^g_readout\[%d\]\.u_near\." % carrier,
                                     r"^g_link\[%d\]\.u_(ctx|cfg|ret)_part\." % carrier], "move": True})
    for channel in sorted(set(row_channel)):
        carriers = "".join(str(row) for row in range(ROWS) if row_channel[row] == channel)
        regions.append({"name": "row_channel_%d" % channel,
                        "box": [snap(ROW_SLICE_X - ROW_SLICE_WIDTH / 2, X_GRID),
                                slots[channel + 1]["y"] + partition_height,
                                snap(ROW_SLICE_X + ROW_SLICE_WIDTH / 2, X_GRID), slots[channel]["y"]],
                        "patterns": [r"^g_link\[[%s]\]\.u_(ctx|cfg|ret)_row\." % carriers], "move": True})
    for region in regions:
        region["box"] = [round(value, 4) for value in region["box"]]

    # The global placer filled the corridor to about 75% and the east row
    # channels to 40% with T_N's and T_S's logic, which left T_N at 23% and T_S
    # at 3%, and the detailed router could not finish there. During global
    # placement only, these areas take at most the given share of cells; the
    # link slices move in afterwards.
    density_limits = [{"box": [corridor_west, keepout[1], corridor_east, keepout[3]],
                       "max_density": CORRIDOR_PLACE_DENSITY}]
    for row in range(ROWS - 1):
        density_limits.append({"box": [slots[ROWS]["x"], slots[row + 1]["y"] + partition_height,
                                       corridor_west, slots[row]["y"]],
                               "max_density": CHANNEL_PLACE_DENSITY})
    # T_N's corner beside the corridor's north end, where every link from the
    # corridor turns into T_N: after the tree of run q5 its cells covered about
    # 84% of the free area there and the router's last markers all lay in it
    density_limits.append({"box": [strip_logic_west, keepout[3], keepout[0] + CORNER_BOX,
                                   keepout[3] + CORNER_BOX],
                           "max_density": CORRIDOR_PLACE_DENSITY})
    for limit in density_limits:
        limit["box"] = [round(value, 4) for value in limit["box"]]

    # partition outline and macros, data flow west to east
    p_core = [PARTITION_MARGIN, PARTITION_MARGIN,
              partition_width - PARTITION_MARGIN, partition_height - PARTITION_MARGIN]
    pair_width = 2 * ram_width + PAIR_CHANNEL
    core_width = p_core[2] - p_core[0]
    spare = core_width - 3 * pair_width - PAIR_GAP
    west_logic = arguments.west_fraction * spare
    accumulator_logic = PAIR_GAP + arguments.accumulator_fraction * spare
    east_logic = arguments.east_fraction * spare
    pair_west = {
        "u_cfg_pair": p_core[0] + west_logic,
        "u_acc_b": p_core[2] - east_logic - pair_width,
    }
    pair_west["u_acc_a"] = pair_west["u_acc_b"] - accumulator_logic - pair_width
    macros = []
    if arguments.ram_row == "south":
        ram_y = snap(p_core[1], Y_GRID, "up")
    else:
        ram_y = snap((p_core[1] + p_core[3] - ram_height) / 2, Y_GRID, "nearest")
    for pair, west in pair_west.items():
        lo_x = snap(west, X_GRID, "nearest")
        hi_x = snap(west + ram_width + PAIR_CHANNEL, X_GRID, "nearest")
        macros.append({"pattern": "*%s*u_lo" % pair, "master": "fakeram_256x64",
                       "x": lo_x, "y": ram_y, "orient": "MY"})
        macros.append({"pattern": "*%s*u_hi" % pair, "master": "fakeram_256x64",
                       "x": hi_x, "y": ram_y, "orient": "R0"})
    p_edge = [PARTITION_MARGIN + 1, partition_height - PARTITION_MARGIN - 1]
    third = (p_edge[1] - p_edge[0]) / 3
    carrier_pins = [
        {"ports": ["pilot_*"], "edge": "left", "from": p_edge[0], "to": p_edge[1]},
        {"ports": ["ctx_*"], "edge": "right", "from": p_edge[0] + 2 * third, "to": p_edge[1]},
        {"ports": ["cfg_*"], "edge": "right", "from": p_edge[0], "to": p_edge[0] + 2 * third},
        {"ports": ["clk", "rst_n", "scan_en", "test_mode", "scan_in[*]", "scan_out[*]"],
         "edge": "right", "from": p_edge[0] + third, "to": p_edge[0] + 2 * third},
    ]
    for entry in carrier_pins:
        entry["from"] = round(entry["from"], 3)
        entry["to"] = round(entry["to"], 3)

    summary = {
        "generator": "scripts/floorplan.py",
        "utilization_target": UTILIZATION,
        "areas_um2": {"carrier_cells": round(carrier_cells, 2), "top_cells": round(top_cells, 2),
                      "macros": round(macro_area, 2), "flat": round(flat_area, 2)},
        "shrimp_upe": {
            "die": [0, 0, width, height], "core": core,
            "starting_utilization": round(flat_area / core_area, 4),
            "keepout": keepout, "keepout_fraction": round(
                (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]) / (width * height), 4),
            "partitions": slots, "macros": [regfile], "pins": top_pins, "regions": regions,
            "density_limits": density_limits,
            "channels_x": [round(c, 3) for c in channels_x],
            "channels_y": [round(c, 3) for c in channels_y],
            "max_routing_layer": "M7",
        },
        "upe_carrier": {
            "die": [0, 0, partition_width, partition_height], "core": p_core,
            "starting_utilization": round((carrier_cells + RAMS_PER_PARTITION * ram_width * ram_height)
                                          / ((p_core[2] - p_core[0]) * (p_core[3] - p_core[1])), 4),
            "macros": macros, "pins": carrier_pins, "max_routing_layer": "M6",
        },
    }
    return summary


def tcl_value(value):
    if isinstance(value, dict):
        return "{%s}" % " ".join("%s %s" % (key, tcl_value(item)) for key, item in value.items())
    if isinstance(value, (list, tuple)):
        return "{%s}" % " ".join(tcl_value(item) for item in value)
    if isinstance(value, float):
        return ("%.4f" % value).rstrip("0").rstrip(".")
    return str(value)


class ChangedFile(io.StringIO):
    """Text written to a file only when it differs, so that make sees no change otherwise."""

    def __init__(self, path):
        super().__init__()
        self.path = path

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        text = self.getvalue()
        old = None
        if os.path.exists(self.path):
            with open(self.path) as handle:
                old = handle.read()
        if text != old:
            with open(self.path, "w") as handle:
                handle.write(text)
        return False


def write_outputs(summary, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    with ChangedFile(os.path.join(out_dir, "floorplan.json")) as handle:
        json.dump(summary, handle, indent=2)
    for level in ("upe_carrier", "shrimp_upe"):
        plan = summary[level]
        die = " ".join(tcl_value(v) for v in plan["die"])
        core = " ".join(tcl_value(v) for v in plan["core"])
        with ChangedFile(os.path.join(out_dir, level + ".mk")) as handle:
            handle.write("# generated by scripts/floorplan.py\n")
            handle.write("export DIE_AREA = %s\nexport CORE_AREA = %s\n" % (die, core))
        with ChangedFile(os.path.join(out_dir, level + ".tcl")) as handle:
            handle.write("# generated by scripts/floorplan.py\n")
            handle.write("set ::floorplan_die %s\n" % tcl_value(plan["die"]))
            handle.write("set ::floorplan_core %s\n" % tcl_value(plan["core"]))
            handle.write("set ::floorplan_macros {\n")
            for macro in plan.get("partitions", []):
                handle.write("  %s\n" % tcl_value({"pattern": macro["instance"], "master": "upe_carrier",
                                                   "x": macro["x"], "y": macro["y"],
                                                   "orient": macro["orient"]}))
            for macro in plan["macros"]:
                handle.write("  %s\n" % tcl_value(macro))
            handle.write("}\n")
            handle.write("set ::floorplan_pins {\n")
            for entry in plan["pins"]:
                handle.write("  %s\n" % tcl_value(entry))
            handle.write("}\n")
            handle.write("set ::floorplan_keepout %s\n" % tcl_value(plan.get("keepout", [])))
            if "regions" not in plan:
                continue
            handle.write("set ::floorplan_regions {\n")
            for region in plan["regions"]:
                handle.write("  {name %s box %s move %d patterns {%s}}\n" % (
                    region["name"], tcl_value(region["box"]), region["move"],
                    " ".join("{%s}" % pattern for pattern in region["patterns"])))
            handle.write("}\n")
            handle.write("set ::floorplan_density_limits {\n")
            for limit in plan["density_limits"]:
                handle.write("  %s\n" % tcl_value(limit))
            handle.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--carrier-stat", required=True, help="yosys stat report of upe_carrier")
    parser.add_argument("--top-stat", required=True, help="yosys stat report of shrimp_upe")
    parser.add_argument("--platform", required=True, help="release platform folder")
    parser.add_argument("--out", required=True, help="folder for the generated floorplan files")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die of the top in um, as fixed at RTL freeze, in place of the one the rule gives")
    parser.add_argument("--west-fraction", type=float, default=0.2,
                        help="share of the partition's free width west of the configuration pair")
    parser.add_argument("--accumulator-fraction", type=float, default=0.0,
                        help="share of the partition's free width between the slot A and slot B pairs")
    parser.add_argument("--ram-row", choices=["south", "centre"], default="south",
                        help="RAMs flush with the south edge of the core, or centred with a band on each side")
    parser.add_argument("--east-fraction", type=float, default=0.04,
                        help="share of the partition's free width east of slot B")
    arguments = parser.parse_args()

    summary = build(arguments)
    write_outputs(summary, arguments.out)
    top = summary["shrimp_upe"]
    carrier = summary["upe_carrier"]
    print("shrimp_upe  die %.3f x %.3f um, flat starting utilization %.1f%%, keep-out %.1f%%"
          % (top["die"][2], top["die"][3], 100 * top["starting_utilization"], 100 * top["keepout_fraction"]))
    print("upe_carrier die %.3f x %.3f um, starting utilization %.1f%% with macros"
          % (carrier["die"][2], carrier["die"][3], 100 * carrier["starting_utilization"]))
    print("channels: x %s um, y %s um" % (top["channels_x"], top["channels_y"]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError) as error:
        print("error: %s" % error, file=sys.stderr)
        sys.exit(1)
