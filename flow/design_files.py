#!/usr/bin/env python3
"""Print one key of a design description (files, top, inc) as a space-separated list."""
import json
import sys

path, key = sys.argv[1], sys.argv[2]
with open(path) as handle:
    value = json.load(handle).get(key) or []
if isinstance(value, str):
    value = [value]
print(" ".join(value))
