#!/usr/bin/env python3
"""Fit each routing layer's wire capacitance (fF/um) to an extraction.

Reads FOLDER/routes.def (routed nets) and FOLDER/nets.txt (each net's extracted wire capacitance in pF), both
written by scripts/layer_rc_fit.tcl, and prints the least-squares capacitance per unit length of each layer.
Usage: layer_rc_fit.py FOLDER
"""
import re
import sys

import numpy

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def lengths(path):
    """Per-layer routed length of each net, in DEF units."""
    found = {}
    units = None
    inside = False
    net = None
    with open(path) as source:
        for line in source:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('NETS '):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                net = text.split()[1].replace('\\', '')
                found[net] = dict.fromkeys(LAYERS, 0.0)
                continue
            match = re.search(r'(?:ROUTED|NEW)\s+(\S+)\s+(.*)', text)
            if not match or net is None or match.group(1) not in LAYERS:
                continue
            previous = None
            for x, y in POINT.findall(match.group(2)):
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == '*' else float(x), previous[1] if y == '*' else float(y))
                found[net][match.group(1)] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
    if units is None or not found:
        sys.exit('layer_rc_fit: FAIL: no units or no routed net in ' + path)
    return {net: {layer: value / units for layer, value in layers.items()} for net, layers in found.items()}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    routes = lengths(folder + '/routes.def')
    rows = []
    loads = []
    with open(folder + '/nets.txt') as source:
        for line in source:
            name, capacitance = line.split()
            name = name.replace('\\', '')
            if name in routes and sum(routes[name].values()) > 0:
                rows.append([routes[name][layer] for layer in LAYERS])
                loads.append(float(capacitance) * 1000.0)
    if len(rows) < 100:
        sys.exit('layer_rc_fit: FAIL: only %d nets both routed and extracted' % len(rows))
    matrix = numpy.array(rows)
    fitted = numpy.linalg.lstsq(matrix, numpy.array(loads), rcond=None)[0]
    share = matrix.sum(axis=0) / matrix.sum()
    print('layer_rc_fit: %d nets' % len(rows))
    for layer, value, part in zip(LAYERS, fitted, share):
        print('layer_rc_fit: %-7s %.4f fF/um, %.1f%% of the length' % (layer, value, 100 * part))


if __name__ == '__main__':
    main()
