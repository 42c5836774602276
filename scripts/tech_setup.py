#!/usr/bin/env python3
# ASAP7 technology set-up

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import json
import os
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
SLVT_CAP = 0.35
VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
DRIVE = re.compile(r"x(\d+(?:p\d+)?)")
BRACES = re.compile(r"[{}]")


def say(message):
    print(f"tech_setup: {message}", flush=True)


def fail(message):
    print(f"tech_setup: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing kit file {path}")
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def group_body(text, start):
    depth = 0
    opening = text.index("{", start)
    for brace in BRACES.finditer(text, opening):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[opening + 1:brace.start()]
    fail("unbalanced Liberty group")


def liberty_groups(text, kind):
    for match in re.finditer(kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        if match.start() == 0 or not (text[match.start() - 1].isalnum() or text[match.start() - 1] == "_"):
            yield match.group(1).strip(), group_body(text, match.start())


def attribute(body, name):
    match = re.search(r"(?<!\w)" + name + r"\s*:\s*\"?([^\";\n]*)\"?\s*;?\s*$", body, re.M)
    return match.group(1).strip() if match else None


def parse_liberty(path):
    cells = {}
    text = re.sub(r"values\s*\([^)]*\)\s*;", "", read_text(path))
    for name, body in liberty_groups(text, "cell"):
        cell = {"area": float(attribute(body, "area") or 0.0), "pins": {}, "ff": None, "latch": None,
                "clock_gate": attribute(body, "clock_gating_integrated_cell")}
        for pin, pin_body in liberty_groups(body, "pin"):
            cell["pins"][pin] = {"direction": attribute(pin_body, "direction"),
                                 "function": attribute(pin_body, "function")}
        for kind in ("ff", "latch"):
            for variables, storage in liberty_groups(body, kind):
                cell[kind] = {"variables": [v.strip() for v in variables.split(",")],
                              "clocked_on": attribute(storage, "clocked_on"),
                              "next_state": attribute(storage, "next_state"),
                              "enable": attribute(storage, "enable"),
                              "data_in": attribute(storage, "data_in"),
                              "clear": attribute(storage, "clear"),
                              "preset": attribute(storage, "preset")}
        cells[name] = cell
    if not cells:
        fail(f"no cells in {path}")
    return cells


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or")
                    else f"values['{m.group(1)}']", python)
    return bool(eval(python, {"values": values}))


def flop_output(cell, values):
    state = evaluate(cell["ff"]["next_state"], values)
    first, second = cell["ff"]["variables"]
    outputs = {}
    for pin, data in cell["pins"].items():
        if data["direction"] == "output" and data["function"]:
            outputs[pin] = evaluate(data["function"], {first: state, second: not state})
    return outputs


def plain_flop(cell):
    ff = cell["ff"]
    return ff is not None and not ff["clear"] and not ff["preset"] and "SE" not in cell["pins"]


def scan_flop(cell):
    ff = cell["ff"]
    return ff is not None and not ff["clear"] and not ff["preset"] and {"SE", "SI"} <= set(cell["pins"])


def is_twin(plain, scan):
    if plain["ff"]["clocked_on"] != scan["ff"]["clocked_on"]:
        return False
    for d, si in itertools.product((False, True), repeat=2):
        if flop_output(plain, {"D": d}) != flop_output(scan, {"D": d, "SE": False, "SI": si}):
            return False
        if flop_output(scan, {"D": d, "SE": True, "SI": si}) != flop_output(plain, {"D": si}):
            return False
    return True


def drive(name):
    match = DRIVE.search(name.split("_ASAP7")[0])
    return match.group(1) if match else None


def parse_lef(path):
    text = read_text(path)
    layers = []
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        kind = re.search(r"TYPE (\S+) ;", body)
        entry = {"name": match.group(1), "type": kind.group(1) if kind else None}
        direction = re.search(r"DIRECTION (\S+) ;", body)
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        entry.update(direction=direction.group(1) if direction else None,
                     pitch=float(pitch.group(1)) if pitch else None,
                     width=float(width.group(1)) if width else None)
        layers.append(entry)
    sites = {}
    for match in re.finditer(r"^SITE (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2))
        sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        kind = re.search(r"CLASS ([^;]+);", match.group(2))
        macros[match.group(1)] = kind.group(1).strip() if kind else None
    grid = re.search(r"MANUFACTURINGGRID ([\d.]+) ;", text)
    return {"layers": layers, "sites": sites, "macros": macros,
            "grid": float(grid.group(1)) if grid else None}


def kit_dont_use(config_text):
    patterns = []
    for match in re.finditer(r"^export DONT_USE_CELLS\s*(\+?=)\s*(.*)$", config_text, re.M):
        if match.group(1) == "=":
            patterns = []
        patterns += match.group(2).split()
    if not patterns:
        fail("no DONT_USE_CELLS in the platform's config.mk")
    return patterns


def vt_of(name):
    return {suffix: vt for vt, suffix in VT_SUFFIX.items()}[name.rsplit("_", 1)[1]]


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", default="build/tech")
    args = parser.parse_args()
    platform = args.platform
    say(f"reading the kit in {platform}")

    # Read layers, grid and site
    tech = parse_lef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    routing = [layer for layer in tech["layers"] if layer["type"] == "ROUTING"]
    routing_names = [layer["name"] for layer in routing]
    for name in SIGNAL_LAYERS + POWER_LAYERS:
        if name not in routing_names:
            fail(f"layer {name} is not a routing layer of the technology LEF")
    if routing_names.index(POWER_LAYERS[0]) != routing_names.index(SIGNAL_LAYERS[-1]) + 1:
        fail("the power layers do not lie directly above the signal layers")
    if not tech["grid"]:
        fail("no manufacturing grid in the technology LEF")

    cell_lefs = {vt: os.path.join(platform, "lef", f"asap7sc7p5t_28_{suffix}_1x_220121a.lef")
                 for vt, suffix in VT_SUFFIX.items()}
    lef_cells = {}
    sites = {}
    for vt, path in cell_lefs.items():
        lef = parse_lef(path)
        lef_cells[vt] = lef["macros"]
        sites.update(lef["sites"])
    core_sites = [name for name in sites if name == "asap7sc7p5t"]
    if not core_sites:
        fail(f"no core site asap7sc7p5t among {sorted(sites)}")
    site = core_sites[0]
    say(f"site {site} {sites[site][0]} x {sites[site][1]} um, grid {tech['grid']} um")

    # Read tracks of the kit
    tracks = []
    for line in read_text(os.path.join(platform, "openRoad", "make_tracks.tcl")).splitlines():
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] in SIGNAL_LAYERS + POWER_LAYERS:
            tracks.append(line.strip())
    for name in SIGNAL_LAYERS + POWER_LAYERS:
        if not any(line.split()[1] == name for line in tracks):
            fail(f"the kit gives no tracks for {name}")

    # Read Liberty of every Vt at the slow corner
    lib_dir = os.path.join(platform, "lib", "NLDM")
    families = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
    corners = {"WC": "SS", "TC": "TT", "BC": "FF"}
    lib_files = {}
    for corner, tag in corners.items():
        for vt in VT_SUFFIX:
            files = []
            for family, date in families.items():
                extension = ".lib" if family == "SEQ" else ".lib.gz"
                files.append(os.path.join(lib_dir, f"asap7sc7p5t_{family}_{vt}_{tag}_nldm_{date}{extension}"))
            lib_files[f"{corner}_{vt}"] = files
    cells = {}
    for vt in VT_SUFFIX:
        cells[vt] = {}
        for path in lib_files[f"WC_{vt}"]:
            cells[vt].update(parse_liberty(path))
        missing = sorted(m for m, kind in lef_cells[vt].items() if kind == "CORE" and m not in cells[vt])
        say(f"{vt}: {len(cells[vt])} cells in Liberty, {len(lef_cells[vt])} in LEF")
        if missing:
            say(f"{vt}: in LEF only: {' '.join(missing)}")
    for path in [p for files in lib_files.values() for p in files]:
        if not os.path.isfile(path):
            fail(f"missing Liberty {path}")

    # Pair flops with their scan twins
    twins = {}
    no_twin = []
    for vt in VT_SUFFIX:
        plain = {n: c for n, c in cells[vt].items() if plain_flop(c)}
        scan = {n: c for n, c in cells[vt].items() if scan_flop(c)}
        for name, cell in sorted(plain.items()):
            match = [s for s, c in sorted(scan.items()) if drive(s) == drive(name) and is_twin(cell, c)]
            if match:
                twins[name] = match[0]
            else:
                no_twin.append(name)
        no_twin += sorted(n for n, c in cells[vt].items() if c["ff"] and not plain_flop(c) and not scan_flop(c))
    if not twins:
        fail("no flop has a scan twin")
    say(f"scan twins: {len(twins)}, flops without a twin: {' '.join(no_twin)}")
    if not any(name.startswith("DFFHQx4") for name in no_twin):
        fail("DFFHQx4 was expected among the flops without a scan twin")

    # Find latches, clock gates, buffers, taps, fill and ties
    lockup = {}
    latches = []
    clock_gates = {}
    buffers = {}
    inverters = {}
    tie_high = {}
    tie_low = {}
    for vt, suffix in VT_SUFFIX.items():
        for name, cell in sorted(cells[vt].items()):
            if cell["latch"]:
                latches.append(name)
            if cell["clock_gate"]:
                clock_gates.setdefault(vt, []).append(name)
            outputs = [p for p, d in cell["pins"].items() if d["direction"] == "output"]
            inputs = [p for p, d in cell["pins"].items() if d["direction"] == "input"]
            functions = [cell["pins"][p]["function"] for p in outputs]
            if len(outputs) == 1 and len(inputs) == 1 and functions[0] == inputs[0]:
                buffers.setdefault(vt, []).append(name)
            if len(outputs) == 1 and len(inputs) == 1 and functions[0] == "!" + inputs[0] \
                    and name.startswith("CKINV"):
                inverters.setdefault(vt, []).append(name)
            if not inputs and functions == ["1"]:
                tie_high[vt] = f"{name} {outputs[0]}"
            if not inputs and functions == ["0"]:
                tie_low[vt] = f"{name} {outputs[0]}"
        latch = f"DLLx1_ASAP7_75t_{suffix}"
        if latch not in cells[vt] or not cells[vt][latch]["latch"] or cells[vt][latch]["latch"]["enable"] != "!CLK":
            fail(f"{latch} is not a latch transparent while the clock is low")
        lockup[vt] = latch
    taps = {vt: sorted(m for m, c in lef_cells[vt].items() if c == "CORE WELLTAP" and "FILLER" not in m)
            for vt in VT_SUFFIX}
    config_text = read_text(os.path.join(platform, "config.mk"))
    fill_stems = re.search(r"FILL_CELLS_T\s*=\s*((?:.*\\\n)*.*)", config_text).group(1).replace("\\", " ").split()
    fill = {vt: [stem + suffix for stem in fill_stems] for vt, suffix in VT_SUFFIX.items()}
    for vt in VT_SUFFIX:
        for name in fill[vt]:
            if lef_cells[vt].get(name) != "CORE SPACER":
                fail(f"fill cell {name} is not a spacer in the LEF")
        if len(taps[vt]) != 1 or vt not in tie_high or vt not in tie_low:
            fail(f"{vt}: expected one tap cell and both tie cells")
    distance = re.search(r"-distance\s+([\d.]+)", read_text(os.path.join(platform, "openRoad", "tapcell.tcl")))
    if not distance:
        fail("no tap distance in the kit's tapcell.tcl")

    # Tighten the kit's dont-use list
    patterns = kit_dont_use(config_text)
    all_cells = sorted(set(itertools.chain.from_iterable(cells[vt] for vt in VT_SUFFIX)))
    dont_use = {name for name in all_cells if any(fnmatch.fnmatchcase(name, p) for p in patterns)}
    # Bar plain flops without a twin, and keep those with an asynchronous set or clear for reset synchronizers
    dont_use |= {name for name in no_twin if plain_flop(cells[vt_of(name)][name])} | set(latches)
    dont_use = sorted(dont_use)
    for name in twins:
        if name in dont_use:
            fail(f"flop {name} has a scan twin but is barred")
    clock_buffers = {vt: [b for b in buffers[vt] if b not in dont_use] for vt in VT_SUFFIX}
    clock_inverters = {vt: [i for i in inverters.get(vt, []) if i not in dont_use] for vt in VT_SUFFIX}
    usable = {vt: sorted(n for n in cells[vt] if n not in dont_use) for vt in VT_SUFFIX}
    say(f"dont-use: {len(dont_use)} cells from the kit's patterns {' '.join(patterns)}, "
        f"plain flops without a scan twin and latches")

    # Derive per-layer RC from the kit
    layer_rc = {}
    via_rc = {}
    wire_rc = {}
    for line in read_text(os.path.join(platform, "setRC.tcl")).splitlines():
        words = line.split()
        if len(words) < 3 or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layer_rc[options["-layer"]] = [float(options["-resistance"]), float(options["-capacitance"])]
        elif words[0] == "set_layer_rc" and "-via" in options:
            via_rc[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = "signal" if "-signal" in words else "clock"
            wire_rc[kind] = [float(words[words.index("-resistance") + 1]),
                             float(words[words.index("-capacitance") + 1])]
    rules = read_text(os.path.join(platform, "rcx_patterns.rules"))
    for name in POWER_LAYERS:
        if name in layer_rc:
            continue
        number = routing_names.index(name) + 1
        match = re.search(rf"^Metal {number} RESOVER 0\nDIST count \d+ width [\d.]+\n\S+ \S+ \S+ (\S+)", rules, re.M)
        if not match:
            fail(f"no resistance for {name} in the extraction rules")
        layer_rc[name] = [float(match.group(1)), None]
    for name in SIGNAL_LAYERS + POWER_LAYERS:
        if name not in layer_rc:
            fail(f"the kit gives no RC for {name}")
    for kind in ("signal", "clock"):
        if kind not in wire_rc:
            fail(f"the kit gives no {kind} wire estimate")

    # Write the set-up
    os.makedirs(args.out, exist_ok=True)
    setup = {
        "platform": platform,
        "site": site, "site_size_um": sites[site], "grid_um": tech["grid"],
        "signal_layers": SIGNAL_LAYERS, "power_layers": POWER_LAYERS,
        "min_routing_layer": "M2", "min_clock_routing_layer": "M4", "max_routing_layer": SIGNAL_LAYERS[-1],
        "layer_directions": {l["name"]: l["direction"] for l in routing},
        "layer_pitches_um": {l["name"]: l["pitch"] for l in routing},
        "tech_lef": os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
        "cell_lefs": cell_lefs,
        "lib_files": lib_files,
        "vt": {vt: sorted(cells[vt]) for vt in VT_SUFFIX},
        "usable": usable,
        "slvt_cap": SLVT_CAP,
        "dont_use": dont_use,
        "scan_twins": twins,
        "flops_without_twin": no_twin,
        "lockup_latch": lockup,
        "clock_gates": clock_gates,
        "clock_buffers": clock_buffers,
        "clock_inverters": clock_inverters,
        "tap_cell": {vt: taps[vt][0] for vt in VT_SUFFIX},
        "tap_distance_um": float(distance.group(1)),
        "fill_cells": fill,
        "tie_high": tie_high, "tie_low": tie_low,
        "layer_rc": layer_rc, "via_rc": via_rc, "wire_rc": wire_rc,
    }
    with open(os.path.join(args.out, "tracks.tcl"), "w") as handle:
        handle.write("# Routing tracks, generated by scripts/tech_setup.py from the kit\n\n")
        handle.write("\n".join(tracks) + "\n")

    with open(os.path.join(args.out, "rc.tcl"), "w") as handle:
        handle.write("# Placement and global-route RC, generated by scripts/tech_setup.py from the kit\n\n")
        for name in SIGNAL_LAYERS + POWER_LAYERS:
            resistance, capacitance = layer_rc[name]
            line = f"set_layer_rc -layer {name} -resistance {resistance:.6g}"
            if capacitance is not None:
                line += f" -capacitance {capacitance:.6g}"
            handle.write(line + "\n")
        for name, resistance in via_rc.items():
            handle.write(f"set_layer_rc -via {name} -resistance {resistance:.6g}\n")
        for kind in ("signal", "clock"):
            handle.write(f"set_wire_rc -{kind} -resistance {wire_rc[kind][0]:.6g} "
                         f"-capacitance {wire_rc[kind][1]:.6g}\n")

    with open(os.path.join(args.out, "tech.tcl"), "w") as handle:
        handle.write("# Technology set-up, generated by scripts/tech_setup.py from the kit\n\n")
        handle.write("namespace eval ::tech {\n")
        simple = [("site", site), ("grid", tech["grid"]), ("tap_distance", setup["tap_distance_um"]),
                  ("slvt_cap", SLVT_CAP), ("min_routing_layer", "M2"), ("min_clock_routing_layer", "M4"),
                  ("max_routing_layer", SIGNAL_LAYERS[-1]), ("tech_lef", setup["tech_lef"])]
        for key, value in simple:
            handle.write(f"  variable {key} {value}\n")
        handle.write(f"  variable signal_layers {tcl_list(SIGNAL_LAYERS)}\n")
        handle.write(f"  variable power_layers {tcl_list(POWER_LAYERS)}\n")
        handle.write(f"  variable dont_use {tcl_list(dont_use)}\n")
        handle.write(f"  variable scan_twins {tcl_list(f'{a} {b}' for a, b in sorted(twins.items()))}\n")
        per_vt = [("cell_lef", cell_lefs), ("vt", setup["vt"]), ("usable", usable), ("lockup_latch", lockup),
                  ("clock_gates", clock_gates), ("clock_buffers", clock_buffers),
                  ("clock_inverters", clock_inverters), ("tap_cell", setup["tap_cell"]), ("fill_cells", fill),
                  ("tie_high", tie_high), ("tie_low", tie_low)]
        for key, values in per_vt:
            handle.write(f"  variable {key}\n")
            for vt in VT_SUFFIX:
                value = values[vt]
                text = tcl_list(value) if isinstance(value, list) else tcl_list([value])
                handle.write(f"  set {key}({vt}) {text}\n")
        handle.write("  variable layer_rc\n")
        for name in SIGNAL_LAYERS + POWER_LAYERS:
            handle.write(f"  set layer_rc({name}) {tcl_list(repr(v) for v in layer_rc[name] if v is not None)}\n")
        handle.write("  variable wire_rc\n")
        for kind in ("signal", "clock"):
            handle.write(f"  set wire_rc({kind}) {tcl_list(repr(v) for v in wire_rc[kind])}\n")
        handle.write("  variable lib_files\n")
        for key, files in sorted(lib_files.items()):
            handle.write(f"  set lib_files({key}) {tcl_list(files)}\n")
        handle.write("}\n")

    with open(os.path.join(args.out, "tech.mk"), "w") as handle:
        handle.write("# Technology set-up, generated by scripts/tech_setup.py from the kit\n\n")
        handle.write(f"TECH_SITE := {site}\n")
        handle.write(f"TECH_MIN_ROUTING_LAYER := M2\nTECH_MIN_CLOCK_ROUTING_LAYER := M4\n")
        handle.write(f"TECH_MAX_ROUTING_LAYER := {SIGNAL_LAYERS[-1]}\n")
        handle.write(f"TECH_SLVT_CAP := {SLVT_CAP}\n")
        handle.write(f"TECH_DONT_USE := {' '.join(dont_use)}\n")
        for vt in VT_SUFFIX:
            handle.write(f"TECH_CLOCK_BUFFERS_{vt} := {' '.join(clock_buffers[vt])}\n")

    # Write the summary last, since make takes it as the set-up's target
    with open(os.path.join(args.out, "tech.json"), "w") as handle:
        json.dump(setup, handle, indent=1, sort_keys=True)
    digest = hashlib.sha256(json.dumps(setup, sort_keys=True).encode()).hexdigest()[:16]
    say(f"wrote {args.out}/tech.json tech.tcl tech.mk tracks.tcl rc.tcl (set-up {digest})")


if __name__ == "__main__":
    main()
