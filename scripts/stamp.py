#!/usr/bin/env python3
# Content stamp for a flow stage

import hashlib
import os
import sys

stamp = sys.argv[1]
digest = hashlib.sha256()
for path in sys.argv[2:]:
    digest.update(path.encode())
    with open(path, "rb") as handle:
        digest.update(handle.read())
value = digest.hexdigest() + "\n"

# Rewrite the stamp only when the inputs' content changed, so that make sees
# a new date on it only then, whatever the dates of the inputs are.
old = None
if os.path.exists(stamp):
    with open(stamp) as handle:
        old = handle.read()
if old != value:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)
    print(f"stamp: {stamp} changed")
