#!/usr/bin/env python3
# =====================================================================
# rc_fit.py: per-layer parasitics fitted to an extraction
# =====================================================================
"""Fits resistance and capacitance per um of each routing layer, and per
via, to the parasitics of a routed design, and compares an estimate
from placement with the same extraction, net class by net class.

Inputs:
  --lengths  the routed wire length of each net on each layer, as
             written by rc_lengths.tcl (OpenROAD's report_wire_length)
  --spef     the design's extracted parasitics
  --estimate parasitics estimated from placement (estimate_parasitics
             -placement -spef_file), optional

The figures of flow/vtx_top/layer_rc.tcl came from this script on the
routed top of top-route-4 and its sign-off extraction at typical.
"""

import argparse
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names, caps, res = {}, {}, {}
    net, section = None, None
    cap_unit = res_unit = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                cap_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif fields[0] == "*R_UNIT":
                res_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif fields[0] == "*D_NET":
                if cap_unit is None or res_unit is None:
                    sys.exit(f"rc_fit: {path} has no *C_UNIT or *R_UNIT before its nets")
                net = names.get(fields[1], fields[1]).replace("\\", "")
                caps[net] = float(fields[2]) * cap_unit
                res[net] = 0.0
            elif fields[0] in ("*CONN", "*CAP"):
                section = fields[0]
            elif fields[0] == "*RES":
                section = "*RES"
            elif fields[0] == "*END":
                net, section = None, None
            elif net is not None and section == "*RES":
                if len(fields) < 4:
                    sys.exit(f"rc_fit: {path}: unread resistor line: {line.strip()}")
                res[net] += float(fields[3]) * res_unit
            elif net is None and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
    if not caps:
        sys.exit(f"rc_fit: {path} has no nets")
    return caps, res


def read_lengths(path):
    """Routed length per layer and via count of each net."""
    lengths = {}
    with open(path) as report:
        header = None
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "tool":
                header = fields
                continue
            if fields[0] != "drt:":
                continue
            if header is None:
                sys.exit(f"rc_fit: {path} has no header line")
            row = dict(zip(header[1:], fields[1:]))
            lengths[row["net"].replace("\\", "")] = (
                float(row["total_wl"]), int(row["#vias"]),
                [float(row.get(f"{layer}_wl", 0.0)) for layer in LAYERS])
    if not lengths:
        sys.exit(f"rc_fit: {path} has no routed nets")
    return lengths


def is_clock(name):
    return name.startswith(("clknet", "clk", "delay"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--estimate")
    parser.add_argument("--min-length", type=float, default=20.0)
    args = parser.parse_args()

    caps, res = read_spef(args.spef)
    lengths = read_lengths(args.lengths)
    names = [n for n in lengths if n in caps and lengths[n][0] >= args.min_length]
    if len(names) < 100:
        sys.exit(f"rc_fit: only {len(names)} nets found in both files")
    columns = numpy.array([lengths[n][2] + [lengths[n][1]] for n in names])
    used = [i for i in range(columns.shape[1]) if columns[:, i].sum() > 1000.0]
    labels = LAYERS + ["via"]
    print(f"nets: {len(names)} of {args.min_length:g} um or more")
    for target, label in ((caps, "capacitance, fF per um (per via)"),
                          (res, "resistance, ohm per um (per via)")):
        values = numpy.array([target[n] for n in names])
        coef, *_ = numpy.linalg.lstsq(columns[:, used], values, rcond=None)
        rms = numpy.sqrt(numpy.mean((columns[:, used] @ coef - values) ** 2))
        print(f"{label}: rms residual {rms:.3g} of mean {values.mean():.3g}")
        for i, value in zip(used, coef):
            print(f"  {labels[i]:10s} {value:9.4g}   over {columns[:, i].sum():10.0f}")

    if args.estimate:
        est_caps, est_res = read_spef(args.estimate)
        for label, clock in (("clock", True), ("signal", False)):
            chosen = [n for n in names if n in est_caps and is_clock(n) == clock]
            if not chosen:
                sys.exit(f"rc_fit: no {label} nets in {args.estimate}")
            extracted_c = sum(caps[n] for n in chosen)
            estimated_c = sum(est_caps[n] for n in chosen)
            extracted_r = sum(res[n] for n in chosen)
            estimated_r = sum(est_res[n] for n in chosen)
            print(f"{label} nets: {len(chosen)}, extracted over estimated: "
                  f"capacitance {extracted_c / estimated_c:.2f}, resistance {extracted_r / estimated_r:.2f}")


if __name__ == "__main__":
    main()
