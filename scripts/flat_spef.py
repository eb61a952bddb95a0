#!/usr/bin/env python3
"""Write one flat SPEF of the top with the parasitics of every tile copy.

Read one by one (the top's SPEF, then the tile's under each copy), OpenSTA
keeps a single network for a net that crosses a tile's edge: a driver inside
a tile sees the tile's part of the wire and not the top's. In top run 013 the
net from tile 0's mrsp_out_word[74] into the engine then carried 20.95 fF at
its driver, where the tile's part and the top's part together hold 35.8 fF.

Here the top's nets and the tile copies' nets are written into one file.
A top net that reaches a tile pin takes the tile's port net into its own
network: the tile pin and the tile's port become one inner node, and the
port net's nodes follow under the top net's name. The other tile nets are
written under the copy's instance, with the dividers inside the tile's own
names escaped, as the tile's netlist is flat. Names are written out in full, so the
file has no name map.

usage: flat_spef.py TOP.spef TILE.spef OUT.spef u_tile_0 [u_tile_1 ...]
"""

import re
import sys

OFFSET = 10_000_000  # inner node numbers of the n-th tile port net: n * OFFSET + its own


class Spef:
    """One SPEF file: header, name map, ports and detailed nets."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []  # [token, total, conn lines, cap lines, res lines]
        self.read()
        self.net_tokens = {net[0] for net in self.nets}

    def read(self):
        section = 'header'
        net = None
        with open(self.path) as channel:
            for number, line in enumerate(channel, 1):
                line = line.rstrip('\n')
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == '*NAME_MAP':
                    section = 'names'
                elif key == '*PORTS':
                    section = 'ports'
                elif key == '*D_NET':
                    if len(words) != 3:
                        raise SystemExit(f'{self.path}:{number}: cannot read {line!r}')
                    net = [words[1], float(words[2]), [], [], []]
                    self.nets.append(net)
                    section = 'net'
                elif key in ('*R_NET', '*I_NET', '*R_PNET', '*D_PNET'):
                    raise SystemExit(f'{self.path}:{number}: {key} is not handled')
                elif key == '*CONN':
                    section = 'conn'
                elif key == '*CAP':
                    section = 'cap'
                elif key == '*RES':
                    section = 'res'
                elif key == '*END':
                    net = None
                    section = 'between'
                elif section == 'header':
                    self.header.append(line)
                elif section == 'names':
                    if len(words) != 2 or not key.startswith('*'):
                        raise SystemExit(f'{self.path}:{number}: cannot read name {line!r}')
                    self.names[key] = words[1]
                elif section == 'ports':
                    self.ports.append(words)
                elif section == 'conn':
                    net[2].append(words)
                elif section == 'cap':
                    net[3].append(words)
                elif section == 'res':
                    net[4].append(words)
                else:
                    raise SystemExit(f'{self.path}:{number}: unexpected line {line!r}')
        for net in self.nets:
            if net[2] == [] and net[3] == []:
                raise SystemExit(f'{self.path}: net {net[0]} has neither connections nor capacitors')

    def name(self, token):
        return self.names.get(token, token)


def local(name):
    """A tile name under a copy: a divider inside the name is escaped."""
    return re.sub(r'(?<!\\)/', r'\\/', name)


def split_node(token):
    """A node 'A:B' as (A, B), or a port 'A' as (A, None)."""
    head, colon, tail = token.rpartition(':')
    if colon:
        return head, tail
    return token, None


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    top = Spef(sys.argv[1])
    tile = Spef(sys.argv[2])
    out_path = sys.argv[3]
    copies = sys.argv[4:]

    # The header's units must agree
    def units(spef):
        return [line for line in spef.header if re.match(r'\*(T|C|R|L)_UNIT|\*DIVIDER|\*DELIMITER|\*BUS_DELIMITER', line)]
    if units(top) != units(tile):
        raise SystemExit('flat SPEF: the top and the tile use other units or delimiters')

    # The tile's port nets, by port name
    port_net = {}
    for index, net in enumerate(tile.nets):
        for words in net[2]:
            if words[0] == '*P':
                port_net.setdefault(tile.name(words[1]), []).append(index)
    for port, indices in port_net.items():
        if len(indices) != 1:
            raise SystemExit(f'flat SPEF: tile port {port} is on {len(indices)} nets')

    # Top nets that reach a tile pin
    copy_tokens = {}
    for token, name in top.names.items():
        if name in copies:
            copy_tokens[token] = name
    missing = sorted(set(copies) - set(copy_tokens.values()))
    if missing:
        raise SystemExit(f'flat SPEF: the top SPEF names no instance {", ".join(missing)}')
    merged = {}  # (copy, tile net index) -> (top net name, offset)
    pin_node = {}  # (copy, port) -> inner node of the top net
    for net in top.nets:
        net_name = top.name(net[0])
        count = 0
        for words in net[2]:
            if words[0] != '*I':
                continue
            head, pin = split_node(words[1])
            if head in copy_tokens:
                copy = copy_tokens[head]
                if pin not in port_net:
                    raise SystemExit(f'flat SPEF: top net {net_name} reaches {copy}/{pin}, which is no port net of the tile')
                count += 1
                pin_node[(copy, pin)] = f'{net_name}:{count * OFFSET}'
                merged[(copy, port_net[pin][0])] = (net_name, count * OFFSET)

    def top_node(token):
        head, tail = split_node(token)
        if tail is None:
            return top.name(head)
        if head in copy_tokens:
            key = (copy_tokens[head], tail)
            if key not in pin_node:
                raise SystemExit(f'flat SPEF: top node {token} is a tile pin on no top net')
            return pin_node[key]
        return f'{top.name(head)}:{tail}'

    def tile_node(copy, token):
        head, tail = split_node(token)
        if tail is None:
            port = tile.name(head)
            if (copy, port) in pin_node:
                return pin_node[(copy, port)]
            # a port that the top leaves open: an inner node of the copy's net
            index = port_net[port][0]
            return f'{copy}/{local(tile.name(tile.nets[index][0]))}:{OFFSET - 1}'
        if head in tile.net_tokens and tail.isdigit():
            index = tile_index[head]
            if (copy, index) in merged:
                name, offset = merged[(copy, index)]
                return f'{name}:{offset + int(tail)}'
            return f'{copy}/{local(tile.name(head))}:{tail}'
        return f'{copy}/{local(tile.name(head))}:{tail}'

    tile_index = {net[0]: index for index, net in enumerate(tile.nets)}

    # Tile port nets joined into each top net
    joined = {}
    for (copy, index), (name, offset) in merged.items():
        joined.setdefault(name, []).append((copy, index))

    written = 0
    with open(out_path, 'w') as out:
        for line in top.header:
            out.write(line + '\n')
        out.write('\n*PORTS\n')
        for words in top.ports:
            out.write(' '.join([top.name(words[0])] + words[1:]) + '\n')
        out.write('\n')

        def write_net(name, total, conn, caps, ress):
            out.write(f'*D_NET {name} {total:.6g}\n*CONN\n')
            for line in conn:
                out.write(line + '\n')
            out.write('*CAP\n')
            for number, line in enumerate(caps, 1):
                out.write(f'{number} {line}\n')
            out.write('*RES\n')
            for number, line in enumerate(ress, 1):
                out.write(f'{number} {line}\n')
            out.write('*END\n\n')

        # The top's nets, with the tile port nets that they reach
        for net in top.nets:
            name = top.name(net[0])
            total = net[1]
            conn, caps, ress = [], [], []
            for words in net[2]:
                head, pin = split_node(words[1])
                if words[0] == '*I' and head in copy_tokens:
                    continue
                node = top_node(words[1])
                conn.append(' '.join([words[0], node] + words[2:]))
            for words in net[3]:
                caps.append(' '.join([top_node(word) for word in words[1:-1]] + [words[-1]]))
            for words in net[4]:
                ress.append(' '.join([top_node(words[1]), top_node(words[2]), words[3]]))
            for copy, index in joined.get(name, []):
                part = tile.nets[index]
                total += part[1]
                for words in part[2]:
                    if words[0] == '*P':
                        continue
                    conn.append(' '.join([words[0], tile_node(copy, words[1])] + words[2:]))
                for words in part[3]:
                    caps.append(' '.join([tile_node(copy, word) for word in words[1:-1]] + [words[-1]]))
                for words in part[4]:
                    ress.append(' '.join([tile_node(copy, words[1]), tile_node(copy, words[2]), words[3]]))
            write_net(name, total, conn, caps, ress)
            written += 1

        # Every copy's other nets
        for copy in copies:
            for index, net in enumerate(tile.nets):
                if (copy, index) in merged:
                    continue
                conn = [' '.join([words[0], tile_node(copy, words[1])] + words[2:])
                        for words in net[2] if words[0] != '*P']
                caps = [' '.join([tile_node(copy, word) for word in words[1:-1]] + [words[-1]]) for words in net[3]]
                ress = [' '.join([tile_node(copy, words[1]), tile_node(copy, words[2]), words[3]]) for words in net[4]]
                write_net(f'{copy}/{local(tile.name(net[0]))}', net[1], conn, caps, ress)
                written += 1

    print(f'flat SPEF: {written} nets, {len(merged)} tile port nets joined into top nets, '
          f'{len(copies)} copies, written to {out_path}')


if __name__ == '__main__':
    main()
