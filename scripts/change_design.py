"""The design description of a metal-only change: the patched copy of design.json, with the RTL,
the bench, its data and the reference model taken from the change's patched copy of the sources.

usage: python3 scripts/change_design.py SOURCES/design.json SOURCES OUTPUT
SOURCES is the folder that holds the patched copies (build/eco/NAME/src); every path moved there
must exist in it.
"""
import json
import os
import sys


def main():
    design_file, sources, output = sys.argv[1:4]
    design = json.load(open(design_file))

    def moved(path):
        target = os.path.join(sources, path)
        if not os.path.exists(target):
            sys.exit(f'change_design: {target} is missing from the patched sources')
        return target

    design['files'] = [moved(path) for path in design['files']]
    design['bench']['files'] = [moved(path) for path in design['bench']['files']]
    design['bench']['data'] = [moved(path) for path in design['bench']['data']]
    design['model'] = moved(design['model'])
    with open(output, 'w') as out:
        json.dump(design, out, indent=2)
        out.write('\n')
    print(f'change_design: {output} takes the RTL, bench, bench data and model from {sources}')


if __name__ == '__main__':
    main()
