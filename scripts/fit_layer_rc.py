#!/usr/bin/env python3
"""fit_layer_rc.py  Per-layer wire resistance and capacitance of an extraction

Fits the resistance and capacitance per micron of Metal2 to Metal5, and the
resistance of a via, to a routed DEF and the nominal SPEF that the flow's
extraction (flow/extract.tcl) wrote for it. For each signal net with at least
--min-um of routed wire, the DEF gives its length on each layer and its via
count, and the SPEF its total wire capacitance (*D_NET) and the sum of its
resistors (*RES). Least squares without intercept give:

  C_net = sum over layers of c_layer * length_layer
  R_net = sum over layers of r_layer * length_layer + r_via * vias

The fit is printed beside the platform's own values (the set_layer_rc lines
of its setRC.tcl, given with --platform), with the relative error of the
fitted and of the platform's capacitance over the nets used. With --tcl it
writes the flow's layer values (flow/layer_rc.tcl) in the platform's units
(kilohm and picofarad per micron).

  python3 scripts/fit_layer_rc.py --def 7_route.def --spef 7_route.spef \
      --platform $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl [--tcl flow/layer_rc.tcl --source TEXT]

It fails on a missing or unreadable input, a DEF without a NETS section, a
SPEF without *D_NET records or with units other than PF and OHM, fewer than
200 nets to fit, or a fitted value that is not positive.
"""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    print(f"FAIL fit_layer_rc: {message}")
    sys.exit(1)


def read_def(path):
    """Routed length (database units) per layer and via count of each net"""
    nets = {}
    units = None
    in_nets = False
    name = None
    current = None
    layer = None
    last = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
                continue
            if words[0] == "NETS" and not in_nets:
                in_nets = True
                continue
            if not in_nets:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if words[0] == "-":
                name = words[1].replace("\\", "")
                current = {"vias": 0}
                nets[name] = current
                layer = None
                continue
            tokens = line.replace("(", " ( ").replace(")", " ) ").split()
            i = 0
            while i < len(tokens):
                token = tokens[i]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    if i + 1 < len(tokens):
                        layer = tokens[i + 1]
                        last = None
                        i += 2
                        continue
                if token == "RECT":
                    # a patch: ( dx1 dy1 dx2 dy2 ) around the last point, no length
                    try:
                        i = tokens.index(")", tokens.index("(", i)) + 1
                    except ValueError:
                        fail(f"{path}: unparsed RECT in net {name}")
                    continue
                if token == "(" and layer is not None:
                    try:
                        close = tokens.index(")", i)
                    except ValueError:
                        fail(f"{path}: unparsed point in net {name}")
                    values = tokens[i + 1:close]
                    if len(values) >= 2:
                        x = last[0] if values[0] == "*" and last else (float(values[0]) if values[0] != "*" else None)
                        y = last[1] if values[1] == "*" and last else (float(values[1]) if values[1] != "*" else None)
                        if x is None or y is None:
                            fail(f"{path}: unparsed point in net {name}")
                        if last is not None:
                            current[layer] = current.get(layer, 0.0) + abs(x - last[0]) + abs(y - last[1])
                        last = (x, y)
                    i = close + 1
                    continue
                if layer is not None and last is not None and re.match(r"^[A-Za-z]\w*$", token) \
                        and token not in ("RECT", "MASK", "VIRTUAL", "SHAPE", "USE", "SIGNAL", "CLOCK", "+", "TAPER", "STYLE"):
                    if token.lower().startswith("via") or "_via" in token.lower() or token.startswith("M") and "M" in token[1:]:
                        current["vias"] += 1
                i += 1
    if not in_nets or not nets:
        fail(f"{path}: no NETS section")
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    return nets, units


def read_spef(path):
    caps = {}
    ress = {}
    names = {}
    c_unit = r_unit = None
    in_map = False
    current = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if words[2] != "PF":
                    fail(f"{path}: capacitance unit {words[2]}")
                c_unit = float(words[1])
            elif line.startswith("*R_UNIT"):
                words = line.split()
                if words[2] != "OHM":
                    fail(f"{path}: resistance unit {words[2]}")
                r_unit = float(words[1])
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                current = names.get(words[1], words[1]).replace("\\", "")
                caps[current] = float(words[2])
                ress[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif in_map and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res" and current is not None:
                words = line.split()
                if len(words) >= 4:
                    ress[current] += float(words[3])
    if c_unit is None or r_unit is None:
        fail(f"{path}: no *C_UNIT or *R_UNIT")
    if not caps:
        fail(f"{path}: no *D_NET records")
    return ({name: value * c_unit for name, value in caps.items()},
            {name: value * r_unit for name, value in ress.items()})


def read_platform(path):
    values = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for layer, res, cap in re.findall(r"set_layer_rc -layer (\w+) -resistance (\S+) -capacitance (\S+)", text):
        values[layer] = (float(res), float(cap))
    vias = dict(re.findall(r"set_layer_rc -via (\w+) -resistance (\S+)", text))
    if not all(layer in values for layer in LAYERS):
        fail(f"{path}: no set_layer_rc for each of {LAYERS}")
    return values, {via: float(value) for via, value in vias.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--min-um", type=float, default=50.0)
    parser.add_argument("--tcl")
    parser.add_argument("--source", default="", help="the build that the DEF and SPEF come from, for the header")
    args = parser.parse_args()

    platform, platform_vias = read_platform(args.platform)
    nets, units = read_def(args.def_file)
    caps, ress = read_spef(args.spef)
    rows = []
    for name, lengths in nets.items():
        if name not in caps:
            continue
        total = sum(lengths.get(layer, 0.0) for layer in LAYERS + ["Metal1"]) / units
        if total < args.min_um or lengths.get("Metal1", 0.0) / units > 0.1 * total:
            continue
        rows.append(([lengths.get(layer, 0.0) / units for layer in LAYERS], lengths["vias"], caps[name], ress[name]))
    if len(rows) < 200:
        fail(f"only {len(rows)} nets with {args.min_um} um or more of routed wire found in both files")

    lengths = numpy.array([row[0] for row in rows])
    vias = numpy.array([row[1] for row in rows], dtype=float)
    cap = numpy.array([row[2] for row in rows])
    res = numpy.array([row[3] for row in rows])
    c_fit, *_ = numpy.linalg.lstsq(lengths, cap, rcond=None)
    r_fit, *_ = numpy.linalg.lstsq(numpy.column_stack([lengths, vias]), res, rcond=None)
    if (c_fit <= 0).any() or (r_fit <= 0).any():
        fail(f"a fitted value is not positive: C {c_fit}, R {r_fit}")

    c_platform = numpy.array([platform[layer][1] for layer in LAYERS])
    predicted_fit = lengths @ c_fit
    predicted_platform = lengths @ c_platform
    print(f"Fit of {len(rows)} nets with {args.min_um:.0f} um or more of routed wire ({args.def_file}, {args.spef})")
    print(f"{'layer':8s} {'wire um':>9s} {'C fF/um':>8s} {'platform':>9s} {'R ohm/um':>9s} {'platform':>9s}")
    for i, layer in enumerate(LAYERS):
        print(f"{layer:8s} {lengths[:, i].sum():9.0f} {c_fit[i] * 1e3:8.4f} {c_platform[i] * 1e3:9.4f} "
              f"{r_fit[i]:9.3f} {platform[layer][0] * 1e3:9.3f}")
    via_platform = platform_vias.get("Via1", 0.0) * 1e3
    print(f"via      {vias.sum():9.0f} {'':8s} {'':9s} {r_fit[-1]:9.2f} {via_platform:9.2f}  (ohm per via)")
    error_fit = numpy.abs(predicted_fit - cap).sum() / cap.sum()
    error_platform = numpy.abs(predicted_platform - cap).sum() / cap.sum()
    print(f"net capacitance, mean absolute error over the nets: fit {100 * error_fit:.1f} %, "
          f"platform {100 * error_platform:.1f} %; total pF: extracted {cap.sum():.1f}, "
          f"fit {predicted_fit.sum():.1f}, platform {predicted_platform.sum():.1f}")

    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# Generated by scripts/fit_layer_rc.py; do not edit by hand.\n")
            out.write(f"# Fit of {len(rows)} nets to {args.def_file.split('/')[-1]} and {args.spef.split('/')[-1]}"
                      f"{' of ' + args.source if args.source else ''}\n")
            out.write("# (flow/extract.tcl, nominal), in kilohm and picofarad per micron.\n")
            for i, layer in enumerate(LAYERS):
                out.write(f"set layer_rc_fit({layer}) {{{r_fit[i] * 1e-3:.5e} {c_fit[i]:.5e}}}\n")
            out.write(f"set layer_rc_fit(via) {r_fit[-1] * 1e-3:.5e}\n")


if __name__ == "__main__":
    main()
