#!/usr/bin/env python3
# ============================================================================
# handoff_power_no_clock.py : sign-off run without its clock tree power
# ============================================================================

# Input of the failing case of scripts/handoff_power.py. From the project's
# root, with the output outside the repository:
#
#   python3 tests/cases/handoff_power_no_clock.py build/signoff/kauri_qm /tmp/no_clock
#   python3 scripts/handoff_power.py --run /tmp/no_clock --limits signoff/kauri_qm.limits.toml
#
# The script must print "handoff power: /tmp/no_clock/report.json has no
# figure clock_power_mw" and stop with exit status 1.

import json
import shutil
import sys
from pathlib import Path

source, target = (Path(argument) for argument in sys.argv[1:3])
for name in ("power/instances.tsv", "power/power.tcl", "activity/run.log.cmd"):
    (target / name).parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(source / name, target / name)

report = json.loads((source / "report.json").read_text())
del report["figures"]["clock_power_mw"]
(target / "report.json").write_text(json.dumps(report))
print(f"handoff_power_no_clock: run folder without clock_power_mw written to {target}")
