"""Open items of the pending list"""

from pathlib import Path


def read_pending(path):
    """Text of each row, by its key"""
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(maxsplit=1)
        if fields and not fields[0].startswith("#"):
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def settle(key, results, rows):
    """Print each (met, message) result of a key and give the number that failed"""
    listed = key in rows
    failures = 0
    for met, message in results:
        if met:
            print(f"PASS: {message}")
        elif listed:
            print(f"PASS: {message}, listed as {key}")
        else:
            print(f"FAIL: {message}, not listed as {key}")
            failures += 1

    # Have a row removed once every figure under it is met
    if listed and results and all(met for met, _ in results):
        print(f"FAIL: {key} is listed as pending, but every figure is met; remove the row")
        failures += 1
    return failures
