#!/usr/bin/env python3
# ============================================================================
# make_serdes_rx.py: writes the receive macro's LEF and Liberty
# ============================================================================

import argparse
from pathlib import Path

GENERATOR = "views/make_serdes_rx.py"

# ============================================================================
# Outline, tracks and shapes (nm; the LEF has 1000 database units per um)
# ============================================================================

WIDTH  = 160000
HEIGHT = 40000

# Tracks of the kit's flow, which the pins meet only with the macro's origin
# on a multiple of 0.192 um in x and 0.048 um in y
M4_Y_OFFSET = 12
M4_Y_PITCH  = 48
M5_X_OFFSET = 12
M5_X_PITCH  = 48
M7_X_OFFSET = 16
M7_X_PITCH  = 64

PIN_WIDTH     = 24
M5_PIN_LENGTH = 192
M4_PIN_LENGTH = 96
SLOT_TRACKS   = 2
WIDE_SPACING  = 72
BAND_MARGIN   = 200

STRIPE_WIDTH       = 544
STRIPE_STEP        = 1600
FIRST_STRIPE_TRACK = 12
STRIPE_COUNT       = 100

# M4 pins sit on the last M4 track below the north edge
M4_TOP_TRACK  = (HEIGHT - PIN_WIDTH // 2 - M4_Y_OFFSET) // M4_Y_PITCH
M4_PIN_BOTTOM = M4_Y_OFFSET + M4_Y_PITCH * M4_TOP_TRACK - PIN_WIDTH // 2
M5_PIN_BOTTOM = HEIGHT - M5_PIN_LENGTH

STREAMS      = 4
QUARTER      = WIDTH // STREAMS
SLOTS_EACH   = 16
LANES        = 8
LANE_BITS    = 32

# ============================================================================
# Timing (ps, fF)
# ============================================================================

LATEST_OUTPUT   = 578
EARLIEST_OUTPUT = 0
INPUT_SETUP     = 578
INPUT_HOLD      = 0
INPUT_CAP       = 1.0
OUTPUT_MAX_CAP  = 11.52

# Output slew of the kit's BUFx4_ASAP7_75t_R at 20 ps input slew
DRIVE_LOADS = (2.88, 5.76, 11.52, 23.04)
CORNERS = {
    "ss": {"name": "SS", "volts": 0.63, "celsius": 100,
           "rise": (21.1, 30.9, 50.5, 90.6), "fall": (20.7, 27.8, 41.6, 69.0)},
    "tt": {"name": "TT", "volts": 0.70, "celsius": 25,
           "rise": (13.7, 19.8, 32.0, 56.9), "fall": (13.1, 18.0, 27.3, 46.1)},
    "ff": {"name": "FF", "volts": 0.77, "celsius": 0,
           "rise": (9.9, 14.2, 22.5, 39.6), "fall": (9.4, 13.0, 20.0, 33.8)},
}


# ============================================================================
# Pin plan
# ============================================================================

def stream_pins(stream):
    names = [f"rx{stream}_valid", f"rx{stream}_sop"]
    for lane in range(LANES):
        names += [f"rx{stream}_data[{lane * LANE_BITS + bit}]" for bit in range(LANE_BITS)]
        names.append(f"rx{stream}_par[{lane}]")
    names += [f"fc_slot_free[{stream * SLOTS_EACH + slot}]" for slot in range(SLOTS_EACH)]
    return names


def m5_track_x(track):
    return M5_X_OFFSET + M5_X_PITCH * track


def nearest_m5_track(x):
    return round((x - M5_X_OFFSET) / M5_X_PITCH)


def pin_shape(name, track, layer):
    x = m5_track_x(track)
    if layer == "M5":
        return (name, "M5", (x - PIN_WIDTH // 2, M5_PIN_BOTTOM, x + PIN_WIDTH // 2, HEIGHT))
    return (name, "M4", (x - M4_PIN_LENGTH // 2, M4_PIN_BOTTOM, x + M4_PIN_LENGTH // 2, M4_PIN_BOTTOM + PIN_WIDTH))


def pin_groups():
    groups = []
    for stream in range(STREAMS):
        names = stream_pins(stream)
        span = (len(names) - 1) * SLOT_TRACKS
        first = nearest_m5_track(stream * QUARTER + QUARTER // 2) - span // 2
        shapes = [pin_shape(name, first + SLOT_TRACKS * slot, "M5" if slot % 2 == 0 else "M4")
                  for slot, name in enumerate(names)]
        groups.append(shapes)
    groups.insert(2, [pin_shape("clk", nearest_m5_track(WIDTH // 2), "M5")])
    return groups


def direction(name):
    return "INPUT" if name == "clk" or name.startswith("fc_slot_free") else "OUTPUT"


# ============================================================================
# Supply stripes and obstructions
# ============================================================================

def stripes():
    found = []
    for index in range(STRIPE_COUNT):
        centre = M7_X_OFFSET + M7_X_PITCH * FIRST_STRIPE_TRACK + STRIPE_STEP * index
        net = "VDD" if index % 2 == 0 else "VSS"
        found.append((net, (centre - STRIPE_WIDTH // 2, 0, centre + STRIPE_WIDTH // 2, HEIGHT)))
    return found


def obstructions(groups, supply):
    blocked = {layer: [(0, 0, WIDTH, HEIGHT)] for layer in ("M1", "M2", "M3", "M6")}

    # Pin layers: open above each pin group
    bands = []
    for shapes in groups:
        left = min(box[0] for _, _, box in shapes) - BAND_MARGIN
        right = max(box[2] for _, _, box in shapes) + BAND_MARGIN
        bands.append((left, right))
    for layer in ("M4", "M5"):
        bottom = {"M4": M4_PIN_BOTTOM, "M5": M5_PIN_BOTTOM}[layer] - WIDE_SPACING
        boxes = [(0, 0, WIDTH, bottom)]
        edge = 0
        for left, right in bands:
            boxes.append((edge, bottom, left, HEIGHT))
            edge = right
        boxes.append((edge, bottom, WIDTH, HEIGHT))
        blocked[layer] = boxes

    # M7: gaps between the stripes only, so vias onto the stripes stay clear
    edges = [0] + [edge for _, box in supply for edge in (box[0] - WIDE_SPACING, box[2] + WIDE_SPACING)] + [WIDTH]
    blocked["M7"] = [(edges[at], 0, edges[at + 1], HEIGHT) for at in range(0, len(edges), 2)]
    return blocked


# ============================================================================
# LEF
# ============================================================================

def um(value):
    return f"{value / 1000:.3f}"


def rect(box):
    return "RECT " + " ".join(um(value) for value in box) + " ;"


def write_lef(path):
    groups = pin_groups()
    supply = stripes()
    lines = [
        "# " + "=" * 76,
        f"# serdes_rx.lef: receive macro abstract, generated by {GENERATOR}",
        "# " + "=" * 76,
        "",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "UNITS",
        "  DATABASE MICRONS 1000 ;",
        "END UNITS",
        "",
        "MACRO serdes_rx",
        "  CLASS BLOCK ;",
        "  FOREIGN serdes_rx 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(WIDTH)} BY {um(HEIGHT)} ;",
    ]

    for shapes in groups:
        for name, layer, box in shapes:
            lines += [
                f"  PIN {name}",
                f"    DIRECTION {direction(name)} ;",
                f"    USE {'CLOCK' if name == 'clk' else 'SIGNAL'} ;",
                "    PORT",
                f"      LAYER {layer} ;",
                f"        {rect(box)}",
                "    END",
                f"  END {name}",
            ]

    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M7 ;"]
        lines += [f"        {rect(box)}" for owner, box in supply if owner == net]
        lines += ["    END", f"  END {net}"]

    lines += ["  # M4 and M5 are open above the pin groups, M7 over the supply stripes", "  OBS"]
    for layer, boxes in obstructions(groups, supply).items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(box)}" for box in boxes if box[2] > box[0] and box[3] > box[1]]
    lines += ["  END", "END serdes_rx", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


# ============================================================================
# Liberty
# ============================================================================

def values(row):
    return ", ".join(f"{value:g}" for value in row)


def output_arcs(corner, indent):
    pad = " " * indent
    groups = [(LATEST_OUTPUT, ("rise", "fall")), (EARLIEST_OUTPUT, ("rise",)), (EARLIEST_OUTPUT, ("fall",))]
    text = []
    for delay, edges in groups:
        text += [
            f"{pad}timing () {{",
            f'{pad}  related_pin : "clk";',
            f"{pad}  timing_type : rising_edge;",
            f"{pad}  timing_sense : non_unate;",
        ]
        for edge in edges:
            text += [
                f'{pad}  cell_{edge} (scalar) {{ values ("{delay}"); }}',
                f'{pad}  {edge}_transition (serdes_rx_drive) {{ index_1 ("{values(DRIVE_LOADS)}"); values ("{values(corner[edge])}"); }}',
            ]
        text.append(f"{pad}}}")
    return text


def input_checks(indent):
    pad = " " * indent
    text = []
    for kind, value in (("setup_rising", INPUT_SETUP), ("hold_rising", INPUT_HOLD)):
        text += [
            f"{pad}timing () {{",
            f'{pad}  related_pin : "clk";',
            f"{pad}  timing_type : {kind};",
            f'{pad}  rise_constraint (scalar) {{ values ("{value}"); }}',
            f'{pad}  fall_constraint (scalar) {{ values ("{value}"); }}',
            f"{pad}}}",
        ]
    return text


def bus_type(name, width):
    return [
        f"  type ({name}) {{",
        "    base_type : array;",
        "    data_type : bit;",
        f"    bit_width : {width};",
        f"    bit_from : {width - 1};",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
    ]


def write_liberty(path, key):
    corner = CORNERS[key]
    volts = f"{corner['volts']:.2f}".rstrip("0")
    conditions = f"PVT_{volts.replace('.', 'P')}V_{corner['celsius']}C"
    lines = [
        "/* " + "=" * 76,
        f"   serdes_rx_{key}.lib: receive macro timing, generated by {GENERATOR}",
        "   " + "=" * 76 + " */",
        "",
        f"library (serdes_rx_{corner['name']}) {{",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  leakage_power_unit : \"1pW\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  capacitive_load_unit (1, ff);",
        "",
        "  nom_process : 1;",
        f"  nom_temperature : {corner['celsius']};",
        f"  nom_voltage : {volts};",
        f"  operating_conditions ({conditions}) {{",
        "    process : 1;",
        f"    temperature : {corner['celsius']};",
        f"    voltage : {volts};",
        "  }",
        f"  default_operating_conditions : {conditions};",
        "",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
        "  default_max_transition : 320;",
        "  default_cell_leakage_power : 0;",
        "  default_fanout_load : 1;",
        "",
        "  lu_table_template (serdes_rx_drive) {",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1 ("{values(DRIVE_LOADS)}");',
        "  }",
        "",
    ]
    lines += bus_type("serdes_rx_data", LANES * LANE_BITS)
    lines += bus_type("serdes_rx_parity", LANES)
    lines += bus_type("serdes_rx_slots", STREAMS * SLOTS_EACH)
    lines += [
        "",
        "  cell (serdes_rx) {",
        f"    area : {WIDTH * HEIGHT // 1000000};",
        "    interface_timing : true;",
        "",
        "    pin (clk) {",
        "      direction : input;",
        "      clock : true;",
        f"      capacitance : {INPUT_CAP};",
        "    }",
        "",
        "    bus (fc_slot_free) {",
        "      bus_type : serdes_rx_slots;",
        "      direction : input;",
        f"      capacitance : {INPUT_CAP};",
    ]
    lines += input_checks(6)
    lines.append("    }")

    # The 0 ps arcs carry one edge each. OpenSTA merges timing groups with the
    # same pins and edges into the first one, which would drop the early arc.
    lines += ["", "    /* The 578 ps arc times setup and the single-edge 0 ps arcs time hold */"]
    for stream in range(STREAMS):
        for pin in ("valid", "sop"):
            lines += ["", f"    pin (rx{stream}_{pin}) {{", "      direction : output;",
                      f"      max_capacitance : {OUTPUT_MAX_CAP};"]
            lines += output_arcs(corner, 6)
            lines.append("    }")
        for bus, kind in (("data", "serdes_rx_data"), ("par", "serdes_rx_parity")):
            lines += ["", f"    bus (rx{stream}_{bus}) {{", f"      bus_type : {kind};", "      direction : output;",
                      f"      max_capacitance : {OUTPUT_MAX_CAP};"]
            lines += output_arcs(corner, 6)
            lines.append("    }")
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the serdes_rx LEF and Liberty views.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent), help="output folder")
    out = Path(parser.parse_args().out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / "serdes_rx.lef")
    for key in CORNERS:
        write_liberty(out / f"serdes_rx_{key}.lib", key)


if __name__ == "__main__":
    main()
