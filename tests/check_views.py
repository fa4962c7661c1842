#!/usr/bin/env python3
# ============================================================================
# check_views.py: receive macro views and memory model ports
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

WIDTH_NM       = 160000
HEIGHT_NM      = 40000
SIGNAL_PINS    = 1129
LATEST_PS      = 578.0
EARLIEST_PS    = 0.0
SETUP_PS       = 578.0
HOLD_PS        = 0.0
RAIL_PITCH_NM  = 3200
CLOCK_SPREAD   = 1000
BAND_DEPTH_NM  = 400
TOLERANCE_PS   = 0.05

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
KIT_MACROS = ("fakeram_256x128", "fakeregfile_64x64")


class ViewError(Exception):
    pass


# ============================================================================
# Expected pins
# ============================================================================

def expected_pins():
    pins = {"clk": "input"}
    for stream in range(4):
        pins[f"rx{stream}_valid"] = "output"
        pins[f"rx{stream}_sop"] = "output"
        pins.update({f"rx{stream}_data[{bit}]": "output" for bit in range(256)})
        pins.update({f"rx{stream}_par[{bit}]": "output" for bit in range(8)})
    pins.update({f"fc_slot_free[{bit}]": "input" for bit in range(64)})
    return pins


def stream_of(pin):
    if pin.startswith("fc_slot_free"):
        return int(re.search(r"\[(\d+)\]", pin)[1]) // 16
    match = re.match(r"rx(\d)_", pin)
    return int(match[1]) if match else None


# ============================================================================
# LEF reader (every statement must be known)
# ============================================================================

def lef_tokens(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        tokens += [(token, number) for token in re.findall(r'"[^"]*"|;|[^\s;]+', line)]
    return tokens


def to_nm(token, number):
    try:
        value = float(token) * 1000
    except ValueError:
        raise ViewError(f"line {number}: '{token}' is not a number")
    if abs(value - round(value)) > 1e-6:
        raise ViewError(f"line {number}: {token} is off the 1 nm grid")
    return round(value)


def read_lef(path):
    tokens = lef_tokens(Path(path).read_text())
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError("unexpected end of file")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            token, number = take()
            if token == ";":
                return words, number
            words.append(token)

    def expect_end(name):
        token, number = take()
        if token != name:
            raise ViewError(f"line {number}: END {name} expected, found END {token}")

    library = {"units": None, "macros": {}}
    while position < len(tokens):
        token, number = take()
        if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif token == "UNITS":
            while (token := take())[0] != "END":
                words, number = statement()
                if token[0] != "DATABASE" or words[:1] != ["MICRONS"] or len(words) != 2:
                    raise ViewError(f"line {number}: unknown UNITS statement {token[0]}")
                library["units"] = int(words[1])
            expect_end("UNITS")
        elif token == "PROPERTYDEFINITIONS":
            while take()[0] != "END":
                statement()
            expect_end("PROPERTYDEFINITIONS")
        elif token == "MACRO":
            name = take()[0]
            library["macros"][name] = read_macro(take, statement, expect_end, name)
        elif token == "END":
            expect_end("LIBRARY")
        else:
            raise ViewError(f"line {number}: unknown statement {token}")
    return library


def read_macro(take, statement, expect_end, name):
    macro = {"size": None, "class": None, "foreign": None, "pins": {}, "obs": []}
    while True:
        token, number = take()
        if token == "END":
            expect_end(name)
            return macro
        if token == "PIN":
            pin = take()[0]
            macro["pins"][pin] = read_pin(take, statement, expect_end, pin)
        elif token == "OBS":
            layer = None
            while (token := take())[0] != "END":
                words, number = statement()
                if token[0] == "LAYER":
                    layer = words[0]
                elif token[0] == "RECT" and layer and len(words) == 4:
                    macro["obs"].append((layer, tuple(to_nm(word, number) for word in words)))
                else:
                    raise ViewError(f"line {number}: unknown OBS statement {token[0]}")
        else:
            words, number = statement()
            if token == "SIZE" and len(words) == 3 and words[1] == "BY":
                macro["size"] = (to_nm(words[0], number), to_nm(words[2], number))
            elif token == "CLASS":
                macro["class"] = " ".join(words)
            elif token == "FOREIGN":
                macro["foreign"] = words
            elif token not in ("ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                raise ViewError(f"line {number}: unknown MACRO statement {token}")


def read_pin(take, statement, expect_end, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        token, number = take()
        if token == "END":
            expect_end(name)
            return pin
        if token == "PORT":
            layer = None
            while (token := take())[0] != "END":
                words, number = statement()
                if token[0] == "LAYER":
                    layer = words[0]
                elif token[0] == "RECT" and layer and len(words) == 4:
                    pin["shapes"].append((layer, tuple(to_nm(word, number) for word in words)))
                else:
                    raise ViewError(f"line {number}: unknown PORT statement {token[0]}")
        else:
            words, number = statement()
            if token == "DIRECTION":
                pin["direction"] = words[0].lower()
            elif token == "USE":
                pin["use"] = words[0]
            elif token != "SHAPE":
                raise ViewError(f"line {number}: unknown PIN statement {token}")


# ============================================================================
# Liberty reader (every statement must be known)
# ============================================================================

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        for token in re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', line):
            tokens.append((token, number))
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError("unexpected end of file")
        position += 1
        return tokens[position - 1]

    def group_body(kind, arguments):
        group = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while True:
            name, number = take()
            if name == "}":
                return group
            mark, _ = take()
            if mark == ":":
                value, _ = take()
                end, number = take()
                if end != ";":
                    raise ViewError(f"line {number}: ';' expected after {name}")
                group["attrs"][name] = value.strip('"')
            elif mark == "(":
                words = []
                while (word := take())[0] != ")":
                    if word[0] != ",":
                        words.append(word[0].strip('"'))
                follow, number = take()
                if follow == ";":
                    group["attrs"].setdefault(name, []).append(words)
                elif follow == "{":
                    group["groups"].append(group_body(name, words))
                else:
                    raise ViewError(f"line {number}: ';' or '{{' expected after {name} (...)")
            else:
                raise ViewError(f"line {number}: cannot read the statement {name}")

    kind, number = take()
    if kind != "library" or take()[0] != "(":
        raise ViewError(f"line {number}: the file does not open with library (")
    name = take()[0]
    if take()[0] != ")" or take()[0] != "{":
        raise ViewError("library (name) { expected")
    library = group_body("library", [name])
    if position != len(tokens):
        raise ViewError(f"line {tokens[position][1]}: text after the library group")
    return library


def subgroups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def scalar(table, number_of):
    values = [float(value) for row in table["attrs"].get("values", []) for cell in row for value in cell.split(",")]
    if len(set(values)) != 1:
        raise ViewError(f"{number_of}: expected one delay value, found {values}")
    return values[0]


# ============================================================================
# Kit files
# ============================================================================

def platform():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ViewError("FLOW_HOME is not set, so the kit's files cannot be found")
    path = Path(home) / "platforms" / "asap7"
    if not path.is_dir():
        raise ViewError(f"{path} does not exist")
    return path


def kit_tracks():
    text = (platform() / "openRoad" / "make_tracks.tcl").read_text()
    tracks = {}
    for layer in ("M4", "M5", "M7"):
        match = re.search(rf"make_tracks {layer} -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)", text)
        if not match:
            raise ViewError(f"make_tracks.tcl has no tracks for {layer}")
        tracks[layer] = [to_nm(value, 0) for value in match.groups()]
    return tracks


def kit_layers():
    text = (platform() / "lef" / "asap7_tech_1x_201209.lef").read_text()
    layers = {}
    for layer in ("M4", "M5", "M7"):
        block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.M | re.S)
        if not block:
            raise ViewError(f"the technology LEF has no layer {layer}")
        body = block[1]
        widths = re.search(r"WIDTHTABLE ([\d.\s]+);", body)
        spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        area = re.search(r"^\s*AREA ([\d.]+) ;", body, re.M)
        end_to_end = re.search(r"ENDTOEND ([\d.]+)", body)
        table = re.findall(r"WIDTH [\d.]+ ([\d.]+)", body.split("SPACINGTABLE", 1)[-1])
        direction = re.search(r"DIRECTION (\w+)", body)
        if not (widths and spacing and area and end_to_end and table and direction):
            raise ViewError(f"cannot read the rules of {layer} in the technology LEF")
        layers[layer] = {
            "widths": {to_nm(value, 0) for value in widths[1].split()},
            "spacing": to_nm(spacing[1], 0),
            "wide_spacing": max(to_nm(value, 0) for value in table),
            "end_to_end": to_nm(end_to_end[1], 0),
            "area": float(area[1]) * 1e6,
            "direction": direction[1],
        }
    return layers


def kit_conditions(corner):
    path = platform() / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"
    text = path.read_text()
    found = [re.search(rf"nom_{key}\s*:\s*([-\d.]+)", text) for key in ("voltage", "temperature")]
    if None in found:
        raise ViewError(f"{path.name} states no nom_voltage or nom_temperature")
    return float(found[0][1]), float(found[1][1]), path


# ============================================================================
# Model ports (Verilator's parse)
# ============================================================================

def model_ports(files, top, folder):
    for path in files:
        if not Path(path).is_file():
            raise ViewError(f"model file {path} is missing")
    if not shutil.which("verilator"):
        raise ViewError("verilator is not installed")
    tree = Path(folder) / f"{top}.json"
    command = ["verilator", "--json-only", "--json-only-output", str(tree), "--timing", "-Wno-fatal", "--top-module", top, *map(str, files)]
    run = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if run.returncode != 0 or not tree.is_file():
        errors = [line for line in run.stderr.splitlines() if line.startswith("%Error")]
        raise ViewError(f"verilator cannot read the model of {top}: {' '.join(errors[:2]) or run.returncode}")
    nodes = {}
    modules = json.loads(tree.read_text(), object_hook=lambda node: nodes.setdefault(node.get("addr"), node))["modulesp"]

    def bits(kind):
        if kind.get("refDTypep") in nodes:
            return bits(nodes[kind["refDTypep"]])
        numbers = [int(value) for value in re.findall(r"-?\d+", kind.get("range") or "0:0")]
        return range(min(numbers), max(numbers) + 1), bool(kind.get("range"))

    module = next((module for module in modules if module["name"] == top), None)
    if module is None:
        raise ViewError(f"the model has no module {top}")
    pins = {}
    for port in module.get("stmtsp", []):
        if port["type"] != "VAR" or port.get("direction", "NONE") == "NONE":
            continue
        span, vector = bits(nodes[port["dtypep"]])
        names = [f"{port['name']}[{bit}]" for bit in span] if vector else [port["name"]]
        pins.update(dict.fromkeys(names, port["direction"].lower()))
    return pins


def compare(view, pins, expected):
    faults = [f"{view} lacks {name}" for name in expected if name not in pins]
    faults += [f"{view} has {name}, which the macro has not" for name in pins if name not in expected]
    faults += [f"{view} has {name} as {pins[name]}, not {way}" for name, way in expected.items()
               if name in pins and pins[name] != way]
    return faults


# ============================================================================
# Geometry
# ============================================================================

def covered(target, boxes):
    """True when the union of boxes covers the target rectangle."""
    xs = sorted({target[0], target[2], *[value for box in boxes for value in (box[0], box[2])
                                          if target[0] < value < target[2]]})
    ys = sorted({target[1], target[3], *[value for box in boxes for value in (box[1], box[3])
                                          if target[1] < value < target[3]]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(box[0] < middle[0] < box[2] and box[1] < middle[1] < box[3] for box in boxes):
                return False
    return True


def gap(first, second):
    """Edge-to-edge distance, negative when the boxes overlap."""
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])


def on_track(centre, offset, pitch):
    return (centre - offset) % pitch == 0


# ============================================================================
# LEF checks
# ============================================================================

def check_lef(lef_path):
    faults = []
    library = read_lef(lef_path)
    macro = library["macros"].get("serdes_rx")
    if library["units"] != 1000:
        faults.append(f"DATABASE MICRONS is {library['units']}, not 1000 as in the technology LEF")
    if macro is None:
        return faults + ["the LEF has no MACRO serdes_rx"], {}
    if macro["size"] != (WIDTH_NM, HEIGHT_NM):
        faults.append(f"SIZE is {macro['size']} nm, not {WIDTH_NM} by {HEIGHT_NM}")
    if macro["class"] != "BLOCK":
        faults.append(f"CLASS is {macro['class']}, not BLOCK")
    if not macro["foreign"] or macro["foreign"][0] != "serdes_rx":
        faults.append("FOREIGN serdes_rx is missing")

    tracks = kit_tracks()
    layers = kit_layers()
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    if len(signals) != SIGNAL_PINS:
        faults.append(f"the LEF has {len(signals)} signal pins, not {SIGNAL_PINS}")
    faults += compare("the LEF", {name: pin["direction"] for name, pin in signals.items()}, expected_pins())

    # Signal pins
    shapes = {}
    for name, pin in signals.items():
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, box = pin["shapes"][0]
        shapes[name] = (layer, box)
        width, height = box[2] - box[0], box[3] - box[1]
        centre_x, centre_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        if not (0 <= box[0] and box[2] <= WIDTH_NM and 0 <= box[1] and box[3] <= HEIGHT_NM):
            faults.append(f"{name} lies outside the outline")
        if layer == "M5":
            if box[3] != HEIGHT_NM:
                faults.append(f"{name} on M5 does not reach the north edge")
            if width not in layers["M5"]["widths"] or not on_track(box[0] + box[2], 2 * tracks["M5"][0], 2 * tracks["M5"][1]):
                faults.append(f"{name} on M5 is {width} nm wide at x {centre_x} nm, not a legal width on a track")
        elif layer == "M4":
            if HEIGHT_NM - box[3] >= tracks["M4"][3]:
                faults.append(f"{name} on M4 is not on the last track below the north edge")
            if height not in layers["M4"]["widths"] or not on_track(box[1] + box[3], 2 * tracks["M4"][2], 2 * tracks["M4"][3]):
                faults.append(f"{name} on M4 is {height} nm wide at y {centre_y} nm, not a legal width on a track")
            if not on_track(box[0] + box[2], 2 * tracks["M5"][0], 2 * tracks["M5"][1]):
                faults.append(f"{name} on M4 is not centred under an M5 track, so a V4 via cannot reach it")
        else:
            faults.append(f"{name} is on {layer}, not M4 or M5")
            continue
        if width * height < layers[layer]["area"]:
            faults.append(f"{name} is below the minimum area of {layer}")

    # Spacing between pins
    ordered = sorted(shapes.items(), key=lambda item: item[1][1][0])
    for at, (name, (layer, box)) in enumerate(ordered):
        for other, (other_layer, other_box) in ordered[at + 1:at + 8]:
            if other_layer != layer:
                continue
            ends_face = layers[layer]["direction"] == "HORIZONTAL" and box[1] == other_box[1]
            needed = layers[layer]["end_to_end"] if ends_face else layers[layer]["spacing"]
            if gap(box, other_box) < needed:
                faults.append(f"{name} and {other} on {layer} are {gap(box, other_box)} nm apart, under {needed}")

    # Pin order
    spans = {}
    for name, (layer, box) in shapes.items():
        stream = stream_of(name)
        if stream is not None and name.startswith("rx"):
            low, high = spans.get(stream, (box[0], box[2]))
            spans[stream] = (min(low, box[0]), max(high, box[2]))
    for stream in range(3):
        if stream in spans and stream + 1 in spans and spans[stream][1] >= spans[stream + 1][0]:
            faults.append(f"stream {stream} is not wholly west of stream {stream + 1}")
    for name, (layer, box) in shapes.items():
        if name.startswith("fc_slot_free") and spans:
            centre = (box[0] + box[2]) / 2
            nearest = min(spans, key=lambda stream: abs(centre - (spans[stream][0] + spans[stream][1]) / 2))
            if nearest != stream_of(name):
                faults.append(f"{name} is nearer stream {nearest} than its own stream {stream_of(name)}")
    if "clk" in shapes and abs((shapes["clk"][1][0] + shapes["clk"][1][2]) / 2 - WIDTH_NM / 2) > CLOCK_SPREAD:
        faults.append("clk is not at the centre of the north edge")

    # Supply stripes
    stripes = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if pin is None or pin["use"] != use:
            faults.append(f"{net} is missing or not USE {use}")
            continue
        for layer, box in pin["shapes"]:
            stripes.append((box[0], net, layer, box))
    stripes.sort()
    m7_obs = [box for layer, box in macro["obs"] if layer == "M7"]
    crowded = []
    for _, net, layer, box in stripes:
        centre = (box[0] + box[2]) // 2
        if layer != "M7" or box[1] != 0 or box[3] != HEIGHT_NM:
            faults.append(f"{net} stripe at x {box[0]} nm is not an M7 stripe across the full height")
        if box[2] - box[0] not in layers["M7"]["widths"] or not on_track(centre, tracks["M7"][0], tracks["M7"][1]):
            faults.append(f"{net} stripe at x {box[0]} nm has no legal M7 width or is off the M7 tracks")
        if any(gap(box, blocked) < layers["M7"]["wide_spacing"] for blocked in m7_obs):
            crowded.append(box[0])
    if crowded:
        faults.append(f"the M7 obstruction overlaps {len(crowded)} stripes or comes within "
                      f"{layers['M7']['wide_spacing']} nm of them, the first at x {crowded[0]} nm")
    for first, second in zip(stripes, stripes[1:]):
        if first[1] == second[1]:
            faults.append(f"two {first[1]} stripes are side by side at x {first[0]} nm")
    for net in ("VDD", "VSS"):
        edges = [0] + [(box[0] + box[2]) // 2 for _, owner, _, box in stripes if owner == net] + [WIDTH_NM]
        if max(second - first for first, second in zip(edges, edges[1:])) > RAIL_PITCH_NM:
            faults.append(f"{net} stripes leave more than {RAIL_PITCH_NM} nm between feeds")

    # Obstructions
    blocked = {layer: [box for owner, box in macro["obs"] if owner == layer] for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7")}
    outline = (0, 0, WIDTH_NM, HEIGHT_NM)
    for layer in ("M1", "M2", "M3", "M6"):
        if not covered(outline, blocked[layer]):
            faults.append(f"the obstruction on {layer} does not cover the macro")
    for layer in ("M4", "M5"):
        if not covered((0, 0, WIDTH_NM, HEIGHT_NM - BAND_DEPTH_NM), blocked[layer]):
            faults.append(f"the obstruction on {layer} leaves more than the {BAND_DEPTH_NM} nm pin band open")
    clearance = {layer: layers[layer]["wide_spacing"] for layer in ("M4", "M5")}
    for name, (layer, box) in shapes.items():
        access = [(layer, box)]
        if layer == "M4":
            access.append(("M5", ((box[0] + box[2]) // 2 - 12, box[1], (box[0] + box[2]) // 2 + 12, HEIGHT_NM)))
        for access_layer, access_box in access:
            if any(gap(access_box, other) < clearance[access_layer] for other in blocked[access_layer]):
                faults.append(f"the {access_layer} obstruction blocks the access to {name}")
    if not covered(outline, blocked["M7"] + [(box[0] - layers["M7"]["wide_spacing"], 0, box[2] + layers["M7"]["wide_spacing"], HEIGHT_NM)
                                              for _, _, _, box in stripes]):
        faults.append("the M7 obstruction leaves gaps between the stripes open")
    return faults, signals


# ============================================================================
# Liberty checks
# ============================================================================

def check_liberty(path, corner, lef_pins):
    faults = []
    library = read_liberty(path)
    attrs = library["attrs"]
    if not library["args"][0].endswith(f"_{corner}"):
        faults.append(f"library {library['args'][0]} is not named for the {corner} corner")
    if attrs.get("time_unit") != "1ps" or attrs.get("capacitive_load_unit") != [["1", "ff"]]:
        faults.append("units are not 1ps and 1 fF like the kit's")
    volts, celsius, kit = kit_conditions(corner)
    if float(attrs.get("nom_voltage", "nan")) != volts or float(attrs.get("nom_temperature", "nan")) != celsius:
        faults.append(f"nominal conditions differ from {kit.name} ({volts} V, {celsius} C)")
    cells = [cell for cell in subgroups(library, "cell") if cell["args"] == ["serdes_rx"]]
    if len(cells) != 1:
        return faults + ["there is no single cell serdes_rx"]
    cell = cells[0]
    if float(cell["attrs"].get("area", "nan")) != WIDTH_NM * HEIGHT_NM / 1e6:
        faults.append(f"area {cell['attrs'].get('area')} differs from the LEF's outline")

    types = {group["args"][0]: group for group in subgroups(library, "type") + subgroups(cell, "type")}
    pins = {}
    for group in subgroups(cell, "pin") + subgroups(cell, "bus"):
        name = group["args"][0]
        if group["kind"] == "bus":
            kind = types.get(group["attrs"].get("bus_type"))
            if kind is None:
                faults.append(f"bus {name} has no type")
                continue
            first, last = int(kind["attrs"]["bit_from"]), int(kind["attrs"]["bit_to"])
            names = [f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]
        else:
            names = [name]
        direction = group["attrs"].get("direction")
        pins.update(dict.fromkeys(names, direction))
        timing = subgroups(group, "timing")
        if name == "clk":
            if group["attrs"].get("clock") != "true":
                faults.append("clk is not a clock pin")
        elif direction == "output":
            delays = {"rise": [], "fall": []}
            for arc in timing:
                if arc["attrs"].get("related_pin") != "clk" or arc["attrs"].get("timing_type") != "rising_edge":
                    faults.append(f"{name} has an arc that is not rising_edge from clk")
                for edge in delays:
                    for table in subgroups(arc, f"cell_{edge}"):
                        delays[edge].append(scalar(table, f"{name} cell_{edge}"))
            for edge, found in delays.items():
                if not found or max(found) != LATEST_PS or min(found) != EARLIEST_PS:
                    faults.append(f"{name} {edge} delays are {found} ps, not {LATEST_PS} latest and {EARLIEST_PS} earliest")
        elif direction == "input":
            checks = {arc["attrs"].get("timing_type"): arc for arc in timing if arc["attrs"].get("related_pin") == "clk"}
            for kind, wanted in (("setup_rising", SETUP_PS), ("hold_rising", HOLD_PS)):
                tables = subgroups(checks[kind], "rise_constraint") + subgroups(checks[kind], "fall_constraint") if kind in checks else []
                values = [scalar(table, f"{name} {kind}") for table in tables]
                if len(values) != 2 or set(values) != {wanted}:
                    faults.append(f"{name} {kind} is {values} ps, not {wanted}")
    faults += compare(Path(path).name, pins, {name: pin["direction"] for name, pin in lef_pins.items()})
    return faults


# ============================================================================
# OpenSTA reading of the arcs
# ============================================================================

PROOF_NETLIST = """module proof (input clk, input d, output q);
  wire slot_free;
  wire beat;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(slot_free));
  serdes_rx u_serdes_rx (.clk(clk), .fc_slot_free({63'b0, slot_free}), .rx3_data({beat, 255'b0}));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(beat), .QN(q));
endmodule
"""

PROOF_SCRIPT = """read_liberty {kit}
read_liberty {macro}
read_verilog proof.v
link_design proof
create_clock -name core_clk -period 889 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports d]
set_output_delay 0 -clock core_clk [get_ports q]
puts "SECTION max arrival"
report_checks -path_delay max -through u_serdes_rx/rx3_data[255] -digits 2
puts "SECTION min arrival"
report_checks -path_delay min -through u_serdes_rx/rx3_data[255] -digits 2
puts "SECTION setup"
report_checks -path_delay max -to u_serdes_rx/fc_slot_free[0] -digits 2
puts "SECTION hold"
report_checks -path_delay min -to u_serdes_rx/fc_slot_free[0] -digits 2
"""


def check_timer(path, corner, folder):
    if not shutil.which("sta"):
        raise ViewError("OpenSTA (sta) is not installed")
    _, _, kit = kit_conditions(corner)
    work = Path(folder) / f"sta_{corner}"
    work.mkdir()
    (work / "proof.v").write_text(PROOF_NETLIST)
    (work / "proof.tcl").write_text(PROOF_SCRIPT.format(kit=kit, macro=Path(path).resolve()))
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "proof.tcl"], cwd=work,
                         capture_output=True, text=True, timeout=300)
    log = run.stdout + run.stderr
    if run.returncode != 0 or "Error" in log:
        raise ViewError(f"OpenSTA failed on {Path(path).name}: {log.strip().splitlines()[-1:]}")
    sections = dict(re.findall(r"^SECTION ([^\n]+)\n(.*?)(?=^SECTION |\Z)", log, re.M | re.S))
    patterns = {
        "max arrival": r"^\s*-?[\d.]+\s+(-?[\d.]+) [v^] u_serdes_rx/rx3_data\[255\] \(serdes_rx\)",
        "min arrival": r"^\s*-?[\d.]+\s+(-?[\d.]+) [v^] u_serdes_rx/rx3_data\[255\] \(serdes_rx\)",
        "setup": r"^\s*(-?[\d.]+)\s+[-\d.]+\s+library setup time",
        "hold": r"^\s*(-?[\d.]+)\s+[-\d.]+\s+library hold time",
    }
    found = {key: re.findall(pattern, sections.get(key, ""), re.M) for key, pattern in patterns.items()}
    missing = [key for key, match in found.items() if not match]
    if missing:
        raise ViewError(f"cannot read {', '.join(missing)} in the OpenSTA report of {Path(path).name}")
    measured = {key: float(match[0]) for key, match in found.items()}
    wanted = {"max arrival": LATEST_PS, "min arrival": EARLIEST_PS, "setup": -SETUP_PS, "hold": HOLD_PS}
    return [f"OpenSTA times {key} as {measured[key]} ps with {Path(path).name}, not {wanted[key]}"
            for key in wanted if abs(measured[key] - wanted[key]) > TOLERANCE_PS]


# ============================================================================
# Main
# ============================================================================

def serdes_model_files():
    config = tomllib.loads((ROOT / "signoff" / "rsm_top.toml").read_text())
    entry = next((macro for macro in config.get("macro", []) if macro.get("name") == "serdes_rx"), None)
    if entry is None or not entry.get("model"):
        raise ViewError("signoff/rsm_top.toml names no model for serdes_rx")
    return [ROOT / path for path in entry["model"]]


def main():
    parser = argparse.ArgumentParser(description="Check the serdes_rx views and the memory models.")
    parser.add_argument("--lef", default=ROOT / "views" / "serdes_rx.lef")
    for corner in CORNERS:
        parser.add_argument(f"--lib-{corner}", default=ROOT / "views" / f"serdes_rx_{corner}.lib")
    parser.add_argument("--serdes-model", nargs="+", help="model files (default: the top's sign-off configuration)")
    parser.add_argument("--fakeram-model", default=ROOT / "models" / "fakeram_256x128.sv")
    parser.add_argument("--regfile-model", default=ROOT / "models" / "fakeregfile_64x64.sv")
    arguments = parser.parse_args()

    failures = []

    def section(title, work):
        try:
            faults = work()
        except ViewError as error:
            faults = [f"cannot check: {error}"]
        except Exception as error:
            faults = [f"cannot check: {type(error).__name__}: {error}"]
        for fault in faults:
            print(f"FAIL  {title}: {fault}")
        if not faults:
            print(f"ok    {title}")
        failures.extend(faults)

    lef_pins = {}

    def lef():
        faults, pins = check_lef(arguments.lef)
        lef_pins.update(pins)
        return faults

    with tempfile.TemporaryDirectory() as folder:
        section(f"LEF {arguments.lef}", lef)
        for key, corner in CORNERS.items():
            path = getattr(arguments, f"lib_{key}")
            section(f"Liberty {path}", lambda: check_liberty(path, corner, lef_pins) if lef_pins else ["the LEF gave no pins to compare"])
            section(f"OpenSTA arcs {path}", lambda: check_timer(path, corner, folder))
        section("serdes_rx model ports",
                lambda: compare("the model", model_ports(arguments.serdes_model or serdes_model_files(), "serdes_rx", folder),
                                {name: pin["direction"] for name, pin in lef_pins.items()}) if lef_pins else ["the LEF gave no pins to compare"])
        for name, model in zip(KIT_MACROS, (arguments.fakeram_model, arguments.regfile_model)):
            def kit_model(name=name, model=model):
                kit = read_lef(platform() / "lef" / f"{name}.lef")["macros"][name]
                wanted = {pin: entry["direction"] for pin, entry in kit["pins"].items() if entry["use"] == "SIGNAL"}
                return compare(f"the model of {name}", model_ports([model], name, folder), wanted)
            section(f"{name} model ports", kit_model)

    if failures:
        print(f"check_views: FAIL, {len(failures)} faults")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
