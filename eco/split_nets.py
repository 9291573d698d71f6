#!/usr/bin/env python3
# ------------------------------------------------------------------
# split_nets.py  Nets that a SPEF leaves in pieces
# ------------------------------------------------------------------

import sys


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def union(parent, a, b):
    for node in (a, b):
        if node not in parent:
            parent[node] = node
    ra, rb = find(parent, a), find(parent, b)
    if ra != rb:
        parent[ra] = rb


def main(path):
    names = {}
    split = []
    nets = 0
    section = None
    net = None
    conn = []
    parent = {}

    def close_net():
        if net is None or len(conn) < 2:
            return
        for node in conn:
            if node not in parent:
                parent[node] = node
        roots = {find(parent, node) for node in conn}
        if len(roots) > 1:
            split.append(names.get(net, net))

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == '*NAME_MAP':
                section = 'map'
                continue
            if section == 'map' and key.startswith('*') and key[1:].isdigit():
                names[key] = fields[1]
                continue
            if key == '*D_NET':
                close_net()
                nets += 1
                net = fields[1]
                conn = []
                parent = {}
                section = 'net'
                continue
            if net is None:
                continue
            if key in ('*CONN', '*CAP', '*RES'):
                section = key
                continue
            if key == '*END':
                close_net()
                net = None
                section = None
                continue
            if section == '*CONN':
                if key in ('*I', '*P') and len(fields) >= 3:
                    conn.append(fields[1])
                    continue
                raise ValueError(f'{path}:{number}: unparsed *CONN line: {line.strip()}')
            if section == '*RES':
                if len(fields) == 4 and fields[0].isdigit():
                    union(parent, fields[1], fields[2])
                    continue
                raise ValueError(f'{path}:{number}: unparsed *RES line: {line.strip()}')
    if nets == 0:
        raise ValueError(f'{path}: no *D_NET section')
    for name in split:
        print(name)
    print(f'split_nets: {len(split)} of {nets} nets in pieces', file=sys.stderr)


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit('usage: split_nets.py FILE.spef')
    try:
        main(sys.argv[1])
    except (OSError, ValueError) as error:
        sys.exit(f'split_nets: {error}')
