"""Router trial tool, not part of make signoff.

Counts a router report's markers by the standard cell under each marker's
centre: marker_cells.py CELLS.txt REPORT TYPE LAYER [CELL,CELL,...]
CELLS.txt comes from dump_cells.tcl. TYPE is a prefix of the violation type
(Lef58EolKeepOut, Short, ...). With a list of cell names (without the
_ASAP7 suffix), it also prints the share of all markers, by layer group,
that lie on those cells.
"""
import collections
import re
import sys

GRID = 2000          # bucket size in database units
MACRO_WIDTH = 20000  # wider instances are macros and are left out


def main():
    cells_file, report, kind, layer = sys.argv[1:5]
    chosen = set(sys.argv[5].split(',')) if len(sys.argv) > 5 else set()
    insts, grid = [], collections.defaultdict(list)
    area, count = collections.Counter(), collections.Counter()
    for line in open(cells_file):
        master, *box = line.split()
        x0, y0, x1, y1 = map(int, box)
        if x1 - x0 > MACRO_WIDTH:
            continue
        index = len(insts)
        insts.append((master, x0, y0, x1, y1))
        area[master] += (x1 - x0) * (y1 - y0)
        count[master] += 1
        for gx in range(x0 // GRID, x1 // GRID + 1):
            for gy in range(y0 // GRID, y1 // GRID + 1):
                grid[(gx, gy)].append(index)
    if not insts:
        sys.exit('marker_cells: no cells read from ' + cells_file)

    def under(cx, cy):
        return [insts[i][0] for i in grid[(cx // GRID, cy // GRID)]
                if insts[i][1] - 50 <= cx <= insts[i][3] + 50 and insts[i][2] <= cy <= insts[i][4]]

    text = open(report).read()
    entries = text.split('violation type: ')[1:]
    if text.strip() and not entries:
        sys.exit('marker_cells: no marker read from ' + report)
    hits, total = collections.Counter(), 0
    groups, chosen_hits = collections.Counter(), collections.Counter()
    for entry in entries:
        kind_here = entry.split('\n')[0].strip()
        found = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)', entry)
        if not found:
            sys.exit('marker_cells: unparsed marker: ' + entry[:200])
        x0, y0, x1, y1 = (int(round(float(found.group(k)) * 1000)) for k in (1, 2, 3, 4))
        cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
        masters = set(under(cx, cy))
        group = found.group(5) if found.group(5) in ('M1', 'M2', 'V1', 'V2') else 'M3 and above'
        groups[group] += 1
        if any(m.split('_ASAP7')[0] in chosen for m in masters):
            chosen_hits[group] += 1
        if kind_here.startswith(kind) and found.group(5) == layer:
            total += 1
            for m in masters:
                hits[m] += 1
    print(f'{total} markers of type {kind}* on {layer}')
    all_area = sum(area.values())
    for master, n in hits.most_common(25):
        print(f'{master:30s} {n:6d} markers {100 * n / max(total, 1):5.1f} %  '
              f'area {100 * area[master] / all_area:5.1f} %  cells {count[master]:6d}')
    if chosen:
        for group in sorted(groups):
            print(f'{group}: {chosen_hits[group]} of {groups[group]} markers on the chosen cells')
        print(f'all: {sum(chosen_hits.values())} of {sum(groups.values())} markers on the chosen cells')


if __name__ == '__main__':
    main()
