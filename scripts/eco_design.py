#!/usr/bin/env python3
#==============================================================
# eco_design.py  Design description of the patched sources
#==============================================================
"""Writes the design description of a patched copy of the sources.

Paths under the copied folders are moved into the copy, and bench runs
given with --run are added after the released ones."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--copy', required=True, help='folder that holds the patched copy')
    parser.add_argument('--folders', nargs='+', default=['rtl', 'tb'])
    parser.add_argument('--run', action='append', default=[], help='plusargs of an added bench run')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        folder = path.split('/', 1)[0]
        return f'{args.copy}/{path}' if folder in args.folders else path

    design['files'] = [moved(path) for path in design['files']]
    design['inc'] = [moved(path) for path in design['inc']]
    bench = design['bench']
    bench['files'] = [moved(path) for path in bench['files']]
    bench['inc'] = [moved(path) for path in bench['inc']]
    for run in args.run:
        if run in bench['plusargs']:
            raise SystemExit(f'bench run {run} is already listed')
        bench['plusargs'].append(run)

    with open(args.out, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')


if __name__ == '__main__':
    main()
