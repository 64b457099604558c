#!/usr/bin/env python3
# ============================================================================
# fit_layer_rc.py  Per-layer wire R and C fitted to an extraction
# ============================================================================

import argparse
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def unescape(name):
    return name.replace("\\", "")


# Routed length per layer and vias per cut layer, from the NETS section
def read_def(path):
    nets = {}
    clocks = set()
    name = None
    with open(path) as channel:
        inside = False
        for line in channel:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            if tokens[0] == "-":
                name = unescape(tokens[1])
                nets[name] = ({}, {})
                continue
            if name is None:
                continue
            if "USE" in tokens and tokens[tokens.index("USE") + 1] == "CLOCK":
                clocks.add(name)

            # A RECT patch adds no length.
            if "RECT" in tokens:
                tokens = tokens[:tokens.index("RECT")]
            layer = None
            points = []
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in LAYERS or token.startswith("TopMetal"):
                    layer = token
                elif token == "(":
                    close = tokens.index(")", index)
                    points.append(tokens[index + 1:index + 3])
                    index = close
                elif token.startswith("Via") or token.startswith("TopVia"):
                    cut = token.split("_")[0]
                    nets[name][1][cut] = nets[name][1].get(cut, 0) + 1
                index += 1
            if layer and len(points) >= 2:
                length = 0.0
                last_x = last_y = None
                for x, y in points:
                    x = last_x if x == "*" else float(x)
                    y = last_y if y == "*" else float(y)
                    if last_x is not None:
                        length += abs(x - last_x) + abs(y - last_y)
                    last_x, last_y = x, y
                nets[name][0][layer] = nets[name][0].get(layer, 0.0) + length
    if not nets:
        sys.exit(f"fit_layer_rc: no routed nets in {path}")
    return nets, clocks


# Total capacitance and summed resistance of each net
def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = unescape(fields[1])
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, unescape(key))
                capacitance[net] = float(total)
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"fit_layer_rc: cannot read the resistor '{line.strip()}'")
                resistance[net] += float(fields[3])
    if not capacitance:
        sys.exit(f"fit_layer_rc: no nets in {path}")
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--min-length", type=float, default=100.0)
    args = parser.parse_args()

    nets, clocks = read_def(args.def_file)
    capacitance, resistance = read_spef(args.spef)
    dbu = 1000.0
    rows = []
    for name, (lengths, vias) in nets.items():
        if name not in capacitance:
            continue
        lengths = {layer: value / dbu for layer, value in lengths.items()}
        if sum(lengths.values()) < args.min_length:
            continue
        rows.append((name, lengths, vias))
    if len(rows) < 100:
        sys.exit(f"fit_layer_rc: only {len(rows)} nets of {args.min_length} um or more matched")

    lengths = np.array([[row[1].get(layer, 0.0) for layer in LAYERS] for row in rows])
    vias = np.array([[row[2].get(cut, 0) for cut in CUTS] for row in rows])
    total_c = np.array([capacitance[row[0]] for row in rows])
    total_r = np.array([resistance[row[0]] for row in rows])

    # Per layer, with the vias as unknowns of their own
    used = lengths.sum(axis=0) > 0
    layer_c = np.zeros(len(LAYERS))
    layer_c[used] = np.linalg.lstsq(lengths[:, used], total_c, rcond=None)[0]
    terms = np.hstack([lengths[:, used], vias])
    solved = np.linalg.lstsq(terms, total_r, rcond=None)[0]
    layer_r = np.zeros(len(LAYERS))
    layer_r[used] = solved[:used.sum()]
    via_r = solved[used.sum():]

    print(f"nets fitted: {len(rows)} of {args.min_length:g} um or more")
    print(f"{'layer':8s} {'length_um':>12s} {'r_ohm_um':>10s} {'c_ff_um':>9s}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8s} {lengths[:, index].sum():12.0f} {layer_r[index]:10.4f} {layer_c[index] * 1e3:9.4f}")
    for index, cut in enumerate(CUTS):
        print(f"{cut:8s} {vias[:, index].sum():12d} {via_r[index]:10.2f}")
    error_c = np.abs(lengths @ layer_c - total_c) / total_c
    error_r = np.abs(terms @ solved - total_r) / total_r
    print(f"relative error, median and 90th percentile: C {np.median(error_c):.3f} {np.percentile(error_c, 90):.3f}, "
          f"R {np.median(error_r):.3f} {np.percentile(error_r, 90):.3f}")

    # One figure per micron, vias included, for placement estimates
    for kind in ("signal", "clock"):
        chosen = [index for index, row in enumerate(rows) if (row[0] in clocks) == (kind == "clock")]
        if not chosen:
            sys.exit(f"fit_layer_rc: no {kind} nets")
        total = lengths[chosen].sum(axis=1)
        r = total @ total_r[chosen] / (total @ total)
        c = total @ total_c[chosen] / (total @ total)
        print(f"{kind:6s} nets {len(chosen):6d}: {r:.4f} ohm/um, {c * 1e3:.4f} fF/um")


if __name__ == "__main__":
    main()
