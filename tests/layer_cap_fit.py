#!/usr/bin/env python3
"""Capacitance per micron of each routing layer, fitted to an extraction.

Reads the routed DEF of a stage (each signal net's wire length on each layer) and the extracted
wire capacitance of each net as flow/lib/net_rc.tcl writes it (NET_RC_SOURCE = spef), and fits
one capacitance per micron for each layer by least squares over the nets, after dividing the
extraction by SCALE (1.12 for the slow corner's parasitics, to give the kit's nominal rules).
It prints the fitted figure of each layer beside the platform's estimate. A measurement, not a
check: it fails on a DEF or a table that it cannot read, or when no net is in both.

usage: layer_cap_fit.py DEF NET_RC_SPEF_TABLE [SCALE]
"""
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# the platform's estimate (pF/um), from its setRC.tcl and, for TopMetal1, the technology LEF
PLATFORM = {"Metal2": 1.69121e-4, "Metal3": 1.82832e-4, "Metal4": 1.66454e-4,
            "Metal5": 8.57431e-5, "TopMetal1": 1.11e-4}


def read_def(path):
    lengths = {}
    units = None
    in_nets = False
    net = None
    layer = None
    last = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("NETS ") or text.startswith("END NETS"):
                in_nets = text.startswith("NETS ")
                continue
            if not in_nets:
                continue
            if text.startswith("- "):
                net = text.split()[1]
                lengths.setdefault(net, dict.fromkeys(LAYERS, 0.0))
                layer = None
                continue
            if net is None:
                continue
            match = re.match(r"^(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\S+)\s*(.*)$", text)
            if match:
                layer = match.group(1)
                rest = match.group(2)
                last = None
            elif layer is not None and text.startswith("("):
                rest = text
            else:
                continue
            if layer not in LAYERS:
                continue
            for x_text, y_text in point.findall(rest):
                if x_text == "*" and last is None:
                    raise SystemExit(f"{path}: '*' without a point before it: {text}")
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last is not None:
                    lengths[net][layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            if text.endswith(";"):
                net = None
    if units is None:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS")
    return {name: {layer: value / units for layer, value in row.items()} for name, row in lengths.items()}


def read_table(path):
    caps = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["net", "wire_cap_ff"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            caps[fields[0]] = float(fields[1])
    return caps


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    scale = float(sys.argv[3]) if len(sys.argv) == 4 else 1.0
    lengths = read_def(sys.argv[1])
    caps = read_table(sys.argv[2])
    # DEF escapes brackets in names; the timer's table does not
    names = []
    for name in lengths:
        plain = name.replace("\\", "")
        if plain in caps and sum(lengths[name].values()) > 0:
            names.append((name, plain))
    if not names:
        raise SystemExit("no net is in both the DEF and the table")
    used = [layer for layer in LAYERS if any(lengths[n][layer] > 0 for n, _ in names)]
    matrix = numpy.array([[lengths[n][layer] for layer in used] for n, _ in names])
    target = numpy.array([caps[p] / scale for _, p in names])
    fit, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    residual = target - matrix @ fit
    print(f"nets: {len(names)}; capacitance divided by {scale}")
    print("layer length_um fitted_fF_per_um platform_fF_per_um ratio")
    for layer, value in zip(used, fit):
        total = matrix[:, used.index(layer)].sum()
        platform = PLATFORM.get(layer)
        if platform is None:
            print(f"{layer} {total:.0f} {value:.4f} - -")
        else:
            print(f"{layer} {total:.0f} {value:.4f} {platform * 1e3:.4f} {value / (platform * 1e3):.3f}")
    print(f"rms residual {numpy.sqrt(numpy.mean(residual ** 2)):.2f} fF over a mean of {target.mean():.2f} fF")


if __name__ == "__main__":
    main()
