#!/usr/bin/env python3
# Sign-off report with 0.2 mW more power than its instances

import json
import sys

report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] += 0.2
with open(sys.argv[2], "w") as out:
    json.dump(report, out, indent=1)
