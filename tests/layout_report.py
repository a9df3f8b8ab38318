"""Reporting and database helpers of the layout checks."""

import os
import re

import odb

PENDING_FILE = "signoff/pending"
CONFIG = "flow/config.mk"

failures = []
open_items = []
keys_seen_failing = set()


def pending_keys():
    keys = {}
    if os.path.exists(PENDING_FILE):
        for line in open(PENDING_FILE):
            fields = line.split(None, 1)
            if fields and ":" not in fields[0]:
                keys[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return keys


def report(passed, message, key=None):
    # Keep a listed miss open rather than failed, as the sign-off does with its own rows
    listed = pending_keys()
    if passed:
        print("PASS " + message, flush=True)
    elif key in listed:
        print("OPEN %s [%s: %s]" % (message, key, listed[key]), flush=True)
        open_items.append(message)
        keys_seen_failing.add(key)
    else:
        print("FAIL " + message, flush=True)
        failures.append(message)


def finish(title, prefix):
    # Fail a pending row of this check under which nothing fails
    for key in pending_keys():
        if key.startswith(prefix) and key not in keys_seen_failing:
            report(False, "pending row %s: nothing fails under it, remove the row" % key)
    verdict = "FAIL" if failures else ("OPEN" if open_items else "PASS")
    print("%s %s (%d failed, %d open)" % (title, verdict, len(failures), len(open_items)), flush=True)
    os._exit(1 if failures else 0)


def setting(name, path=CONFIG):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+%s\s*\??=\s*(.*)$" % name, line)
            if found:
                return found.group(1).strip()
            included = re.match(r"\s*include\s+(\S+)\s*$", line)
            if included:
                value = setting(name, included.group(1))
                if value is not None:
                    return value
    return None


def load(path):
    if not os.path.isfile(path):
        report(False, "database %s is missing" % path)
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, shape):
    return [microns(block, value) for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
