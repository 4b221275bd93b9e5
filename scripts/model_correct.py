#!/usr/bin/env python3
"""Correct a written timing model wherever it is optimistic against the routed
level in the same context, and write the corrected Liberty file.

usage: model_correct.py RAW_LIB BLOCK_FIGURES MODEL_FIGURES CONTEXT OUT_LIB

The figure files are those of scripts/model_compare.tcl for one mode and corner:
one Tcl list a line, port, direction, clock, max or min, slack and requirement.
"""

import re
import sys

# A gain below this is rounding
RESOLUTION = 0.0001
# Corrections are rounded up by this much
MARGIN = 0.001
# Output arcs are cell delays, which the context derates by 5% either way
DELAY_DERATE = 1.06

ROW = re.compile(r'^\{?([^{}\s]+)\}?\s+(input|output)\s+(\S+)\s+(max|min)\s+(-?[0-9.]+)\s')
CONSTRAINT_TYPES = {
    'max': ('setup_rising', 'setup_falling', 'recovery_rising', 'recovery_falling'),
    'min': ('hold_rising', 'hold_falling', 'removal_rising', 'removal_falling'),
}
NUMBER = re.compile(r'-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?')


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = ROW.match(line)
            if not match:
                sys.exit(f'model_correct: unread line in {path}: {line.strip()}')
            name, direction, clock, delay, slack = match.groups()
            figures[(name, direction, clock, delay)] = float(slack)
    if not figures:
        sys.exit(f'model_correct: no figures in {path}')
    return figures


def group_end(text, start):
    """Index just past the closing brace of the group whose '{' is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit('model_correct: unbalanced braces')


def shift_tables(group, tables, delta):
    """Add delta to every value of the named tables in one timing group."""
    def shift_values(match):
        values = NUMBER.sub(lambda number: f'{float(number.group()) + delta:.5f}', match.group(2))
        return match.group(1) + values + match.group(3)

    count = 0
    for table in tables:
        pattern = re.compile(r'(\b' + table + r'\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)', re.S)
        group, found = pattern.subn(shift_values, group)
        count += found
    return group, count


def timing_groups(pin_text):
    for match in re.finditer(r'\btiming\s*\(\s*\)\s*\{', pin_text):
        start = match.end() - 1
        yield match.start(), group_end(pin_text, start)


def attribute(group, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]+)"?\s*;', group)
    return match.group(1).strip() if match else None


def correct_pin(pin_text, direction, clock, delay, delta):
    """Correct the arcs of one check of one pin; returns the text and the count."""
    pieces = []
    last = 0
    corrected = 0
    for start, end in timing_groups(pin_text):
        group = pin_text[start:end]
        if attribute(group, 'related_pin') != clock:
            continue
        kind = attribute(group, 'timing_type')
        early = attribute(group, 'sdf_cond') is not None
        if direction == 'input':
            if kind not in CONSTRAINT_TYPES[delay]:
                continue
            group, count = shift_tables(group, ('rise_constraint', 'fall_constraint'), delta)
        else:
            # The writer keeps the early delays in the groups with an sdf_cond
            if kind not in ('rising_edge', 'falling_edge') or early != (delay == 'min'):
                continue
            step = delta * DELAY_DERATE if delay == 'max' else -delta * DELAY_DERATE
            group, count = shift_tables(group, ('cell_rise', 'cell_fall'), step)
        if count:
            pieces.append(pin_text[last:start])
            pieces.append(group)
            last = end
            corrected += 1
    pieces.append(pin_text[last:])
    return ''.join(pieces), corrected


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    raw_path, block_path, model_path, context, out_path = sys.argv[1:]
    block = read_figures(block_path)
    model = read_figures(model_path)
    with open(raw_path) as handle:
        text = handle.read()

    missing = sorted(set(block) - set(model))
    if missing:
        for key in missing:
            print('model_correct: no arc for', ' '.join(key))
        sys.exit(f'model_correct: {len(missing)} checks of the block have no arc in {raw_path}')

    # PINS
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        pins[match.group(1)] = (match.start(), group_end(text, match.end() - 1))

    corrections = []
    for key in sorted(block):
        gain = model[key] - block[key]
        if gain >= RESOLUTION:
            corrections.append((key, gain, gain + MARGIN))

    # Correct from the end of the file so that earlier offsets stay valid
    edits = {}
    for (name, direction, clock, delay), gain, delta in corrections:
        if name not in pins:
            sys.exit(f'model_correct: pin {name} is not in {raw_path}')
        edits.setdefault(name, []).append((direction, clock, delay, gain, delta))
    for name in sorted(edits, key=lambda pin: pins[pin][0], reverse=True):
        start, end = pins[name]
        pin_text = text[start:end]
        for direction, clock, delay, gain, delta in edits[name]:
            pin_text, count = correct_pin(pin_text, direction, clock, delay, delta)
            if not count:
                sys.exit(f'model_correct: no {delay} arc of {name} against {clock} to correct')
        text = text[:start] + pin_text + text[end:]

    header = (f'/* Corrected by scripts/model_correct.py: {len(corrections)} checks made no more optimistic'
              f' than the routed level in the context {context}; the written model follows. */\n')
    with open(out_path, 'w') as handle:
        handle.write(header + text)

    print(f'model_correct: {context}: {len(corrections)} of {len(block)} checks corrected')
    for (name, direction, clock, delay), gain, delta in corrections:
        print(f'  {name:16s} {direction:6s} {clock:5s} {delay}  optimistic {gain * 1000:9.1f} ps, moved {delta * 1000:9.1f} ps')


if __name__ == '__main__':
    main()
