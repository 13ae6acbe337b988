#!/usr/bin/env python3
# =============================================================================
# selftest_reports.py : small sign-off reports for the IR drop self-test
# =============================================================================

import hashlib
import json
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

# A stand-in database, so that the reports are current
database = folder / "stand_in.odb"
database.write_bytes(b"stand-in database for the IR drop self-test\n")
inputs = {str(database): hashlib.sha256(database.read_bytes()).hexdigest()}


def report(name, drops, inputs=inputs):
    items = [{"name": f"drop/{rail}", "status": "pass" if share <= 1.5 else "fail",
              "text": f"{share:.5g} % (at most 1.5), {share * 7.0:.3g} mV at stand_in"}
             for rail, share in drops.items()]
    checks = {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}} if drops else {}
    text = {"name": name, "verdict": "PARTIAL", "figures": {}, "checks": checks, "inputs": inputs}
    (folder / f"{name}.json").write_text(json.dumps(text, indent=1))


report("top_high", {"VDD": 1.6, "VSS": 1.1})
report("partition", {"VDD": 1.5, "VSS": 1.4})
report("no_ir", {})
report("stale", {"VDD": 1.2, "VSS": 1.1}, {str(database): "0" * 64})
