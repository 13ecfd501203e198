#!/usr/bin/env python3
# ==========================================================================
# views_signoff.py: the sign-off run behind a level's views
# ==========================================================================
"""Usage: views_signoff.py CONFIG REPORT DEF [FILE]..

The run must have ended in PASS, its configuration must name DEF, and DEF
and every FILE must be inputs of the run with the hash they have now.
Prints the configuration, verdict, report time (UTC) and report hash,
tab-separated.
"""

import datetime
import hashlib
import json
import os
import sys
import tomllib


class RunError(Exception):
    pass


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def signoff_run(config, report, inputs, def_file=None):
    """Checks the run and returns its configuration, verdict, time and hash.

    inputs maps a path to the hash that the run must have recorded for it.
    """
    if not os.path.isfile(config):
        raise RunError(f'no sign-off configuration {config}')
    if not os.path.isfile(report):
        raise RunError(f'no sign-off report {report}: the run is missing or did not finish')
    try:
        results = json.load(open(report))
    except (OSError, ValueError) as error:
        raise RunError(f'{report} cannot be read: {error}')
    verdict = results.get('verdict')
    if verdict != 'PASS':
        raise RunError(f'{report} gives the verdict {verdict}, not PASS')

    # Layout of the run
    if def_file:
        try:
            with open(config, 'rb') as stream:
                named = tomllib.load(stream).get('files', {}).get('def')
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise RunError(f'{config} cannot be read: {error}')
        if not (named and same_file(named, def_file)):
            raise RunError(f'{config} signs off the DEF {named}, not {def_file}')
    recorded = {os.path.realpath(name): digest for name, digest in results.get('inputs', {}).items()}
    for path, digest in inputs.items():
        if os.path.realpath(path) not in recorded:
            raise RunError(f'{path} is not an input of the run in {report}')
        if recorded[os.path.realpath(path)] != digest:
            raise RunError(f'the run in {report} read another {path}')

    time = datetime.datetime.fromtimestamp(os.path.getmtime(report), datetime.timezone.utc)
    return [config, verdict, time.strftime('%Y-%m-%dT%H:%M:%SZ'), file_hash(report)]


if __name__ == '__main__':
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    config, report, def_file, *files = sys.argv[1:]
    try:
        for path in [def_file, *files]:
            if not os.path.isfile(path):
                raise RunError(f'no {path}')
        inputs = {path: file_hash(path) for path in [def_file, *files]}
        print('\t'.join(signoff_run(config, report, inputs, def_file)))
    except RunError as error:
        sys.exit(f'views_signoff.py: {error}')
