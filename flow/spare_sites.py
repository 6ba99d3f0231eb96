"""Where the spare groups go, from the registers' places after global placement.

usage: python3 flow/spare_sites.py REGISTERS SITES

REGISTERS holds lines 'macro X1 Y1 X2 Y2', 'register NAME X Y' and 'cell X Y' (um, the logic
cells' centres, registers included). SITES gets one line
'GROUP KIND X Y' a group, KIND full or channel. Written by flow/spares.tcl, which places the
cells of each group on free sites next to its point.

- Full groups on a grid of GRID um: each grid square with at least MIN_CELLS logic cells gets one,
  at the cell nearest the centroid of its cells, unless that cell stands up a raw channel, more
  than MOUTH um past its south end.
- Channel groups (small): the raw buffer's read registers stand up the channels (up to
  CHANNEL_MAX_WIDTH um wide) between the raw macros, so each channel gets small groups along it,
  from the south end up, until every register in it is within REACH of a group.
- Then, while a register is still beyond REACH, a full group goes at the register that brings the
  most of the remaining ones within REACH.

REACH is under the 40 um that the reach check allows, for the group's own extent and for the
moves of detailed placement.
"""
import os
import sys

GRID = 40.0
REACH = 34.0
CHANNEL_MAX_WIDTH = 12.0
MIN_CELLS = 100
MOUTH = 30.0
# Row halo around the macros that counts as over them (SPARE_MACRO_HALO, um; 0 when unset). The
# compact derivative sets 1: its guide pairs stand 0.717 um from the raw halves, a gap with no row,
# where global placement left a register that then became a group's place, and the group found no
# free site within 20 um (release 1.6, run 63). The block leaves it at 0, and its places are those
# of release 1.5.
HALO = float(os.environ.get('SPARE_MACRO_HALO', '0'))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def channels(macros):
    """Gaps of up to CHANNEL_MAX_WIDTH between side-by-side macros, with no macro between."""
    found = []
    for west in macros:
        for east in macros:
            gap = east[0] - west[2]
            if not 0 < gap <= CHANNEL_MAX_WIDTH:
                continue
            low, high = max(west[1], east[1]), min(west[3], east[3])
            if high - low < GRID:
                continue
            between = [m for m in macros if m[0] < east[0] and m[2] > west[2] and m[1] < high and m[3] > low
                       and m is not west and m is not east]
            if not between:
                found.append((west[2], low, east[0], high))
    return sorted(set(found))


def main():
    macros, registers, cells = [], [], []
    for line in open(sys.argv[1]):
        fields = line.split()
        if fields[0] == 'macro':
            macros.append(tuple(float(v) for v in fields[1:5]))
        elif fields[0] == 'register':
            registers.append((float(fields[2]), float(fields[3])))
        elif fields[0] == 'cell':
            cells.append((float(fields[1]), float(fields[2])))
        else:
            sys.exit(f'spare_sites: unread line {line!r}')
    if not registers or not cells:
        sys.exit('spare_sites: no registers or no cells')

    sites = []
    covered = [False] * len(registers)

    def cover(point):
        for index, register in enumerate(registers):
            if not covered[index] and distance(point, register) <= REACH:
                covered[index] = True

    # full groups on the grid, where the logic stands; up a raw channel, past its mouth, the channel
    # groups stand instead
    raw = channels(macros)

    # global placement leaves some cells over the macros: a group goes at the nearest cell that is
    # not, counting HALO um around each macro as over it
    def over_macro(point):
        return any(x1 - HALO <= point[0] <= x2 + HALO and y1 - HALO <= point[1] <= y2 + HALO
                   for x1, y1, x2, y2 in macros)

    free_cells = [c for c in cells if not over_macro(c)]

    def snap(point):
        return point if not over_macro(point) else min(free_cells, key=lambda c: distance(c, point))

    def up_channel(point):
        return any(x1 < point[0] < x2 and y1 + MOUTH <= point[1] <= y2 for x1, y1, x2, y2 in raw)

    columns = int(max(x for x, _ in cells) // GRID) + 1
    rows = int(max(y for _, y in cells) // GRID) + 1
    for column in range(columns):
        for row in range(rows):
            inside = [(x, y) for x, y in cells
                      if column * GRID <= x < (column + 1) * GRID and row * GRID <= y < (row + 1) * GRID]
            if len(inside) < MIN_CELLS:
                continue
            mean = (sum(x for x, _ in inside) / len(inside), sum(y for _, y in inside) / len(inside))
            point = snap(min(inside, key=lambda c: distance(c, mean)))
            if up_channel(point):
                continue
            sites.append(('full', point[0], point[1]))
            cover(point)

    # small groups among the read registers in the raw channels, from the south end up
    for x1, y1, x2, y2 in raw:
        centre = (x1 + x2) / 2
        inside = sorted((i for i, (x, y) in enumerate(registers) if x1 < x < x2 and y1 <= y <= y2),
                        key=lambda i: registers[i][1])
        while True:
            left = [i for i in inside if not covered[i]]
            if not left:
                break
            y = min(registers[left[0]][1] + REACH - (x2 - x1) / 2, y2 - 2.0)
            sites.append(('channel', centre, y))
            cover((centre, y))

    # the registers still out of reach
    while not all(covered):
        left = [r for r, done in zip(registers, covered) if not done]
        best = max(left, key=lambda p: sum(1 for r in left if distance(p, r) <= REACH))
        point = snap(best)
        sites.append(('full', point[0], point[1]))
        cover(point)
        # one over a macro may stay beyond reach of its snapped group until detailed placement
        covered[registers.index(best)] = True

    with open(sys.argv[2], 'w') as out:
        full = channel = 0
        for kind, x, y in sites:
            if kind == 'full':
                full += 1
                name = f'g{full:02d}'
            else:
                channel += 1
                name = f'r{channel:02d}'
            out.write(f'{name} {kind} {x:.3f} {y:.3f}\n')
    print(f'spare_sites: {full} full groups and {channel} channel groups for {len(registers)} registers,'
          f' {len(channels(macros))} channels')


if __name__ == '__main__':
    main()
