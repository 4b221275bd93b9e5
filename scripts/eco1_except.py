#!/usr/bin/env python3
"""Writes the release cells that ECO 1 removes into the [frozen] except list
of the ECO's sign-off configuration, from the placement stage's removed.txt.
With --check it only compares and fails when the list differs."""
import argparse
import sys

MARKER = '  # Estimator gates and buffers of the release left without loads, removed\n'


def rewrite(text, names):
    start = text.index(MARKER) + len(MARKER)
    end = text.index(']\n', start)
    return text[:start] + ''.join(f'  "{name}",\n' for name in names) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('removed', help="the placement stage's list of removed cells, one a line")
    parser.add_argument('config', help='the sign-off configuration to write or check')
    parser.add_argument('--check', action='store_true', help='compare only')
    arguments = parser.parse_args()
    names = sorted(line.strip() for line in open(arguments.removed) if line.strip())
    if not names:
        sys.exit(f'{arguments.removed}: no removed cells')
    text = open(arguments.config).read()
    if MARKER not in text:
        sys.exit(f'{arguments.config}: no removed-cell list in the except list')
    new = rewrite(text, names)
    if arguments.check:
        if new != text:
            sys.exit(f'{arguments.config}: the removed-cell list differs from {arguments.removed} ({len(names)} cells)')
        print(f'{arguments.config}: {len(names)} removed cells as in {arguments.removed}')
        return
    open(arguments.config, 'w').write(new)
    print(f'{arguments.config}: {len(names)} removed cells written')


if __name__ == '__main__':
    main()
