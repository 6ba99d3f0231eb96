"""Whether a second copy of the block, placed beside the first with its own origin at x = X, keeps
its cells on the placement sites and its vertical wiring on the routing tracks, unmirrored (R0)
or mirrored about a vertical axis (MY). The chip is assumed to use the kit's sites and tracks
from its own origin, as the block does.

usage: $PYTHON_EXE scripts/views_mirror.py remosaic.lef PLATFORM_DIR
"""
import math
import os
import re
import sys

import views_check_lef


def nm(value):
    return round(float(value) * 1000)


def vertical_tracks(platform):
    """{layer: (offset, pitch)} in nm for the layers whose preferred direction is vertical"""
    tech = open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")).read()
    vertical = {name for name, body in re.findall(r"^LAYER (M\d+)\n(.*?)^END \1", tech, flags=re.S | re.M)
                if re.search(r"^\s*DIRECTION VERTICAL ;", body, flags=re.M)}
    tracks = {}
    for line in open(os.path.join(platform, "openRoad", "make_tracks.tcl")):
        words = line.split()
        if len(words) == 10 and words[0] == "make_tracks" and words[1] in vertical:
            tracks.setdefault(words[1], (nm(words[3]), nm(words[5])))
    if not tracks:
        raise SystemExit("views_mirror: no vertical tracks found")
    return dict(sorted(tracks.items(), key=lambda item: int(item[0][1:])))


def site_width(platform):
    for name in os.listdir(os.path.join(platform, "lef")):
        found = re.search(r"SITE asap7sc7p5t\s+CLASS CORE ;\s+SIZE (\S+) BY", open(os.path.join(platform, "lef", name)).read())
        if found:
            return nm(found.group(1))
    raise SystemExit("views_mirror: no site asap7sc7p5t")


def solve(conditions):
    """smallest X >= 0 in nm with X = r (mod m) for every (r, m), or None"""
    x, step = 0, 1
    for residue, modulus in conditions:
        for _ in range(modulus // math.gcd(step, modulus)):
            if (x - residue) % modulus == 0:
                break
            x += step
        else:
            return None
        step = step * modulus // math.gcd(step, modulus)
    return x, step


def analysis(lef, platform):
    width = nm(views_check_lef.read_lef(lef)[0])
    tracks = vertical_tracks(platform)
    site = site_width(platform)
    # R0: a block coordinate x lands on X + x; MY: on X + W - x. Sites start at the block's x = 0
    # and cells are whole sites wide, so a mirrored cell starts at X + W - x - w.
    conditions = {"R0": {"sites": (0, site)}, "MY": {"sites": ((-width) % site, site)}}
    for layer, (offset, pitch) in tracks.items():
        conditions["R0"][layer] = (0, pitch)
        conditions["MY"][layer] = ((2 * offset - width) % pitch, pitch)
    return width, site, tracks, conditions


def rows(lef, platform):
    """for each orientation: the origins X that keep everything on grid, or where none does, those
    that keep the sites and the M5 pins on grid, with each layer's distance from the chip's
    tracks over those origins"""
    width, site, tracks, conditions = analysis(lef, platform)
    table = []
    for orientation in ("R0", "MY"):
        wanted = conditions[orientation]
        pins = solve([wanted["sites"], wanted["M5"]])
        every = solve(list(wanted.values()))
        if pins is None:
            table.append((orientation, "none", "-", *["-"] * len(wanted)))
            continue
        start, step = every if every else pins
        period = math.lcm(*[modulus for _, modulus in wanted.values()])
        offsets = []
        for name, (residue, modulus) in wanted.items():
            distances = set()
            for k in range(period // math.gcd(period, step) + 1):
                away = (start + k * step - residue) % modulus
                distances.add(min(away, modulus - away))
            low, high = min(distances), max(distances)
            offsets.append("on grid" if high == 0 else f"{low} nm off" if low == high else f"{low} to {high} nm off")
        table.append((orientation, f"{start / 1000:.3f} + k {step / 1000:.3f}",
                      "yes" if every else "no", *offsets))
    header = ("orientation", "origin X (um)", "all on grid",
              *[name if name == "sites" else f"{name} tracks" for name in conditions["R0"]])
    return width, header, table


def main(lef, platform):
    width, header, table = rows(lef, platform)
    print(f"block width {width} nm")
    for row in [header] + table:
        print(" | ".join(row))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
