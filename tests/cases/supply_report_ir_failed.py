#!/usr/bin/env python3
"""Copy of a sign-off report.json whose ir check reads as failed."""

import json
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    report = json.load(stream)
report["checks"]["ir"]["status"] = "fail"
with open(target, "w") as stream:
    json.dump(report, stream)
