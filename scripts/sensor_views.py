#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

CELL = "droop_sensor"
SIZE_UM = (20.0, 20.0)
CORNERS = ("ss", "tt", "ff")
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4")

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<24} {detail}")
    if not ok:
        failures += 1


# LEF

def read_lef(path):
    macro = {"size": None, "class": None, "pins": {}, "obs": {}}
    inside = False
    pin = None
    layer = None
    in_obs = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == CELL
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == CELL:
            break
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS":
            macro["class"] = words[1]
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            in_obs = False
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
    if macro["size"] is None:
        raise ValueError(f"no MACRO {CELL} with a SIZE")
    return macro


# LIBERTY

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(name, args):
        nonlocal position
        node = {"name": name, "args": args, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                node["attrs"][key] = value
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                inner = [t.strip().strip('"') for t in "".join(tokens[position + 1:end]).split(",")]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(key, inner))
                else:
                    if tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(key, []).append(inner)
            else:
                raise ValueError(f"cannot read Liberty near '{key} {tokens[position]}'")
        raise ValueError("Liberty ends inside a group")

    if tokens[:2] != ["library", "("]:
        raise ValueError("no library group")
    end = tokens.index(")")
    position = end + 2
    return group("library", tokens[2:end])


def pins_of(cell):
    found = []
    for child in cell["groups"]:
        if child["name"] == "pin":
            found.append(child)
        elif child["name"] == "bus":
            found.extend(pin for pin in child["groups"] if pin["name"] == "pin")
    return found


# MODEL

def model_ports(path):
    text = re.sub(r"//.*", "", path.read_text())
    match = re.search(rf"module\s+{CELL}\s*\((.*?)\);", text, re.S)
    if match is None:
        raise ValueError(f"no module {CELL}")
    return re.findall(r"(\w+)\s*(?:,|$)", match.group(1).strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="views", help="folder with the LEF and the three Liberty files")
    parser.add_argument("--model", default="tb/droop_sensor_model.sv")
    parser.add_argument("--case", help="patch from tests/cases, applied to copies of the views and the model")
    options = parser.parse_args()
    views = pathlib.Path(options.views)

    if options.case:
        scratch = tempfile.TemporaryDirectory(prefix="sensor_views_")
        copy = pathlib.Path(scratch.name)
        shutil.copytree(views, copy / "views")
        (copy / "tb").mkdir()
        shutil.copy(options.model, copy / "tb" / pathlib.Path(options.model).name)
        with open(options.case) as patch:
            applied = subprocess.run(["patch", "-d", str(copy), "-p1", "--no-backup-if-mismatch"], stdin=patch,
                                     capture_output=True, text=True)
        if applied.returncode != 0:
            result("case", False, f"{options.case} does not apply: {applied.stdout.strip()}")
            return 1
        views = copy / "views"
        options.model = str(copy / "tb" / pathlib.Path(options.model).name)

    try:
        lef = read_lef(views / f"{CELL}.lef")
    except (OSError, ValueError, IndexError) as error:
        result("lef", False, f"cannot read {views / f'{CELL}.lef'}: {error}")
        return 1
    width, height = lef["size"]
    supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    # LEF ON ITS OWN
    result("lef_size", lef["size"] == SIZE_UM and lef["class"] == "BLOCK",
           f"{width} x {height} um, CLASS {lef['class']}")
    result("lef_supplies", sorted(supplies.values()) == ["GROUND", "POWER"],
           f"supply pins {supplies}")
    uncovered = [layer for layer in BLOCKED_LAYERS if (0.0, 0.0, width, height) not in lef["obs"].get(layer, [])]
    result("lef_obstructions", not uncovered, f"M1 to M4 blocked over the whole macro, except {uncovered}")
    low_or_outside = [f"{name} {layer}" for name, pin in lef["pins"].items() for layer, rect in pin["shapes"]
                      if layer in BLOCKED_LAYERS or rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height]
    result("lef_pin_layers", not low_or_outside,
           f"{len(low_or_outside)} pin shapes below M5 or outside the outline {low_or_outside[:4]}")
    empty = [name for name, pin in lef["pins"].items() if not pin["shapes"]]
    result("lef_pin_shapes", not empty, f"pins without a shape {empty}")

    # LIBERTY AGAINST THE LEF
    areas = {}
    for corner in CORNERS:
        path = views / f"{CELL}_{corner}.lib"
        try:
            library = parse_liberty(path.read_text())
        except (OSError, ValueError, IndexError) as error:
            result(f"lib_{corner}", False, f"cannot read {path}: {error}")
            continue
        cells = [group for group in library["groups"] if group["name"] == "cell" and group["args"] == [CELL]]
        if len(cells) != 1:
            result(f"lib_{corner}", False, f"{len(cells)} cells named {CELL}")
            continue
        cell = cells[0]
        voltages = {args[0]: float(args[1]) for args in library["attrs"].get("voltage_map", [])}
        nominal = float(library["attrs"].get("nom_voltage", "nan"))

        areas[corner] = float(cell["attrs"].get("area", "nan"))
        result(f"lib_{corner}_area", abs(areas[corner] - width * height) < 1e-6,
               f"area {areas[corner]} um2 against {width * height} from the LEF")

        kinds = {"primary_power": "POWER", "primary_ground": "GROUND"}
        pg_pins = {}
        for group in cell["groups"]:
            if group["name"] == "pg_pin":
                pg_pins[group["args"][0]] = (kinds.get(group["attrs"].get("pg_type")), group["attrs"].get("voltage_name"))
        result(f"lib_{corner}_pg_pins", {name: kind for name, (kind, _) in pg_pins.items()} == supplies,
               f"pg_pin {{{', '.join(f'{name} {kind}' for name, (kind, _) in sorted(pg_pins.items()))}}} against the LEF")

        wrong_volts = []
        for name, (kind, voltage_name) in pg_pins.items():
            want = nominal if kind == "POWER" else 0.0
            if voltages.get(voltage_name) != want:
                wrong_volts.append(f"{name} {voltages.get(voltage_name)} V")
        result(f"lib_{corner}_voltage_map", not wrong_volts and bool(pg_pins),
               f"nom_voltage {nominal} V, wrong or missing {wrong_volts}")

        power_pins = {name for name, (kind, _) in pg_pins.items() if kind == "POWER"}
        ground_pins = {name for name, (kind, _) in pg_pins.items() if kind == "GROUND"}
        unrelated = [pin["args"][0] for pin in pins_of(cell)
                     if pin["attrs"].get("related_power_pin") not in power_pins
                     or pin["attrs"].get("related_ground_pin") not in ground_pins]
        result(f"lib_{corner}_related", not unrelated and bool(pins_of(cell)),
               f"{len(pins_of(cell))} pin groups, without a related supply of the cell {unrelated}")

    result("lib_corners_agree", len(areas) == len(CORNERS) and len(set(areas.values())) == 1,
           f"areas {areas}")

    # MODEL
    try:
        ports = model_ports(pathlib.Path(options.model))
        result("model_supplies", not set(ports) & set(supplies),
               f"{len(ports)} ports, of which supplies {sorted(set(ports) & set(supplies))}")
    except (OSError, ValueError) as error:
        result("model_supplies", False, f"cannot read {options.model}: {error}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
