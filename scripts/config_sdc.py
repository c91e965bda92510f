#!/usr/bin/env python3
# ============================================================================
# config_sdc.py : constraint files of a sign-off configuration
# ============================================================================

# Prints the SDC files that every mode of the configuration reads, in their
# order. The views, models and own timing sessions read the same list, so
# that none of them times less than sign-off does. Modes that read
# different files are refused, because those sessions take one list.

import sys
import tomllib


def fail(text):
    print(f'config_sdc.py: {text}', file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 2:
    fail('usage: config_sdc.py CONFIGURATION')

try:
    with open(sys.argv[1], 'rb') as file:
        config = tomllib.load(file)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f'cannot read {sys.argv[1]}: {error}')

modes = config.get('mode', [])
if not modes:
    fail(f'{sys.argv[1]} has no [[mode]]')

lists = {mode.get('name', '?'): mode.get('sdc', []) for mode in modes}
first = next(iter(lists.values()))
if not first:
    fail(f'{sys.argv[1]}: a mode reads no SDC')
for name, files in lists.items():
    if files != first:
        fail(f'{sys.argv[1]}: mode {name} reads {files}, not {first}')

print(' '.join(first))
